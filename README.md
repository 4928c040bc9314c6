# Feijoa-OIT

Feijoa-OIT is the order-independent transparency resolve unit of one shader core of a tile-based
GPU. Shaded fragments of a 16x16 screen tile arrive as 2x2 quads and are appended to per-pixel
linked lists in sixteen SRAM macros. At the end of the screen tile every list is walked, its
fragments are sorted by depth into a 12-entry array per pixel, and the array is blended front to
back into one RGBA8 pixel. The sort-and-blend tile (`oit_tile`) is hardened and placed eight
times in the top level (`oit_top`). It is built in ASAP7 and signed off for timing in every
mode and for static IR drop under a power-virus workload: releases 1.3.1 and 1.3 at 1.15 GHz
(870 ps), release 1.2 at 1.06 GHz (943 ps).

<img src="runs/oit_top_units.png" width="320" alt="oit_top routed: eight tiles in two columns beside the spine of macros and lane logic, cells coloured by unit">

*The routed top of release 1.3.1 (run 40 of *Flow Runs*), cells coloured by unit: tiles left and
right, the spine of node banks, head tables and lane logic between them, ports on the south edge,
spare cells in olive.*

## Release 1.3.1

Release 1.3.1 mends four faults of release 1.3 at the same clock, modes, outline and limits, and
lays out both levels once (*Run Record: Register Port Reset and Scan Enable in Shift*):

- A write that `reg_req` holds through a register port reset takes effect once. The front end
  marks such a request as resumed, and the core acknowledges a resumed write that it has made
  without making it again (*Feijoa-OIT Interface*, section 7.2).
- The access that crosses from `clk_reg` to `clk_core` is loaded when a request starts and is
  cleared only by the core reset, through a third reset synchronizer in `clk_reg`, so a register
  port reset no longer changes it while the core can sample it (*Feijoa-OIT Specification*,
  section 5.5).
- The shift mode of both levels times `scan_en` at 10 ns with half the period outside, in place
  of holding it at 1.
- At the top, `scan_en` has that budget at both clocks, and each scan flop and clock gate is
  timed from the delay at its own clock, so the paths to the `clk_reg` chain are timed at 10 ns
  for setup and hold instead of falling under the 870 ps crossing bound (*Feijoa-OIT
  Specification*, section 5.2).

Release 1.3.1 is commit f1a5abb, built by run 40. Run 40 started as one `make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record` at commit 1cb3201, in a new folder with an empty `build/` and
the lock beside it, and built both levels to their GDS. It stopped while it wrote the top's
hand-off views, when the session that ran it ended, and was resumed in the same folder at commit
5e789a9, whose flow inputs equal 1cb3201's: make redid no stage and went on at the hand-off. There
`oit_tile` ended in SIGNOFF PASS (28 checks) and `signoff run --release` passed (29 checks). The
top failed one check, `exceptions`, on the shift constraints of 824f863 (*Run Record: Register
Port Reset and Scan Enable in Shift*, section 3). Commit f1a5abb changes only those constraints;
at it the top's whole sign-off run on run 40's layout, in the same folder, ended in SIGNOFF PASS
(30 checks), and `signoff run --release` in SIGNOFF PASS (31 checks), with its own `--out` in a
copy of that folder. The own checks then all passed there, the power check included, which reads
the top's run. The verdict lines are in
`runs/release_1_3_1_signoff.txt`, and the record is *Run Record: Register Port Reset and Scan
Enable in Shift*, section 4.

## Release 1.3

Release 1.3 closes the same design at 870 ps (1.15 GHz) in the func and bist modes at both
levels. The period is set once, in `constraints/core_period.tcl`, and each level's sign-off
configuration holds it with a goal of `period_ns` at most 0.870 (*Feijoa-OIT Specification*,
section 9.4).

