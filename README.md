# Feijoa-OIT

Feijoa-OIT is the order-independent transparency resolve unit of one shader core of a tile-based
GPU. Shaded fragments of a 16x16 screen tile arrive as 2x2 quads and are appended to per-pixel
linked lists in sixteen SRAM macros. At the end of the screen tile every list is walked, its
fragments are sorted by depth into a 12-entry array per pixel, and the array is blended front to
back into one RGBA8 pixel. The sort-and-blend tile (`oit_tile`) is hardened and placed eight
times in the top level (`oit_top`). The target is ASAP7 at 1.06 GHz (943 ps), signed off for
timing in every mode and for static IR drop under a power-virus workload.

<img src="runs/oit_top_units.png" width="320" alt="oit_top routed: eight tiles in two columns beside the spine of macros and lane logic, cells coloured by unit">

*The routed top (run 12 of runs/runs.rst), cells coloured by unit: tiles left and right, the
spine of node banks, head tables and lane logic between them, ports on the south edge.*

Both levels are signed off by `signoff`. Run 12 built both levels to GDS and the hand-off
views with one `make signoff` from a clean clone and an empty `build/`. The tile's whole run and
its `signoff run --release` end in SIGNOFF PASS. The top passes sign-off's timing in every mode
and corner (setup +8.7 ps, hold +2.3 ps), static IR drop (1.37%), DRC, LVS and every other
check, and its `signoff run --release` on run 12's build ends in SIGNOFF PASS (31 checks).
Release 1.0 is **not declared**: the project's own flat timing of the top still misses one
hold path by 2.4 ps in shift mode at SS, and run 12's own gate-level checks failed on a missing
cell model that was added after it (see Open items). The RTL is frozen at commit 665e05b
(declared in the specification at f79c000): every later change to `rtl/` needs a reason from a
report, a review finding or a failing test.

## Targets and measured results

