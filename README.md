# Feijoa-OIT

Feijoa-OIT is the order-independent transparency resolve unit of one shader core of a tile-based
GPU. Shaded fragments of a 16x16 screen tile arrive as 2x2 quads and are appended to per-pixel
linked lists in sixteen SRAM macros. At the end of the screen tile every list is walked, its
fragments are sorted by depth into a 12-entry array per pixel, and the array is blended front to
back into one RGBA8 pixel. The sort-and-blend tile (`oit_tile`) is hardened and placed eight
times in the top level (`oit_top`). The target is ASAP7 at 1.06 GHz (943 ps), signed off for
timing in every mode and for static IR drop under a power-virus workload.

<img src="runs/oit_top_units.png" width="320" alt="oit_top routed: eight tiles in two columns beside the spine of macros and lane logic, cells coloured by unit">

*The routed top of release 1.1 and 1.1.1 (run 17 of *Flow Runs*; run 19's layout is equal), cells coloured by unit: tiles left and
right, the spine of node banks, head tables and lane logic between them, ports on the south
edge, spare cells in olive.*

**Release 1.1.1 is commit 52d0966, built and signed off by run 19.** It has release 1.1's RTL,
base layout, limits and patch, and makes the metal-only change a committed change list,
`eco/patch.txt`, which every checkout builds to the same layout. Run 19 is one `make signoff` in
a clean clone of 52d0966 whose `build/` started empty, on eight threads, without a stop, in a
folder other than run 17's: both levels built to GDS from the frozen RTL with their spare cells
(the base), the change list derived again from that base and found equal to the committed one,
the list applied in metal only to the routed top (`make patch-top`), the hand-off views from the
patched layout, `signoff run` whole at the tile and at the patched top
(`signoff/oit_top_eco.toml`), and `make own-checks`. It ended in SIGNOFF PASS at `oit_tile` (29
checks) and at `oit_top_eco` (32 checks), with every own check passing, and `signoff run
--release` then passed at both levels on the same build. The `frozen` check shows the same six
items as in release 1.1, with no cell added, removed, resized or moved and 107 nets routed again,
and the patched database, DEF and netlist equal run 17's byte for byte. Run 20 copied run 19's
base stages into a second folder and ran the ECO stages there: the derived list
equalled the committed one, and the patched database, DEF, netlist, abstract and typical view
equal run 19's byte for byte; the GDS differs only in the time stamps of its library and cell
records, and the SPEF in its date line. The records are
in *Run Record: Release 1.1.1, the Committed Change List*, and the verdict lines in
`runs/release_1_1_1_signoff.txt`. Commits after 52d0966 up to d7bd396 change only
documentation and run records; the commits after d7bd396 are the release 1.2 base (below).

Release 1.1 is commit 5c133b1, built and signed off by run 17, and its patched layout is release
1.1.1's. It stays buildable: check out 5c133b1 in a full clone, give it an empty `build/` and
run `make signoff` there. Its own build derives the patch from files named by their full path,
so a build of 5c133b1 in a folder other than run 17's can wire the same gates in another order.

Release 1.0 is commit 7cfe4be, built and signed off by run 13, without spare cells and with ID
revision 0x01. It stays buildable: check out commit 7cfe4be in a full clone, give it an empty
`build/` and run `make signoff` there. The RTL is frozen at commit 665e05b (declared in the
specification at f79c000): every later change to `rtl/` needs a reason from a report, a review
finding or a failing test.

A release before 1.2 is signed off beside the lock of its time, which holds the two limits files
alone (`signoff/oit_tile.limits.toml` and `signoff/oit_top.limits.toml`, equal to the locked
ones). Beside the lock of release 1.2, which also holds the testbench, the lock check of 52d0966
fails on `tb/oit_ref_pkg.sv` and `tb/oit_top_tb.sv`, so a metal-only fix to release 1.1.1 is
built and signed off from its commit beside a lock that holds the two limits files only (runs
21 and 22 of *Flow Runs*).

## Release 1.2 base

Release 1.2 is a full-layer revision. Its base takes release 1.1's register change into the
sources: `eco/rtl.patch` is folded into `rtl/oit_registers.sv` and `eco/bench.patch` into `tb/`,
whose locked files equal the lock byte for byte. `oit_top` is signed off from its own RTL with
`signoff/oit_top.toml`, with no patch, and both design files run the patched top's twelve bench
runs (`+test=bist_status` in place of `+test=bist_fault`). Release 1.1's four mutants of the
register lines are faults of `signoff/oit_top.toml`. The patches, the change list, the design
file and the sign-off configuration of the patched top stay at 52d0966. The ECO scripts and
targets stay for the next metal-only change, which `ECO_NAME` switches on (*Feijoa-OIT
Integration Notes*, section 10). The fold and its checks are recorded in *Run Record: Release
1.2 Base, the Folded Change*. The base passes `make ci`, but has not yet been built to GDS or
signed off as a whole.

## Release 1.2 (in progress, not signed off)

Release 1.2 keeps the RTL and changes the flow for three targets: hold of at least +5 ps at both
levels and in flat timing, at most 72 ps of slew at any data pin of a tile at SS, and spare
clusters whose gates follow the logic around them. The causes, the changes and run 23, which
judged them at placement, after the clock tree and, for the tile, after routing, are in *Run
Record: Hold Margins, Tile Pin Slew and the Spare Mix*. No sign-off run has been made.

| Item | Target | Measured | Source | State |
|---|---|---|---|---|
| Hold, both levels and flat | +5 ps or more at sign-off | tile +9.4 ps FF in sign-off's timing checks alone (run 19: +4.2); top input ports repaired 8 ps over their budget, since sign-off counts it from another register, and after the tree, FF alone, ports +14.3 ps and registers +12.1 ps (run 19: +9.7 and +8.9); flat not measured | run 23 | tile met (timing checks only), top open |
| Tile data-pin slew | 72 ps at SS | views limit 70 ps; 69.2 ps after the top's tree (placement parasitics); design figures fail above 72 ps | run 23 | open, not routed |
| Spare mix | about 2%, mixed as the logic, release 1.1's change within 12 um of its registers | tile 442 cells (1.98%), top 471 (2.15%); 15 NAND2 within 12 um of the changed registers (12 needed, run 19 had 6) | run 23 | done at placement |

## Release 1.1.1

Release 1.1.1 keeps release 1.1's RTL, base layout, limits and patch. The change list that the
ECO applies is committed as `eco/patch.txt`, written by `eco/derive.py` from run 17's cones; every
build derives it again from its own base in a scratch folder of fixed name length, and stops
before the ECO if the two differ. The cause of release 1.1's folder dependence, the fix and the
runs are in *Run Record: Release 1.1.1, the Committed Change List*.

| Item | Target | Measured | Source | State |
|---|---|---|---|---|
| Change list committed | `eco/patch.txt`, applied by the ECO | 27 gates and 2 changed registers, line for line run 17's patch | 52d0966 | done |
| Derivation in any folder | byte-identical lists from two folders of different path length | equal in run 19 and run 20 (paths of 29 and 44 characters) and in `make eco-two-folders` of run 19; equal on run 17's cones in five more folders | runs 19 and 20 | done |
| Check of the committed list | a build stops before the ECO if its derived list differs | passed in runs 18, 19 and 20; fails on a list with two pins swapped (`make ci-eco-list`, in CI) | runs 19 and 20, CI | done |
| Clean build in another folder | SIGNOFF PASS at both levels | SIGNOFF PASS at `oit_tile` (29 checks) and `oit_top_eco` (32 checks), every own check passing; `signoff run --release` passes at both levels | run 19 | signed off, released |
| Same patched layout in a second folder | netlist, DEF and GDS equal | netlist, DEF, database and abstract equal byte for byte; GDS equal but for the time stamps of its library and cell records (`strmcmp` finds no difference); SPEF equal but for its date line | run 20 against run 19 | done |
| Same layout as release 1.1 | release 1.1's patched layout | run 19's `9_eco` database, DEF and netlist equal run 17's byte for byte | run 19 against run 17 | done |

## Release 1.1

Release 1.1 puts spare cells into both levels and makes one functional change in metal only:
STATUS bit 9 (`bist_fail`) and ID revision 0x02 (*Feijoa-OIT Interface*, section 6.2). The
frozen `rtl/` and `tb/` stay release 1.0 and are the source of the base. The change is kept as
patches in `eco/` (at 5c133b1 and 52d0966), which make applies to a copy
(`build/oit_top_eco/src`), so a shallow clone builds both. The patched top has its own sign-off
configuration (`signoff/oit_top_eco.toml`) with the same limits, a `frozen` check against the base's routed database and `equiv` against
the resynthesised netlist. The records are in *Run Record: Spare Cells and the Release 1.1 ECO*.

| Item | Target | Measured | Source | State |
|---|---|---|---|---|
| Spare cells, `oit_tile` | 1 to 2% of the cells, each cell near a cluster | 26 clusters of 16 cells, 416 cells (1.9%), every cell within 11.5 um of a cluster (12 um stated) | run 17 (equal to run 14) | done |
| Spare cells, `oit_top` | as above, more at the register block and each lane's append and walker control | 29 clusters, 464 cells (2.1%), every cell within 34.2 um (36 um stated) | run 17 (equal to run 14) | done |
| Size without spares | given per level | tile 24,523 cells, 65.8% utilization (66.8% with spares); top 23,932 cells, 69.9% (70.0%) | run 17, `make figures`; *Feijoa-OIT Specification*, section 8.5 | given |
| ECO in metal only | no cell added, removed, moved or resized | `frozen` passes: cells added 0, removed 0, resized 0, moved 0; 107 nets routed again; 29 spares used (27 gates of the difference, 2 XOR), the farthest 23.9 um from the gate it feeds | run 17 | done |
| Patched top against the new RTL | `equiv` passes | 6 of 6 items (`scan_en` = 0) | run 17 | signed off |
| Final-netlist tests on the patched top | pass | sign-off's `gatesim` 24 of 24, `+test=bist_status` included; own scan flush, BIST and reset checks pass | run 17 | passed |
| Release runs | `signoff run --release` passes at both levels | SIGNOFF PASS at `oit_tile` and `oit_top_eco` | run 17's build | released |

Figures of the base against release 1.0 (run 13) and the patched top against the base are
compared in the run record, sections 1 and 3, which also explain each figure that got worse.

## Targets and measured results

Each figure names the commit and the run that produced it. The figures below are release 1.1.1's,
measured on run 19 (commit 52d0966), and equal run 17's (release 1.1) figure for figure. Slack figures are sign-off's, on the extracted layout with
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

Nothing below stops sign-off of release 1.1.1; each is a weakness or a figure that is only
estimated.

- Release 1.1.1 closes the folder dependence of the patch as far as runs 19 and 20 show it: two
  builds in folders of different path length derived the same list and gave the same patched
  layout, and `make eco-two-folders` derives it in two more on every `make signoff`. Still open:
  - Release 1.1's own build (5c133b1) still derives its patch from files named by their full
    path, so a build of 5c133b1 in a folder other than run 17's can wire the same gates in another
    order. Its released layout is release 1.1.1's.
  - The derivation's result still follows the lengths of the fixed file names that Yosys reads
    (where inside Yosys or ABC was not traced). It runs under four fixed pairs of names and keeps
    the smallest list; a later change, another Yosys version or other cones can give another
    list, which the check then stops on, and which needs its own sign-off.
  - The GDS of two builds differs in the time stamps of its library and cell records, and the
    SPEF in its date line; the layout content is equal.
  - The cone netlists are not committed, since they are netlists of the routed base, so CI does
    not derive the list; it checks only the comparison on the committed list (`make ci-eco-list`).
- The SRAM macros have typical-only views. Timing through them, their power and the IR figures
  that use it are estimates with a 10% derate (*Feijoa-OIT Integration Notes*, section 11).
- Hold margins are under the 10 ps aimed for: +2.1 ps at the patched top (FF) and +4.2 ps in the
  tile. The tile's fell with the spare cells (run 13: +6.7 ps); the top's rose to +3.0 ps in the
  base and fell with the wires that the ECO's routing moved (run 13: +2.3 ps). Release 1.2 raises
  the flow's margins (run 23), which no sign-off run has judged yet.
- The worst data-pin slew at the top is 78.6 ps against the tile views' 80 ps limit
  (`g_lane[5].u_tile/scan_in[3]`, SS, run 17). Release 1.2's views limit it to 70 ps, and the
  design figures fail above 72 ps; no routed top has been built with them.
- Survivors 102 and 109 are shown equivalent partly by simulation, not proof (*Run Record: Mutants and Tests*).
- The ECO draws six of its NAND2 from clusters 21 to 24 um away, because the register block's
  three clusters hold two each; the longest patched nets reach the lanes' fail flags about 60 um
  away. Release 1.2's register block clusters hold five each, and 15 NAND2 lie within 12 um of
  the two changed registers (run 23, placement); the ECO has not been run on that base.
- runs/signoff.csv holds the figures recorded (`--record`) by the sign-off runs of run 15 (tile
  and patched top) and of run 14 (base top); run 17's whole runs passed the `record` check
  against them. Its rows are keyed by configuration name. The `oit_top` rows are run 14's base,
  whose RTL lacked the register change, and the `oit_top_eco` rows belong to the configuration
  that stays at 52d0966. The release 1.2 base has had no whole run, so its `record` check has
  not run; its first whole run should renew the file (`SIGNOFF_FLAGS=--record`).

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