Release 1.3 is commit 1515188, built by run 39: one clean `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record` in a new folder with an empty `build/` and the lock beside it, on twelve
threads, in one sequence from synthesis to the own checks. It ended in SIGNOFF PASS at `oit_tile`
(28 checks) and `oit_top` (30 checks) at 870 ps, with every own check passing, the power check
included. `signoff run --release` then passed at both levels (29 and 31 checks), each with its own
`--out`. The verdict lines are in `runs/release_1_3_signoff.txt`, and the record is *Run Record:
1.15 GHz Speed Grade*, section 8.

Commit 1515188 differs from run 38's commit 963c897 only in the dependencies of the flat timing and
design figure results on the period file (and in the run labels of the pictures). Run 38 passed
sign-off at both levels and every own check, but its top's `--release` run failed the fault
`flat_short_period` on a stale flat timing row (section 7 of the record, verdict lines in
`runs/release_1_3_run_38_signoff.txt`). The tile's layout of run 39 is run 38's. The top's differs
from run 38's from the tree stage on, where detailed placement mirrored one instance more, and
follows run 37's layout and the repair trial of run 37's top (sections 6.4 and 8.1 of the record).

Grades served: release 1.3's layout serves the 1.15 GHz grade (870 ps, signed off). It is meant
to serve the 1.06 GHz grade too, since at 943 ps every setup path has 73 ps more and hold does
not depend on the period, but no sign-off run was made at 943 ps on it. Release 1.2 (run 32) is
signed off at 943 ps and serves the 1.06 GHz grade.

What release 1.3 changed, by *Run Record: 1.15 GHz Speed Grade*:

- The top's core scan links get two cycles for setup in func and bist, because those modes hold
  `scan_en` low, and `make check-scan-links` shows on the final layouts that they reach only
  scan pins (*Feijoa-OIT Specification*, section 9.2).
- The clock tree stage moves every flop that the built tree leaves over 45 ps of clock slew onto
  a new buffer beside it, driven from its leaf buffer's input, so that no repair round after routing has a
  clock pin to buffer. In run 39 none of the four rounds (one in the tile, three at the top)
  buffered one, and the routed layouts read at most 33.0 ps (tile) and 48.7 ps (top) of
  clock-pin slew at SS against the flow's 55 ps. The rounds keep their fallback for a clock pin
  over 55 ps, with 28 ps of hold uncertainty behind such a buffer; it covered nothing in runs 35
  to 39 and stays so that a tree that misses on a later build costs no hold at sign-off (section
  5.2 of the record).
- The estimates before routing use wire values fitted per level to the extraction (*Run Record:
  Wire RC Calibration*). The tile reads its routed slack within 8 ps of setup and 6 ps of hold of
  global route. The top loses 71.0 ps of setup to routing on long nets up the spine (run 39),
  against the 15 ps asked, and its three repair rounds all repair (sections 7.2 and 8.1 of the
  record).
- The repair rounds after routing repair slew to 10% under Liberty's limit (commit 963c897),
  since run 37's top failed sign-off's electrical check on a 60-load net that the flow read 2%
  under the limit.
- The SLVT cap of release 1.2 (22.6%) is lifted to the mission's 32%; run 39 uses 20.2%.

## Release 1.2

Release 1.2 is a full-layer revision at release 1.1.1's clock, modes, outline, grid and limits.
It takes release 1.1's register change into the RTL and the locked testbench, and recovers power:
each entry of the insertion unit's working array has its own clock gate, and the merge operands
load only for a fragment that meets a full array (*Feijoa-OIT Specification*, section 4.3). The
flow raises the hold margins, limits the slew at the tiles' data pins to 70 ps, mixes each spare
cluster as the logic around it, keeps the tile's outline frozen, gives the tile's scan inputs a
28 ps hold budget (*Feijoa-OIT Integration Notes*, section 6.2) and repairs the routed top in
three rounds. The records are *Run Record: Power Recovery* (where the power goes, the change and
its result), *Run Record: Release 1.2 Base, the Folded Change*, *Run Record: Hold Margins, Tile
Pin Slew and the Spare Mix* and *Run Record: Release 1.2, Power Recovery* (the builds).

