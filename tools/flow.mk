# Tile flow

BUILD ?= build

# Speed grade: GRADE=1200 builds the 1.2 GHz grade in folders of its own,
# with its own constraints and settings; empty builds the release
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
TILE_LEVEL = trace_tile$(GRADE_SUFFIX)
export TILE_GRADE = $(GRADE)

TILE_BUILD = $(BUILD)/$(TILE_LEVEL)
export TILE_BUILD
TILE_RTL = rtl/clock_gate.sv rtl/trace_tile.sv
TILE_SDC = constraints/$(TILE_LEVEL).sdc
TILE_SETTINGS = flow/trace_tile.cfg flow/libraries.tcl $(if $(GRADE),flow/$(TILE_LEVEL).cfg)
TILE_LOGS = $(TILE_BUILD)/logs

# Slow corner libraries for the reference and the equivalence check
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TILE_LIB_FILES = SEQ_%_SS_nldm_220123.lib AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
TILE_LIBS = $(foreach flavor,RVT LVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavor),$(TILE_LIB_FILES))))

.PHONY: tile-synth tile-floorplan tile-place tile-report tile-eqcheck tile-check tile-check-test \
  tile-picture tile-early tile-flow tile-cts tile-groute tile-route tile-final tile-gds tile-route-report \
  tile-views tile-route-picture tile-layout

# A grade's GDS is written without time stamps
GDS_GRADE_OPTIONS = $(if $(GRADE),-rd timestamps=0)

# Run one layout stage, keep its log and show its own lines
# $(1) script, $(2) log name, $(3) environment of the run
define tile_layout
	@echo "== tile $(2)"
	@mkdir -p $(TILE_LOGS)
	@$(3) $(PNR_RUN) $(1) > $(TILE_LOGS)/$(2).log 2>&1 || { tail -30 $(TILE_LOGS)/$(2).log; exit 1; }
	@grep -E '^[a-z_ ]+: |^worst slack|^tns' $(TILE_LOGS)/$(2).log || true
endef

