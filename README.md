# Feijoa-OIT

Feijoa-OIT is the order-independent transparency resolve unit of one shader core of a tile-based
GPU. Shaded fragments of a 16x16 screen tile arrive as 2x2 quads and are appended to per-pixel
linked lists in sixteen SRAM macros. At the end of the screen tile every list is walked, its
fragments are sorted by depth into a 12-entry array per pixel, and the array is blended front to
back into one RGBA8 pixel. The sort-and-blend tile (`oit_tile`) is hardened and placed eight
times in the top level (`oit_top`). The target is ASAP7 at 1.06 GHz (943 ps), signed off for
timing in every mode and for static IR drop under a power-virus workload.

<img src="runs/oit_top_units.png" width="320" alt="oit_top routed: eight tiles in two columns beside the spine of macros and lane logic, cells coloured by unit">

*The routed top (run 8 of runs/runs.rst), cells coloured by unit: tiles left and right, the spine
of node banks, head tables and lane logic between them, ports on the south edge.*

The design is **not signed off**. Both levels are routed to a GDS. The tile's whole sign-off run
ends in SIGNOFF PASS. The top's whole run ends in SIGNOFF OPEN: 29 checks pass, and slack (a
1.4 ps setup miss on one path) and static IR drop are open, each with its row in
`signoff/pending`. The RTL is frozen
at commit 665e05b (declared in the specification at f79c000): every later change to `rtl/` needs a reason from a
report, a review finding or a failing test.

## Targets and measured results

