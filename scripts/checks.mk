# Project checks beside sign-off

include tools/gate_sim.mk

CHECKS_BUILD ?= $(BUILD)/checks$(GRADE_SUFFIX)
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELL_MODELS = $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v) $(KIT_VERILOG)/stdcell/empty.v
LVT_CELL_MODELS = $(addprefix $(CHECKS_BUILD)/models/lvt_,$(notdir $(KIT_CELL_MODELS)))
SLVT_CELL_MODELS = $(addprefix $(CHECKS_BUILD)/models/slvt_,$(notdir $(KIT_CELL_MODELS)))
VT_CELL_MODELS = $(LVT_CELL_MODELS) $(SLVT_CELL_MODELS)
GATE_MODELS = $(KIT_CELL_MODELS) $(VT_CELL_MODELS)
BENCH_SRAM_MODELS = tb/models/fakeram7_256x256.v tb/models/fakeram7_256x32.v
KIT_SRAM_MODELS = $(KIT_VERILOG)/fakeram7_256x256.v $(KIT_VERILOG)/fakeram7_256x32.v
KIT_SEQ_MODELS = $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

TILE_FINAL_NETLIST = $(BUILD)/$(TILE_LEVEL)/12_final.v
TILE_FINAL_DEF = $(BUILD)/$(TILE_LEVEL)/12_final.def
TILE_FINAL_GDS = $(BUILD)/$(TILE_LEVEL)/final.gds
TOP_PLACED_NETLIST = $(BUILD)/$(TOP_LEVEL)/3_3_detailed_place.v
TOP_FINAL_NETLIST ?= $(BUILD)/$(TOP_LEVEL)/final.v
TOP_PLACED_DEF = $(BUILD)/$(TOP_LEVEL)/3_3_detailed_place.def
TOP_FINAL_DEF ?= $(BUILD)/$(TOP_LEVEL)/final.def
TARGETS_TILE_LEF ?= $(TOP_TILE_LEF)
LATENCY_BLOCK_SIZE ?= --lanes-per-block 64 --inputs-per-block 256

# Core clock period of the benches that fix one, in ns: empty runs them at the
# release's 0.943 ns with no plusarg, CHECK_PERIOD_NS=0.833 at the 1.2 GHz grade's
CHECK_PERIOD_NS ?=
CHECK_PERIOD_PLUSARG = $(if $(CHECK_PERIOD_NS),+period_ns=$(CHECK_PERIOD_NS))

.PHONY: checks checks-test scan-shift-tile scan-shift-top scan-shift-test reset-x reset-x-test reset-x-gate \
  reset-x-gate-test targets targets-test

# LVT and SLVT cell models
# The kit has Verilog for its RVT cells only. The LVT and SLVT cells have the
# same functions, so renamed copies in the build folder stand in for them, less
# the primitive tables that the RVT files already define. The kit's LVT cells
# end in _ASAP7_75t_L and its SLVT cells in _ASAP7_75t_SL.
$(CHECKS_BUILD)/models/lvt_%.v: $(KIT_VERILOG)/stdcell/%.v
	@mkdir -p $(dir $@)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_BUILD)/models/slvt_%.v: $(KIT_VERILOG)/stdcell/%.v
	@mkdir -p $(dir $@)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Run the scan shift bench on a netlist
# $(1) run name, $(2) top module, $(3) netlists, $(4) models, $(5) bench options
define scan_shift
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@python3 scripts/scan_chains.py --top $(2) --plusargs $(CHECKS_BUILD)/$(1)/chains.f $(3)
	@$(SIM_RUN) $(SIM_GATE_OPTIONS) $(5) tests/scan_shift/scan_shift_tb.sv $(3) $(4) -f $(CHECKS_BUILD)/$(1)/chains.f \
	  --top scan_shift_tb > $(CHECKS_BUILD)/$(1)/shift.log 2>&1 || { grep -v warning $(CHECKS_BUILD)/$(1)/shift.log | tail -20; exit 1; }
	@grep 'scan shift: chain' $(CHECKS_BUILD)/$(1)/shift.log
	@tail -1 $(CHECKS_BUILD)/$(1)/shift.log | grep '^BENCH PASS'