Release 1.2 is commit 7395e8e, built by run 32: one clean `make signoff` in a new folder with an
empty `build/` and the lock beside it, on twelve threads, in one sequence from synthesis to the own
checks. It ended in SIGNOFF PASS at `oit_tile` (28 checks) and `oit_top` (30 checks), with every
own check passing, the power check included. `signoff run --release` then passed at both levels
(29 and 31 checks). The verdict lines are in `runs/release_1_2_signoff.txt`, and the record is
*Run Record: Release 1.2, Power Recovery*, section 7.

Commit 7395e8e differs from run 31's commit 30cae7e in the flow only in the repair rounds after
routing (besides the run labels of the pictures and documents). The flops behind a round's new
clock-pin buffers are repaired to 20 ps more hold uncertainty, because the repair times those
buffers without their wires. In run 31 that cost the top its hold margin (+2.4 ps). Run 31 is kept as a record (section 6 of that record), and its sign-off lines are in
`runs/release_1_2_run_31_signoff.txt`.

Both power targets are met: the tile draws 5.81 mW in the virus window (-44.7%), and the top
without its SRAMs 56.01 mW (-40.0%). Hold is +8.6 ps at the top and +12.3 ps in the tile, against
the +5 ps that release 1.2 asks, and flat timing reads +8.6 ps as well.

## Targets and measured results

