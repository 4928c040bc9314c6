# Feijoa-OIT

Feijoa-OIT is the order-independent transparency resolve unit of one shader core of a tile-based
GPU. Shaded fragments of a 16x16 screen tile arrive as 2x2 quads and are appended to per-pixel
linked lists in sixteen SRAM macros. At the end of the screen tile every list is walked, its
fragments are sorted by depth into a 12-entry array per pixel, and the array is blended front to
back into one RGBA8 pixel. The sort-and-blend tile (`oit_tile`) is hardened and placed eight
times in the top level (`oit_top`). The target is ASAP7 at 1.06 GHz (943 ps), signed off for
timing in every mode and for static IR drop under a power-virus workload.

<img src="runs/oit_top_units.png" width="320" alt="oit_top routed: eight tiles in two columns beside the spine of macros and lane logic, cells coloured by unit">

*The routed top with the release 1.1 change (run 15 of *Flow Runs*), cells coloured by unit:
tiles left and right, the spine of node banks, head tables and lane logic between them, ports
on the south edge, spare cells in olive.*

**Release 1.0 is commit 7cfe4be, built and signed off by run 13, and stays the signed-off
design until release 1.1 is released.** Run 13 is one `make signoff` in a clean clone of 7cfe4be
whose `build/` started empty: both levels to GDS, the hand-off views, `signoff run` whole at
each level and `make own-checks`. It ended in SIGNOFF PASS at `oit_tile` and at `oit_top`, with
every own check passing, and `signoff run --release` then passed at both levels on the same
build (sign-off excerpts of each level under `runs/`). The top passes sign-off's timing in every
mode and corner (setup +8.7 ps, hold +2.3 ps), static IR drop (1.37%), DRC, LVS and every
other check, and the project's flat timing of the top with the eight tile netlists passes in
every mode and corner. Release 1.0 is rebuilt by checking out commit 7cfe4be in a full clone
and running `make signoff` there. The RTL is frozen at commit 665e05b (declared in the
specification at f79c000): every later change to `rtl/` needs a reason from a report, a review
finding or a failing test.

## Release 1.1 (in progress)

Release 1.1 puts spare cells into both levels and makes one functional change in metal only:
STATUS bit 9 (`bist_fail`) and ID revision 0x02 (*Feijoa-OIT Interface*, section 6.2). The
frozen `rtl/` and `tb/` stay release 1.0. The change is kept as patches in `eco/`, which make
applies to a copy, and the patched top has its own sign-off configuration
(`signoff/oit_top_eco.toml`) with the same limits and a `frozen` check against the base. What
is done, with its commit and run, is listed below; the records are in *Run Record: Spare
Cells and the Release 1.1 ECO*.

| Item | Target | Measured | Source | State |
|---|---|---|---|---|
| Spare cells, `oit_tile` | 1 to 2% of the cells, each cell near a cluster | 26 clusters, 416 cells (1.9%), every cell within 11.5 um of a cluster (12 um stated) | cf57207, run 14 | done |
| Spare cells, `oit_top` | as above, more at the register block and each lane's append and walker control | 29 clusters, 464 cells (2.1%), every cell within 34.2 um (36 um stated) | cf57207, run 14 | done |
| Base tile with spares | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +18.7 ps, hold +4.2 ps FF, IR 0.29%, 10.51 mW | layout of run 14, sign-off at 1b215ed (run 15) | signed off, not released |
| Base top with spares | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +5.7 ps, hold +3.0 ps FF, IR 1.37%, 195.02 mW (estimates, typical-only SRAM views) | run 14, sign-off at 5620df8 | signed off, not released |
| Function of release 1.1 | bench, coverage and mutants on the patched RTL | 12 of 12 bench runs, coverage 99.4% lines and 99.7% branches (top), 100% (tile), mutants 2 of 2 items; four mutants of the changed lines are faults that the bench catches | run 15 | passed |
| ECO in metal only | no cell added, removed, moved or resized | `frozen` passes: cells added 0, removed 0, resized 0, moved 0; 108 nets routed again; 29 spares used (27 gates of the difference, 2 XOR) | run 15 | done |
| Patched top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `frozen` and `equiv` included; setup +5.0 ps, hold +2.1 ps FF, IR 1.37%, 195.02 mW (estimates) | run 15, sign-off at c3c4ba6 | signed off, not released |
| Own checks on the patched top | pass | scan flush, gate-level BIST, four-state reset, flat timing (setup +6.1 ps, hold +2.1 ps), SLVT share 22.6%, design figures and coverage pass | run 15 | passed |