endef

# Scan shift through every chain of the routed tile
scan-shift-tile: $(TILE_FINAL_NETLIST) $(VT_CELL_MODELS)
	@echo "== scan shift: trace_tile final netlist"
	$(call scan_shift,scan_tile,trace_tile,$(TILE_FINAL_NETLIST),$(GATE_MODELS))

.PHONY: scan-shift-top-placed bist-gate bist-gate-test

# Scan shift through the routed top and its eight routed tiles
scan-shift-top: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(VT_CELL_MODELS)
	@echo "== scan shift: trace_router final netlist with the final tiles"
	$(call scan_shift,scan_top,trace_router,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST),$(GATE_MODELS) \
	  $(BENCH_SRAM_MODELS),$(call SIM_DEFINE,SCAN_TOP))

# The same on the placed top, before it is routed
scan-shift-top-placed: $(TOP_PLACED_NETLIST) $(TILE_FINAL_NETLIST) $(VT_CELL_MODELS)
	@echo "== scan shift: trace_router placed netlist with the final tiles"
	$(call scan_shift,scan_top_placed,trace_router,$(TOP_PLACED_NETLIST) $(TILE_FINAL_NETLIST),$(GATE_MODELS) \
	  $(BENCH_SRAM_MODELS),$(call SIM_DEFINE,SCAN_TOP))

# The shift must fail on a tile with one flop cut off scan_en, whose chains
# still trace whole
scan-shift-test: $(TILE_FINAL_NETLIST) $(VT_CELL_MODELS)
	@echo "== scan shift on a tile with a scan enable fault"
	@mkdir -p $(CHECKS_BUILD)/scan_fault
	@python3 tests/cases/scan_shift_fault.py $(TILE_FINAL_NETLIST) $(CHECKS_BUILD)/scan_fault/trace_tile.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-tile TILE_FINAL_NETLIST=$(CHECKS_BUILD)/scan_fault/trace_tile.v \
	  CHECKS_BUILD=$(CHECKS_BUILD) > $(CHECKS_BUILD)/scan_fault/make.log 2>&1; then \
	  cat $(CHECKS_BUILD)/scan_fault/make.log; echo "scan shift passed a flop cut off scan_en"; exit 1; fi
	@grep -q 'scan chains: chain 7' $(CHECKS_BUILD)/scan_fault/make.log \
	  || { tail -20 $(CHECKS_BUILD)/scan_fault/make.log; echo "the fault broke the chain trace, not the shift"; exit 1; }
	@grep 'wrong\|chains failed' $(CHECKS_BUILD)/scan_fault/make.log | grep -v ' 0 wrong'
	@echo "scan shift: the scan enable fault fails the shift"

# Memory BIST bench on the routed top with the bench SRAM models, whose
# +sram_fault=N plants a stuck bit in SRAM N
bist_gate_sim = $(SIM_RUN) $(SIM_GATE_OPTIONS) tests/bist_gate/bist_gate_tb.sv $(TOP_FINAL_NETLIST) \
  $(TILE_FINAL_NETLIST) $(GATE_MODELS) $(BENCH_SRAM_MODELS) --top bist_gate_tb $(CHECK_PERIOD_PLUSARG) $(1)
BIST_GATE_FAULTS ?= 0 1 2 3 4 5

# BIST of all six SRAMs through the TAP
bist-gate: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(VT_CELL_MODELS)
	@echo "== memory BIST through the TAP: trace_router final netlist"
	@mkdir -p $(CHECKS_BUILD)/bist_gate
	@$(call bist_gate_sim) > $(CHECKS_BUILD)/bist_gate/bist.log 2>&1 \
	  || { grep -v warning $(CHECKS_BUILD)/bist_gate/bist.log | tail -20; exit 1; }
	@grep 'bist gate: IDCODE\|bist gate: SRAM [0-9]*: done' $(CHECKS_BUILD)/bist_gate/bist.log
	@tail -1 $(CHECKS_BUILD)/bist_gate/bist.log | grep '^BENCH PASS'