Each figure names the commit and the run that produced it. Release 1.3.1's figures come from run
40 (commit f1a5abb, see above). Rows whose source is run 39 were not made again on run 40, and
say why. Release 1.3's figures are in the run table (*Flow Runs*, run 39) and in
`runs/release_1_3_signoff.txt`, release 1.2's under run 32, release 1.1.1's under run 19 and
release 1.0's under run 13. Slack figures are sign-off's, on the extracted layout with 5% OCV and
28 ps setup uncertainty, unless marked otherwise. Figures of the top that involve the SRAMs rest
on their typical-only views with a 10% derate and are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core period | at most 870 ps at both levels (goal of `period_ns` in each sign-off configuration) | 870 ps at `oit_tile` and `oit_top` | run 40 | met, signed off (SIGNOFF PASS) |
| Core clock, setup, `oit_tile` | 870 ps at SS with 5% OCV and 28 ps uncertainty | +12.7 ps (inside the insertion unit, `work_color[365]` to `work_color[361]`); run 32 at 943 ps: +20.8 ps | run 40 (the tile's layout equals run 39's) | met, signed off (SIGNOFF PASS, `--release` PASS) |
| Hold, `oit_tile` | +5 ps or more at every corner | +10.8 ps at FF (blend unit's `entry_color[28]` to slot 3's `index[4]`) | run 40 | met, signed off |
| Core clock, setup, `oit_top` | 870 ps at SS with OCV in func and bist, every other mode at its own clock | +12.2 ps in func and bist (`u_port_register/reserved_q[71]` to the output `frag_ready`; next +19.9 ps, `u_control` to lane 3's append `a1_depth_q[15]`); shift +385.3 ps; run 39: +6.0 ps | run 40 | met, signed off (SIGNOFF PASS, `--release` PASS) |
| Hold, `oit_top` | +5 ps or more at every corner | +8.2 ps at FF (lane 3's walker `entry_q[27]` to the scan input of lane 3's append `forward_valid_q`), every mode | run 40 | met, signed off |
| `scan_en` in shift | timed at 10 ns for setup and hold to every scan flop and clock gate of both clocks (*Feijoa-OIT Specification*, section 5.2) | top, the 122 SE pins of the `clk_reg` chain: setup +4,134.2 ps (SS), hold +24.7 ps (FF); the SE pins of `clk_core`: +1,337.5 ps, +86.5 ps; tile: +3,790.8 ps, +24.0 ps | run 40, sign-off's shift reports (*Run Record: Register Port Reset and Scan Enable in Shift*, section 3) | met |
| Register port: one access, one effect; crossing data stable while sampled | *Feijoa-OIT Interface*, sections 6.1 and 7.2; *Feijoa-OIT Specification*, section 5.5 | the locked bench's `+test=races` passes in sign-off's bench and gate-level runs; `make register-port-test` passes, and its fault case fails on each of the four faulty copies | run 40; CI | met |
| Port registers' clock arrival | within 5% of the period (43.5 ps) | 33.3 ps | run 40, sign-off's `clocks` check | met |
| Flat timing, top with eight tiles | no negative slack; hold +5 ps or more | every mode passes at SS, TT and FF: setup +12.3 ps (func and bist, SS, by the flow's timing), hold +9.1 ps (FF), +16.9 ps (TT), +25.2 ps (SS) | run 40, `make flat-timing` | met |
| Port budgets | fragment port 45% and pixel port 40% of 870 ps, register port unchanged, the tile's budgets re-derived for 870 ps | held by the SDC of each mode; sign-off's `constrained`, `sdc` and `slack` checks pass at both levels | run 40 | met |
| Scan links at 870 ps | closed (*Feijoa-OIT Design Review*, section 3, finding T3) | two cycles for setup in func and bist (`scan_en` low in those modes); `make check-scan-links` passes on both final layouts | run 40 | met |
| Energy per resolved screen tile, `oit_tile` | at most 1.732 nJ (10% above run 32's 1.575 nJ) | 1.576 nJ (+0.1%): 6.28 mW over the 251 ns window | run 40, `make power-check` | met |
| Energy per resolved screen tile, `oit_top` without the 16 SRAMs | at most 16.698 nJ (10% above run 32's 15.180 nJ) | 15.178 nJ (0.0%): 60.47 mW over 251 ns | run 40, `make power-check` | met |
| SRAM power (estimate, typical-only views) | reported beside the top | 107.46 mW: 77.06 mW from the views and 30.40 mW of the specification's estimates; the whole top draws 167.93 mW (run 32: 157.69 mW at 943 ps) | run 40 | measured |
| Leakage at TT and at SS (0.63 V, 100 C) | reported | tile 0.114 mW at TT, 0.818 mW at SS; top without the SRAMs, its tiles included, 1.015 mW and 7.323 mW; SRAMs 2.062 mW at both (estimate, typical-only views) | run 40's final databases, `make leakage` | reported |
| Clock-pin slew | within the flow's 55 ps at SS on the final layout; 60 ps at typical | tile 33.0 ps, top 48.7 ps at SS (a head table's read clock); 27.8 ps and 34.3 ps at typical | run 40, `make design-figures` | met |
| No clock pin buffered after routing | no repair round after routing buffers a clock pin | none of the four rounds (tile one, top three): no `behind clkbuf_` line in their logs | run 40's flow logs | met |
| Routed timing against global route | within 15 ps of setup and hold at each level, at most one repair round | tile: setup +7.8 ps, hold -5.6 ps, one round; top: setup -37.6 ps, hold -7.7 ps, three rounds that each repair (50 setup and 13 hold endpoints in the first, 4 and 1 nets over the slew limit in the others) | run 40's flow reports | met in the tile; missed at the top (*Run Record: Register Port Reset and Scan Enable in Shift*, section 4) |
| Tile data-pin slew | at most 72 ps at SS | 57.4 ps (tile 1's `scan_in[3]`) | run 40, `make design-figures` | met |
| Clock skew and insertion | within the port budgets | tile 71.7 ps skew, 253.6 ps insertion; top 182.3 ps skew, 555.3 ps insertion (SS, report_clock_latency over all of the top's clock pins, SRAMs and tiles included) | run 40, `make design-figures` | measured |
| Static IR drop | 0.5% tile, 1.9% top per rail at the virus power, 2.4% summed (3% at 1.25 times) | tile 0.24%; top 1.42% VDD, 1.36% VSS; summed 1.66% VDD, 1.60% VSS (estimate, typical-only SRAM views) | run 40, sign-off's `ir` check and `make ir-report` | met |
| SRAM power drawn in sign-off | 3.0 mW per node bank, 0.8 mW per head table (estimates) | 3.05 mW per node bank, 5.86 mW per head table | run 8, *Feijoa-OIT Specification*, section 8.3 | grid sized for the drawn power |
| DRC, LVS, routing | clean | tile and top: 0 router violations, drc, lvs and routing pass | run 40 | met |
| Clock domain crossings | every crossing listed and checked | top 12 of 12 items pass | run 40 | met |
| Tile size | about 24,000 cells (at most 48,000) | 23,325 cells at `SORT_DEPTH` 12 | run 40 | met |
| Top size | about 13,000 cells planned (at most 26,000) | 21,296 cells | run 40 | over the plan, under the limit; reason in the specification, section 8.2 |
| Die area | tile at most 5,143 um2, top at most 74,150 um2 | 5,142.4 um2 and 74,144.8 um2 | run 40 | met |
| Scan chains | at most 600 flops, one clock each, flushed | tile 5 chains of 595 and 596 flops (2,979); top 48 chains, 27,062 flops, all flushed; spare flops on no chain | run 40, `make gatesim` | met |
| BIST on the final netlists | passes | `+test=bist` and `+test=bist_fault` pass | run 40, `make gatesim` | met |
| BIST with extracted delays | at 870 ps | passes with SS delays in Icarus (`BIST_RESULT 00010000`), and with a stuck bit planted in every node bank reports exactly those (`000100ff`); no timing checks run, so the at-speed claim rests on the bist mode's static timing | run 40's final netlists, `make gatesim-bist-sdf` and `gatesim-bist-sdf-fault` (about 2 h 11 min each when run side by side; not in own-checks) | met |
| No unknown output after reset | four-state simulation | every output known, RTL and netlist | run 40, `make gatesim` | met |
| SLVT share | at most 32% of cells (release 1.2's 22.6% cap lifted) | tile 20.2%, top 20.3%, whole 20.2% (spares aside) | run 40, `make slvt-share` | met |
| Spare cells | about 2%, mixed as the logic, release 1.1's change within 12 um of its registers | tile 442 cells (1.93%); top 486 (2.19%), 29 gates of release 1.1's change list within 12 um of its registers, every kind met (12 NAND2 where it needs 12). Of the final layouts' standard cells (taps, fill and decap aside) 1.64% and 1.86% | run 40, spare stage after global placement; final shares by a scratch query of the final databases | met |
| Resolve at 8 fragments per pixel | at most 300 cycles | 287 cycles | bench `+test=virus`, run 40 | met |
| Append stall in the virus run | 0 cycles | 0 | bench `+test=virus`, run 40 | met |
| Coverage | 90% of lines and branches | top 99.4% lines, 99.2% branches; tile 100% and 100% | run 40 | met |
| Mutants, `oit_top` | 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 80% (16 of 20) | run 40 | met |
| Mutants, `oit_tile` | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 75% (15 of 20); survivor 91 fails the tile test (`make tile-test-fault`) | run 40; CI | met |
| The virus as the worst case | no pass of the random bench draws more than the virus window, or its drop is within the limits | tile at most 0.736 of the virus window, whole top at most 0.914; the top's own cells draw up to 1.856 times theirs in an append, where the own IR solve reads 1.310% (VDD) and 1.326% (VSS) against the virus window's 1.352% and 1.360% (estimate) | run 39's final netlists, `scripts/power_passes.py` and `make ir-window` (*Run Record: The Virus as the Worst Case*, section 7.2); not made again on run 40, whose tile equals run 39's and whose top changed only in the register port | met on run 39 |
| Base: release 1.1's change in the RTL | lock check passes, ECO stages off the default path | `tb/` equals the lock; `make ci` passes | runs 21 and 22, CI | done |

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

## Open items

Release 1.3.1 (870 ps):

- Release 1.3.1 was not built in one sequence at its commit. Run 40 laid out both levels at
  1cb3201 and was resumed at 5e789a9 after the session that ran it ended; the top was signed off
  at f1a5abb. Neither commit changes an input of the layout, so make redid no stage, but no single
  `make signoff` of f1a5abb from an empty `build/` was run.
- The top's routed layout reads 37.6 ps less setup and 7.7 ps less hold than its global route
  (run 40; 71.0 ps of setup in run 39), against the 15 ps that release 1.3 asks, and all three
  repair rounds after routing repair, where one is asked: the first 50 setup and 13 hold
  endpoints, the others 4 and 1 nets over the slew limit. The tile reads within 8 ps of setup and
  6 ps of hold and needs one round.
- The top's setup and hold margins at 870 ps are small: +12.2 ps and +8.2 ps in run 40.
- The flow repairs no hold from `scan_en` to the SE pins of the `clk_reg` chain: the func
  constraints that it reads give `scan_en` a delay at `clk_core` alone. Run 40's layout meets
  those paths by 24.7 ps at FF without that repair, and the shift mode's sign-off checks them,
  but a new layout could miss them and would then fail sign-off.
- The flow drives `scan_en` with no setup constraint, so its repair strings buffers for slew
  alone: the path to lane 7's walker runs through 28 buffers in series (3.46 ns at SS in an
  OpenROAD session) and meets the 10 ns shift period by 1,337.5 ps (sign-off, SS).
- Sign-off's `exceptions` audit found no path for the shift bounds of commit 824f863
  (`set_max_delay -from` a clock `-through` the port `scan_en`), where an OpenROAD session on
  the flow's database found 122. The cause was not traced; commit f1a5abb no longer uses such
  bounds (*Run Record: Register Port Reset and Scan Enable in Shift*, section 3).
- The power of the random bench's passes against the virus window was not made again on run 40
  (run 39's figures stand in the table above).
- A top build does not always repeat at the same thread count: in the tree stage's detailed
  placement the mirroring step turned 11,860 instances in runs 37 and 39 and 11,859 in run 38,
  and the layouts differ from there. The cause was not traced. The tile repeated byte for byte,
  also in runs 40 and 41 up to the tree stage.
- Release 1.3.1's layout was not signed off at 943 ps. That it serves the 1.06 GHz grade rests on
  the reasoning in the release 1.3 section; release 1.2 is the layout signed off for that grade.
- The own IR solve's VDD drop reads about 5% below sign-off's on the virus window (0.9535 times
  on run 39's top), for a reason not found. Its VSS drop reads within 0.2%.

Release 1.3:

- Run 38, the candidate before run 39, showed that the fault `flat_short_period` had passed a
  stale result: the flat timing and design figure rows did not depend on the period file, and
  its whole sign-off runs had passed the fault only because their faults ran before the own
  checks. Commit 1515188 fixed the dependency (*Feijoa-OIT Design Review*, section 3).

Release 1.2 and earlier:

- The repair rounds after routing time every net whose pins they change with its old parasitics
  until they route it. For the flops behind a round's own clock-pin buffers a 20 ps hold margin
  now covers this (run 32). Other split nets are not guarded: in run 32 the second round's slew
  buffer shortened a net and left lane 4's append controller at -7.6 ps of hold, which the third
  round repaired. A round's own report after routing still holds those flops to its 28 ps, so it
  reads them 20 ps lower than sign-off does (*Run Record: Release 1.2, Power Recovery*, section 7).
- The delayed BIST (`make gatesim-bist-sdf` and `gatesim-bist-sdf-fault`) ran on run 31's final
  netlists, not on run 32's.
- The tile's scan inputs now take a 28 ps hold budget, which sign-off's top-level timing checks
  through the tile's views. The top's scan paths to and from the tiles are still its worst setup
  paths (+13.0 ps out of tile 7, +21.1 ps into tile 2), because the top counts their 50% outside
  budget from its own registers, which its tree clocks later than the tiles' flops (*Run Record:
  Release 1.2, Power Recovery*, section 5).
- The spare-cell shares of about 2% are counted at the spare stage after global placement. On
  the final layouts of run 32 the spares are 1.69% (tile) and 1.85% (top) of the standard cells,
  since the tree and the repairs add cells after that stage.
- The power check is not a `[[fault]]` of a sign-off configuration, because it reads the top's own
  whole run, which does not exist while that run plants its faults. Its bad inputs were run by
  hand (*Run Record: Own Checks on Bad Inputs*, sections 9 to 11).
- No pass of the random bench draws more than the virus window in the tile (at most 0.775 times;
  a pass of the tie test that repeats the virus load in another order draws 0.998 times) or in
  the whole top with its tiles (0.926 times). While fragments are appended at one quad per
  cycle, the top's own cells draw up to 1.84 times their virus-window power, most of it in the
  propagated combinational estimate. The top's drop solved with OpenROAD at that activity
  (`make ir-window`, 870 ps) reads at most 1.307% (VDD) and 1.328% (VSS), below the virus
  window's 1.353% and 1.359%. The solve reads sign-off's virus drop within 5% but its VDD peak
  4% low, and the tile's drop in the append was not solved (*Run Record: The Virus as the Worst
  Case*, section 6).
- Survivor 91 of the tile's mutants (entry 7's gate held open) is proved equivalent at the top's
  ports only, where the walker sends a pixel's tokens in consecutive cycles. The tile's interface
  allows a pause inside a pixel, where the mutant would corrupt a valid entry, and the locked
  bench has no such case (*Run Record: Mutants and Tests*). The tile test has such pauses and
  fails on the mutant (`make tile-test-fault`), but sign-off's mutant check runs the locked bench
  alone and still counts 91 as a survivor. Survivor 103 of the top's draw (102 before commit
  1cb3201) is shown equivalent partly by simulation, not proof. Survivor 109 of that draw (the
  read data register loaded in every cycle but the access) is not equivalent: the register port
  test fails on it (`make register-port-test-fault`), but sign-off's mutant check runs the locked
  bench alone, which reads no register while it changes, and still counts it (*Run Record:
  Mutants and Tests*, section 4.6).
- The SRAM macros have typical-only views. Timing through them, their power and the IR figures
  that use it are estimates with a 10% derate (*Feijoa-OIT Integration Notes*, section 11).
  Sign-off adds the specification's per-macro estimates on top of the views' own power. Gating
  the SRAM clocks was not attempted, since it would change only estimated power.
- Release 1.1.1's derivation of a change list still follows the lengths of the fixed file names
  that Yosys reads, so a later change can give another list, which the check then stops on.
  Release 1.1's own build (5c133b1) derives its patch from files named by their full path.
- runs/signoff.csv holds run 40's figures for `oit_tile` and `oit_top` (870 ps, release 1.3.1). Its `oit_top_eco` rows
  are release 1.1.1's patched top (run 19), whose configuration release 1.2 no longer builds.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `oit_pkg.sv` holds the sizes |
| `tb/` | the self-checking testbench `oit_top_tb`, the reference model and the macro models; the tile's own testbench `oit_tile_tb` in `tb/tile/`; the register port's own testbench `oit_register_port_tb` in `tb/register_port/` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS settings per level and the own Tcl stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets, gate-level scan flush, BIST and reset simulations, flat timing, SLVT share, design figures, coverage, delayed BIST, energy targets and leakage), the power source generator, the power breakdown and workload scripts, the layout picture and the IR report scripts |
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
| `make ci` | the test command: lock, design, bench and mutants of the tile and of the top, the tile through global placement and scan stitch with the floorplan and scan target check, the early sign-off of the tile and of the top's synthesis, the change list check on release 1.1's list and on the same list with two pins swapped (`make ci-eco-list`), coverage, the equivalence proofs of the surviving mutants, the tile test and the register port test with their fault cases; with `ECO_NAME` set, the patched top's checks too |
| `make pictures`, `make ir-report` | unit-coloured layout pictures of the final databases; drop maps, hot spots and power by group from the last whole sign-off runs |
| `make final-tile`, `make final-top` | clock tree, global and detailed route, fill and GDS of a level with its spare cells (`spares-*`, `cts-*`, `route-*` and, at the top, the timing repair rounds `eco-top` stop earlier) |
| `make patch-top ECO_NAME=name` | a metal-only change on the base: the patched copy of the sources (`make eco-source`), its synthesis, the change list derived again from the fan-in cones and checked against the committed `eco/patch.txt`, and the patched, routed top (`build/oit_top/stages/9_eco.*`); release 1.2 has no such change |
| `make eco-list ECO_NAME=name`, `make eco-two-folders ECO_NAME=name` | the derived change list copied over `eco/patch.txt`; the derivation repeated in two folders of different path length, both lists required equal to the committed one (one of the own checks while a change is open) |
| `make signoff-base` | `signoff run` of the base top alone (`signoff/oit_top.toml`), for a build with a metal-only change |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode); `make handoff-virus` adds the virus activity and its window from the top's sign-off |
| `make signoff` | both levels to GDS and the hand-off views, then `signoff run` whole on the tile and on the top (`signoff/oit_top.toml`), the own checks (`make own-checks`), the virus activity and the IR report; with `ECO_NAME` set, the patched top in place of the top |
| `make design-period`, `make check-design-period` | the core period from `constraints/core_period.tcl` written into both design files, or compared with them (`DESIGN PERIOD PASS`, in `make ci`) |
| `make check-scan-links` | on the final layouts of both levels, every scan input reaches only SI pins whose SE is `scan_en` or a tile's scan input, and every scan output is driven only by a scan flop or a tile (`SCAN LINKS ... PASS`, in the own checks) |
| `make tile-test`, `make tile-test-fault` | the tile alone under pauses inside pixels, idle noise, colored empty tokens, back-pressure and resets, checked against the reference model (`TILE TEST PASS`, about 15 s); the same test on a copy of the RTL with entry 7's clock gate held open (tile mutant 91), which passes only when the test fails |
| `make register-port-test`, `make register-port-test-fault` | the register port front end and register file alone, each crossing bit behind its own delay of up to one core period, with accesses interrupted by register port and core resets in every phase of the handshake and counters read while they count (`REGISTER PORT TEST PASS`, about 3 s after a 20 s build); the same test on copies of the RTL with a held write made twice, the crossing data cleared by the register port reset (with and without the RTL's assertion) and the read data loaded late (top mutant 109), which passes only when the test fails on each |
| `make coverage`, `make gatesim`, `make figures`, `make equivalence`, `make power-check` | the own checks one by one; `power-check` judges the release 1.3 energy targets from the last whole sign-off runs of both levels and prints the leakage of both levels at TT and SS (`make leakage`) |
| `python3 scripts/power_groups.py`, `scripts/power_workload.py`, `scripts/sram_accesses.py` | power of a sign-off power folder by unit and group; a workload's power from a gate-level simulation of the tile (RTL activity for the top); SRAM reads, writes and idle cycles per lane (commands in *Run Record: Power Recovery*) |
| `make power-passes` | the virus window beside every pass of `+test=random` with seeds 1 and 2, in one table per level (power, energy and ratio to the virus): the tile from a gate-level simulation of its final netlist, the top from RTL activity; `POWER_BUILD` names another build folder, `POWER_TESTS` and `POWER_SEEDS` other runs, and `PERIOD_NS` the core period in place of `constraints/core_period.tcl` (*Run Record: The Virus as the Worst Case*) |
| `make ir-window` | the top's static drop solved with OpenROAD over one window of `make power-passes-top` (the virus window, or a pass's resolve or append by `IR_WINDOW_RUN`, `IR_WINDOW_PHASE` and `IR_WINDOW_PASS`), each rail judged against the limits with the tile's sign-off drop added; `tests/cases/ir_window_power_doubled.sh` must fail (*Run Record: The Virus as the Worst Case*, section 6) |
| `make gatesim-bist-sdf`, `make gatesim-bist-sdf-fault` | BIST on the final netlists with extracted SS delays in Icarus, clean and with a stuck bit planted in every node bank (45 minutes to over 2 hours each, by the load of the machine; outside own-checks) |

`.ci/run` installs what it needs and runs `make ci`, which also runs coverage since RTL freeze.
`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
Stages depend on checksums of their committed inputs (kept in `build/hash/`), so a new checkout
redoes only the stages whose inputs changed. A checksum made for the first time is dated to the
epoch, so deleting `build/hash/` alone never forces a rebuild; delete the stage's output instead.
