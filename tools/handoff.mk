# Hand-off views of both levels

BUILD ?= build
HANDOFF_JOBS ?= 4

# Speed grade
# GRADE=1200 takes the views of the 1.2 GHz grade's layouts, with its own
# constraints and sign-off reports, into a folder of their own. The cells
# keep the module names trace_tile and trace_router.
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
HANDOFF ?= $(BUILD)/handoff$(GRADE_SUFFIX)

# Top layout and its sign-off report
# An ECO names its own folder and database here, for example
# TOP_LAYOUT=$(BUILD)/trace_router_eco TOP_LAYOUT_DB=$(BUILD)/trace_router_eco/eco.odb.
# Sign-off's run folder takes the layout folder's name.
TOP_LAYOUT ?= $(BUILD)/trace_router$(GRADE_SUFFIX)
# A grade's top ends in its hold re-master
TOP_LAYOUT_DB ?= $(TOP_LAYOUT)/$(if $(GRADE),10_remaster,7_final).odb
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(notdir $(TOP_LAYOUT))/report.json
HANDOFF_SETTINGS = $(if $(GRADE),GRADE=$(GRADE) )BUILD=$(BUILD) HANDOFF=$(HANDOFF) TOP_LAYOUT=$(TOP_LAYOUT) \
  TOP_LAYOUT_DB=$(TOP_LAYOUT_DB) TOP_SIGNOFF_REPORT=$(TOP_SIGNOFF_REPORT)

ifeq ($(HANDOFF_ALONE),)

.PHONY: handoff handoff-test

# Make the views in a make of their own, which knows the routed layouts
# only as files. The layouts' sources are often newer than the signed-off
# databases, and the flow's own rules would then rebuild them.
handoff handoff-test:
	@$(MAKE) --no-print-directory -f tools/handoff.mk HANDOFF_ALONE=1 $(HANDOFF_SETTINGS) -j $(HANDOFF_JOBS) -O $@-alone

else

include tools/tools.mk

ASAP7 = $(FLOW_HOME)/platforms/asap7
NLDM = $(ASAP7)/lib/NLDM
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES_trace_tile = func shift
HANDOFF_MODES_trace_router = func shift mbist
HANDOFF_LEVELS = trace_tile trace_router

# Slack may differ from sign-off's by this much, in ps
HANDOFF_TOLERANCE = 3

# Extractor
# The layout tool's own extraction gave the tile 10.6% more wire
# capacitance than sign-off's, so OpenROAD extracts as sign-off does.
EXTRACT ?= openroad
EXTRACT_RUN = $(EXTRACT) -no_splash -threads 1 -exit
HANDOFF_PNR_RUN = $(PNR) -threads 1 -exit

# Run the timer on one thread, so that HANDOFF_JOBS bounds the load
HANDOFF_TIMER_RUN = $(TIMER) -no_splash -threads 1 -exit

# Routed tile and its own views
TILE_LAYOUT = $(BUILD)/trace_tile$(GRADE_SUFFIX)
TILE_LAYOUT_VIEWS = $(TILE_LAYOUT)/views
TILE_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(notdir $(TILE_LAYOUT))/report.json
TILE_HANDOFF = $(HANDOFF)/trace_tile
TOP_HANDOFF = $(HANDOFF)/trace_router
SIGNOFF_REPORT_trace_tile = $(TILE_SIGNOFF_REPORT)
SIGNOFF_REPORT_trace_router = $(TOP_SIGNOFF_REPORT)

# Project constraints of a level: $(call level_sdc,LEVEL)
level_sdc = constraints/$(1)$(GRADE_SUFFIX).sdc

