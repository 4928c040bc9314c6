# ============================================================================
# oit_top_eco.toml
# Sign-off configuration of the patched top level
# ============================================================================

include = ["signoff/oit_top.limits.toml", "signoff/oit_top.power.toml", "signoff/oit_top.common.toml"]
design  = "designs/oit_top_eco.json"

[files]
synth = "build/oit_top_eco/stages/1_synth.v"
odb   = "build/oit_top/stages/9_eco.odb"
gds   = "build/oit_top/stages/9_eco.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

[frozen]
start  = "build/oit_top/stages/8_final.odb"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the release 1.1 register change is wired from spare cells placed in the base, so every cell, fill and decap keeps its master and place"

# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "coverage_virus_only"
build   = "python3 tests/cases/coverage_virus_only.py designs/oit_top_eco.json"
command = "make -f scripts/coverage.mk coverage"
says    = "is below the floor"

[[fault]]
name    = "scan_link_broken"
build   = "openroad -no_init -exit tests/cases/scan_link_broken.tcl"
command = "make gatesim-scan-top"
says    = "SCAN FLUSH oit_top FAIL"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_top/stages/9_eco.odb"]

[[fault]]
name    = "node_bank_bit_tied"
build   = "openroad -no_init -exit tests/cases/node_bank_bit_tied.tcl"
command = "make gatesim-bist"
says    = "GATE BIST FAIL"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_top/stages/9_eco.odb"]

[[fault]]
name    = "flop_without_reset"
build   = "openroad -no_init -exit tests/cases/flop_without_reset.tcl"
command = "make gatesim-reset"
says    = "RESET X CHECK netlist FAIL"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_top/stages/9_eco.odb"]

[[fault]]
name    = "flat_short_period"
build   = "tclsh tests/cases/short_core_period.tcl"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=typical"
says    = "FAIL  setup WNS"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_tile/stages/8_final.spef", "build/oit_tile/views/oit_tile_typical.lib", "build/oit_top/stages/9_eco.odb", "build/oit_top/stages/9_eco.spef"]

[[fault]]
name    = "slvt_swap"
build   = "openroad -no_init -exit tests/cases/slvt_swap.tcl"
command = "make slvt-share"
says    = "SLVT SHARE FAIL"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_tile/stages/8_final.spef", "build/oit_top/stages/9_eco.odb", "build/oit_top/stages/9_eco.spef"]

[[fault]]
name    = "weak_clock_tree"
build   = "openroad -no_init -exit tests/cases/weak_clock_tree.tcl"
command = "make design-figures FIGURE_CORNERS=typical"
says    = "over 60 ps"
needs   = ["build/oit_tile/stages/8_final.odb", "build/oit_tile/stages/8_final.spef", "build/oit_top/stages/9_eco.odb", "build/oit_top/stages/9_eco.spef"]

# ----------------------------------------------------------------------------
# Mutants of the changed lines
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
