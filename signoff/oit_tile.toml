# ============================================================================
# oit_tile.toml
# Sign-off configuration of the sort-and-blend tile
# ============================================================================

include = "signoff/oit_tile.limits.toml"
design  = "designs/oit_tile.json"

[files]
synth = "build/oit_tile/results/asap7/oit_tile/base/1_2_yosys.v"
odb   = "build/oit_tile/stages/8_final.odb"
gds   = "build/oit_tile/stages/8_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oit_tile_func.sdc", "constraints/oit_tile_scan_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oit_tile_shift.sdc"]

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
# Port budgets
# ----------------------------------------------------------------------------

# The walker tokens and the pixel port are registered at both ends, so the
# top keeps 70% of the period for its wires. out_ready leaves the top's
# arbiter through logic, which takes 60%.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "in_*"
modes      = ["func"]
input_pct  = [0, 70]

[[timing.port]]
name       = "rst_n"
modes      = ["func"]
input_pct  = [0, 70]

[[timing.port]]
name       = "out_ready"
modes      = ["func"]
input_pct  = [0, 60]

[[timing.port]]
name       = "out_*"
modes      = ["func"]
output_pct = [0, 70]

[[timing.port]]
name       = "credit"
modes      = ["func"]
output_pct = [0, 70]

[[timing.port]]
name       = "merge"
modes      = ["func"]
output_pct = [0, 70]

[[timing.port]]
name       = "scan_en"
modes      = ["func"]
input_pct  = [0, 50]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 50]

# The scan inputs come only from the top's own ports, through an input
# buffer and a wire, and the top's registers are clocked after the tiles'
# flops, so they arrive at least 28 ps after the tile's mean. The top's
# sign-off checks that at the tile pins. The hold budget stays 28 ps at any
# period, and 3.3% of 870 ps (28.7 ps) is the least entry that holds it.
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [3.3, 50]

[[timing.port]]
name       = "*"
modes      = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name       = "in_*"
modes      = ["shift"]
input_pct  = [0, 50]

[[timing.port]]
name       = "rst_n"
modes      = ["shift"]
input_pct  = [0, 50]

[[timing.port]]
name       = "out_ready"
modes      = ["shift"]
input_pct  = [0, 50]

[[timing.port]]
name       = "scan_en"
modes      = ["shift"]
input_pct  = [0, 50]

# 28 ps of the 10 ns shift period
[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_pct  = [0.3, 50]

# ----------------------------------------------------------------------------
# Macros of the bench
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "pin_off_edge"
build   = "openroad -no_init -exit tests/cases/pin_off_edge.tcl"
command = "make check-floorplan-tile-only"
says    = "FLOORPLAN CHECK FAILED"
needs   = ["build/oit_tile/stages/5_2_stitch.odb"]

[[fault]]
name    = "scan_enable_tied"
build   = "openroad -no_init -exit tests/cases/scan_enable_tied.tcl"
command = "make gatesim-scan-tile"
says    = "SCAN FLUSH oit_tile FAIL"
needs   = ["build/oit_tile/stages/8_final.odb"]

[[fault]]
name    = "design_period_stale"
build   = "python3 tests/cases/design_period_stale.py"
command = "python3 scripts/design_period.py --check"
says    = "DESIGN PERIOD FAIL"

[[fault]]
name    = "scan_in_to_data"
build   = "openroad -no_init -exit tests/cases/scan_in_to_data.tcl"
command = "make check-scan-links-tile"
says    = "SCAN LINKS oit_tile FAIL"
needs   = ["build/oit_tile/stages/8_final.odb"]