# Give the top's model session the grade, so that the layout's settings
# load the grade's own file with its constraints and cell flavors
TOP_GRADE_SETTING = $(if $(GRADE),TOP_GRADE=$(GRADE) )
TOP_GRADE_SETTINGS_FILE = $(if $(GRADE),flow/trace_router$(GRADE_SUFFIX).cfg)
# The grade top's models take the layout tool's timer setting of
# tools/model_timing.tcl; release 1.1's are written as they were signed off
HANDOFF_MODEL_TIMER = $(if $(GRADE),tools/model_timing.tcl)

# Kit files
# The cell LEFs drop the VT from the flavor's name (RVT in R, SLVT in SL).
CELL_FLAVORS = RVT LVT $(if $(GRADE),SLVT)
KIT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,$(CELL_FLAVORS),$(ASAP7)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(flavor))_1x_220121a.lef)
SRAM_LEFS = $(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(NLDM)/fakeram7_256x256.lib $(NLDM)/fakeram7_256x32.lib
CELL_GROUPS = AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120

# Liberty of the cells at one corner: $(call cell_libs,CORNER)
cell_libs = $(foreach vt,$(CELL_FLAVORS),$(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(foreach group,$(CELL_GROUPS),$(NLDM)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib.gz))

# Liberty of a level's cells and macros at one corner: $(call level_libs,LEVEL,CORNER)
level_libs = $(call cell_libs,$(2)) $(if $(filter trace_router,$(1)),$(SRAM_LIBS) $(TILE_HANDOFF)/trace_tile_$(2).lib)

# Run one step, keep its log and show its own lines
# $(1) log name, $(2) command, $(3) pattern of the lines to show
define handoff_step
	@mkdir -p $(HANDOFF_LOGS)
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@grep -E '$(3)' $(HANDOFF_LOGS)/$(1).log
endef

# Note which top layout the views come from
# A change of layout must rebuild the top's views even where the other
# layout's files are older than them.
TOP_SOURCE = $(HANDOFF)/top_layout.txt

.PHONY: handoff-always
$(TOP_SOURCE): handoff-always
	@mkdir -p $(@D)
	@echo "$(TOP_LAYOUT) $(TOP_LAYOUT_DB)" | cmp -s - $@ || echo "$(TOP_LAYOUT) $(TOP_LAYOUT_DB)" > $@

# Layouts as signed off
$(TILE_HANDOFF)/trace_tile.gds: $(TILE_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/trace_router.gds: $(TOP_LAYOUT)/final.gds $(TOP_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

# Tile abstract and timing models, as the top was built and signed off with
$(TILE_HANDOFF)/trace_tile.lef: $(TILE_LAYOUT_VIEWS)/trace_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(TILE_HANDOFF)/trace_tile_%.lib: $(TILE_LAYOUT_VIEWS)/trace_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Netlists and parasitics of each level from its final DEF
$(TILE_HANDOFF)/trace_tile.v $(TILE_HANDOFF)/trace_tile_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/trace_tile_$(corner).spef) &: \
  $(TILE_LAYOUT)/12_final.def flow/handoff_extract.tcl
	@echo "== handoff netlists and parasitics: trace_tile"
	$(call handoff_step,extract_trace_tile,HANDOFF_LEVEL=trace_tile HANDOFF_DIR=$(TILE_HANDOFF) HANDOFF_DEF=$< \
	  HANDOFF_LEFS="$(KIT_LEFS)" HANDOFF_THREADS=1 $(EXTRACT_RUN) flow/handoff_extract.tcl,^handoff: .*(without|parasitics in))

$(TOP_HANDOFF)/trace_router.v $(TOP_HANDOFF)/trace_router_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/trace_router_$(corner).spef) &: \
  $(TOP_LAYOUT)/final.def $(TOP_SOURCE) $(TILE_HANDOFF)/trace_tile.lef flow/handoff_extract.tcl
	@echo "== handoff netlists and parasitics: trace_router"
	$(call handoff_step,extract_trace_router,HANDOFF_LEVEL=trace_router HANDOFF_DIR=$(TOP_HANDOFF) HANDOFF_DEF=$< \
	  HANDOFF_LEFS="$(KIT_LEFS) $(SRAM_LEFS) $(TILE_HANDOFF)/trace_tile.lef" HANDOFF_THREADS=1 $(EXTRACT_RUN) \
	  flow/handoff_extract.tcl,^handoff: .*(without|parasitics in))

# Top abstract
$(TOP_HANDOFF)/trace_router.lef: $(TOP_LAYOUT_DB) $(TOP_SOURCE) flow/handoff_abstract.tcl
	@echo "== handoff abstract: trace_router"
	$(call handoff_step,abstract_trace_router,HANDOFF_DB=$< HANDOFF_LEF=$@ $(HANDOFF_PNR_RUN) flow/handoff_abstract.tcl,^handoff abstract)

# Top timing model at each corner, each in a session of its own
$(TOP_HANDOFF)/trace_router_%.lib: $(TOP_LAYOUT_DB) $(TOP_SOURCE) $(TOP_HANDOFF)/trace_router_%.spef $(TILE_HANDOFF)/trace_tile.lef \
  $(TILE_HANDOFF)/trace_tile_%.lib flow/handoff_model.tcl flow/top_libraries.tcl $(TOP_GRADE_SETTINGS_FILE) \
  $(HANDOFF_MODEL_TIMER) $(call level_sdc,trace_router)
	@echo "== handoff timing model: trace_router $*"
	$(call handoff_step,model_trace_router_$*,$(TOP_GRADE_SETTING)TOP_RESULTS=$(TOP_LAYOUT) TOP_TILE_VIEW_DIR=$(TILE_HANDOFF) TOP_THREADS=1 \
	  HANDOFF_MODEL_TIMER=$(HANDOFF_MODEL_TIMER) \
	  TOP_CORNER=$* HANDOFF_DB=$(TOP_LAYOUT_DB) HANDOFF_SPEF=$(TOP_HANDOFF)/trace_router_$*.spef HANDOFF_LIB=$@ $(HANDOFF_PNR_RUN) flow/handoff_model.tcl,^handoff model)

# Standalone constraints of one mode and corner, from the project file as
# it stands
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(call level_sdc,$(1)) scripts/handoff_sdc.tcl $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF)/$(1)/$(1)_$(3).spef $(call level_libs,$(1),$(3))
	@echo "== handoff constraints: $(1) $(2) $(3)"
	$$(call handoff_step,sdc_$(1)_$(2)_$(3),HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_SDC=$(call level_sdc,$(1)) HANDOFF_OUT=$$@ HANDOFF_LIBS="$(call level_libs,$(1),$(3))" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  $(HANDOFF_TIMER_RUN) scripts/handoff_sdc.tcl,written to)

HANDOFF_SDC_FILES += $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
HANDOFF_SDC_CHECKS += handoff-check-sdc-$(1)-$(2)-$(3)

# Read the constraints back with the netlist, the Liberty and the SPEF
# alone, and hold the slack to sign-off's
.PHONY: handoff-check-sdc-$(1)-$(2)-$(3)
handoff-check-sdc-$(1)-$(2)-$(3): $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
	@echo "== handoff read-back: $(1) $(2) $(3)"
	$$(call handoff_check_sdc,check_sdc_$(1)_$(2)_$(3),$(1),$(2),$(3),$$<)
endef

# Timer read-back of one SDC, failing on a warning
# $(1) log name, $(2) level, $(3) mode, $(4) corner, $(5) SDC file
define handoff_check_sdc
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_SDC=$(5) \
	  HANDOFF_LIBS="$(call level_libs,$(2),$(4))" HANDOFF_NETLIST=$(HANDOFF)/$(2)/$(2).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(2)/$(2)_$(4).spef HANDOFF_REPORT=$(SIGNOFF_REPORT_$(2)) \
	  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) $(HANDOFF_TIMER_RUN) scripts/handoff_check_sdc.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1; \
	  status=$$?; grep '^handoff check' $(HANDOFF_LOGS)/$(1).log; \
	  if grep -E '^(Warning|Error)' $(HANDOFF_LOGS)/$(1).log; then echo "handoff check: FAIL $(2) $(3) $(4): the timer warned"; exit 1; fi; \
	  exit $$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Layout-tool read-back of an abstract with its model at one corner
