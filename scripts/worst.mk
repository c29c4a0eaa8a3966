# Worst endpoints of the signed-off layouts

WORST_BUILD ?= $(BUILD)/worst$(GRADE_SUFFIX)
WORST_SIGNOFF ?= $(BUILD)/signoff
WORST_TILE_VIEWS ?= $(BUILD)/$(TILE_LEVEL)/views
WORST_LEVELS ?= trace_tile trace_router
WORST_CORNERS ?= SS FF TT
WORST_MODE ?= func

# Sign-off run of the top: the release's, or its ECO's
WORST_TOP_RUN ?= $(TOP_LEVEL)

.PHONY: worst-endpoints

# List the ten worst endpoints of every path group, setup at SS and hold
# at FF and TT, from the netlist and parasitics that sign-off timed. Each
# level and corner runs in a session of its own.
worst-endpoints:
	@mkdir -p $(WORST_BUILD)/logs
	@failed=""; \
	for level in $(WORST_LEVELS); do for corner in $(WORST_CORNERS); do \
	  name=$${level}_$(WORST_MODE)_$$corner; \
	  log=$(WORST_BUILD)/logs/$$name.log; \
	  echo "== worst endpoints: $$level $(WORST_MODE) $$corner"; \
	  start=$$(date +%s); \
	  run=$${level}$(GRADE_SUFFIX); [ $$level = trace_router ] && run=$(WORST_TOP_RUN); \
	  WORST_LEVEL=$$level WORST_CORNER=$$corner SIGNOFF_MODE=$(WORST_MODE) \
	    WORST_NETLIST=$(WORST_SIGNOFF)/$$run/layout/final.v \
	    WORST_SPEF=$(WORST_SIGNOFF)/$$run/parasitics/$$corner.spef \
	    WORST_SDC=constraints/$${level}$(GRADE_SUFFIX).sdc WORST_TILE_VIEWS=$(WORST_TILE_VIEWS) \
	    WORST_REPORT=$(WORST_BUILD)/$$name.txt \
	    $(TIMER_RUN) scripts/worst_endpoints.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(== worst|worst endpoints| +-?[0-9])' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^worst endpoints: done' $$log; then \
	    failed="$$failed $$level/$$corner"; \
	    grep -q '^worst endpoints: ' $$log || tail -20 $$log; \
	  fi; \
	  echo "== worst endpoints: $$level $$corner took $$(( $$(date +%s) - start )) s"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "worst endpoints: failed:$$failed"; exit 1; fi