Each figure names the commit and the run that produced it. Slack figures are sign-off's, on the
extracted layout with 5% OCV and 28 ps setup uncertainty, unless marked otherwise. Figures of
the top that involve the SRAMs rest on their typical-only views with a 10% derate and are
estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, `oit_tile` | 943 ps at SS with OCV | +24.3 ps | 453532e, tile sign-off (run 7) | met, signed off (SIGNOFF PASS) |
| Hold, `oit_tile` | no negative slack at any corner | +21.8 ps SS, +13.0 ps TT, +6.7 ps FF | 453532e, run 7 | met, signed off |
| Core clock, setup, `oit_top` | 943 ps at SS with OCV, every mode | -1.4 ps func and bist (one path, `scan_in[17]` to tile 3); shift +444 ps; +101.8 ps func at TT | 6203015, run 8 | open: one path, in signoff/pending |
| Hold, `oit_top` | no negative slack at any corner | +14.9 ps SS, +11.9 ps TT, +5.4 ps FF | 6203015, run 8 | met |
| Flat timing, top with eight tiles | no negative slack | func and bist at SS: -30.6 ps setup (scan inputs of the northern tiles), hold +10.7 ps; FF and TT pass (+3.6 ps hold at FF); shift passes at every corner | 6203015, run 8, `make flat-timing` | open: setup at SS |
| Clock-pin slew | 60 ps at typical | tile 30.6 ps; top 37.0 ps (51.1 ps at SS) | run 7; 6203015, run 8 | met |
| Clock skew and insertion | within the port budgets | tile 21.6 ps skew, 201 ps insertion (SS); top 73.9 ps skew, 455 ps insertion (SS, the top's own registers) | run 7; 6203015, run 8 | measured |
| Static IR drop | 0.5% tile, 1.9% top per rail | tile 0.25%; top 2.22% VDD, 2.16% VSS (estimate, typical-only SRAM views) | run 7; 6203015, run 8 | tile met; top open: in signoff/pending |
| Power in the virus window | none set | tile 10.5 mW; top 194.6 mW (estimate, typical-only SRAM views) | run 7; 6203015, run 8 | measured |
| DRC, LVS, routing | clean | tile clean; top 0 router violations, drc and lvs pass (after the pin-column fix) | run 7; 6203015, run 8 | met |
| Clock domain crossings | every crossing listed and checked | tile none; top 6 entries, 10 of 10 items pass | a391a6f, `signoff run --only crossings` | met |
| Tile size | about 24,000 cells (at most 48,000) | 23,097 cells at `SORT_DEPTH` 12 | 759bf0f, runs/tile_sort_depth.rst | met |
| Top size | about 13,000 cells plus 16 macros (at most 26,000) | 21,279 cells | 6203015, run 8 | over the estimate, under the limit |
| SLVT share | at most 32% of cells | tile 22.7%, top 21.8%, whole 22.6% | 6203015, run 8, `make slvt-share` | met |
| Tile outline | 1:1.6, 58% at RTL freeze | 55.3 x 88.0 um core, 1:1.592, 58.0% | c03c56d, `make check-floorplan-tile` | met, RTL frozen |
| Top die | about 180 x 375 um | 189.6 x 391.0 um | run 5 | planned size, not a limit |
| Scan chains | at most 600 flops, one clock each, flushed | tile 5 x 595; top 48 chains, 27,025 flops, all flushed | 6203015, `make gatesim` on run 8's netlists | met |
| BIST on the final netlists | passes | `+test=bist` and `+test=bist_fault` pass | 6203015, `make gatesim` on run 8's netlists | met |
| No unknown output after reset | four-state simulation | every output known, RTL and netlist | 6203015, `make gatesim` on run 8's netlists | met |
| Resolve at 8 fragments per pixel | at most 300 cycles | 287 cycles | bench `+test=virus`, run 7 | met |
| Append stall in the virus run | 0 cycles | 0 | bench `+test=virus`, run 7 | met |
| Bench on RTL | every run passes | 11 of 11 runs (15 items) | 6203015, run 8 | met |
| Coverage | 90% of lines and branches | top 99.4% lines, 99.7% branches; tile 100% and 100% | f79c000, `make coverage` (in CI) | met |
| Mutants, `oit_top` | 85% of 30 and 70% of 20 | 90% (27 of 30) and 75% (15 of 20) | 6203015, run 8 | met |
| Mutants, `oit_tile` | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 75% (15 of 20) | run 7 | met |

## Open items

Sign-off items of the top left open, each with its row in `signoff/pending` (run 8, SIGNOFF OPEN):

- Setup: one path, `scan_in[17]` to the scan input of tile 3, misses by 1.4 ps in the func and
  bist modes. Flat timing with the tiles' netlists (`make flat-timing`) reads the scan inputs of
  the northern tiles up to 30.6 ps short at SS, and one tile output 14.9 ps short. The scan
  ports sit on the south edge, up to 390 um from the tiles they feed.
- Static IR drop: 2.22% on VDD and 2.16% on VSS against 1.9%, at the head-table SRAMs. Sign-off
  draws 5.9 mW at each of them, against the 0.8 mW planned, and the spine's grid over the SRAMs
  needs denser straps. This needs the top placed and routed again.

Other open points:

- The top's repair stage adds the pin-column obstructions to the tile master and routes the
  tiles' 1,049 nets again even when the abstract already carries them; a rebuild from the new
  abstract has not been run.
- The tile's hold at FF is +6.7 ps, under the 10 ps aimed for; flat timing reads the same.
- A rebuild of the top from its floorplan takes about three hours on four threads, most of it in
  three passes of the detailed router.
- Mutant survivors are listed in runs/mutants.rst; survivor 105 is not analysed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `oit_pkg.sv` holds the sizes |
| `tb/` | the self-checking testbench `oit_top_tb`, the reference model and the macro models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS settings per level and the own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets, gate-level scan flush, BIST and reset simulations, flat timing, SLVT share, design figures, coverage), the power source generator, the layout picture and the IR report scripts |
| `tests/cases/` | bad inputs that each own check is seen to fail on |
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
| `make ci` | the test command: lock, design, bench and mutants at both levels, the tile through global placement and scan stitch with the floorplan and scan target check, and the early sign-off of both levels |
| `make pictures`, `make ir-report` | unit-coloured layout pictures of the final databases; drop maps, hot spots and power by group from the last whole sign-off runs |
| `make final-tile`, `make final-top` | clock tree, global and detailed route, fill and GDS of a level (`cts-*`, `route-*` and, at the top, `eco-top` stop earlier) |
| `make handoff` | the block's hand-off views in `build/handoff/` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode) |
| `make signoff` | both levels to GDS and the hand-off views, then `signoff run` whole at each level and the own checks (`make own-checks`) |
| `make coverage`, `make gatesim`, `make figures` | the own checks one by one |

`.ci/run` installs what it needs and runs `make ci`, which also runs coverage since RTL freeze.
`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
Stages depend on checksums of their committed inputs (kept in `build/hash/`), so a new checkout
redoes only the stages whose inputs changed. A checksum made for the first time is dated to the
epoch, so deleting `build/hash/` alone never forces a rebuild; delete the stage's output instead.
