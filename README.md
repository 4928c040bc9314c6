# Feijoa-OIT

Feijoa-OIT is the order-independent transparency resolve unit of one shader core of a tile-based
GPU. Shaded fragments of a 16x16 screen tile arrive as 2x2 quads and are appended to per-pixel
linked lists in sixteen SRAM macros. At the end of the screen tile every list is walked, its
fragments are sorted by depth into a 12-entry array per pixel, and the array is blended front to
back into one RGBA8 pixel. The sort-and-blend tile (`oit_tile`) is hardened and placed eight
times in the top level (`oit_top`). The target is ASAP7 at 1.06 GHz (943 ps), signed off for
timing in every mode and for static IR drop under a power-virus workload.

<img src="runs/oit_top_placed.png" width="200" alt="oit_top placed: eight tiles in two columns beside the spine of macros and lane logic">

*The placed top (run 5 of runs/runs.rst): tiles left and right, the spine of node banks, head
tables and lane logic between them, ports on the south edge.*

The design is **not signed off**. Both levels are synthesized at full size and placed, and the
tile is routed to a GDS. The top's clock tree, routing and GDS, and the whole sign-off run of
either level, are still open.

## Targets and measured results

Each figure names the commit and the run that produced it. Slack figures are at placement with
ideal clocks and estimated wires, at SS with 5% OCV and 28 ps setup uncertainty; they rest on
typical-only SRAM views with a 10% derate and are estimates until the levels are routed and
signed off.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, `oit_tile` | 943 ps at SS with OCV | +24.5 ps routed and extracted | c52c0f4, run 6 | met in the flow, not signed off |
| Core clock, setup, `oit_top` | 943 ps at SS with OCV | +42.3 ps at placement, ideal clocks | c03c56d, run 5 | open (no tree, no routing) |
| Hold at SS and FF | no negative slack | tile +21.8 ps SS, +6.7 ps FF (routed); top +30.8 ps SS at placement | c52c0f4 run 6, c03c56d run 5 | tile met, top FF not timed |
| Clock-pin slew, tile | 60 ps at typical | 30.6 ps typical, 36.3 ps SS | c52c0f4, run 6 | met in the flow |
| Placed timing at trial netlist | WNS no worse than -47 ps | +42.8 ps tile, +42.3 ps top | c03c56d, runs 4 and 5 | met |
| Tile size | about 24,000 cells (at most 48,000) | 23,097 cells at `SORT_DEPTH` 12 | 759bf0f, runs/tile_sort_depth.rst | met |
| Top size | about 13,000 cells plus 16 macros (at most 26,000) | 21,662 cells | c03c56d, run 5 | over the estimate, under the limit |
| SLVT share | at most 32% of cells | 24.8% tile, 22.9% top (placed) | c03c56d, runs 4 and 5 | met at placement |
| Tile outline | 1:1.6, 58% at RTL freeze | 55.3 x 88.0 um core, 1:1.592, 58.0% | c03c56d, `make check-floorplan-tile` | met (RTL not frozen) |
| Top die | about 180 x 375 um | 189.6 x 391.0 um | c03c56d, run 5 | planned size, not a limit |
| Scan chains | at most 600 flops, one clock each | tile 5 x 595; top 7 x 444 or less and 1 x 119 | c03c56d, floorplan check and stitch log | met, shift not simulated |
| Resolve at 8 fragments per pixel | at most 300 cycles | 287 cycles | d0e2840, bench `+test=virus` | met |
| Append stall in the virus run | 0 cycles | 0 | d0e2840, bench `+test=virus` | met |
| Bench on RTL | every run passes | 10 of 10, 6.5 s together | d0e2840, `signoff run --only bench` | met |
| Mutants, `oit_top` | 85% of 30 and 70% of 20 | 90% (27 of 30) and 75% (15 of 20) | d0e2840, `signoff run --only mutants` | met |
| Mutants, `oit_tile` | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 75% (15 of 20) | d30eba5, `make ci` on a clean clone | met |
| Coverage | 90% of lines and branches | 99.4% lines, 99.2% branches (top, one trial run) | cc40e63, trial run | measured, not in CI until RTL freeze |
| DRC and routing, tile | no error beyond a stock block | 0 router violations, 0 overflow; a hand run of sign-off's drc (36 of 60 windows) and metal lvs passed, report not kept | c52c0f4, run 6 | open until a whole sign-off run |
| Static IR drop | 1.9% top, 0.5% tile per rail | not measured | | open |
| DRC, LVS, GDS, top | none beyond a stock block | not built | | open |

The top is 67% over its cell estimate. Every flop has a synchronous reset (3,229 flops), the
port register holds a whole 256-bit beat, and each head table's unused write-mask bits take tie
cells. No function was cut or padded to move the count.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `oit_pkg.sv` holds the sizes |
| `tb/` | the self-checking testbench `oit_top_tb`, the reference model and the macro models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS settings per level and the own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the floorplan and scan target check and the layout picture script |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's installed tools and no others: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, KLayout and GNU make. Only SIGNOFF PASS from `signoff` counts as signed
off.

## Use

| Command | Result |
|---|---|
| `make place` | both levels from RTL through detailed placement, a database per stage under `build/` |
| `make ci` | the test command: lock, design, bench and mutants at both levels, the tile through global placement and scan stitch with the floorplan and scan target check, and the early sign-off of both levels |
| `make pictures` | layout pictures of the latest placed databases |
| `make final-tile` | the tile's clock tree, global and detailed route, fill and GDS after placement (`cts-tile` and `route-tile` stop earlier) |

`.ci/run` installs what it needs and runs `make ci`. `build/` may be a link to a cache folder;
everything in it is rebuilt from committed files.
