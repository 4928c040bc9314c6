# ============================================================================
# oit_top.toml
# Sign-off configuration of the resolve unit top level
# ============================================================================

include = ["signoff/oit_top.limits.toml", "signoff/oit_top.power.toml", "signoff/oit_top.common.toml"]
design  = "designs/oit_top.json"

[files]
synth = "build/oit_top/stages/1_synth.v"
odb   = "build/oit_top/stages/8_final.odb"
gds   = "build/oit_top/stages/8_final.gds"

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The limits bound the period from above only, and the top times the tile
# through views that carry none, so each level holds its own SDC to the
# 1.15 GHz grade.
[[goal]]
figure = "period_ns"
max    = 0.870

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "coverage_virus_only"
build   = "python3 tests/cases/coverage_virus_only.py designs/oit_top.json"
command = "make -f scripts/coverage.mk coverage COVERAGE_TOP_DESIGN=designs/oit_top.json COVERAGE_TILE_PREFIX="
says    = "is below the floor"

[[fault]]
name    = "scan_link_broken"
build   = "env GATESIM_TOP_ODB=build/oit_top/stages/8_final.odb openroad -no_init -exit tests/cases/scan_link_broken.tcl"
command = "make gatesim-scan-top GATESIM_TOP_ODB=build/oit_top/stages/8_final.odb GATESIM_DESIGN=designs/oit_top.json"
says    = "SCAN FLUSH oit_top FAIL"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_top/stages/8_final.odb"]

[[fault]]
name    = "node_bank_bit_tied"
build   = "env GATESIM_TOP_ODB=build/oit_top/stages/8_final.odb openroad -no_init -exit tests/cases/node_bank_bit_tied.tcl"
command = "make gatesim-bist GATESIM_TOP_ODB=build/oit_top/stages/8_final.odb GATESIM_DESIGN=designs/oit_top.json"
says    = "GATE BIST FAIL"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_top/stages/8_final.odb"]

[[fault]]
name    = "flop_without_reset"
build   = "env GATESIM_TOP_ODB=build/oit_top/stages/8_final.odb openroad -no_init -exit tests/cases/flop_without_reset.tcl"
command = "make gatesim-reset GATESIM_TOP_ODB=build/oit_top/stages/8_final.odb GATESIM_DESIGN=designs/oit_top.json"
says    = "RESET X CHECK netlist FAIL"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_top/stages/8_final.odb"]

[[fault]]
name    = "flat_short_period"
build   = "tclsh tests/cases/short_core_period.tcl"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=typical FIGURE_TOP_ODB=build/oit_top/stages/8_final.odb FIGURE_TOP_SPEF=build/oit_top/stages/8_final.spef"
says    = "FAIL  setup WNS"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_tile/stages/8_final.spef", "build/oit_tile/views/oit_tile_typical.lib", "build/oit_top/stages/8_final.odb", "build/oit_top/stages/8_final.spef"]

[[fault]]
name    = "slvt_swap"
build   = "openroad -no_init -exit tests/cases/slvt_swap.tcl"
command = "make slvt-share FIGURE_TOP_ODB=build/oit_top/stages/8_final.odb"
says    = "SLVT SHARE FAIL"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_tile/stages/8_final.spef", "build/oit_top/stages/8_final.odb", "build/oit_top/stages/8_final.spef"]

[[fault]]
name    = "weak_clock_tree"
build   = "openroad -no_init -exit tests/cases/weak_clock_tree.tcl"
command = "make design-figures FIGURE_CORNERS=typical"
says    = "over 60 ps"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_tile/stages/8_final.spef", "build/oit_top/stages/8_final.odb", "build/oit_top/stages/8_final.spef"]

# ----------------------------------------------------------------------------
# Mutants of the release 1.1 register lines
# ----------------------------------------------------------------------------

[[fault]]
name  = "bist_fail_stuck_low"
build = "python3 tests/cases/eco_mutant.py bist_fail_stuck_low"
fails = "bench"

[[fault]]
name  = "bist_fail_node_banks_only"
build = "python3 tests/cases/eco_mutant.py bist_fail_node_banks_only"
fails = "bench"

[[fault]]
name  = "bist_fail_in_bit_10"
build = "python3 tests/cases/eco_mutant.py bist_fail_in_bit_10"
fails = "bench"

[[fault]]
name  = "revision_0x01"
build = "python3 tests/cases/eco_mutant.py revision_0x01"
fails = "bench"