# $(1) log name, $(2) level, $(3) LEF, $(4) layers blocked whole, $(5) keep-outs on each, $(6) corner
define handoff_check_lef
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_LEVEL=$(2) HANDOFF_LEF=$(3) HANDOFF_LIB=$(HANDOFF)/$(2)/$(2)_$(6).lib HANDOFF_BLOCKED="$(4)" HANDOFF_KEEPOUTS=$(5) \
	  $(HANDOFF_PNR_RUN) flow/handoff_check_lef.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1; \
	  status=$$?; grep '^handoff lef' $(HANDOFF_LOGS)/$(1).log; \
	  if grep -E '^\[(WARNING|ERROR)' $(HANDOFF_LOGS)/$(1).log; then echo "handoff lef: FAIL $(2): the layout tool warned"; exit 1; fi; \
	  exit $$status
endef

# Abstract against the GDS: outline, pin shapes and labels
# $(1) log name, $(2) LEF, $(3) GDS
define handoff_check_gds
	@mkdir -p $(HANDOFF_LOGS)
	@$(STREAM_RUN) -rd lef_file=$(2) -rd gds_file=$(3) -rd lyt_file=$(ASAP7)/KLayout/asap7.lyt \
	  -r scripts/handoff_check_gds.py > $(HANDOFF_LOGS)/$(1).log 2>&1; \
	  status=$$?; grep '^handoff gds' $(HANDOFF_LOGS)/$(1).log; exit $$status
