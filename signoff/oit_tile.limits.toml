# Feijoa-OIT sort-and-blend tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[power]
workload = "test=virus"
from_ns = "resolve_start_ns"
to_ns = "resolve_end_ns"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline fixed at RTL freeze: 1:1.6 at 58% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 5143