# A stuck bit in each SRAM must fail that SRAM's run and no other check
bist-gate-test: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(VT_CELL_MODELS)
	@echo "== memory BIST with a stuck bit in SRAMs $(BIST_GATE_FAULTS) in turn"
	@mkdir -p $(CHECKS_BUILD)/bist_fault
	@for sram in $(BIST_GATE_FAULTS); do \
	  log=$(CHECKS_BUILD)/bist_fault/sram_$$sram.log; \
	  if $(call bist_gate_sim,+sram_fault=$$sram) > $$log 2>&1; then \
	    grep 'bist gate: SRAM' $$log; echo "BIST passed a stuck bit in SRAM $$sram"; exit 1; fi; \
	  grep -q "^sram model: SRAM $$sram " $$log \
	    || { grep -v warning $$log | tail -20; echo "no stuck bit planted in SRAM $$sram"; exit 1; }; \
	  grep -q "^bist gate: failed SRAMs: $$sram$$" $$log && grep -q 'bist gate: .* cycles, 1 errors$$' $$log \
	    || { grep 'bist gate' $$log | tail -20; echo "the stuck bit in SRAM $$sram failed other checks"; exit 1; }; \
	  grep "bist gate: SRAM $$sram: done" $$log; \
	done
	@echo "bist gate: a stuck bit in each SRAM fails that SRAM's run"

# Control outputs after both resets, in four states, with the kit's clock
# gate and SRAM models, whose reads give X after an idle cycle
reset-x:
	@echo "== four-state reset: control outputs of trace_router"
	@mkdir -p $(CHECKS_BUILD)/reset_x
	@$(SIM_RUN) -f tests/reset_x/files.f $(KIT_SEQ_MODELS) $(KIT_SRAM_MODELS) --top reset_x_tb $(CHECK_PERIOD_PLUSARG) \
	  > $(CHECKS_BUILD)/reset_x/reset_x.log 2>&1 || { grep -v warning $(CHECKS_BUILD)/reset_x/reset_x.log | tail -20; exit 1; }
	@grep 'reset x' $(CHECKS_BUILD)/reset_x/reset_x.log
	@tail -1 $(CHECKS_BUILD)/reset_x/reset_x.log | grep '^BENCH PASS'

# The same check on the routed top and tiles
reset_x_gate_sim = $(SIM_RUN) $(SIM_GATE_OPTIONS) tests/reset_x/reset_x_tb.sv $(1) $(TILE_FINAL_NETLIST) \
  $(GATE_MODELS) $(KIT_SRAM_MODELS) --top reset_x_tb $(CHECK_PERIOD_PLUSARG)

reset-x-gate: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(VT_CELL_MODELS)
	@echo "== four-state reset: control outputs of the trace_router final netlist"
	@mkdir -p $(CHECKS_BUILD)/reset_x_gate
	@$(call reset_x_gate_sim,$(TOP_FINAL_NETLIST)) > $(CHECKS_BUILD)/reset_x_gate/reset_x.log 2>&1 \
	  || { grep -v warning $(CHECKS_BUILD)/reset_x_gate/reset_x.log | tail -20; exit 1; }
	@grep 'reset x' $(CHECKS_BUILD)/reset_x_gate/reset_x.log
	@tail -1 $(CHECKS_BUILD)/reset_x_gate/reset_x.log | grep '^BENCH PASS'