endef

# Timer read-back of a timing model in a netlist of its own, with the
# functional SDC of its corner, slack against sign-off's
# $(1) log name, $(2) level, $(3) corner, $(4) model
define handoff_check_model
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODEL=$(4) HANDOFF_LIBS="$(call cell_libs,$(3))" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(2)/$(2).v HANDOFF_SDC=$(HANDOFF)/$(2)/$(2)_func_$(3).sdc \
	  HANDOFF_REPORT=$(SIGNOFF_REPORT_$(2)) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_WORK=$(HANDOFF)/check \
	  $(HANDOFF_TIMER_RUN) scripts/handoff_check_model.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1; \
	  status=$$?; grep '^handoff lib' $(HANDOFF_LOGS)/$(1).log; \
	  if grep -E '^(Warning|Error)' $(HANDOFF_LOGS)/$(1).log; then echo "handoff lib: FAIL $(2) $(3): the timer warned"; exit 1; fi; \
	  exit $$status
endef

BLOCKED_trace_tile = M1 M2 M3 M4 M5 M6
BLOCKED_trace_router = M1 M2 M3 M4 M5 M6 M7
KEEPOUTS_trace_tile = 0
KEEPOUTS_trace_router = 8

# Abstract and model read-backs of one level at one corner
# $(1) level, $(2) corner
define handoff_corner_checks
HANDOFF_CORNER_CHECKS += handoff-check-lef-$(1)-$(2) handoff-check-model-$(1)-$(2)

.PHONY: handoff-check-lef-$(1)-$(2) handoff-check-model-$(1)-$(2)
handoff-check-lef-$(1)-$(2): $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(2).lib
	@echo "== handoff read-back: $(1) abstract with the $(2) model"
	$$(call handoff_check_lef,check_lef_$(1)_$(2),$(1),$$<,$(BLOCKED_$(1)),$(KEEPOUTS_$(1)),$(2))

handoff-check-model-$(1)-$(2): $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_func_$(2).sdc
	@echo "== handoff read-back: $(1) $(2) model"
	$$(call handoff_check_model,check_model_$(1)_$(2),$(1),$(2),$$<)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_checks,$(level),$(corner)))))

