# Top flow through placement

BUILD ?= build
TOP_BUILD = $(BUILD)/trace_router
TOP_RTL = $(wildcard rtl/*.sv)
TOP_SDC = constraints/trace_router.sdc
TOP_SYNTH_SCRIPT = tools/top_synth.tcl
TOP_LOGS = $(TOP_BUILD)/logs
TOP_THREADS = 4

# The tile's abstract and slow corner model: the routed tile's own views,
# or until they exist views taken from its placed database
TOP_TILE_DB ?= $(BUILD)/trace_tile/7_place.odb
TOP_TILE_VIEWS = $(TOP_BUILD)/tile
TILE_OWN_VIEWS = $(BUILD)/trace_tile/views
ifneq ($(wildcard $(TILE_OWN_VIEWS)/trace_tile.lef),)
TOP_TILE_LEF ?= $(TILE_OWN_VIEWS)/trace_tile.lef
TOP_TILE_LIB ?= $(TILE_OWN_VIEWS)/trace_tile_SS.lib
else
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/trace_tile.lef
TOP_TILE_LIB ?= $(TOP_TILE_VIEWS)/trace_tile_ss.lib
endif

TOP_ENV = TOP_RESULTS=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth/synth.v \
  TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB)
TOP_LAYOUT_SCRIPTS = flow/top_read.tcl $(TOP_SDC)

.PHONY: top-synth top-tile-views top-floorplan top-place top-picture top-flow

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

# Tile views
$(TOP_TILE_VIEWS)/trace_tile.lef $(TOP_TILE_VIEWS)/trace_tile_ss.lib &: $(TOP_TILE_DB) flow/top_tile_views.tcl
	@echo "== top tile views"
	@mkdir -p $(TOP_LOGS) $(TOP_TILE_VIEWS)
	@cp $(TOP_TILE_DB) $(TOP_TILE_VIEWS)/source.odb
	@TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_TILE_DB=$(TOP_TILE_VIEWS)/source.odb \
	  $(PNR) -threads $(TOP_THREADS) -exit flow/top_tile_views.tcl > $(TOP_LOGS)/tile_views.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/tile_views.log; exit 1; }

top-tile-views: $(TOP_TILE_LEF) $(TOP_TILE_LIB)

# Floorplan, pins, taps and power grid
$(TOP_BUILD)/1_floorplan.def: flow/top_floorplan.tcl $(TOP_LAYOUT_SCRIPTS) $(TOP_BUILD)/synth/synth.v $(TOP_TILE_LEF)
	$(call top_layout,flow/top_floorplan.tcl,floorplan)

$(TOP_BUILD)/2_pdn.def: flow/top_pdn.tcl flow/top_bumps.tcl $(TOP_LAYOUT_SCRIPTS) $(TOP_BUILD)/1_floorplan.def
	$(call top_layout,flow/top_pdn.tcl,pdn)

top-floorplan: $(TOP_BUILD)/2_pdn.def

# Global placement, repair and detailed placement
$(TOP_BUILD)/3_3_detailed_place.def: flow/top_place.tcl $(TOP_LAYOUT_SCRIPTS) $(TOP_BUILD)/2_pdn.def $(TOP_TILE_LIB)
	$(call top_layout,flow/top_place.tcl,place)

top-place: $(TOP_BUILD)/3_3_detailed_place.def

# Picture of the placed top
doc/images/trace_router_placed.png: $(TOP_BUILD)/3_3_detailed_place.def flow/top_picture.tcl
	@echo "== top picture"
	@mkdir -p doc/images
	@TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_PICTURE_DEF=$(TOP_BUILD)/3_3_detailed_place.def TOP_PICTURE=$@ \
	  TOP_PICTURE_WIDTH=800 $(VIEWER_RUN) flow/top_picture.tcl > $(TOP_LOGS)/picture.log 2>&1 < /dev/null \
	  || { tail -30 $(TOP_LOGS)/picture.log; exit 1; }
	@test -s $@

top-picture: doc/images/trace_router_placed.png

top-flow: top-place top-picture