# Synthesis
$(TILE_BUILD)/synth/synth.v: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT)
	@echo "== tile synthesis"
	@mkdir -p $(TILE_LOGS)
	@$(SYNTH) $(SYNTH_SCRIPT) $(TILE_BUILD)/synth $(TILE_SDC) $(TILE_RTL) > $(TILE_LOGS)/synth.log 2>&1 \
	  || { tail -30 $(TILE_LOGS)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(TILE_LOGS)/synth.log
	@awk '/_ASAP7_75t_/ { total += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	  END { printf "flavor: %d cells, %d SLVT (%.1f%%)\n", total, slvt, 100 * slvt / total; exit (slvt > 0.35 * total) }' \
	  $(TILE_BUILD)/synth/synth_cells.txt

tile-synth: $(TILE_BUILD)/synth/synth.v

# Reference for the equivalence check, without the chain outputs that
# layout adds
$(TILE_BUILD)/ref/ref.v: $(TILE_RTL)
	@echo "== tile reference"
	@mkdir -p $(TILE_BUILD)/ref $(TILE_LOGS)
	@$(SYNTH) ref --top trace_tile $(addprefix --lib ,$(TILE_LIBS)) --remove-port scan_out \
	  --findings $(TILE_BUILD)/ref/ref.findings -o $@ $(TILE_RTL) > $(TILE_LOGS)/ref.log 2>&1 \
	  || { tail -30 $(TILE_LOGS)/ref.log; exit 1; }

# Layout stages, each from the database of the one before
$(TILE_BUILD)/1_floorplan.odb: flow/floorplan.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/synth/synth.v
	$(call tile_layout,flow/floorplan.tcl,floorplan)

$(TILE_BUILD)/2_pins.odb: flow/pins.tcl $(TILE_SETTINGS) $(TILE_BUILD)/1_floorplan.odb
	$(call tile_layout,flow/pins.tcl,pins)

$(TILE_BUILD)/3_grid.odb: flow/grid.tcl $(TILE_SETTINGS) $(TILE_BUILD)/2_pins.odb
	$(call tile_layout,flow/grid.tcl,grid)

$(TILE_BUILD)/4_scan.odb: flow/scan_swap.tcl $(TILE_SETTINGS) $(TILE_BUILD)/3_grid.odb
	$(call tile_layout,flow/scan_swap.tcl,scan_swap)

$(TILE_BUILD)/5_gpl.odb: flow/global_place.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/4_scan.odb
	$(call tile_layout,flow/global_place.tcl,global_place)

$(TILE_BUILD)/6_stitch.odb: flow/scan_stitch.tcl $(TILE_SETTINGS) $(TILE_BUILD)/5_gpl.odb
	$(call tile_layout,flow/scan_stitch.tcl,scan_stitch)

$(TILE_BUILD)/7_place.odb: flow/place.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/6_stitch.odb
	$(call tile_layout,flow/place.tcl,place)

tile-floorplan: $(TILE_BUILD)/3_grid.odb

tile-place: $(TILE_BUILD)/7_place.odb

# Clock tree, routing and fill, each from the database of the one before
TILE_REPAIR_SETTINGS = $(TILE_SETTINGS) flow/slack.tcl $(TILE_SDC)

$(TILE_BUILD)/8_cts.odb: flow/cts.tcl $(TILE_REPAIR_SETTINGS) $(TILE_BUILD)/7_place.odb
	$(call tile_layout,flow/cts.tcl,cts)

$(TILE_BUILD)/9_cts_repair.odb: flow/cts_repair.tcl $(TILE_REPAIR_SETTINGS) $(TILE_BUILD)/8_cts.odb
	$(call tile_layout,flow/cts_repair.tcl,cts_repair)

$(TILE_BUILD)/10_groute.odb: flow/groute.tcl $(TILE_REPAIR_SETTINGS) $(TILE_BUILD)/9_cts_repair.odb
	$(call tile_layout,flow/groute.tcl,groute)

$(TILE_BUILD)/11_route.odb: flow/route.tcl $(TILE_SETTINGS) $(TILE_BUILD)/10_groute.odb
	$(call tile_layout,flow/route.tcl,route)
	@grep 'Number of violations' $(TILE_LOGS)/route.log | tail -1
	@! test -s $(TILE_BUILD)/reports/route_drc.rpt || { echo "detailed route left violations"; exit 1; }

$(TILE_BUILD)/12_final.odb: flow/final.tcl $(TILE_SETTINGS) $(TILE_BUILD)/11_route.odb
	$(call tile_layout,flow/final.tcl,final)

$(TILE_BUILD)/final.gds: flow/gds.py $(TILE_BUILD)/12_final.odb
	@echo "== tile gds"
	@$(STREAM_RUN) -rd platform_dir=$(FLOW_HOME)/platforms/asap7 -rd def_file=$(TILE_BUILD)/12_final.def \
	  -rd gds_file=$@ $(GDS_GRADE_OPTIONS) -r flow/gds.py > $(TILE_LOGS)/gds.log 2>&1 || { tail -30 $(TILE_LOGS)/gds.log; exit 1; }
	@grep '^gds: ' $(TILE_LOGS)/gds.log

tile-cts: $(TILE_BUILD)/9_cts_repair.odb

tile-groute: $(TILE_BUILD)/10_groute.odb

tile-route: $(TILE_BUILD)/11_route.odb

tile-final: $(TILE_BUILD)/12_final.odb

tile-gds: $(TILE_BUILD)/final.gds

# Routed timing at the slow, fast and typical corner
tile-route-report: $(TILE_BUILD)/12_final.odb
	$(call tile_layout,flow/route_report.tcl,route_report_ss,CORNER=SS)
	$(call tile_layout,flow/route_report.tcl,route_report_ff,CORNER=FF)
	$(call tile_layout,flow/route_report.tcl,route_report_tt,CORNER=TT)

# Hand-off views: the abstract and a timing model for each corner, each
# corner in a session of its own
TILE_VIEWS = $(TILE_BUILD)/views
TILE_VIEW_FILES = $(TILE_VIEWS)/trace_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/trace_tile_$(corner).lib)

