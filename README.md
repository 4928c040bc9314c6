# Feijoa-OIT

Feijoa-OIT is the order-independent transparency resolve unit of one shader core of a tile-based
GPU. Shaded fragments of a 16x16 screen tile arrive as 2x2 quads and are appended to per-pixel
linked lists in sixteen SRAM macros. At the end of the screen tile every list is walked, its
fragments are sorted by depth into a 12-entry array per pixel, and the array is blended front to
back into one RGBA8 pixel. The sort-and-blend tile (`oit_tile`) is hardened and placed eight
times in the top level (`oit_top`). The target is ASAP7 at 1.06 GHz (943 ps), signed off for
timing in every mode and for static IR drop under a power-virus workload.

<img src="runs/oit_top_units.png" width="320" alt="oit_top routed: eight tiles in two columns beside the spine of macros and lane logic, cells coloured by unit">

*The routed top (run 10 of runs/runs.rst), cells coloured by unit: tiles left and right, the
spine of node banks, head tables and lane logic between them, ports on the south edge.*

The design is **not signed off**. Both levels are routed to a GDS (run 10). The tile's whole
sign-off run ends in SIGNOFF PASS. The top's whole run ends in SIGNOFF OPEN: 28 checks pass, and
slack (misses of 2.4 to 8.1 ps) and one fault case that needs flat timing to pass are open, each
with its row in `signoff/pending` (see Open items). Static IR drop now passes at the top
(1.37%). The RTL is frozen at commit 665e05b (declared in
the specification at f79c000): every later change to `rtl/` needs a reason from a report, a
review finding or a failing test.

## Targets and measured results

