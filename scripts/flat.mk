# Flat timing across the hierarchy

FLAT_BUILD ?= $(BUILD)/flat
FLAT_TOP_DB ?= $(BUILD)/trace_router/7_final.odb
FLAT_TOP_NETLIST ?= $(BUILD)/trace_router/final.v
FLAT_TILE_DB ?= $(BUILD)/trace_tile/12_final.odb
FLAT_TILE_NETLIST ?= $(BUILD)/trace_tile/12_final.v
FLAT_TOP_SPEF ?= $(FLAT_BUILD)/trace_router.spef
FLAT_TILE_SPEF ?= $(FLAT_BUILD)/trace_tile.spef
FLAT_SDC ?= constraints/trace_router.sdc
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= SS TT FF
FLAT_THREADS ?= 4

FLAT_ENV = FLAT_STEP=time FLAT_THREADS=$(FLAT_THREADS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_SDC=$(FLAT_SDC)

.PHONY: flat-parasitics flat-timing flat-timing-test

# Extract one routed level
# $(1) database, $(2) SPEF, $(3) log name
define flat_extract
	@FLAT_STEP=extract FLAT_THREADS=$(FLAT_THREADS) FLAT_DB=$(1) FLAT_SPEF=$(2) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -20 $(FLAT_BUILD)/logs/$(3).log; exit 1; }
	@grep '^== flat' $(FLAT_BUILD)/logs/$(3).log
	@test -s $(2)
endef

flat-parasitics:
	@echo "== flat parasitics: $(FLAT_TILE_DB) and $(FLAT_TOP_DB)"
	@mkdir -p $(FLAT_BUILD)/logs
	$(call flat_extract,$(FLAT_TILE_DB),$(FLAT_TILE_SPEF),extract_tile)
	$(call flat_extract,$(FLAT_TOP_DB),$(FLAT_TOP_SPEF),extract_top)

# Time every mode at every corner, one session each, and fail on a
# negative slack or a run that does not finish
flat-timing: flat-parasitics
	@echo "== flat timing: $(FLAT_TOP_NETLIST) with $(FLAT_TILE_NETLIST)"
	@failed=""; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(FLAT_BUILD)/logs/$${mode}_$$corner.log; \
	  start=$$(date +%s); \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_BUILD)/reports/$${mode}_$$corner.txt $(FLAT_ENV) \
	    $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  line=$$(grep '^flat timing: ' $$log | tail -1); \
	  if [ $$status -ne 0 ] || ! echo "$$line" | grep -q '^flat timing: pass '; then \
	    failed="$$failed $$mode/$$corner"; \
	    if [ -z "$$line" ]; then tail -20 $$log; line="flat timing: FAIL $$mode $$corner did not finish"; fi; \
	  fi; \
	  echo "$$line ($$seconds s)"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat timing: failed:$$failed"; exit 1; fi
	@echo "flat timing: every mode and corner met"

# Faulty inputs, each timed in one mode at one corner
FLAT_TEST = $(FLAT_BUILD)/test
FLAT_TEST_RUN = SIGNOFF_MODE=func FLAT_CORNER=FF

# Run one fault, which must fail for the reason given
# $(1) fault name, $(2) environment of the run, $(3) pattern that the log must show
define flat_fault
	@echo "== flat timing fault: $(1)"
	@$(FLAT_TEST_RUN) FLAT_REPORT=$(FLAT_TEST)/$(1).txt $(FLAT_ENV) $(2) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_TEST)/$(1).log 2>&1 \
	  && { grep '^flat timing: ' $(FLAT_TEST)/$(1).log; echo "flat timing passed the fault $(1)"; exit 1; } || true
	@grep '^flat timing: ' $(FLAT_TEST)/$(1).log || { tail -20 $(FLAT_TEST)/$(1).log; exit 1; }
	@grep -q -E '$(3)' $(FLAT_TEST)/$(1).log || { echo "flat timing failed the fault $(1) for another reason"; exit 1; }
	@grep -E -m 3 '$(3)' $(FLAT_TEST)/$(1).log | grep -v '^flat timing: ' || true
endef

# The flat run must fail on a tightened clock, on a constraint that
# matches nothing and on a tile net without parasitics. The functional
# mode at FF has setup slack and no missing parasitics of its own.
flat-timing-test: flat-parasitics
	@mkdir -p $(FLAT_TEST)
	$(call flat_fault,tight_clock,FLAT_SDC=tests/cases/flat_tight_clock.sdc,setup wns +-[0-9])
	$(call flat_fault,unmatched_pin,FLAT_SDC=tests/cases/flat_unmatched_pin.sdc,scan_input.* not found)
	@awk '/^\*D_NET/ && !cut { skip = 1; cut = 1 } !skip; /^\*END/ { skip = 0 }' $(FLAT_TILE_SPEF) \
	  > $(FLAT_TEST)/trace_tile_cut.spef
	$(call flat_fault,cut_net,FLAT_TILE_SPEF=$(FLAT_TEST)/trace_tile_cut.spef,no parasitics on the loaded net)
	@echo "flat timing: every fault fails the run"