Each figure names the commit and the run that produced it. Run 12 is `make signoff` in a clean
clone whose `build/` started empty at c0b0ffc. It ran without a stop, in 3 h 17 min on eight
threads. Before its sign-off step began, its checkout was moved to b4aa4bd, which changes only
`signoff/pending` and documents, so no stage was rebuilt. Its own gate-level checks then failed
on a missing cell model, which 83ca0c8 added; the top's whole sign-off run and `make
own-checks` were repeated at 83ca0c8 on a copy of run 12's build, and the top's release run
used 5194a13, which empties the pending list (runs/top_closure.rst, section 7). Slack figures
are sign-off's, on the extracted layout with 5% OCV and 28 ps setup uncertainty, unless marked otherwise. Figures of the top that involve the SRAMs rest on their
typical-only views with a 10% derate and are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, `oit_tile` | 943 ps at SS with OCV | +24.3 ps | run 12 (tile sign-off) | met, signed off (SIGNOFF PASS) |
| Hold, `oit_tile` | no negative slack at any corner | +6.7 ps FF | run 12 | met, signed off |
| Core clock, setup, `oit_top` | 943 ps at SS with OCV, every mode | +8.7 ps (`scan_in[35]` to tile 7), every mode | run 12 | met, signed off (release run, 5194a13) |
| Hold, `oit_top` | no negative slack at any corner | +2.3 ps FF (`frag_data[124]` to its port register), every mode | run 12 | met, signed off |
| Flat timing, top with eight tiles | no negative slack | func and bist pass at SS, TT and FF (setup +11.7 ps SS, hold +0.1 ps SS); shift passes at TT and FF, and misses hold at SS by 2.4 ps on `scan_in[42]`, where sign-off reads +6.0 ps | 83ca0c8 on run 12's layout, `make flat-timing` | open |
| Clock-pin slew | 60 ps at typical | tile 30.6 ps; top 43.2 ps (54.2 ps at SS) | run 12, `make design-figures` | met |
| Clock skew and insertion | within the port budgets | tile 54.5 ps skew, 229 ps insertion; top 167.1 ps skew, 530 ps insertion (SS, report_clock_latency over all of the top's clock pins, SRAMs and tiles included) | run 12, `make design-figures` | measured |
| Static IR drop | 0.5% tile, 1.9% top per rail, 2.4% summed | tile 0.25%; top 1.37% VDD, 1.31% VSS; summed 1.62% VDD (estimate, typical-only SRAM views) | run 12, runs/ir_hotspots.rst | met |
| Power in the virus window | none set | tile 10.5 mW; top 195.0 mW, of it 71.3 mW in the 16 SRAMs (estimate) | run 12 | measured |
| SRAM power drawn in sign-off | 3.0 mW per node bank, 0.8 mW per head table (estimates) | 3.05 mW per node bank, 5.86 mW per head table | run 8, doc/specification.rst section 8.3 | grid sized for the drawn power |
| DRC, LVS, routing | clean | tile clean; top 0 router violations, drc, lvs and routing pass | run 12 | met |
| Clock domain crossings | every crossing listed and checked | top 6 entries, 10 of 10 items pass | run 12 | met |
| Tile size | about 24,000 cells (at most 48,000) | 23,097 cells at `SORT_DEPTH` 12 | 759bf0f, runs/tile_sort_depth.rst | met |
| Top size | about 13,000 cells planned (at most 26,000) | 21,279 cells | run 12 | over the plan, under the limit; reason in the specification, section 8.2 |
| Die area | tile at most 5,143 um2, top at most 74,150 um2 | 5,142.4 um2 and 74,145 um2 | run 12 | met |
| Scan chains | at most 600 flops, one clock each, flushed | tile 5 x 595; top 48 chains, 27,025 flops, all flushed | 83ca0c8 on run 12, `make gatesim` | met |
| BIST on the final netlists | passes | `+test=bist` and `+test=bist_fault` pass on the final netlists | 83ca0c8 on run 12, `make gatesim` | met |
| BIST with extracted delays | at 943 ps | passes on run 8's netlists with SS delays in Icarus; no timing checks run, so the at-speed claim rests on the bist mode's static timing | 2b09ea9, `make gatesim-bist-sdf` (70 minutes, not in own-checks) | measured on run 8 |
| No unknown output after reset | four-state simulation | every output known, RTL and netlist | 83ca0c8 on run 12, `make gatesim` | met |
| SLVT share | at most 32% of cells | tile 22.7%, top 21.5%, whole 22.5% | 83ca0c8 on run 12, `make slvt-share` | met |
| Resolve at 8 fragments per pixel | at most 300 cycles | 287 cycles | bench `+test=virus`, run 12 | met |
| Append stall in the virus run | 0 cycles | 0 | bench `+test=virus`, run 12 | met |
| Coverage | 90% of lines and branches | top 99.4% lines, 99.7% branches; tile 100% and 100% (12 runs) | 83ca0c8, `make coverage` (in CI) | met |
| Mutants, `oit_top` | 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 80% (16 of 20); the six survivors are shown equivalent in `make equivalence` (runs/mutants.rst) | run 12 | met |
| Mutants, `oit_tile` | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 75% (15 of 20) | run 12 | met |

## Open items

- Flat timing of the top with the eight tile netlists misses hold in shift mode at SS by
  2.4 ps, from `scan_in[42]` to the scan input of a walker flop of lane 0. Sign-off reads
  +6.0 ps on the same path. The SDC takes the port reference from the mean clock arrival at the
  registers, and in the flat netlist that mean includes the tiles' 23,800 flops, so the flat
  session launches the input 8.5 ps earlier. A port reference that both sessions share, or hold
  margin on the scan inputs in the repair rounds, would close it, and either needs a rebuild of
  the top (runs/top_closure.rst, sections 6 and 7).
- The exit run is not complete as the closure asks: run 12's `make signoff` ran at c0b0ffc, its
  checkout was moved to b4aa4bd (pending list and documents only) before its sign-off step,
  and its scan flush, reset check, gate-level BIST and three fault cases of the top failed on
  the missing `SDFHx1_ASAP7_75t_SL` model. Those were repeated at 83ca0c8 on a copy of run 12's
  build and pass there, and the top's release run used 5194a13 on the same build.
- Hold at the top is +2.3 ps at FF, and the tile's is +6.7 ps, under the 10 ps aimed for.
- The worst data-pin slew at the top is 79.7 ps against the tile views' 80 ps limit
  (`g_lane[5].u_tile/scan_in[3]`, SS).
- Survivors 102 and 109 are shown equivalent partly by simulation, not proof (runs/mutants.rst).
- The figures of runs/signoff.csv were recorded by the top's whole run of run 10 (`--record`);
  run 12's lie within the 2% that sign-off's record check allows.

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