Each figure names the commit and the run that produced it. Run 10 is `make signoff` in a clean
clone whose `build/` started empty at d967751; its tile stages ran once from there (same layout
as run 7), and its views and top stages were rebuilt after later commits, the last at 383b26f
(see runs/top_closure.rst). Slack figures are sign-off's, on the extracted layout with 5% OCV
and 28 ps setup uncertainty, unless marked otherwise. Figures of the top that involve the SRAMs
rest on their typical-only views with a 10% derate and are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, `oit_tile` | 943 ps at SS with OCV | +24.3 ps | run 10 (tile sign-off) | met, signed off (SIGNOFF PASS) |
| Hold, `oit_tile` | no negative slack at any corner | +6.7 ps FF | run 10 | met, signed off |
| Core clock, setup, `oit_top` | 943 ps at SS with OCV, every mode | func and bist -2.4 ps (`scan_in[15]` to tile 3) and -2.6 ps (tile 7 `scan_out[0]` to its port); shift passes | 383b26f, run 10 | open: in signoff/pending |
| Hold, `oit_top` | no negative slack at any corner | -8.1 ps FF, -3.0 ps TT (func, bist), -6.0 ps FF (shift), one flop's scan input and its chain; SS passes | 383b26f, run 10 | open: in signoff/pending |
| Flat timing, top with eight tiles | no negative slack | func and bist at SS: setup -3.9 ps (into and out of the northern tiles' scan pins); hold -8.1 ps FF, -3.0 ps TT (the same flop as in sign-off); shift: setup passes, hold -6.0 ps FF, -1.4 ps TT; the worst setup reads 1.5 ps below sign-off's | 383b26f, run 10, `make flat-timing` | open: the same paths as sign-off's |
| Clock-pin slew | 60 ps at typical | tile 30.6 ps; top 36.8 ps (51.1 ps at SS) | run 10, `make design-figures` | met |
| Clock skew and insertion | within the port budgets | tile 54.5 ps skew, 229 ps insertion; top 162.5 ps skew, 536 ps insertion (SS, report_clock_latency over all of the top's clock pins, SRAMs and tiles included) | run 10, `make design-figures` | measured |
| Static IR drop | 0.5% tile, 1.9% top per rail, 2.4% summed | tile 0.25%; top 1.37% VDD, 1.31% VSS; summed 1.62% VDD (estimate, typical-only SRAM views) | run 10, runs/top_ir_grid.rst | met |
| Power in the virus window | none set | tile 10.5 mW; top 194.8 mW, of it 71.3 mW in the 16 SRAMs (estimate) | run 10 | measured |
| SRAM power drawn in sign-off | 3.0 mW per node bank, 0.8 mW per head table (estimates) | 3.05 mW per node bank, 5.86 mW per head table | run 8, doc/specification.rst section 8.3 | grid sized for the drawn power |
| DRC, LVS, routing | clean | tile clean; top 0 router violations, drc, lvs and routing pass, with no pin-column repair | run 10 | met |
| Clock domain crossings | every crossing listed and checked | top 6 entries, 10 of 10 items pass | run 10 | met |
| Tile size | about 24,000 cells (at most 48,000) | 23,097 cells at `SORT_DEPTH` 12 | 759bf0f, runs/tile_sort_depth.rst | met |
| Top size | about 13,000 cells planned (at most 26,000) | 21,279 cells | run 10 | over the plan, under the limit; reason in the specification, section 8.2 |
| Die area | tile at most 5,143 um2, top at most 74,150 um2 | 5,142.4 um2 and 74,145 um2 | run 10 | met |
| Scan chains | at most 600 flops, one clock each, flushed | tile 5 x 595; top 48 chains, 27,025 flops, all flushed | run 10, `make gatesim` | met |
| BIST on the final netlists | passes | `+test=bist` and `+test=bist_fault` pass on the final netlists | run 10, `make gatesim` | met |
| BIST with extracted delays | at 943 ps | passes on run 8's netlists with SS delays in Icarus; no timing checks run, so the at-speed claim rests on the bist mode's static timing | 2b09ea9, `make gatesim-bist-sdf` (70 minutes, not in own-checks) | measured on run 8 |
| No unknown output after reset | four-state simulation | every output known, RTL and netlist | run 10, `make gatesim` | met |
| SLVT share | at most 32% of cells | tile 22.7%, top 21.8%, whole 22.6% | run 10, `make slvt-share` | met |
| Resolve at 8 fragments per pixel | at most 300 cycles | 287 cycles | bench `+test=virus`, run 10 | met |
| Append stall in the virus run | 0 cycles | 0 | bench `+test=virus`, run 10 | met |
| Coverage | 90% of lines and branches | top 99.4% lines, 99.7% branches; tile 100% and 100% | run 10, `make coverage` (in CI) | met |
| Mutants, `oit_top` | 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 80% (16 of 20); the six survivors are shown equivalent in `make equivalence` (runs/mutants.rst) | 6c6264f, `signoff run --only mutants` | met |
| Mutants, `oit_tile` | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 75% (15 of 20) | run 10 | met |

## Open items

Sign-off items of the top left open, each with its row in `signoff/pending` (run 10):

- Setup at SS, func and bist: `scan_in[15]` to the scan input of tile 3 (-2.4 ps) and `scan_out[0]`
  of tile 7 to its port (-2.6 ps). The scan ports sit on the south edge, 350 um from the
  northern tiles, and the tile's own scan paths are long, so these paths have about 180 ps for
  the wire in each direction. A tighter slew limit in the repair round made things worse
  (runs/top_closure.rst).
- Hold at FF and TT in every mode: one flop (`tile_rst_n_q[0]`) whose clock pin the repair round
  buffered for clock slew, and six more endpoints on its chain, -8.1 ps at worst. The round's
  hold repair timed the new clock net without wires.

Other open points:

- `make signoff` has not yet run once from a clean checkout of the final commit without
  interruption: run 10 was resumed four times after commits that changed the views, the repair
  round and the stream rule.
- The tile's hold at FF is +6.7 ps, under the 10 ps aimed for.
- Flat timing takes its port reference from the mean clock arrival of all registers, tiles'
  flops included, which launches inputs about 8 ps earlier at SS than sign-off's hierarchical
  run does (runs/top_flat_timing.rst).
- Survivors 102 and 109 are shown equivalent partly by simulation, not proof (runs/mutants.rst).
- The fault case `flat_short_period` of the top's sign-off cannot be judged while flat timing
  fails on the design itself; it has its row in `signoff/pending`.
- The figures of runs/signoff.csv were recorded by the top's whole run of run 10 (`--record`);
  the tile's are those of run 7, which run 10 repeated.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `oit_pkg.sv` holds the sizes |
| `tb/` | the self-checking testbench `oit_top_tb`, the reference model and the macro models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS settings per level and the own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets, gate-level scan flush, BIST and reset simulations, flat timing, SLVT share, design figures, coverage, delayed BIST), the power source generator, the layout picture and the IR report scripts |
| `tests/cases/` | bad inputs that each own check is seen to fail on |
| `tests/equivalence/` | proofs and simulations that show the surviving mutants equivalent, each with a control that must fail (`make equivalence`) |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's installed tools and no others: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator (5.046, first on the path), Icarus Verilog, KLayout and GNU make. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Result |
|---|---|
| `make place` | both levels from RTL through detailed placement, a database per stage under `build/` |
| `make ci` | the test command: lock, design, bench and mutants at both levels, the tile through global placement and scan stitch with the floorplan and scan target check, the early sign-off of both levels, coverage and the equivalence proofs of the surviving mutants |
| `make pictures`, `make ir-report` | unit-coloured layout pictures of the final databases; drop maps, hot spots and power by group from the last whole sign-off runs |
| `make final-tile`, `make final-top` | clock tree, global and detailed route, fill and GDS of a level (`cts-*`, `route-*` and, at the top, `eco-top` stop earlier) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode); `make handoff-virus` adds the virus activity and its window from the top's sign-off |
| `make signoff` | both levels to GDS and the hand-off views, then `signoff run` whole at each level, the own checks (`make own-checks`), the virus activity and the IR report |
| `make coverage`, `make gatesim`, `make figures`, `make equivalence` | the own checks one by one |
| `make gatesim-bist-sdf` | BIST on the final netlists with extracted SS delays in Icarus (about 70 minutes, outside own-checks) |

`.ci/run` installs what it needs and runs `make ci`, which also runs coverage since RTL freeze.
`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
Stages depend on checksums of their committed inputs (kept in `build/hash/`), so a new checkout
redoes only the stages whose inputs changed. A checksum made for the first time is dated to the
epoch, so deleting `build/hash/` alone never forces a rebuild; delete the stage's output instead.