SUPPLY_LEFS_trace_tile = $(KIT_LEFS)
SUPPLY_LEFS_trace_router = $(KIT_LEFS) $(SRAM_LEFS) $(TILE_HANDOFF)/trace_tile.lef

# Layout-tool read-back of a netlist with supplies, linked to the LEF views
# $(1) log name, $(2) level, $(3) netlist
define handoff_check_supply
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_LEVEL=$(2) HANDOFF_NETLIST=$(3) HANDOFF_LEFS="$(SUPPLY_LEFS_$(2))" \
	  $(HANDOFF_PNR_RUN) scripts/handoff_check_supply.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1; \
	  status=$$?; grep '^handoff supply' $(HANDOFF_LOGS)/$(1).log; \
	  if grep -E '^\[(WARNING|ERROR)' $(HANDOFF_LOGS)/$(1).log; then echo "handoff supply: FAIL $(2): the layout tool warned"; exit 1; fi; \
	  exit $$status
endef

.PHONY: handoff-check-supply-trace_tile handoff-check-supply-trace_router handoff-check-gds-trace_tile handoff-check-gds-trace_router

handoff-check-supply-trace_tile: $(TILE_HANDOFF)/trace_tile_pg.v
	@echo "== handoff read-back: trace_tile supplies"
	$(call handoff_check_supply,check_supply_trace_tile,trace_tile,$<)

handoff-check-supply-trace_router: $(TOP_HANDOFF)/trace_router_pg.v $(TILE_HANDOFF)/trace_tile.lef
	@echo "== handoff read-back: trace_router supplies"
	$(call handoff_check_supply,check_supply_trace_router,trace_router,$<)

handoff-check-gds-trace_tile: $(TILE_HANDOFF)/trace_tile.lef $(TILE_HANDOFF)/trace_tile.gds
	@echo "== handoff abstract against the GDS: trace_tile"
	$(call handoff_check_gds,check_gds_trace_tile,$<,$(TILE_HANDOFF)/trace_tile.gds)

handoff-check-gds-trace_router: $(TOP_HANDOFF)/trace_router.lef $(TOP_HANDOFF)/trace_router.gds
	@echo "== handoff abstract against the GDS: trace_router"
	$(call handoff_check_gds,check_gds_trace_router,$<,$(TOP_HANDOFF)/trace_router.gds)

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
  $(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef)) \
  $(HANDOFF_SDC_FILES)

.PHONY: handoff-views-alone handoff-alone handoff-test-alone

handoff-views-alone: $(HANDOFF_VIEWS)

handoff-alone: $(HANDOFF_VIEWS) $(HANDOFF_SDC_CHECKS) $(HANDOFF_CORNER_CHECKS) \
  $(foreach level,$(HANDOFF_LEVELS),handoff-check-gds-$(level) handoff-check-supply-$(level))
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), every read-back passed"

# Faulty views, each of which its read-back must refuse
HANDOFF_TEST = $(HANDOFF)/test

# Run one read-back on a fault and require it to fail for the reason given
# $(1) fault name, $(2) read-back, $(3) pattern that the log must show
define handoff_fault
	@echo "== handoff fault: $(1)"
	@if $(MAKE) --no-print-directory -f tools/handoff.mk HANDOFF_ALONE=1 $(HANDOFF_SETTINGS) $(2) > $(HANDOFF_TEST)/$(1).log 2>&1; then \
	  cat $(HANDOFF_TEST)/$(1).log; echo "handoff: the read-back passed the fault $(1)"; exit 1; fi
	@grep -E '$(3)' $(HANDOFF_TEST)/$(1).log || { tail -20 $(HANDOFF_TEST)/$(1).log; \
	  echo "handoff: the fault $(1) failed for another reason"; exit 1; }
endef

TILE_FAULT_SDC = $(TILE_HANDOFF)/trace_tile_func_SS.sdc

