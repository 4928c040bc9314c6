# ============================================================================
# coverage.mk
# Line and branch coverage of both levels
# ============================================================================

# Floors in percent, set a little under the figures of the current bench
COVERAGE_TOP_LINE      ?= 98
COVERAGE_TOP_BRANCH    ?= 98
COVERAGE_TILE_LINE     ?= 98
COVERAGE_TILE_BRANCH   ?= 98

COVERAGE_TOP_DESIGN    ?= designs/oit_top.json
COVERAGE_TILE_PREFIX   ?=
COVERAGE_TILE_INSTANCE ?= dut.g_lane[*].u_tile
COVERAGE_JOBS          ?= 4

.PHONY: coverage
coverage:
	python3 scripts/coverage.py --out build/coverage --jobs $(COVERAGE_JOBS) \
	  --top $(COVERAGE_TOP_DESIGN) --top-line $(COVERAGE_TOP_LINE) --top-branch $(COVERAGE_TOP_BRANCH) \
	  --tile designs/oit_tile.json --tile-line $(COVERAGE_TILE_LINE) --tile-branch $(COVERAGE_TILE_BRANCH) \
	  --tile-instance '$(COVERAGE_TILE_INSTANCE)' --tile-prefix '$(COVERAGE_TILE_PREFIX)'
