# Tile drop at each feed pattern, and drop maps

IR_BUILD ?= $(BUILD)/signoff
IR_THREADS ?= 4
IR_TOP_DEF ?= $(BUILD)/$(TOP_LEVEL)/final.def
IR_TILE_DEF ?= $(BUILD)/$(TILE_LEVEL)/12_final.def
IR_TILE_LEF ?= $(BUILD)/$(TILE_LEVEL)/views/trace_tile.lef
TILE_FEEDS = signoff/tile_feeds
TILE_FEED_FILES = $(wildcard $(TILE_FEEDS)/trace_tile-*.toml)

# Sign-off runs that the maps are drawn from
IR_TILE_RUN ?= $(BUILD)/signoff/$(TILE_LEVEL)
IR_TOP_RUN ?= $(BUILD)/signoff/$(TOP_LEVEL)

.PHONY: tile-feeds tile-ir-feeds ir-maps

# Feed points of the tile for each pattern of the top's M7 straps
# A grade keeps the release's grid in the tile and above it, and its
# sign-off reads the release's patterns, so the grade's own must equal them.
ifeq ($(GRADE),)
tile-feeds: $(IR_TOP_DEF) $(IR_TILE_DEF) $(IR_TILE_LEF)
	@echo "== tile feed patterns from the routed top"
	python3 scripts/tile_feeds.py --top-def $(IR_TOP_DEF) --tile-def $(IR_TILE_DEF) --tile-lef $(IR_TILE_LEF) \
	  --out $(TILE_FEEDS)
else
tile-feeds: $(IR_TOP_DEF) $(IR_TILE_DEF) $(IR_TILE_LEF)
	@echo "== tile feed patterns from the grade's routed top"
	@mkdir -p $(IR_BUILD)/tile_feeds$(GRADE_SUFFIX)
	python3 scripts/tile_feeds.py --top-def $(IR_TOP_DEF) --tile-def $(IR_TILE_DEF) --tile-lef $(IR_TILE_LEF) \
	  --out $(IR_BUILD)/tile_feeds$(GRADE_SUFFIX)
	@for feeds in $(TILE_FEED_FILES); do \
	  diff -q -I '^#' $$feeds $(IR_BUILD)/tile_feeds$(GRADE_SUFFIX)/$$(basename $$feeds) \
	    || { echo "tile feeds: the grade's pattern $$(basename $$feeds) differs from the release's"; exit 1; }; \
	done
	@echo "tile feeds: the grade's patterns equal the release's"
endif

# Power and drop of the tile fed at each pattern, each run in its own folder.
# Every pattern runs even when an earlier one fails.
tile-ir-feeds:
	@test -n "$(TILE_FEED_FILES)" || { echo "tile drop: no feed patterns in $(TILE_FEEDS)"; exit 1; }
	@failed=""; \
	for feeds in $(TILE_FEED_FILES); do \
	  variant=$$(basename $$feeds .toml | sed 's/^trace_tile//'); \
	  out=$(IR_BUILD)/$(TILE_LEVEL)$$variant; \
	  echo "== tile drop fed at pattern $${variant#-}"; \
	  mkdir -p $(IR_BUILD); \
	  signoff run signoff/$(TILE_LEVEL).toml -D variant=$$variant --only power,ir -j $(IR_THREADS) -v \
	    --out $$out > $$out.log 2>&1; status=$$?; \
	  grep -E 'drop/|^(PASS|FAIL) +(power|ir) |^SIGNOFF' $$out.log; \
	  grep -qE '^PASS +power ' $$out.log && grep -qE '^PASS +ir ' $$out.log && [ $$status -eq 0 ] \
	    || failed="$$failed $${variant#-}"; \
	done; \
	if [ -n "$$failed" ]; then echo "tile drop: failed at$$failed"; exit 1; fi; \
	echo "tile drop: every feed pattern passes"

# Drop maps of the tile and the top
ir-maps:
	@echo "== drop maps"
	python3 scripts/ir_map.py --run $(IR_TILE_RUN) --def $(IR_TILE_DEF) --title $(TILE_LEVEL) \
	  --limits signoff/$(TILE_LEVEL).limits.toml \
	  --out doc/images/$(TILE_LEVEL)_ir.png
	python3 scripts/ir_map.py --run $(IR_TOP_RUN) --def $(IR_TOP_DEF) --title $(TOP_LEVEL) \
	  --limits signoff/$(TOP_LEVEL).limits.toml \
	  --out doc/images/$(TOP_LEVEL)_ir.png
