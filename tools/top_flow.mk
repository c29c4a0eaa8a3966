# Top flow through placement

BUILD ?= build
TOP_LEVEL = trace_router$(GRADE_SUFFIX)
export TOP_GRADE = $(GRADE)
TOP_BUILD = $(BUILD)/$(TOP_LEVEL)
TOP_RTL = $(wildcard rtl/*.sv)
TOP_SDC = constraints/$(TOP_LEVEL).sdc
TOP_SETTINGS = $(if $(GRADE),flow/$(TOP_LEVEL).cfg)
TOP_SYNTH_SCRIPT = tools/top_synth.tcl
TOP_LOGS = $(TOP_BUILD)/logs
TOP_THREADS = 4

# The tile's abstract and corner models: the routed tile's own views, or
# until they exist views taken from its placed database
TOP_TILE_DB ?= $(BUILD)/$(TILE_LEVEL)/7_place.odb
TOP_TILE_VIEWS = $(TOP_BUILD)/tile
TILE_OWN_VIEWS ?= $(BUILD)/$(TILE_LEVEL)/views
ifneq ($(wildcard $(TILE_OWN_VIEWS)/trace_tile.lef),)
TOP_TILE_VIEW_DIR ?= $(TILE_OWN_VIEWS)
else
TOP_TILE_VIEW_DIR ?= $(TOP_TILE_VIEWS)
endif
TOP_TILE_LEF = $(TOP_TILE_VIEW_DIR)/trace_tile.lef
TOP_TILE_LIB = $(TOP_TILE_VIEW_DIR)/trace_tile_SS.lib
TOP_CORNERS = SS TT FF

# A grade places its pins from the table of release 1.1's pins
TOP_PIN_TABLE = $(if $(GRADE),flow/top_pins.tsv)

TOP_ENV = TOP_RESULTS=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth/synth.v \
  TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) TOP_PIN_TABLE=$(TOP_PIN_TABLE)
TOP_LAYOUT_SCRIPTS = flow/top_read.tcl $(TOP_SDC) $(TOP_SETTINGS)

.PHONY: top-synth top-tile-views top-pin-table top-floorplan top-place top-picture top-flow top-report top-scan-check \
  top-scan-check-test top-early

# Run one layout step, keep its log and show its own lines
# $(1) script, $(2) log name
define top_layout
	@echo "== top $(2)"
	@mkdir -p $(TOP_LOGS)
	@$(TOP_ENV) $(PNR) -threads $(TOP_THREADS) -exit $(1) > $(TOP_LOGS)/$(2).log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/$(2).log; exit 1; }
	@grep -E '^== trace_router|^worst slack|^tns|^Design area' $(TOP_LOGS)/$(2).log || true
endef

# Synthesis, with the tiles as black boxes
$(TOP_BUILD)/synth/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT)
	@echo "== top synthesis"
	@mkdir -p $(TOP_LOGS)
	@$(SYNTH) $(TOP_SYNTH_SCRIPT) $(TOP_BUILD)/synth $(TOP_SDC) $(TOP_RTL) > $(TOP_LOGS)/synth.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(TOP_LOGS)/synth.log

top-synth: $(TOP_BUILD)/synth/synth.v

# Tile views, one corner a session
$(addprefix $(TOP_TILE_VIEWS)/,trace_tile.lef $(foreach corner,$(TOP_CORNERS),trace_tile_$(corner).lib)) &: \
  $(TOP_TILE_DB) flow/top_tile_views.tcl $(TILE_SDC)
	@echo "== top tile views"
	@mkdir -p $(TOP_LOGS) $(TOP_TILE_VIEWS)
	@cp $(TOP_TILE_DB) $(TOP_TILE_VIEWS)/source.odb
	@for corner in $(TOP_CORNERS); do \
	  TOP_CORNER=$$corner TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_TILE_DB=$(TOP_TILE_VIEWS)/source.odb TOP_TILE_SDC=$(TILE_SDC) \
	    $(PNR) -threads $(TOP_THREADS) -exit flow/top_tile_views.tcl > $(TOP_LOGS)/tile_views_$$corner.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/tile_views_$$corner.log; exit 1; }; \
	done

top-tile-views: $(TOP_TILE_LEF) $(foreach corner,$(TOP_CORNERS),$(TOP_TILE_VIEW_DIR)/trace_tile_$(corner).lib)

# Floorplan, pins, taps and power grid
$(TOP_BUILD)/1_floorplan.def: flow/top_floorplan.tcl $(TOP_LAYOUT_SCRIPTS) $(TOP_BUILD)/synth/synth.v $(TOP_TILE_LEF) \
  $(TOP_PIN_TABLE)
	$(call top_layout,flow/top_floorplan.tcl,floorplan)

$(TOP_BUILD)/2_pdn.def: flow/top_pdn.tcl flow/top_bumps.tcl $(TOP_LAYOUT_SCRIPTS) $(TOP_BUILD)/1_floorplan.def
	$(call top_layout,flow/top_pdn.tcl,pdn)

top-floorplan: $(TOP_BUILD)/2_pdn.def

# Scan flops in place of the top's own flops
$(TOP_BUILD)/2_scan.def: flow/top_scan_swap.tcl $(TOP_LAYOUT_SCRIPTS) $(TOP_BUILD)/2_pdn.def
	$(call top_layout,flow/top_scan_swap.tcl,scan_swap)

# Global placement, scan stitching, repair and detailed placement
$(TOP_BUILD)/3_3_detailed_place.def: flow/top_place.tcl flow/top_scan_stitch.tcl $(TOP_LAYOUT_SCRIPTS) \
  $(TOP_BUILD)/2_scan.def $(TOP_TILE_LIB)
	$(call top_layout,flow/top_place.tcl,place)

top-place: $(TOP_BUILD)/3_3_detailed_place.def

# Picture of the placed top
doc/images/$(TOP_LEVEL)_placed.png: $(TOP_BUILD)/3_3_detailed_place.def flow/top_picture.tcl
	@echo "== top picture"
	@mkdir -p doc/images
	@TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_PICTURE_DEF=$(TOP_BUILD)/3_3_detailed_place.def TOP_PICTURE=$@ \
	  TOP_PICTURE_WIDTH=800 $(VIEWER_RUN) flow/top_picture.tcl > $(TOP_LOGS)/picture.log 2>&1 < /dev/null \
	  || { tail -30 $(TOP_LOGS)/picture.log; exit 1; }
	@test -s $@

top-picture: doc/images/$(TOP_LEVEL)_placed.png

# Placed timing in every mode at the slow and the fast corner
# The layout's own view (flow) reads the constraints without a mode.
TOP_MODES = flow func shift mbist
TOP_REPORT_CORNERS = SS FF

top-report: $(TOP_BUILD)/3_3_detailed_place.def flow/top_report.tcl
	@mkdir -p $(TOP_LOGS)
	@for corner in $(TOP_REPORT_CORNERS); do for mode in $(TOP_MODES); do \
	  log=$(TOP_LOGS)/report_$${mode}_$$corner.log; \
	  if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	  $(TOP_ENV) TOP_TILE_LIB=$(TOP_TILE_VIEW_DIR)/trace_tile_$$corner.lib TOP_CORNER=$$corner \
	    $(PNR) -threads $(TOP_THREADS) -exit flow/top_report.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  grep 'timing: .* wns' $$log; \
	  ! grep -h 'STA-0366\|not found' $$log || { echo "a constraint matches nothing"; exit 1; }; \
	done; done

# Scan chains of the placed top, and the check itself on a planted fault
top-scan-check: $(TOP_BUILD)/3_3_detailed_place.def scripts/check_top_scan.tcl
	@echo "== top scan chains"
	@TOP_TILE_LEF=$(TOP_TILE_LEF) $(PNR) -exit scripts/check_top_scan.tcl > $(TOP_LOGS)/check_scan.log 2>&1 \
	  || { grep 'check_top_scan' $(TOP_LOGS)/check_scan.log; exit 1; }
	@grep 'check_top_scan' $(TOP_LOGS)/check_scan.log

top-scan-check-test: $(TOP_BUILD)/3_3_detailed_place.def scripts/check_top_scan.tcl
	@echo "== top scan check on a planted fault"
	@if TOP_SCAN_FAULT=1 TOP_TILE_LEF=$(TOP_TILE_LEF) $(PNR) -exit scripts/check_top_scan.tcl \
	  > $(TOP_LOGS)/check_scan_fault.log 2>&1; then echo "check_top_scan passed a broken chain"; exit 1; fi
	@grep 'FAIL' $(TOP_LOGS)/check_scan_fault.log

# Constraints and taps of the placed top at every mode and corner, with the
# tile views that the top was placed with
top-early: $(TOP_BUILD)/3_3_detailed_place.def
	@echo "== top early sign-off"
	signoff run signoff/$(TOP_LEVEL).toml -j $(TOP_THREADS) --early $(TOP_BUILD)/3_3_detailed_place.def \
	  -D tile_views=$(TOP_TILE_VIEW_DIR)

top-flow: top-place top-report top-scan-check top-scan-check-test top-picture

# Top from placement to GDS
TOP_ROUTE_THREADS = 6
TOP_ROUTE_ENV = TOP_RESULTS=$(TOP_BUILD) TOP_TILE_VIEW_DIR=$(TOP_TILE_VIEW_DIR) TOP_THREADS=$(TOP_ROUTE_THREADS)
TOP_ROUTE_SCRIPTS = flow/top_libraries.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_TILE_GDS ?= $(BUILD)/$(TILE_LEVEL)/final.gds

# Cell flavors of the grade's top, whose repair may use SLVT cells
TOP_GDS_FLAVORS = $(if $(GRADE),-rd flavors="R L SL")

.PHONY: top-cts top-groute top-route top-final top-gds top-route-picture top-power-sources top-layout

# Run one stage behind placement, keep its log and show its own lines
# $(1) script, $(2) log name
define top_route_stage
	@echo "== top $(2)"
	@mkdir -p $(TOP_LOGS)
	@$(TOP_ROUTE_ENV) $(PNR) -threads $(TOP_ROUTE_THREADS) -exit $(1) > $(TOP_LOGS)/$(2).log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/$(2).log; exit 1; }
	@grep -E '^== trace_router|^Design area' $(TOP_LOGS)/$(2).log || true
endef

# Clock tree: trunk, taps, balance, SRAMs on the register tree
$(TOP_BUILD)/4_1_cts.odb: flow/top_cts.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_BUILD)/3_3_detailed_place.def \
  $(foreach corner,$(TOP_CORNERS),$(TOP_TILE_VIEW_DIR)/trace_tile_$(corner).lib)
	$(call top_route_stage,flow/top_cts.tcl,cts)

# Setup and hold repair at SS and FF on the built tree
$(TOP_BUILD)/4_2_cts_repair.odb: flow/top_cts_repair.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_BUILD)/4_1_cts.odb
	$(call top_route_stage,flow/top_cts_repair.tcl,cts_repair)

$(TOP_BUILD)/5_groute.odb: flow/top_groute.tcl flow/hold_trim.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_BUILD)/4_2_cts_repair.odb
	$(call top_route_stage,flow/top_groute.tcl,groute)
	@grep -E 'Total|overflow' $(TOP_LOGS)/groute.log | tail -4

$(TOP_BUILD)/6_route.odb: flow/top_route.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_BUILD)/5_groute.odb
	$(call top_route_stage,flow/top_route.tcl,route)
	@grep 'Number of violations' $(TOP_LOGS)/route.log | tail -1
	@! test -s $(TOP_BUILD)/reports/route_drc.rpt || { echo "detailed route left violations"; exit 1; }

# Fill, supplies, final DEF and netlist
# A grade's routed top then takes its threshold-voltage ECO: the plan reads
# the final DEF as 7_final.def and lists the swaps and the delay cells, the
# swaps are made on 7_final.odb, which writes 8_eco.odb, and the delay
# cells on 8_eco.odb, which writes 9_hold_eco.odb and the final DEF and
# netlist again. The hold re-master then times the result one corner a
# session, as sign-off does, and changes single cells on the packet-input
# paths still short of hold, which writes 10_remaster.odb and the final DEF
# and netlist. The release's recipe is unchanged.
TOP_ECO_SCRIPT = $(if $(GRADE),flow/top_port_eco.tcl flow/top_port_eco_apply.tcl flow/top_eco.tcl \
  flow/top_remaster.tcl flow/top_remaster_apply.tcl scripts/remaster_pick.py)
$(TOP_BUILD)/final.def: flow/top_final.tcl $(TOP_ROUTE_SCRIPTS) $(TOP_BUILD)/6_route.odb $(TOP_ECO_SCRIPT)
	$(call top_route_stage,flow/top_final.tcl,final)
	$(if $(GRADE),$(call top_port_eco))

# The grade's ECO plan loads SS, FF and TT at once, so that hold at TT
# counts too
define top_port_eco
	@echo "== top port eco"
	@cp $(TOP_BUILD)/final.def $(TOP_BUILD)/7_final.def
	@$(TOP_ROUTE_ENV) TOP_CORNER="SS FF TT" $(MATCH_PNR_RUN) -threads $(TOP_ROUTE_THREADS) flow/top_port_eco.tcl \
	  > $(TOP_LOGS)/port_eco_plan.log 2>&1 || { tail -30 $(TOP_LOGS)/port_eco_plan.log; exit 1; }
	@grep -E '^== trace_router' $(TOP_LOGS)/port_eco_plan.log
	@$(TOP_ROUTE_ENV) $(PNR) -threads $(TOP_ROUTE_THREADS) -exit flow/top_port_eco_apply.tcl \
	  > $(TOP_LOGS)/port_eco_apply.log 2>&1 || { tail -30 $(TOP_LOGS)/port_eco_apply.log; exit 1; }
	@grep -E '^== trace_router' $(TOP_LOGS)/port_eco_apply.log
	@echo "== top hold eco"
	@rm -rf $(TOP_BUILD)/hold_eco
	@if [ $$(grep -vc '^pin	' $(TOP_BUILD)/eco_holds.tsv) -eq 0 ]; then \
	  echo "eco: no delay cells listed"; cp $(TOP_BUILD)/8_eco.odb $(TOP_BUILD)/9_hold_eco.odb; \
	else \
	  $(TOP_ROUTE_ENV) ECO_START=$(TOP_BUILD)/8_eco.odb ECO_RESULTS=$(TOP_BUILD)/hold_eco ECO_LIST=$(TOP_BUILD)/eco_holds.tsv \
	    $(PNR) -threads $(TOP_ROUTE_THREADS) -exit flow/top_eco.tcl > $(TOP_LOGS)/hold_eco.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/hold_eco.log; exit 1; }; \
	  grep -E '^== trace_router|^eco: ' $(TOP_LOGS)/hold_eco.log; \
	  ! test -s $(TOP_BUILD)/hold_eco/reports/route_drc.rpt || { echo "hold eco route left violations"; exit 1; }; \
	  cp $(TOP_BUILD)/hold_eco/eco.odb $(TOP_BUILD)/9_hold_eco.odb; \
	  cp $(TOP_BUILD)/hold_eco/final.def $(TOP_BUILD)/hold_eco/final.v $(TOP_BUILD)/; \
	fi
	$(call top_remaster)
endef

# The hold re-master: round 0 reports the paths at SS, FF and TT, each in
# an OpenROAD session of its own, and each later round times the changes
# chosen so far and the candidates of the registers still short; the pick
# ends the stage at the round that times the changes that it keeps, at
# round 5 at the latest. Hold keeps 1 ps over the grade's 10 ps goal and
# setup 1 ps over sign-off's bar, as the ECO plan's second passes do.
REMASTER_THREADS = 4
define top_remaster
	@echo "== top hold remaster"
	@rm -rf $(TOP_BUILD)/remaster; mkdir -p $(TOP_BUILD)/remaster/round0
	@for round in 0 1 2 3 4 5; do \
	  dir=$(TOP_BUILD)/remaster/round$$round; pids=""; \
	  for corner in SS FF TT; do \
	    $(TOP_ROUTE_ENV) TOP_THREADS=$(REMASTER_THREADS) TOP_CORNER=$$corner REMASTER_ROUND_DIR=$$dir \
	      REMASTER_BASE=$$dir/base.tsv REMASTER_SPEF=$(TOP_BUILD)/remaster/extracted.spef \
	      $(MATCH_PNR_RUN) -threads $(REMASTER_THREADS) flow/top_remaster.tcl > $$dir/$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -hE '^== trace_router' $$dir/SS.log $$dir/FF.log $$dir/TT.log; \
	  if [ $$status != 0 ]; then tail -n 20 $$dir/SS.log $$dir/FF.log $$dir/TT.log; exit 1; fi; \
	  python3 scripts/remaster_pick.py --round-dir $$dir --next-dir $(TOP_BUILD)/remaster/round$$((round + 1)) \
	    --base $$dir/base.tsv --result $(TOP_BUILD)/remaster/changes.tsv --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	    --setup-floor-ps 1 --hold-floor-ps 11 --hold-goal-ps 10 $$([ $$round = 5 ] && echo --last) \
	    > $$dir/pick.log 2>&1 || { cat $$dir/pick.log; exit 1; }; \
	  cat $$dir/pick.log; \
	  if [ -f $(TOP_BUILD)/remaster/changes.tsv ]; then break; fi; \
	done
	@rm -f $(TOP_BUILD)/remaster/extracted.spef
	@if [ $$(grep -vc '^instance	' $(TOP_BUILD)/remaster/changes.tsv) -eq 0 ]; then \
	  echo "remaster: no changes"; cp $(TOP_BUILD)/9_hold_eco.odb $(TOP_BUILD)/10_remaster.odb; \
	else \
	  $(TOP_ROUTE_ENV) ECO_START=$(TOP_BUILD)/9_hold_eco.odb ECO_RESULTS=$(TOP_BUILD)/remaster/apply \
	    ECO_LIST=$(TOP_BUILD)/remaster/changes.tsv \
	    $(PNR) -threads $(TOP_ROUTE_THREADS) -exit flow/top_remaster_apply.tcl > $(TOP_LOGS)/remaster_apply.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/remaster_apply.log; exit 1; }; \
	  grep -E '^== trace_router|^eco: ' $(TOP_LOGS)/remaster_apply.log; \
	  ! test -s $(TOP_BUILD)/remaster/apply/reports/route_drc.rpt || { echo "remaster route left violations"; exit 1; }; \
	  cp $(TOP_BUILD)/remaster/apply/eco.odb $(TOP_BUILD)/10_remaster.odb; \
	  cp $(TOP_BUILD)/remaster/apply/final.def $(TOP_BUILD)/remaster/apply/final.v $(TOP_BUILD)/; \
	fi
endef

# GDS, with the routed tile's own GDS as the tile's layout
$(TOP_BUILD)/final.gds: flow/top_gds.py $(TOP_BUILD)/final.def $(TOP_TILE_GDS)
	@echo "== top gds"
	@$(STREAM_RUN) -rd platform_dir=$(FLOW_HOME)/platforms/asap7 -rd def_file=$(TOP_BUILD)/final.def \
	  -rd tile_lef=$(abspath $(TOP_TILE_LEF)) -rd tile_gds=$(abspath $(TOP_TILE_GDS)) -rd gds_file=$@ \
	  $(GDS_GRADE_OPTIONS) $(TOP_GDS_FLAVORS) -r flow/top_gds.py \
	  > $(TOP_LOGS)/gds.log 2>&1 || { tail -30 $(TOP_LOGS)/gds.log; exit 1; }
	@grep '^gds: ' $(TOP_LOGS)/gds.log

top-cts: $(TOP_BUILD)/4_2_cts_repair.odb
top-groute: $(TOP_BUILD)/5_groute.odb
top-route: $(TOP_BUILD)/6_route.odb
top-final: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds

# Picture of the routed top
doc/images/$(TOP_LEVEL).png: $(TOP_BUILD)/final.def flow/top_route_picture.tcl
	@echo "== top routed picture"
	@mkdir -p doc/images
	@TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_PICTURE_DEF=$(TOP_BUILD)/final.def TOP_PICTURE=$@ \
	  TOP_PICTURE_WIDTH=800 $(VIEWER_RUN) flow/top_route_picture.tcl > $(TOP_LOGS)/route_picture.log 2>&1 < /dev/null \
	  || { tail -30 $(TOP_LOGS)/route_picture.log; exit 1; }
	@test -s $@

top-route-picture: doc/images/$(TOP_LEVEL).png

# Bump feed points for the sign-off drop analysis, read from the grid as built
ifeq ($(GRADE),)
signoff/trace_router.bumps.toml: $(TOP_BUILD)/2_pdn.def flow/top_power_sources.tcl flow/top_bumps.tcl
	$(call top_layout,flow/top_power_sources.tcl,power_sources)
	@cp $(TOP_BUILD)/power_sources.toml $@

top-power-sources: signoff/trace_router.bumps.toml

# Table of the pins as the floorplan placed them, which a grade keeps
flow/top_pins.tsv: $(TOP_BUILD)/1_floorplan.def scripts/top_pins.py
	@python3 scripts/top_pins.py table $< $@

top-pin-table: flow/top_pins.tsv
else
# A grade keeps the release's grid and bumps, and its sign-off reads the
# release's feed points, so the grade's own must equal them
top-power-sources: $(TOP_BUILD)/2_pdn.def flow/top_power_sources.tcl flow/top_bumps.tcl
	$(call top_layout,flow/top_power_sources.tcl,power_sources)
	@cmp $(TOP_BUILD)/power_sources.toml signoff/trace_router.bumps.toml \
	  || { echo "the grade's bump feed points differ from the release's"; exit 1; }
	@echo "bumps: the grade's feed points equal the release's"

# A grade's floorplan must hold the table's pins
top-pin-table: $(TOP_BUILD)/1_floorplan.def scripts/top_pins.py flow/top_pins.tsv
	@python3 scripts/top_pins.py check $< flow/top_pins.tsv
endif

top-layout: top-gds top-route-picture top-power-sources top-pin-table
