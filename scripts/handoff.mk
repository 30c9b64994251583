# Hand-off package of both levels

# Release run that the manifests name, and the folder of a run record that
# gets a copy of them (HANDOFF_RECORD=runs/NAME)
HANDOFF_RUN ?= release-1.0
HANDOFF_RECORD ?=
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS ?= tile top
HANDOFF_CORNERS ?= SS FF

# Sign-off folders that make signoff writes: the whole run of each level, and
# its power and drop run on the shift workload
HANDOFF_TILE_SIGNOFF ?= build/signoff/prs_tile
HANDOFF_TILE_SHIFT ?= build/signoff/ir-shift-tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/prs_top
HANDOFF_TOP_SHIFT ?= build/signoff/ir-shift-top
HANDOFF_SHIFT_MODE ?= shift

handoff_level_tile = --level prs_tile --config signoff/prs_tile.toml --views $(TILE_VIEW_FILES) \
  --chain-map $(SCAN_TILE_MAP) --signoff $(HANDOFF_TILE_SIGNOFF) --shift $(HANDOFF_TILE_SHIFT)
handoff_level_top = --level prs_top --config signoff/prs_top.toml --views $(TOP_VIEW_FILES) \
  --chain-map $(SCAN_TOP_MAP) --signoff $(HANDOFF_TOP_SIGNOFF) --shift $(HANDOFF_TOP_SHIFT)

HANDOFF_PACKAGE = python3 scripts/handoff.py --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
  --corners $(HANDOFF_CORNERS) --shift-mode $(HANDOFF_SHIFT_MODE) \
  $(if $(HANDOFF_RECORD),--record $(HANDOFF_RECORD)) $(foreach level,$(HANDOFF_LEVELS),$(handoff_level_$(level)))

.PHONY: handoff handoff-only

handoff: views
	$(HANDOFF_PACKAGE)

# the package from the views and sign-off folders as they stand
handoff-only:
	$(HANDOFF_PACKAGE)
