# Clingfish-VR build and test

BUILD ?= build
include tools/tools.mk
include tools/flow.mk
include tools/top_flow.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/ir.mk
include scripts/worst.mk
include tools/top_eco.mk
include tools/handoff.mk

.PHONY: test test-model test-engine test-tile test-spine test-bist test-smoke test-rules

# Run a unit testbench given by its file list
define unit_test
	@mkdir -p $(BUILD)/tests/$(1)
	@echo "== unit test $(1)"
	$(SIM_RUN) -f tests/$(1)/files.f --top $(1)_tb $(2)
endef

test-model:
	python3 model/test_model.py

test-engine:
	$(call unit_test,route_engine)

test-tile:
	$(call unit_test,trace_tile)

test-bist:
	$(call unit_test,mbist,$(CHECK_PERIOD_PLUSARG))

test-spine:
	$(call unit_test,spine)

# Unit tests of the model and the RTL units
test: test-model test-engine test-tile test-spine test-bist test-smoke test-rules test-busy-write

# Sign-off's checks on the sources of each level: lock, design, bench,
# coverage and mutants, and at the top the goals that the bench's figures
# measure. The tile's only goal is its outline, which the placement check
# measures, so only the whole run judges it.
.PHONY: front-tile front-top front-eco top-early ci
SIGNOFF_FRONT ?= lock,design,bench,coverage,mutants
SIGNOFF_FRONT_TOP ?= $(SIGNOFF_FRONT),goals

front-tile:
	@echo "== sign-off front checks: trace_tile"
	signoff run signoff/trace_tile.toml --only $(SIGNOFF_FRONT) --out $(BUILD)/signoff/trace_tile.front

front-top:
	@echo "== sign-off front checks: trace_router"
	signoff run signoff/trace_router.toml --only $(SIGNOFF_FRONT_TOP) --out $(BUILD)/signoff/trace_router.front

# The ECO's configuration, which judges a layout that only make signoff
# builds
front-eco:
	@echo "== sign-off configuration: trace_router_eco"
	signoff validate signoff/trace_router_eco.toml

# Source checks of the 1.2 GHz grade's levels
.PHONY: front-tile-1200 front-top-1200
SIGNOFF_FRONT_1200 ?= lock,design,bench

front-tile-1200:
	@echo "== sign-off front checks: trace_tile_1200"
	signoff run signoff/trace_tile_1200.toml --only $(SIGNOFF_FRONT_1200) --out $(BUILD)/signoff/trace_tile_1200.front

front-top-1200:
	@echo "== sign-off front checks: trace_router_1200"
	signoff run signoff/trace_router_1200.toml --only $(SIGNOFF_FRONT_1200) --out $(BUILD)/signoff/trace_router_1200.front

# Everything that CI runs
# The unit tests come first. The source checks and the two flows then run
# side by side, four at a time: the release's tile and top flows in one
# make, and in another the grade's tile flow and the early sign-off of the
# grade's top on its synthesized netlist, since each level has a build
# folder of its own.
.PHONY: ci-parallel ci-release-flow ci-grade-flow
ci: test
	@$(MAKE) --no-print-directory -j 4 -O ci-parallel

ci-parallel: front-tile front-top front-eco front-tile-1200 front-top-1200 ci-release-flow ci-grade-flow

ci-release-flow:
	@$(MAKE) --no-print-directory tile-flow top-flow top-early

ci-grade-flow:
	@$(MAKE) --no-print-directory GRADE=1200 tile-flow top-synth-early

# Constraints of a top that CI does not place, on its synthesized netlist,
# with the views of the placed tile
.PHONY: top-synth-early
top-synth-early: $(TOP_BUILD)/synth/synth.v $(TOP_TILE_LEF) $(foreach corner,$(TOP_CORNERS),$(TOP_TILE_VIEW_DIR)/trace_tile_$(corner).lib)
	@echo "== top early sign-off on the synthesized netlist: $(TOP_LEVEL)"
	signoff run signoff/$(TOP_LEVEL).toml -j $(TOP_THREADS) --early $(TOP_BUILD)/synth/synth.v \
	  -D tile_views=$(TOP_TILE_VIEW_DIR) --out $(BUILD)/signoff/$(TOP_LEVEL).synth_early

# The second case crosses switch 101 of stage 5 in every tile where a lane
# depends on it, which random sets seldom do
test-smoke:
	$(call unit_test,trace_router_smoke)
	$(call unit_test,trace_router_smoke,+case=stage5_switch101)