# The gate-level check must fail on a netlist whose reply-valid output
# buffer has an undriven input
reset-x-gate-test: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(VT_CELL_MODELS)
	@echo "== four-state reset on a netlist with an undriven output buffer"
	@mkdir -p $(CHECKS_BUILD)/reset_gate_fault
	@python3 tests/cases/reset_x_gate_fault.py $(TOP_FINAL_NETLIST) pkt_out_tvalid \
	  $(CHECKS_BUILD)/reset_gate_fault/trace_router.v
	@if $(call reset_x_gate_sim,$(CHECKS_BUILD)/reset_gate_fault/trace_router.v) \
	  > $(CHECKS_BUILD)/reset_gate_fault/reset_x.log 2>&1; then \
	  echo "the gate-level reset check passed an undriven output buffer"; exit 1; fi
	@grep -m 2 'pkt_out_tvalid is' $(CHECKS_BUILD)/reset_gate_fault/reset_x.log
	@grep 'unknown samples' $(CHECKS_BUILD)/reset_gate_fault/reset_x.log
	@echo "reset x: the undriven output buffer fails the gate-level check"

# The reset check must fail on a step counter whose tag has no reset
reset-x-test:
	@echo "== four-state reset with a step counter left out of reset"
	@mkdir -p $(CHECKS_BUILD)/reset_fault
	@sed 's|^rtl/step_counter.sv$$|tests/cases/step_counter_no_reset.sv|' tests/reset_x/files.f \
	  > $(CHECKS_BUILD)/reset_fault/files.f
	@grep -q step_counter_no_reset $(CHECKS_BUILD)/reset_fault/files.f
	@if $(SIM_RUN) -f $(CHECKS_BUILD)/reset_fault/files.f $(KIT_SEQ_MODELS) $(KIT_SRAM_MODELS) --top reset_x_tb \
	  $(CHECK_PERIOD_PLUSARG) > $(CHECKS_BUILD)/reset_fault/reset_x.log 2>&1; then \
	  echo "the reset check passed a step tag without reset"; exit 1; fi
	@grep -m 2 'trace_step is' $(CHECKS_BUILD)/reset_fault/reset_x.log
	@grep 'unknown samples' $(CHECKS_BUILD)/reset_fault/reset_x.log
	@echo "reset x: the unreset step tag fails the check"

# Targets that sign-off does not measure, each reported even when another fails
# $(1) target's log name, $(2) command
define target_step
	@$(2) > $(CHECKS_BUILD)/targets/$(1).log 2>&1; echo $$? > $(CHECKS_BUILD)/targets/$(1).status
	@grep -h '^check_targets: \|^keepout gds:\|^lane latency:\|^Error' $(CHECKS_BUILD)/targets/$(1).log || true
endef

# $(1) tile DEF, $(2) tile GDS, $(3) top DEF, $(4) tile netlist, $(5) top netlist
define targets_run
	@rm -rf $(CHECKS_BUILD)/targets
	@mkdir -p $(CHECKS_BUILD)/targets
	$(call target_step,tile,TARGETS_LEVEL=tile TARGETS_DEF=$(1) $(PNR_RUN) scripts/check_targets.tcl)
	$(call target_step,keepout_gds,$(STREAM_RUN) -rd gds_file=$(2) -rd def_file=$(1) -r scripts/check_keepout_gds.py)
	$(call target_step,top,TARGETS_LEVEL=top TARGETS_DEF=$(3) TARGETS_TILE_LEF=$(TARGETS_TILE_LEF) \
	  $(PNR_RUN) scripts/check_targets.tcl)
	$(call target_step,latency,python3 scripts/lane_latency.py --top trace_router --block trace_tile --expect 6 \
	  $(LATENCY_BLOCK_SIZE) $(5) $(4))
endef

