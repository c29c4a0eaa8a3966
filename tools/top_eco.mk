# Hold ECO on the routed top

ECO_BUILD = $(BUILD)/trace_router_eco
ECO_LOGS = $(ECO_BUILD)/logs
ECO_LIST = flow/top_hold_eco.tsv

# Release sign-off run that the list is taken from, and the hold slack
# under which an endpoint gets a delay cell: on a path from an input port,
# and on any other
ECO_SIGNOFF ?= $(BUILD)/signoff/trace_router
ECO_PORT_SLACK_PS = 14
ECO_SLACK_PS = 10
ECO_LIST_BUILD = $(BUILD)/trace_router_eco_list
ECO_MODES = func shift mbist

.PHONY: top-eco-list top-eco top-eco-picture

# One listing of the release's hold or setup endpoints
# $(1) corner, $(2) mode, $(3) listing name, $(4) pins to add
define eco_listing
	@ECO_CORNER=$(1) SIGNOFF_MODE=$(2) ECO_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	  ECO_SPEF=$(ECO_SIGNOFF)/parasitics/$(1).spef ECO_SDC=$(TOP_SDC) ECO_TILE_VIEWS=$(TILE_OWN_VIEWS) \
	  ECO_SLACK_PS=$(ECO_PORT_SLACK_PS) ECO_REPORT=$(ECO_LIST_BUILD)/$(3).tsv ECO_PINS=$(4) \
	  $(TIMER_RUN) scripts/eco_endpoints.tcl > $(ECO_LIST_BUILD)/$(3).log 2>&1 \
	  || { tail -20 $(ECO_LIST_BUILD)/$(3).log; exit 1; }
	@grep '^eco endpoints: done' $(ECO_LIST_BUILD)/$(3).log

endef

# Hold endpoints under the bound at FF and TT in every mode, with their
# setup slack at SS, from the release's sign-off run
top-eco-list:
	@mkdir -p $(ECO_LIST_BUILD)
	$(foreach corner,FF TT,$(foreach mode,$(ECO_MODES),$(call eco_listing,$(corner),$(mode),hold_$(mode)_$(corner),)))
	@python3 scripts/eco_hold_list.py candidates --port-bound-ps $(ECO_PORT_SLACK_PS) --bound-ps $(ECO_SLACK_PS) \
	  --hold $(foreach corner,FF TT,$(foreach mode,$(ECO_MODES),$(ECO_LIST_BUILD)/hold_$(mode)_$(corner).tsv)) \
	  --out $(ECO_LIST_BUILD)/candidates.tsv
	$(foreach mode,$(ECO_MODES),$(call eco_listing,SS,$(mode),setup_$(mode)_SS,$(ECO_LIST_BUILD)/candidates.tsv))
	@python3 scripts/eco_hold_list.py select --port-bound-ps $(ECO_PORT_SLACK_PS) --bound-ps $(ECO_SLACK_PS) \
	  --hold $(foreach corner,FF TT,$(foreach mode,$(ECO_MODES),$(ECO_LIST_BUILD)/hold_$(mode)_$(corner).tsv)) \
	  --setup $(foreach mode,$(ECO_MODES),$(ECO_LIST_BUILD)/setup_$(mode)_SS.tsv) --out $(ECO_LIST)

# Delay cells, routes and fill on the release's routed top
$(ECO_BUILD)/final.def: flow/top_eco.tcl $(ECO_LIST) $(TOP_ROUTE_SCRIPTS) $(TOP_BUILD)/7_final.odb
	@echo "== top hold eco"
	@mkdir -p $(ECO_LOGS)
	@ECO_RESULTS=$(ECO_BUILD) ECO_LIST=$(ECO_LIST) $(TOP_ROUTE_ENV) $(PNR) -threads $(TOP_ROUTE_THREADS) \
	  -exit flow/top_eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }
	@grep -E '^== trace_router|^eco: ' $(ECO_LOGS)/eco.log
	@! test -s $(ECO_BUILD)/reports/route_drc.rpt || { echo "eco route left violations"; exit 1; }

# GDS of the ECO, with the routed tile's own GDS as the tile's layout
$(ECO_BUILD)/final.gds: flow/top_gds.py $(ECO_BUILD)/final.def $(TOP_TILE_GDS)
	@echo "== top eco gds"
	@$(STREAM_RUN) -rd platform_dir=$(FLOW_HOME)/platforms/asap7 -rd def_file=$(ECO_BUILD)/final.def \
	  -rd tile_lef=$(abspath $(TOP_TILE_LEF)) -rd tile_gds=$(abspath $(TOP_TILE_GDS)) -rd gds_file=$@ -r flow/top_gds.py \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -30 $(ECO_LOGS)/gds.log; exit 1; }
	@grep '^gds: ' $(ECO_LOGS)/gds.log

top-eco: $(ECO_BUILD)/final.gds doc/images/trace_router_eco.png

# Picture of the delay cells beside the packet inputs' registers
doc/images/trace_router_eco.png: $(ECO_BUILD)/final.def flow/top_eco_picture.tcl
	@echo "== top eco picture"
	@mkdir -p doc/images $(ECO_LOGS)
	@TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_PICTURE_DEF=$(ECO_BUILD)/final.def TOP_PICTURE=$@ \
	  TOP_PICTURE_WIDTH=800 $(VIEWER_RUN) flow/top_eco_picture.tcl > $(ECO_LOGS)/picture.log 2>&1 < /dev/null \
	  || { tail -30 $(ECO_LOGS)/picture.log; exit 1; }
	@grep '^== trace_router' $(ECO_LOGS)/picture.log
	@test -s $@

top-eco-picture: doc/images/trace_router_eco.png
