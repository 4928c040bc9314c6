# Feijoa-OIT top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
from_ns = "resolve_start_ns"
to_ns = "resolve_end_ns"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_32x46 = 0.8

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "frag_*"
modes = ["func", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_resolve_cycles"
max = 300

[[goal]]
figure = "bench_append_stall_cycles"
max = 0

# Outline fixed at RTL freeze: eight tiles, the spine and the port band
[[goal]]
figure = "die_area_um2"
max = 74150