$(TILE_VIEWS)/trace_tile.lef: flow/abstract.tcl $(TILE_BUILD)/12_final.odb
	$(call tile_layout,flow/abstract.tcl,abstract)

$(TILE_VIEWS)/trace_tile_%.lib: flow/views.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/12_final.odb
	$(call tile_layout,flow/views.tcl,views_$*,CORNER=$*)

tile-views: $(TILE_VIEW_FILES)

# Picture of the routed tile
doc/images/$(TILE_LEVEL).png: $(TILE_BUILD)/12_final.odb flow/route_picture.tcl
	@echo "== tile routed picture"
	@$(VIEWER_RUN) flow/route_picture.tcl > $(TILE_LOGS)/route_picture.log 2>&1 < /dev/null \
	  || { tail -30 $(TILE_LOGS)/route_picture.log; exit 1; }
	@test -s $@

tile-route-picture: doc/images/$(TILE_LEVEL).png

# The tile from placement to GDS and its hand-off views
tile-layout: tile-gds tile-route-report tile-views tile-route-picture

# Placed timing at the slow and the fast corner
tile-report: $(TILE_BUILD)/7_place.odb
	$(call tile_layout,flow/report.tcl,report_ss,CORNER=SS)
	$(call tile_layout,flow/report.tcl,report_ff,CORNER=FF)
	@! grep -h 'STA-0366\|not found' $(TILE_LOGS)/report_ss.log $(TILE_LOGS)/report_ff.log \
	  || { echo "a constraint matches nothing"; exit 1; }

# Placed netlist against the RTL, in functional mode
tile-eqcheck: $(TILE_BUILD)/7_place.odb $(TILE_BUILD)/ref/ref.v
	@echo "== tile equivalence"
	@$(EQUIV_RUN) --work $(TILE_BUILD)/eqcheck --ref $(TILE_BUILD)/ref/ref.v --netlist $(TILE_BUILD)/7_place.v \
	  --stages $(TILE_BUILD)/synth/stages --remove-port scan_out --hold scan_en=0 $(addprefix --lib ,$(TILE_LIBS))

# Floorplan and scan targets of the placed tile
tile-check: $(TILE_BUILD)/7_place.odb
	$(call tile_layout,scripts/check_floorplan.tcl,check_floorplan)

# The check must fail on a placed tile with planted faults
tile-check-test: $(TILE_BUILD)/7_place.odb
	$(call tile_layout,tests/cases/floorplan_faults.tcl,floorplan_faults)
	@echo "== tile floorplan check on the faults"
	@if FLOORPLAN_DEF=$(TILE_BUILD)/floorplan_faults/faults.def $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(TILE_LOGS)/check_faults.log 2>&1; then \
	  echo "check_floorplan passed a tile with faults"; exit 1; fi
	@grep 'FAIL' $(TILE_LOGS)/check_faults.log
	@for fault in 'cells in the keep-out' 'ports off their edge' 'chains, 1 broken'; do \
	  grep -q "FAIL .*$$fault" $(TILE_LOGS)/check_faults.log || { echo "missed: $$fault"; exit 1; }; done
	@echo "floorplan check: every planted fault found"

# Picture of the placed tile
doc/images/$(TILE_LEVEL)_placed.png: $(TILE_BUILD)/7_place.odb flow/picture.tcl
	@echo "== tile picture"
	@$(VIEWER_RUN) flow/picture.tcl > $(TILE_LOGS)/picture.log 2>&1 < /dev/null || { tail -30 $(TILE_LOGS)/picture.log; exit 1; }
	@test -s $@

tile-picture: doc/images/$(TILE_LEVEL)_placed.png

# Constraints and taps of the placed tile at every mode and corner
tile-early: $(TILE_BUILD)/7_place.odb
	@echo "== tile early sign-off"
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE_BUILD)/7_place.def

# Everything that CI runs on the tile
tile-flow: tile-place tile-report tile-check tile-check-test tile-eqcheck tile-early