# Refused set writes at two engine counts and both clock periods
.PHONY: test-busy-write
test-busy-write:
	@mkdir -p $(BUILD)/tests/busy_write
	@for engines in 2 4; do for period in 0.943 0.833; do \
	  echo "== refused set writes at ENGINES = $$engines, $$period ns"; \
	  log=$(BUILD)/tests/busy_write/engines_$${engines}_$$period.log; \
	  $(SIM_RUN) -f tests/busy_write/files.f --top busy_write_tb \
	    $(call SIM_PARAM,ENGINES,$$engines) +period_ns=$$period > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep 'checks,' $$log; tail -1 $$log; \
	done; done

# Bench runs at ENGINES = 1, 3 and 4, at CHECK_PERIOD_NS when it is given
.PHONY: test-engines
test-engines:
	BUILD=$(BUILD)/engines PERIOD_NS=$(CHECK_PERIOD_NS) sh tests/engines/run.sh

# Command rules at every engine count
test-rules:
	@mkdir -p $(BUILD)/tests/rules
	@for engines in 1 2 3 4; do \
	  echo "== command rules at ENGINES = $$engines"; \
	  log=$(BUILD)/tests/rules/engines_$$engines.log; \
	  $(SIM_RUN) -f tests/trace_router_smoke/rules.f --top trace_router_rules_tb \
	    $(call SIM_PARAM,ENGINES,$$engines) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep 'route cycles' $$log; tail -1 $$log; \
	done

# Both levels from the sources to GDS, the hold ECO on the routed top, the
# whole sign-off of the tile and of the ECO, and the project's own checks
# on the final layouts. Sign-off runs one level at a time; every step runs
# even when an earlier one fails, and the target fails if any did.
.PHONY: signoff layouts own-checks
SIGNOFF_THREADS ?= 8

# Judge the release bars, with nothing open, unless told otherwise
# Set SIGNOFF_RELEASE to empty to accept listed misses while work goes on.
SIGNOFF_RELEASE ?= --release

# The top takes the routed tile's views only once they exist when make
# reads the flow, so each level is built by a make of its own.
layouts:
	@$(MAKE) --no-print-directory tile-layout
	@$(MAKE) --no-print-directory top-layout

own-checks: checks checks-test flat-timing flat-timing-test bist-gate bist-gate-test tile-feeds tile-ir-feeds test-busy-write

# Checks and views of the ECO top
SIGNOFF_ECO_VARIABLES = TOP_FINAL_NETLIST=$(ECO_BUILD)/final.v TOP_FINAL_DEF=$(ECO_BUILD)/final.def \
  IR_TOP_DEF=$(ECO_BUILD)/final.def IR_TOP_RUN=$(BUILD)/signoff/trace_router_eco \
  FLAT_TOP_SIGNOFF=$(BUILD)/signoff/trace_router_eco WORST_TOP_RUN=trace_router_eco \
  TOP_LAYOUT=$(ECO_BUILD) TOP_LAYOUT_DB=$(ECO_BUILD)/eco.odb

signoff: layouts
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(MAKE) --no-print-directory top-eco || failed="$$failed top-eco"; \
	for level in trace_tile trace_router_eco; do \
	  echo "== sign-off: $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$level \
	    > $(BUILD)/signoff/$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(BUILD)/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory -k own-checks ir-maps worst-endpoints handoff $(SIGNOFF_ECO_VARIABLES) FLAT_JOBS=2 \
	  || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# The 1.2 GHz grade: both levels from the sources to GDS, the whole
# sign-off of the grade's tile and top, and the project's own checks, the
# benches that fix a period, the drop maps, the worst endpoints and the
# hand-off views, all at the grade's period. make signoff stays release
# 1.1's.
.PHONY: signoff-1200 layouts-1200
GRADE_1200 = GRADE=1200 CHECK_PERIOD_NS=0.833

layouts-1200:
	@$(MAKE) --no-print-directory $(GRADE_1200) tile-layout
	@$(MAKE) --no-print-directory $(GRADE_1200) top-layout

signoff-1200: layouts-1200
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	for level in trace_tile_1200 trace_router_1200; do \
	  echo "== sign-off: $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$level \
	    > $(BUILD)/signoff/$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(BUILD)/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory -k $(GRADE_1200) own-checks test-bist test-engines crossing-cycles crossing-cycles-test \
	  ir-maps worst-endpoints handoff \
	  FLAT_JOBS=2 || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-1200: failed:$$failed"; exit 1; fi
