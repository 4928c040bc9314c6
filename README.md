# Feijoa-OIT

Feijoa-OIT is the order-independent transparency resolve unit of one shader core of a tile-based
GPU. Shaded fragments of a 16x16 screen tile arrive as 2x2 quads and are appended to per-pixel
linked lists in sixteen SRAM macros. At the end of the screen tile every list is walked, its
fragments are sorted by depth into a 12-entry array per pixel, and the array is blended front to
back into one RGBA8 pixel. The sort-and-blend tile (`oit_tile`) is hardened and placed eight
times in the top level (`oit_top`). The target is ASAP7 at 1.06 GHz (943 ps), signed off for
timing in every mode and for static IR drop under a power-virus workload.

<img src="runs/oit_top_units.png" width="320" alt="oit_top routed: eight tiles in two columns beside the spine of macros and lane logic, cells coloured by unit">

*The routed top of release 1.1 and 1.1.1 (run 17 of *Flow Runs*; run 19's layout is equal), cells
coloured by unit: tiles left and right, the spine of node banks, head tables and lane logic
between them, ports on the south edge, spare cells in olive. Release 1.2 has no routed top yet.*

## Release 1.2 (in progress, not signed off)

Release 1.2 is a full-layer revision at release 1.1.1's clock, modes, outline, grid and limits.
It takes release 1.1's register change into the RTL and the locked testbench, and recovers power:
each entry of the insertion unit's working array has its own clock gate, and the merge operands
load only for a fragment that meets a full array (*Feijoa-OIT Specification*, section 4.3). The
flow raises the hold margins, limits the slew at the tiles' data pins to 70 ps and mixes each
spare cluster as the logic around it. The records are *Run Record: Power Recovery* (where the
power goes, and the change), *Run Record: Release 1.2 Base, the Folded Change*, *Run Record: Hold
Margins, Tile Pin Slew and the Spare Mix* and *Run Record: Release 1.2, Power Recovery* (the
builds).

Release 1.2 is not signed off. Its first build (run 24) failed the tile's setup check by 7.4 ps
on `out_ready` to the pixel FIFO. Run 29, a `make signoff` of e648f72 in a new folder, fixed that
(+22.2 ps), and a whole run of its tile passed 27 sign-off checks but missed the die-area goal: the
floorplan sized the tile from its netlist, which the clock gates made 1.1% larger, so both levels
grew past their frozen outlines (tile 5,204 against 5,143 um2, top 74,964 against 74,150 um2).
The tile now keeps its frozen outline (commit 2d4c253): run 30 built that tile to GDS, and sign-off's goals, timing, clock, electrical, placement and routing checks passed on it (die 5,142.4 um2, setup +27.0 ps, hold +11.7 ps). Run
29's top was still in its repair rounds when this was written, with -12.1 ps of setup left after
the first round on the top's `scan_in[37]` to tile 7's `scan_in[2]`. No figure below comes from
a whole sign-off run of both levels of release 1.2. The power targets are judged by `make
power-check` from the whole runs of both levels.

| Target | Bound | Measured | Source | State |
|---|---|---|---|---|
| Tile power, virus window | at most 9.46 mW (10% below run 19's 10.51 mW) | 5.82 mW (-44.6%); 5.73 mW with release 1.1.1's flow settings (run 25) | run 29's tile, whole tile run | met on the tile; the check itself needs both levels' whole runs |
| Top power without the 16 SRAMs | at most 84.0 mW (10% below run 19's 93.37 mW) | 55.8 mW estimated from run 24's tile and run 19's top cells (9.27 + 8 x 5.82) | run 24, run 19 | no whole run of the top |
| SRAM power (estimate, typical-only views) | reported beside the top | 101.65 mW in run 19: 71.25 mW from the views and 30.40 mW of the specification's estimates, which sign-off adds to each SRAM | run 19 | unchanged by release 1.2's RTL |
| Tile setup at SS | no negative slack | +22.2 ps (`out_ready` to the pixel FIFO); -7.4 ps in run 24 and -3.6 ps after a repair round in run 27 | run 29's tile, whole tile run | met |
| Die area | tile at most 5,143 um2, top at most 74,150 um2 | tile 5,142.4 um2 with the frozen outline (run 30); 5,204 and 74,964 um2 in run 29, whose outline was sized from the new netlist | runs 29 and 30 | tile met in run 30; top not yet built with that tile |
| Top setup at SS | no negative slack | -12.1 ps after the first repair round (`scan_in[37]` to tile 7's `scan_in[2]`, the flow's own timing) | run 29 | open |
| Hold, both levels and flat | +5 ps or more | tile +11.4 ps at FF; top and flat timing not yet measured | run 29's tile, whole tile run | tile met, top open |
| Tile data-pin slew | at most 72 ps at SS | 69.2 ps after the top's tree with placement parasitics | run 23 | open until the top is routed |
| Spare cells | about 2%, mixed as the logic, release 1.1's change within 12 um of its registers | tile 442 cells (1.96%, run 24); top 471 (2.15%), 15 NAND2 within 12 um of the changed registers (run 23, placement) | runs 23 and 24 | done at placement |
| Base: release 1.1's change in the RTL | lock check passes, ECO stages off the default path | `tb/` equals the lock; `make ci` passes | runs 21 and 22, CI | done |

The top's target is 10% below the top's own power without its SRAMs. Run 19's sign-off figure of
195.02 mW holds 9.27 mW of the top's cells, 8 x 10.51 mW of tiles, 71.25 mW of SRAM views and
30.40 mW of SRAM estimates, so without the SRAMs the top draws 93.37 mW. A figure of 123.7 mW,
and a target of 111.3 mW, result when only the views' 71.25 mW are taken off, which books the
estimates onto the tiles (*Run Record: Power Recovery*, section 1). The check judges 84.0 mW and
prints the other figure for reference.

## Earlier releases

Release 1.1.1 is commit 52d0966, built and signed off by run 19, and released at both levels. It
has release 1.1's RTL, base layout, limits and patch, and makes the metal-only change a committed
change list, `eco/patch.txt`, which every checkout builds to the same layout (*Run Record: Release
1.1.1, the Committed Change List*; verdict lines in `runs/release_1_1_1_signoff.txt`).

Release 1.1 is commit 5c133b1, built and signed off by run 17, and its patched layout is release
1.1.1's. It put spare cells into both levels and made STATUS bit 9 (`bist_fail`) and ID revision
0x02 (*Feijoa-OIT Interface*, section 6.2) in metal only (*Run Record: Spare Cells and the
Release 1.1 ECO*). Its own build derives the patch from files named by their full path, so a
build of 5c133b1 in a folder other than run 17's can wire the same gates in another order.

Release 1.0 is commit 7cfe4be, built and signed off by run 13, without spare cells and with ID
revision 0x01. The RTL was frozen at commit 665e05b (declared in the specification at f79c000):
every later change to `rtl/` needs a reason from a report, a review finding or a failing test.

Each earlier release stays buildable: check out its commit in a full clone, give it an empty
`build/` and run `make signoff` there. A release before 1.2 is signed off beside the lock of its
time, which holds the two limits files alone (`signoff/oit_tile.limits.toml` and
`signoff/oit_top.limits.toml`, equal to the locked ones). Beside the lock of release 1.2, which
also holds the testbench, the lock check of 52d0966 fails on `tb/oit_ref_pkg.sv` and
`tb/oit_top_tb.sv` (runs 21 and 22 of *Flow Runs*).

## Targets and measured results

Each figure names the commit and the run that produced it. The figures below are release 1.1.1's,
measured on run 19 (commit 52d0966), and equal run 17's (release 1.1) figure for figure. They stand
until a whole run of release 1.2 replaces them; release 1.2's own figures so far are in its table
above. Slack figures are sign-off's, on the extracted layout with
5% OCV and 28 ps setup uncertainty, unless marked otherwise. Figures of the top that involve the
SRAMs rest on their typical-only views with a 10% derate and are estimates. Release 1.0's
figures are in the run table (*Flow Runs*, run 13).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, `oit_tile` | 943 ps at SS with OCV | +18.7 ps (`out_ready` to the pixel FIFO) | run 19 (tile sign-off) | met, signed off (SIGNOFF PASS) |
| Hold, `oit_tile` | no negative slack at any corner | +4.2 ps FF (a scan link into the insertion unit) | run 19 | met, signed off |
| Core clock, setup, patched `oit_top` | 943 ps at SS with OCV, every mode | +5.0 ps (tile 7 `scan_out[0]` to `scan_out[35]`), every mode | run 19 | met, signed off (SIGNOFF PASS) |
| Hold, patched `oit_top` | no negative slack at any corner | +2.1 ps FF (`scan_in[41]` to its port register), every mode | run 19 | met, signed off |
| Flat timing, top with eight tiles | no negative slack | every mode passes at SS, TT and FF: setup +6.1 ps (func and bist, SS), hold +2.1 ps (FF), +4.4 ps (SS), +4.5 ps (TT) | run 19, `make flat-timing` | met |
| Clock-pin slew | 60 ps at typical | tile 31.0 ps; top 37.4 ps (50.5 ps at SS) | run 19, `make design-figures` | met |
| Clock skew and insertion | within the port budgets | tile 55.3 ps skew, 229.5 ps insertion; top 167.8 ps skew, 538.4 ps insertion (SS, report_clock_latency over all of the top's clock pins, SRAMs and tiles included) | run 19, `make design-figures` | measured |
| Static IR drop | 0.5% tile, 1.9% top per rail, 2.4% summed | tile 0.29%; top 1.37% VDD, 1.31% VSS; summed 1.66% VDD (estimate, typical-only SRAM views) | run 19 | met |
| Power in the virus window | none set | tile 10.51 mW; top 195.02 mW, of it 71.3 mW in the 16 SRAMs (estimate) | run 19 | measured |
| SRAM power drawn in sign-off | 3.0 mW per node bank, 0.8 mW per head table (estimates) | 3.05 mW per node bank, 5.86 mW per head table | run 8, *Feijoa-OIT Specification*, section 8.3 | grid sized for the drawn power |
| DRC, LVS, routing | clean | tile clean; top 0 router violations, drc, lvs and routing pass | run 19 | met |
| Clock domain crossings | every crossing listed and checked | top 6 entries, 10 of 10 items pass | run 19 | met |
| Tile size | about 24,000 cells (at most 48,000) | 23,097 cells at `SORT_DEPTH` 12 | 759bf0f, *Run Record: Tile Size and Sort Depth*; run 19 | met |
| Top size | about 13,000 cells planned (at most 26,000) | 21,279 cells in the base's synthesis, 21,410 in the patched synthesis | run 14 (base), run 19 (patched) | over the plan, under the limit; reason in the specification, section 8.2 |
| Die area | tile at most 5,143 um2, top at most 74,150 um2 | 5,142.4 um2 and 74,145 um2 | run 19 | met |
| Scan chains | at most 600 flops, one clock each, flushed | tile 5 x 595; top 48 chains, 27,025 flops, all flushed; spare flops on no chain | run 19, `make gatesim` | met |
| BIST on the final netlists | passes | `+test=bist` and `+test=bist_fault` pass on the patched netlists | run 19, `make gatesim` | met |
| BIST with extracted delays | at 943 ps | passes with SS delays in Icarus, and with a stuck bit planted in every node bank reports exactly those and `bist_fail`; no timing checks run, so the at-speed claim rests on the bist mode's static timing | run 17's netlists, which equal run 19's, `make gatesim-bist-sdf` and `gatesim-bist-sdf-fault` (about 52 minutes each, not in own-checks) | met |
| No unknown output after reset | four-state simulation | every output known, RTL and netlist | run 19, `make gatesim` | met |
| SLVT share | at most 32% of cells | tile 22.7%, top 21.5%, whole 22.6% (spares aside) | run 19, `make slvt-share` | met |
| Resolve at 8 fragments per pixel | at most 300 cycles | 287 cycles | bench `+test=virus`, run 19 | met |
| Append stall in the virus run | 0 cycles | 0 | bench `+test=virus`, run 19 | met |
| Coverage | 90% of lines and branches | top 99.4% lines, 99.7% branches; tile 100% and 100% (12 runs of the patched bench) | run 19, `make coverage` (also in CI) | met |
| Mutants, patched `oit_top` | 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 80% (16 of 20), the same six survivors as release 1.0 | run 19 | met |
| Mutants, `oit_tile` | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 75% (15 of 20) | run 19 | met |

## Open items

Release 1.2 is not signed off, and the items below are open or rest on estimates.

- No build of release 1.2 has ended in SIGNOFF PASS. Run 29's tile missed the die-area goal, and
  its top was still being repaired at the time of writing, so `make power-check`, the top's
  timing, IR drop and hold, flat timing, the tile data-pin slew, the own checks on the final
  netlists and the renewal of runs/signoff.csv are all still to be judged on one whole build.
  `signoff run --release` has not run.
- The tile's outline is now frozen (2d4c253), at 58.6% synthesized utilization. Run 30 routed a
  tile so and passed six of sign-off's checks on it (goals, slack, clocks, electrical,
  placement, routing); its other checks and a top built on it have not run.
- The top's flow timing missed setup by 12.1 ps after its first repair round in run 29, on a
  path from a scan input port to tile 7's scan input. Whether sign-off reads the same, and
  whether the second round mends it, is not yet known.
- The tile's setup check failed in run 24 and after the repair round of run 27. The fix in
  e648f72 (30 ps of margin on `out_ready` at the clock tree and global route) gave +22.2 ps on
  run 29's tile. The repair round after routing stops on RSZ-0074 when it has many endpoints to
  mend (run 27), so it serves only as a last small step.
- The power check is not a `[[fault]]` of a sign-off configuration, because it reads the top's own
  whole run, which does not exist while that run plants its faults. Its bad inputs were run by
  hand (*Run Record: Own Checks on Bad Inputs*, section 9).
- Survivor 91 of the tile's mutants (entry 7's gate held open) is proved equivalent at the top's
  ports only, where the walker sends a pixel's tokens in consecutive cycles. The tile's interface
  allows a pause inside a pixel, where the mutant would corrupt a valid entry, and the locked
  bench has no such case (*Run Record: Mutants and Tests*). Survivors 102 and 109 are shown
  equivalent partly by simulation, not proof.
- The SRAM macros have typical-only views. Timing through them, their power and the IR figures
  that use it are estimates with a 10% derate (*Feijoa-OIT Integration Notes*, section 11).
  Sign-off adds the specification's per-macro estimates on top of the views' own power. Gating
  the SRAM clocks was not attempted, since it would change only estimated power.
- The top's own cells (9.27 mW in run 19) were left as they are; the tile's change alone is
  expected to meet the top's target.
- The delayed BIST (`make gatesim-bist-sdf`) has not run on release 1.2's netlists.
- Release 1.1.1's derivation of a change list still follows the lengths of the fixed file names
  that Yosys reads, so a later change can give another list, which the check then stops on.
  Release 1.1's own build (5c133b1) derives its patch from files named by their full path.
- runs/signoff.csv holds the figures recorded by the sign-off runs of run 15 (tile and patched
  top) and of run 14 (base top). They are release 1.1's; the first whole build of release 1.2
  renews them (`SIGNOFF_FLAGS=--record`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `oit_pkg.sv` holds the sizes |
| `tb/` | the self-checking testbench `oit_top_tb`, the reference model and the macro models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS settings per level and the own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets, gate-level scan flush, BIST and reset simulations, flat timing, SLVT share, design figures, coverage, delayed BIST, power targets), the power source generator, the power breakdown and workload scripts, the layout picture and the IR report scripts |
| `tests/cases/` | bad inputs that each own check is seen to fail on, and release 1.1's change list as the input of `make ci-eco-list` |
| `tests/equivalence/` | proofs and simulations that show the surviving mutants equivalent, each with a control that must fail (`make equivalence`) |
| `eco/` | the scripts of a metal-only change: derive the change list from the fan-in cones (`derive.py`), compare two lists (`compare.py`), map the list onto spare cells and route it on the base layout (`apply.tcl`), and the synthesis settings of the patched copy (`config.mk`); a change adds its patches and committed list here |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's installed tools and no others: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator (5.046, first on the path), Icarus Verilog, KLayout, GNU make and GNU patch. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Result |
|---|---|
| `make place` | both levels from RTL through detailed placement, a database per stage under `build/` |
| `make ci` | the test command: lock, design, bench and mutants of the tile and of the top, the tile through global placement and scan stitch with the floorplan and scan target check, the early sign-off of the tile and of the top's synthesis, the change list check on release 1.1's list and on the same list with two pins swapped (`make ci-eco-list`), coverage and the equivalence proofs of the surviving mutants; with `ECO_NAME` set, the patched top's checks too |
| `make pictures`, `make ir-report` | unit-coloured layout pictures of the final databases; drop maps, hot spots and power by group from the last whole sign-off runs |
| `make final-tile`, `make final-top` | clock tree, global and detailed route, fill and GDS of a level with its spare cells (`spares-*`, `cts-*`, `route-*` and, at the top, the timing repair rounds `eco-top` stop earlier) |
| `make patch-top ECO_NAME=name` | a metal-only change on the base: the patched copy of the sources (`make eco-source`), its synthesis, the change list derived again from the fan-in cones and checked against the committed `eco/patch.txt`, and the patched, routed top (`build/oit_top/stages/9_eco.*`); release 1.2 has no such change |
| `make eco-list ECO_NAME=name`, `make eco-two-folders ECO_NAME=name` | the derived change list copied over `eco/patch.txt`; the derivation repeated in two folders of different path length, both lists required equal to the committed one (one of the own checks while a change is open) |
| `make signoff-base` | `signoff run` of the base top alone (`signoff/oit_top.toml`), for a build with a metal-only change |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode); `make handoff-virus` adds the virus activity and its window from the top's sign-off |
| `make signoff` | both levels to GDS and the hand-off views, then `signoff run` whole on the tile and on the top (`signoff/oit_top.toml`), the own checks (`make own-checks`), the virus activity and the IR report; with `ECO_NAME` set, the patched top in place of the top |
| `make coverage`, `make gatesim`, `make figures`, `make equivalence`, `make power-check` | the own checks one by one; `power-check` judges the release 1.2 power targets from the last whole sign-off runs of both levels |
| `python3 scripts/power_groups.py`, `scripts/power_workload.py`, `scripts/sram_accesses.py` | power of a sign-off power folder by unit and group; a workload's power from a gate-level simulation of the tile (RTL activity for the top); SRAM reads, writes and idle cycles per lane (commands in *Run Record: Power Recovery*) |
| `make gatesim-bist-sdf`, `make gatesim-bist-sdf-fault` | BIST on the final netlists with extracted SS delays in Icarus, clean and with a stuck bit planted in every node bank (about 52 minutes each, outside own-checks) |

`.ci/run` installs what it needs and runs `make ci`, which also runs coverage since RTL freeze.
`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
Stages depend on checksums of their committed inputs (kept in `build/hash/`), so a new checkout
redoes only the stages whose inputs changed. A checksum made for the first time is dated to the
epoch, so deleting `build/hash/` alone never forces a rebuild; delete the stage's output instead.