targets: $(TILE_FINAL_DEF) $(TILE_FINAL_GDS) $(TOP_FINAL_DEF) $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	@echo "== layout targets: routed tile, routed top, lane latency"
	$(call targets_run,$(TILE_FINAL_DEF),$(TILE_FINAL_GDS),$(TOP_FINAL_DEF),$(TILE_FINAL_NETLIST),$(TOP_FINAL_NETLIST))
	@failed=$$(grep -L '^0$$' $(CHECKS_BUILD)/targets/*.status | xargs -r -n 1 basename | sed 's/.status//'); \
	  if [ -n "$$failed" ]; then echo "targets: failed:" $$failed; exit 1; fi
	@echo "targets: all met"

# Every target check must fail on layouts and a netlist with planted faults
targets-test: $(TILE_FINAL_DEF) $(TILE_FINAL_GDS) $(TOP_PLACED_DEF)
	@echo "== layout targets on planted faults"
	@mkdir -p $(CHECKS_BUILD)/target_faults
	@TARGETS_LEVEL=tile TARGETS_DEF=$(TILE_FINAL_DEF) TARGETS_FAULT_DEF=$(CHECKS_BUILD)/target_faults/tile.def \
	  $(PNR_RUN) tests/cases/targets_faults.tcl > $(CHECKS_BUILD)/target_faults/tile_faults.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/target_faults/tile_faults.log; exit 1; }
	@TARGETS_LEVEL=top TARGETS_DEF=$(TOP_PLACED_DEF) TARGETS_TILE_LEF=$(TARGETS_TILE_LEF) \
	  TARGETS_FAULT_DEF=$(CHECKS_BUILD)/target_faults/top.def \
	  $(PNR_RUN) tests/cases/targets_faults.tcl > $(CHECKS_BUILD)/target_faults/top_faults.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/target_faults/top_faults.log; exit 1; }
	@$(STREAM_RUN) -rd gds_file=$(TILE_FINAL_GDS) -rd fault_file=$(CHECKS_BUILD)/target_faults/tile.gds \
	  -r tests/cases/keepout_gds_fault.py > $(CHECKS_BUILD)/target_faults/gds_faults.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/target_faults/gds_faults.log; exit 1; }
	@grep -h '^faults:' $(CHECKS_BUILD)/target_faults/*_faults.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets CHECKS_BUILD=$(CHECKS_BUILD)/target_faults \
	  TILE_FINAL_DEF=$(CHECKS_BUILD)/target_faults/tile.def TILE_FINAL_GDS=$(CHECKS_BUILD)/target_faults/tile.gds \
	  TOP_PLACED_DEF=$(CHECKS_BUILD)/target_faults/top.def TOP_PLACED_NETLIST=tests/cases/lane_latency_uneven.v \
	  TILE_FINAL_NETLIST=tests/cases/lane_latency_uneven.v \
	  LATENCY_BLOCK_SIZE='--lanes-per-block 2 --inputs-per-block 2' > $(CHECKS_BUILD)/target_faults/make.log 2>&1; then \
	  cat $(CHECKS_BUILD)/target_faults/make.log; echo "targets passed the planted faults"; exit 1; fi
	@grep 'FAIL' $(CHECKS_BUILD)/target_faults/make.log
	@for fault in 'tile keep-out: 1 cells' 'tile keep-out: 1 wire' 'tile pins: 1 off' 'M3 (30/0)' \
	  'channels between tile columns' 'lane latency: FAIL'; do \
	  grep -q "$$fault" $(CHECKS_BUILD)/target_faults/make.log || { echo "missed: $$fault"; exit 1; }; done
	@echo "targets: every planted fault found"

# The routed top's signal pins against the table of release 1.1's pins,
# which every release and grade keeps
TOP_PIN_TABLE_FILE = flow/top_pins.tsv
.PHONY: top-pins top-pins-test
top-pins: $(TOP_FINAL_DEF) $(TOP_PIN_TABLE_FILE) scripts/top_pins.py
	@echo "== top pins: $(TOP_FINAL_DEF) against $(TOP_PIN_TABLE_FILE)"
	@python3 scripts/top_pins.py check $(TOP_FINAL_DEF) $(TOP_PIN_TABLE_FILE)

# The check must fail on a table with one pin moved by a micron and on one
# with a pin left out
top-pins-test: $(TOP_FINAL_DEF) $(TOP_PIN_TABLE_FILE) scripts/top_pins.py
	@echo "== top pins against tables with a moved and a missing pin"
	@mkdir -p $(CHECKS_BUILD)/top_pins_fault
	@awk -F '\t' -v OFS='\t' '$$1 == "pkt_in_tvalid" { $$4 += 1000; $$6 += 1000 } { print }' $(TOP_PIN_TABLE_FILE) \
	  > $(CHECKS_BUILD)/top_pins_fault/moved.tsv
	@grep -v '^tdo	' $(TOP_PIN_TABLE_FILE) > $(CHECKS_BUILD)/top_pins_fault/missing.tsv
	@if python3 scripts/top_pins.py check $(TOP_FINAL_DEF) $(CHECKS_BUILD)/top_pins_fault/moved.tsv \
	  > $(CHECKS_BUILD)/top_pins_fault/moved.log 2>&1; then \
	  cat $(CHECKS_BUILD)/top_pins_fault/moved.log; echo "top pins: passed a moved pin"; exit 1; fi
	@grep -q '^top pins: pkt_in_tvalid is' $(CHECKS_BUILD)/top_pins_fault/moved.log \
	  && grep '^top pins: FAIL .*: 1 of ' $(CHECKS_BUILD)/top_pins_fault/moved.log \
	  || { cat $(CHECKS_BUILD)/top_pins_fault/moved.log; echo "top pins: the moved pin was not the one found"; exit 1; }
	@if python3 scripts/top_pins.py check $(TOP_FINAL_DEF) $(CHECKS_BUILD)/top_pins_fault/missing.tsv \
	  > $(CHECKS_BUILD)/top_pins_fault/missing.log 2>&1; then \
	  cat $(CHECKS_BUILD)/top_pins_fault/missing.log; echo "top pins: passed a pin missing from the table"; exit 1; fi
	@grep '^top pins: 1 pins of the layout missing from the table, such as tdo$$' $(CHECKS_BUILD)/top_pins_fault/missing.log \
	  || { cat $(CHECKS_BUILD)/top_pins_fault/missing.log; echo "top pins: the missing pin was not the one found"; exit 1; }
	@echo "top pins: the moved and the missing pin fail the check"

# Every project check, and each one's failure on a bad input
checks: scan-shift-tile scan-shift-top bist-gate reset-x reset-x-gate targets top-pins

checks-test: scan-shift-test bist-gate-test reset-x-test reset-x-gate-test targets-test top-pins-test

# TCK cycles of the done transfer in which the bench's crossings run puts
# its core and TAP resets, from a monitor beside the bench, at the period
# of CHECK_PERIOD_NS: each kind must land in each of the first three cycles
.PHONY: crossing-cycles crossing-cycles-test
CROSSING_RUN = +test=crossings +seed=8 +tck_phase_ps=13700
crossing_sim = $(SIM_RUN) -f tests/trace_router/files.f tests/crossings/crossing_monitor.sv \
  --top trace_router_tb --top crossing_monitor $(CROSSING_RUN) $(1)

crossing-cycles:
	@echo "== done-crossing resets by TCK cycle, crossings run"
	@mkdir -p $(CHECKS_BUILD)/crossing_cycles
	@$(call crossing_sim,$(CHECK_PERIOD_PLUSARG)) > $(CHECKS_BUILD)/crossing_cycles/run.log 2>&1 \
	  || { grep 'crossing monitor\|ERROR' $(CHECKS_BUILD)/crossing_cycles/run.log; exit 1; }
	@grep 'crossing monitor' $(CHECKS_BUILD)/crossing_cycles/run.log

# The check must fail at a period of 0.6 ns, where the resets at 42 and 85
# cycles both fall in the second TCK cycle
crossing-cycles-test:
	@echo "== done-crossing resets at 0.6 ns, where the third cycle is missed"
	@mkdir -p $(CHECKS_BUILD)/crossing_cycles_fault
	@if $(call crossing_sim,+period_ns=0.6) > $(CHECKS_BUILD)/crossing_cycles_fault/run.log 2>&1; then \
	  echo "crossing cycles: passed a period that misses the third TCK cycle"; exit 1; fi
	@grep -q 'no core reset in TCK cycle 3' $(CHECKS_BUILD)/crossing_cycles_fault/run.log \
	  || { tail -20 $(CHECKS_BUILD)/crossing_cycles_fault/run.log; exit 1; }
	@echo "crossing cycles: the missed third cycle fails the check"
