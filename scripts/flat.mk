# Flat timing across the hierarchy

FLAT_BUILD ?= $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_LEVEL)
FLAT_TILE_SIGNOFF ?= $(BUILD)/signoff/$(TILE_LEVEL)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_SIGNOFF)/parasitics
FLAT_TILE_PARASITICS ?= $(FLAT_TILE_SIGNOFF)/parasitics
FLAT_SDC ?= constraints/$(TOP_LEVEL).sdc
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= SS TT FF
FLAT_THREADS ?= 4
FLAT_JOBS ?= 1

FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(mode)_$(corner)))
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_SDC=$(FLAT_SDC)

.PHONY: flat-timing flat-timing-test

# Copy the script before the runs read it
# The timer reads its script a few kilobytes at a time while it runs, so
# an edit in mid-run splices two versions of the file. The copy is
# renamed into place, which leaves a copy that a run holds open intact.
FLAT_SCRIPT = $(FLAT_BUILD)/flat_timing.tcl

$(FLAT_SCRIPT): scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@cp $< $@.new && mv $@.new $@

# Time one mode at one corner, as flat-run-MODE_CORNER
flat-run-%: TIMER_THREADS = $(FLAT_THREADS)
flat-run-%: $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_BUILD)/logs $(FLAT_BUILD)/reports
	@log=$(FLAT_BUILD)/logs/$*.log; \
	start=$$(date +%s); \
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(word 2,$(subst _, ,$*)).spef \
	  FLAT_TILE_SPEF=$(FLAT_TILE_PARASITICS)/$(word 2,$(subst _, ,$*)).spef \
	  FLAT_REPORT=$(FLAT_BUILD)/reports/$*.txt $(FLAT_ENV) \
	  $(TIMER_RUN) $(FLAT_SCRIPT) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep '^flat timing: ' $$log | tail -1); \
	peak=$$(grep -o 'peak memory [0-9.]* GB' $$log | tail -1); \
	if [ -z "$$line" ]; then tail -20 $$log; line="flat timing: FAIL $* did not finish"; fi; \
	echo "$$line ($$seconds s$${peak:+, $$peak})"; \
	test $$status -eq 0 && echo "$$line" | grep -q '^flat timing: pass '

# Time every mode at every corner, one session each, and fail on a
# negative slack or a run that does not finish
# FLAT_JOBS runs go side by side, each with FLAT_THREADS threads. A run
# peaks near 2.4 GB, so threads rather than memory set the bound.
flat-timing:
	@echo "== flat timing: $(FLAT_TOP_NETLIST) with $(FLAT_TILE_NETLIST), $(FLAT_JOBS) x $(FLAT_THREADS) threads"
	@test $$(( $(FLAT_JOBS) * $(FLAT_THREADS) )) -le 8 \
	  || { echo "flat timing: FAIL $(FLAT_JOBS) runs of $(FLAT_THREADS) threads exceed 8 threads"; exit 1; }
	@mkdir -p $(FLAT_BUILD)/logs
	@rm -f $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/logs/$(run).log)
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) -O $(addprefix flat-run-,$(FLAT_RUNS)) || true
	@for corner in $(filter TT FF,$(FLAT_CORNERS)); do \
	  grep -h '^flat hold: ' $(FLAT_BUILD)/logs/$(firstword $(FLAT_MODES))_$$corner.log 2>/dev/null; \
	done; true
	@failed=""; \
	for run in $(FLAT_RUNS); do \
	  grep -q '^flat timing: pass ' $(FLAT_BUILD)/logs/$$run.log 2>/dev/null || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing: failed:$$failed"; exit 1; fi
	@echo "flat timing: every mode and corner met"

# Faulty inputs, each timed in one mode at one corner
FLAT_TEST = $(FLAT_BUILD)/test
FLAT_TEST_RUN = SIGNOFF_MODE=func FLAT_CORNER=FF FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/FF.spef \
  FLAT_TILE_SPEF=$(FLAT_TILE_PARASITICS)/FF.spef

# Run one fault, which must fail for the reason given
# $(1) fault name, $(2) environment of the run, $(3) pattern that the log must show
define flat_fault
	@echo "== flat timing fault: $(1)"
	@$(FLAT_TEST_RUN) FLAT_REPORT=$(FLAT_TEST)/$(1).txt $(FLAT_ENV) $(2) \
	  $(TIMER_RUN) $(FLAT_SCRIPT) > $(FLAT_TEST)/$(1).log 2>&1 \
	  && { grep '^flat timing: ' $(FLAT_TEST)/$(1).log; echo "flat timing passed the fault $(1)"; exit 1; } || true
	@grep '^flat timing: ' $(FLAT_TEST)/$(1).log || { tail -20 $(FLAT_TEST)/$(1).log; exit 1; }
	@grep -q -E '$(3)' $(FLAT_TEST)/$(1).log || { echo "flat timing failed the fault $(1) for another reason"; exit 1; }
	@grep -E -m 3 '$(3)' $(FLAT_TEST)/$(1).log | grep -v '^flat timing: ' || true
endef

# The flat run must fail on a tightened clock, on a constraint that
# matches nothing, on a tile net without parasitics and on a tile SPEF
# that names an instance the netlist lacks. The functional mode at FF has
# setup slack and no missing parasitics of its own. The cut net is the
# first of the tile's SPEF that reaches no tile port, so its driver and
# loads lie inside the tile. The renamed instance is the last entry of
# the name map.
flat-timing-test: TIMER_THREADS = $(FLAT_THREADS)
flat-timing-test: $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_TEST)
	$(call flat_fault,tight_clock,FLAT_SDC=tests/cases/flat_tight_clock.sdc,setup wns +-[0-9])
	$(call flat_fault,unmatched_pin,FLAT_SDC=tests/cases/flat_unmatched_pin.sdc,scan_input.* not found)
	@awk '/^\*D_NET/ && !cut { held = $$0 "\n"; name = $$2; holding = 1; port = 0; next } \
	  holding { held = held $$0 "\n"; if ($$1 == "*P") port = 1; \
	    if ($$1 == "*END") { holding = 0; if (port) printf "%s", held; else { cut = 1; print "cut " name > "/dev/stderr" } } next } \
	  { print }' $(FLAT_TILE_PARASITICS)/FF.spef > $(FLAT_TEST)/trace_tile_cut.spef
	$(call flat_fault,cut_net,FLAT_TILE_SPEF=$(FLAT_TEST)/trace_tile_cut.spef,no parasitics on the loaded net)
	@awk 'FNR == NR { if ($$1 == "*PORTS") ports = 1; if (!ports && $$0 ~ /^\*[0-9]+ /) last = FNR; next } \
	  FNR == last { print "renamed " $$2 > "/dev/stderr"; $$2 = "renamed_instance" } { print }' \
	  $(FLAT_TILE_PARASITICS)/FF.spef $(FLAT_TILE_PARASITICS)/FF.spef > $(FLAT_TEST)/trace_tile_renamed.spef
	$(call flat_fault,renamed_instance,FLAT_TILE_SPEF=$(FLAT_TEST)/trace_tile_renamed.spef,SPEF names not found in the netlists)
	@echo "flat timing: every fault fails the run"