HANDOFF_FAULTS = handoff-fault-unresolved handoff-fault-reference handoff-fault-latency handoff-fault-pin handoff-fault-keepout \
  handoff-fault-two-corners handoff-fault-slow-model handoff-fault-supply

.PHONY: $(HANDOFF_FAULTS)
handoff-test-alone: $(HANDOFF_FAULTS)
	@echo "handoff: every read-back refused its fault"

# A port delay still written against the project's reference variable
handoff-fault-unresolved: $(TILE_FAULT_SDC) $(TILE_HANDOFF)/trace_tile.v $(TILE_HANDOFF)/trace_tile_SS.spef
	@mkdir -p $(HANDOFF_TEST)
	@sed -E '0,/^set_input_delay -clock clk_core -max [0-9.]+ /s//set_input_delay {*}$$outside -max 420 /' $< \
	  > $(HANDOFF_TEST)/unresolved.sdc
	$(call handoff_fault,unresolved,handoff-check-fault HANDOFF_FAULT_SDC=$(HANDOFF_TEST)/unresolved.sdc,does not read)

# A port delay that keeps its reference pin
handoff-fault-reference: $(TILE_FAULT_SDC) $(TILE_HANDOFF)/trace_tile.v $(TILE_HANDOFF)/trace_tile_SS.spef
	@mkdir -p $(HANDOFF_TEST)
	@sed -E '0,/^set_input_delay -clock clk_core -max [0-9.]+ (.*)  ;# [0-9.]+ \+ [0-9.]+, late arrival at (.*)$$/s//set_input_delay -clock clk_core -reference_pin [get_pins {\2}] -max 420 \1/' $< \
	  > $(HANDOFF_TEST)/reference.sdc
	$(call handoff_fault,reference,handoff-check-fault HANDOFF_FAULT_SDC=$(HANDOFF_TEST)/reference.sdc,not standalone)

# Input delays without the clock arrival added
handoff-fault-latency: $(TILE_FAULT_SDC) $(TILE_HANDOFF)/trace_tile.v $(TILE_HANDOFF)/trace_tile_SS.spef
	@mkdir -p $(HANDOFF_TEST)
	@sed -E 's/^(set_input_delay -clock clk_core -max )[0-9.]+ (.*)  ;# ([0-9.]+) \+ .*$$/\1\3 \2/' $< > $(HANDOFF_TEST)/latency.sdc
	$(call handoff_fault,latency,handoff-check-fault HANDOFF_FAULT_SDC=$(HANDOFF_TEST)/latency.sdc,differs from sign-off)

.PHONY: handoff-check-fault
handoff-check-fault:
	$(call handoff_check_sdc,check_fault,trace_tile,func,SS,$(HANDOFF_FAULT_SDC))

# The tile abstract without one pin, against its model and its GDS
handoff-fault-pin: $(TILE_HANDOFF)/trace_tile.lef $(TILE_HANDOFF)/trace_tile_SS.lib $(TILE_HANDOFF)/trace_tile.gds
	@mkdir -p $(HANDOFF_TEST)
	@sed '/^  PIN scan_out\[0\]$$/,/^  END scan_out\[0\]$$/d' $< > $(HANDOFF_TEST)/no_pin.lef
	$(call handoff_fault,no_pin_lef,handoff-check-lef-fault HANDOFF_FAULT_LEF=$(HANDOFF_TEST)/no_pin.lef,pins only in the model: scan_out)
	$(call handoff_fault,no_pin_gds,handoff-check-gds-fault HANDOFF_FAULT_LEF=$(HANDOFF_TEST)/no_pin.lef,scan_out\[0\] is labelled)