Not yet done for release 1.1: one `make signoff` from a clean checkout of the release commit,
which builds the base, applies the ECO and signs off both levels, and `signoff run --release` at
both levels on that build. Run 16, such a run at f01b1df, built both base levels (equal to run
14's) and stopped at the first ECO stage on a missing folder; resumed at 5c133b1 in the same
build, it passed sign-off at both levels and every own check. Until a clean run without a stop
has finished, the figures below the release 1.1 table are release 1.0's.

## Targets and measured results

Each figure names the commit and the run that produced it. Run 13 is `make signoff` in a clean
clone of 7cfe4be whose `build/` started empty, on eight threads, without a stop, followed by
`signoff run --release` at both levels on its build (*Run Record: Scan-Input Timing and the Top Rebuild*, section 9). Its
layout equals run 12's byte for byte: the DEF of each level, and every hand-off view but for
the dates they carry and the top's SDCs, which gained the flat port reference. Figures measured
on run 12's build by checks that take longer than an exit run, such as the delayed BIST, hold
for run 13's too; they name run 12. Slack figures are
sign-off's, on the extracted layout with 5% OCV and 28 ps setup uncertainty, unless marked
otherwise. Figures of the top that involve the SRAMs rest on their typical-only views with a
10% derate and are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, `oit_tile` | 943 ps at SS with OCV | +24.3 ps | run 13 (tile sign-off) | met, signed off (SIGNOFF PASS) |
| Hold, `oit_tile` | no negative slack at any corner | +6.7 ps FF | run 13 | met, signed off |
| Core clock, setup, `oit_top` | 943 ps at SS with OCV, every mode | +8.7 ps (`scan_in[35]` to tile 7), every mode | run 13 | met, signed off (SIGNOFF PASS) |
| Hold, `oit_top` | no negative slack at any corner | +2.3 ps FF (`frag_data[124]` to its port register), every mode | run 13 | met, signed off |
| Flat timing, top with eight tiles | no negative slack | every mode passes at SS, TT and FF: setup +6.3 ps (func and bist, SS), hold +2.3 ps (FF), +6.0 ps (SS), +7.1 ps (TT), each hold equal to sign-off's | run 13, `make flat-timing` | met |
| Clock-pin slew | 60 ps at typical | tile 30.6 ps; top 43.2 ps (54.2 ps at SS) | run 13, `make design-figures` | met |
| Clock skew and insertion | within the port budgets | tile 54.5 ps skew, 229 ps insertion; top 167.1 ps skew, 530 ps insertion (SS, report_clock_latency over all of the top's clock pins, SRAMs and tiles included) | run 13, `make design-figures` | measured |
| Static IR drop | 0.5% tile, 1.9% top per rail, 2.4% summed | tile 0.25%; top 1.37% VDD, 1.31% VSS; summed 1.62% VDD (estimate, typical-only SRAM views) | run 13 (*Static IR Drop Hot Spots* now shows the sign-off runs of run 15) | met |
| Power in the virus window | none set | tile 10.5 mW; top 195.0 mW, of it 71.3 mW in the 16 SRAMs (estimate) | run 13 | measured |
| SRAM power drawn in sign-off | 3.0 mW per node bank, 0.8 mW per head table (estimates) | 3.05 mW per node bank, 5.86 mW per head table | run 8, *Feijoa-OIT Specification*, section 8.3 | grid sized for the drawn power |
| DRC, LVS, routing | clean | tile clean; top 0 router violations, drc, lvs and routing pass | run 13 | met |
| Clock domain crossings | every crossing listed and checked | top 6 entries, 10 of 10 items pass | run 13 | met |
| Tile size | about 24,000 cells (at most 48,000) | 23,097 cells at `SORT_DEPTH` 12 | 759bf0f, *Run Record: Tile Size and Sort Depth* | met |
| Top size | about 13,000 cells planned (at most 26,000) | 21,279 cells | run 13 | over the plan, under the limit; reason in the specification, section 8.2 |
| Die area | tile at most 5,143 um2, top at most 74,150 um2 | 5,142.4 um2 and 74,145 um2 | run 13 | met |
| Scan chains | at most 600 flops, one clock each, flushed | tile 5 x 595; top 48 chains, 27,025 flops, all flushed | run 13, `make gatesim` | met |
| BIST on the final netlists | passes | `+test=bist` and `+test=bist_fault` pass on the final netlists | run 13, `make gatesim` | met |
| BIST with extracted delays | at 943 ps | passes with SS delays in Icarus, and with a stuck bit planted in every node bank reports exactly those; no timing checks run, so the at-speed claim rests on the bist mode's static timing | 7cfe4be on run 12's netlists (equal to run 13's), `make gatesim-bist-sdf` and `gatesim-bist-sdf-fault` (40 minutes each, not in own-checks) | met |
| No unknown output after reset | four-state simulation | every output known, RTL and netlist | run 13, `make gatesim` | met |
| SLVT share | at most 32% of cells | tile 22.7%, top 21.5%, whole 22.5% | run 13, `make slvt-share` | met |
| Resolve at 8 fragments per pixel | at most 300 cycles | 287 cycles | bench `+test=virus`, run 13 | met |
| Append stall in the virus run | 0 cycles | 0 | bench `+test=virus`, run 13 | met |
| Coverage | 90% of lines and branches | top 99.4% lines, 99.7% branches; tile 100% and 100% (12 runs) | run 13, `make coverage` (also in CI) | met |
| Mutants, `oit_top` | 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 80% (16 of 20); the six survivors are shown equivalent in `make equivalence` (*Run Record: Mutants and Tests*) | run 13 | met |
| Mutants, `oit_tile` | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 75% (15 of 20) | run 13 | met |

## Open items

Nothing below stops sign-off of release 1.0; each is a weakness, a figure that is only
estimated, or release 1.1 work that is not finished.

- Release 1.1 is not released. Runs 14 and 15 ran in a build folder that kept run 13's tile
  synthesis, and no `make signoff` from a clean checkout of one commit has built the base,
  applied the ECO and signed off both levels yet; `signoff run --release` has not run on 1.1.
- The patch's wiring depends on the folder that the project is built in: `eco/derive.py` runs
  Yosys on files named by their full path, and Yosys's choice among equal netlists follows those
  names. Runs 15 and 16 gave the same 27 gates of the same types on the same spares, wired in
  different orders (108 and 107 nets routed again); both passed sign-off. Running the
  derivation in its own folder with fixed file names would remove this.
- The delayed BIST with the fixed bench passed on run 15's patched netlists, clean and with a
  stuck bit in every node bank (`BIST_RESULT` 0x0001_0000 and 0x0001_00ff, `bist_fail` set in
  the second), with the SDF that leaves the tied spare cells out.
- The SRAM macros have typical-only views. Timing through them, their power and the IR figures
  that use it are estimates with a 10% derate (*Feijoa-OIT Integration Notes*, section 11).
- Hold margins are under the 10 ps aimed for: release 1.0 +2.3 ps at the top (FF) and +6.7 ps in
  the tile; release 1.1 work +2.1 ps at the patched top and +4.2 ps in the tile.
- The worst data-pin slew at the top of release 1.0 is 79.7 ps against the tile views' 80 ps
  limit (`g_lane[5].u_tile/scan_in[3]`, SS).
- The delayed BIST runs with the extracted delays but without timing checks, which Icarus does
  not support; the at-speed claim rests on the bist mode's static timing. It ran on run 12's
  netlists, which equal run 13's, and is not part of `make signoff`.
- Survivors 102 and 109 are shown equivalent partly by simulation, not proof (*Run Record: Mutants and Tests*).
- The ECO draws six of its NAND2 from clusters 21 to 24 um away, because the register block's
  three clusters hold two each; the longest patched nets reach the lanes' fail flags 66 um away.
- runs/signoff.csv was recorded (`--record`) by the tile's and the patched top's sign-off runs
  of run 15 and by the base top's of run 14 (excerpts in `runs/release_1_1_signoff.txt`).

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
| `eco/` | the release 1.1 change as patches of `rtl/` and `tb/`, and the scripts that derive it from the fan-in cones, map it onto spare cells and route it on the base layout |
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
| `make ci` | the test command: lock, design, bench and mutants of the tile and of the patched top, lock, design and bench of the frozen base top, the tile through global placement and scan stitch with the floorplan and scan target check, the early sign-off of the tile, the base top and the patched top's synthesis, coverage and the equivalence proofs of the surviving mutants |
| `make pictures`, `make ir-report` | unit-coloured layout pictures of the final databases; drop maps, hot spots and power by group from the last whole sign-off runs |
| `make final-tile`, `make final-top` | clock tree, global and detailed route, fill and GDS of a level, the base of release 1.1 with its spare cells (`spares-*`, `cts-*`, `route-*` and, at the top, the timing repair rounds `eco-top` stop earlier) |
| `make patch-top` | the release 1.1 change in metal only: the patched copy of the sources (`make eco-source`), its synthesis, the patch derived from the fan-in cones, and the patched, routed top (`build/oit_top/stages/9_eco.*`) |
| `make signoff-base` | `signoff run` of the base top alone (`signoff/oit_top.toml`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode); `make handoff-virus` adds the virus activity and its window from the top's sign-off |
| `make signoff` | both levels to GDS, the patched top and the hand-off views, then `signoff run` whole on the tile and on the patched top (`signoff/oit_top_eco.toml`), the own checks (`make own-checks`), the virus activity and the IR report |
| `make coverage`, `make gatesim`, `make figures`, `make equivalence` | the own checks one by one |
| `make gatesim-bist-sdf` | BIST on the final netlists with extracted SS delays in Icarus (about 70 minutes, outside own-checks) |

`.ci/run` installs what it needs and runs `make ci`, which also runs coverage since RTL freeze.
`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
Stages depend on checksums of their committed inputs (kept in `build/hash/`), so a new checkout
redoes only the stages whose inputs changed. A checksum made for the first time is dated to the
epoch, so deleting `build/hash/` alone never forces a rebuild; delete the stage's output instead.