# The top abstract without the first keep-out on M1
handoff-fault-keepout: $(TOP_HANDOFF)/trace_router.lef $(TOP_HANDOFF)/trace_router_SS.lib
	@mkdir -p $(HANDOFF_TEST)
	@awk '/Sensor keep-outs/ { armed = 1 } armed && /^      RECT/ { armed = 0; next } { print }' $< > $(HANDOFF_TEST)/no_keepout.lef
	$(call handoff_fault,no_keepout,handoff-check-keepout-fault HANDOFF_FAULT_LEF=$(HANDOFF_TEST)/no_keepout.lef,M1 shows 7 sensor keep-outs)

.PHONY: handoff-check-lef-fault handoff-check-gds-fault handoff-check-keepout-fault
handoff-check-lef-fault:
	$(call handoff_check_lef,check_lef_fault,trace_tile,$(HANDOFF_FAULT_LEF),$(BLOCKED_trace_tile),0,SS)

handoff-check-gds-fault:
	$(call handoff_check_gds,check_gds_fault,$(HANDOFF_FAULT_LEF),$(TILE_HANDOFF)/trace_tile.gds)

handoff-check-keepout-fault:
	$(call handoff_check_lef,check_keepout_fault,trace_router,$(HANDOFF_FAULT_LEF),$(BLOCKED_trace_router),8,SS)

# The top's model written in a session with two corners loaded
handoff-fault-two-corners: $(TOP_LAYOUT_DB) $(TOP_HANDOFF)/trace_router_FF.spef $(TILE_HANDOFF)/trace_tile.lef \
  $(TILE_HANDOFF)/trace_tile_SS.lib $(TILE_HANDOFF)/trace_tile_FF.lib
	@mkdir -p $(HANDOFF_TEST)
	$(call handoff_fault,two_corners,handoff-model-fault,holds the corners SS FF)

# The top's FF model with the SS delays in it
handoff-fault-slow-model: $(TOP_HANDOFF)/trace_router_SS.lib $(TOP_HANDOFF)/trace_router.v $(TOP_HANDOFF)/trace_router_func_FF.sdc
	@mkdir -p $(HANDOFF_TEST)
	@sed 's/^library (trace_router_SS)/library (trace_router_FF)/' $< > $(HANDOFF_TEST)/slow_as_fast.lib
	$(call handoff_fault,slow_model,handoff-check-model-fault HANDOFF_FAULT_MODEL=$(HANDOFF_TEST)/slow_as_fast.lib,differs from sign-off by more than)

# The top's netlist with the VSS pin of one tile left open
handoff-fault-supply: $(TOP_HANDOFF)/trace_router_pg.v $(TILE_HANDOFF)/trace_tile.lef
	@mkdir -p $(HANDOFF_TEST)
	@python3 tests/cases/handoff_supply_fault.py $< $(HANDOFF_TEST)/open_supply_pg.v u_tile_6 VSS
	$(call handoff_fault,open_supply,handoff-check-supply-fault HANDOFF_FAULT_NETLIST=$(HANDOFF_TEST)/open_supply_pg.v,u_tile_6/VSS \(GROUND\) is open)

.PHONY: handoff-model-fault handoff-check-model-fault handoff-check-supply-fault
handoff-model-fault:
	@$(TOP_GRADE_SETTING)TOP_RESULTS=$(TOP_LAYOUT) TOP_TILE_VIEW_DIR=$(TILE_HANDOFF) TOP_THREADS=1 TOP_CORNER="SS FF" HANDOFF_DB=$(TOP_LAYOUT_DB) \
	  HANDOFF_SPEF=$(TOP_HANDOFF)/trace_router_FF.spef HANDOFF_LIB=$(HANDOFF_TEST)/two_corners.lib \
	  $(HANDOFF_PNR_RUN) flow/handoff_model.tcl

handoff-check-model-fault:
	$(call handoff_check_model,check_model_fault,trace_router,FF,$(HANDOFF_FAULT_MODEL))

handoff-check-supply-fault:
	$(call handoff_check_supply,check_supply_fault,trace_router,$(HANDOFF_FAULT_NETLIST))

endif
