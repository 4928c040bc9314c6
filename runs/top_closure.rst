..
   ============================================================================
   top_closure.rst
   Scan-input timing, repair rounds and the clean rebuild
   ============================================================================

=================================================
Run Record: Scan-Input Timing and the Top Rebuild
=================================================

1 Cause
=======

With the tile views corrected (``top_flat_timing.rst``), the top of run 8
misses setup at SS by 36.8 ps on 16 endpoints, fourteen of them scan inputs
of the northern tiles. The scan ports lie on the south edge under each tile
column, so each of these nets runs about 350 um up the channel between the
macro column and the tiles. Run 9 placed and routed the top with the new views
and the new grid (commit d967751) and read the tool's own lines below after
detailed routing::

    place5054/Y (BUFx16f_ASAP7_75t_SL)          cap 54.8 fF  delay  41.4
    g_lane[7].u_tile/scan_in[1] (oit_tile)      slew 494.9   delay 163.6
    -126.4   slack (VIOLATED)

One buffer drove the last 300 um of wire. Nothing limited the slew at a tile
pin: the view had no limit, and the cells' own limit lies at the driver.
The budget of the path is set by the clock. Inputs launch at the mean arrival
of the top's registers (about 540 ps at SS), while the tiles' clock pins are
clocked at about 275 ps, and the view adds the tile's own 173 ps. This leaves
about 180 ps from the port buffer to a northern tile's pin.

2 Trials
========

Each idea was judged at the tree and at global routing on run 9's clock-tree
database, with the new views, in scratch sessions that repeat the flow's
repair (``repair_design``, then ``repair_timing`` at a 20 ps margin, global
routing and the same repair again). The first row is the database as loaded
in such a session, and run 9's own global-route stage. The table gives the worst scan-input slack of the northern tiles at
SS after each step.

+-----------------------------------------------+-------------+---------------+
| Trial                                         | After tree  | After global  |
|                                               | repair (ps) | route and     |
|                                               |             | repair (ps)   |
+===============================================+=============+===============+
| Run 9 as built (global route: its own stage)  | -55.8       | -47.0         |
+-----------------------------------------------+-------------+---------------+
| 80 ps slew limit on the tile's data inputs    | -22.0       | -10.7         |
+-----------------------------------------------+-------------+---------------+
| and ``global_route -critical_nets_percentage  | -22.0       | -10.7         |
| 20``                                          |             |               |
+-----------------------------------------------+-------------+---------------+
| and ``repair_design -max_wire_length 100``    | -9.8        | -38.8         |
+-----------------------------------------------+-------------+---------------+
| and ``repair_design -max_wire_length 60``     | -15.0       | -28.6         |
+-----------------------------------------------+-------------+---------------+

The slew limit alone gave the best result at global routing. A fixed wire
length added 632 and 1,836 buffers across the top, and once routed their
chains read worse than the timing repair's own. The limit stands in the tile
views (``views.tcl``, 80 ps on every data input), so the top's repair meets
it at every stage and sign-off checks it. Delaying the northern tiles' clock
would have moved the miss onto their outputs, which kept only 29 and 34 ps.

3 Repair Rounds and Router Passes
=================================

The top used to take three detailed-router passes: the route itself and two
repair rounds, each of which ran the router's first pass over the whole
block (12 to 15 minutes and 17 to 19 GB on four to six threads, even for 134
nets). The rounds were needed because setup was missed by 37 ps once routed,
and the second round also routed the tiles' 1,049 nets again to close the
pin column. The flow now keeps a 20 ps setup margin before routing, the
views give the true checks and slew limit, and the abstract already carries
the pin-column obstructions, so one repair round remains, and it skips the
router when no net changed.

4 Second Repair Round
=====================

Run 10 (``make signoff`` on a clean checkout, section 5) routed the top with
the slew limit and read -16.6 ps at SS after extraction. The misses are now
both ways between the south ports and the northern tiles: into tile 3's scan
inputs (-8.7 ps) and from tile 7's scan outputs to their ports (-16.6 ps).
The tile's own scan paths are long (125 ps from ``scan_in`` to its first
flop, 382 ps from the clock pin to ``scan_out`` at SS), so a later or earlier
clock at one tile only moves the miss from one direction to the other. The
first repair round left -8.7 ps (``RSZ-0062 Unable to repair all setup
violations``).

On run 10's routed and extracted database, a session with a slew limit on
every net, followed by the same timing repair, gave the figures below. The
repair's own estimate of the new nets is shown, so they still had to be
routed.

+---------------------+-------------------+-----------------+------------------+
| Slew limit at SS    | Buffers (nets)    | Setup after     | Setup after      |
|                     |                   | slew repair     | timing repair    |
+=====================+===================+=================+==================+
| none (first round)  | 21 (19)           | -16.6 ps        | -8.7 ps          |
+---------------------+-------------------+-----------------+------------------+
| 100 ps              | 3,685 (1,906)     | -10.9 ps        | +15.0 ps         |
+---------------------+-------------------+-----------------+------------------+
| 60 ps               | 7,888 (3,736)     | -97.9 ps        | +15.1 ps         |
+---------------------+-------------------+-----------------+------------------+

The repair round was then run with that limit (100 ps, commit 206195c). It
added 3,685 buffers and 83 hold buffers and routed 6,541 nets again, to no
router violation, and the extracted layout read far worse than the estimate::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow           -121.8      -4224.2         -3.7        -13.3
    fast            138.4          0.0         -9.4        -71.5

``repair_design`` had met the limit on the nets from the tiles to the pixel
arbiter with chains of ``BUFx2`` (three in a row at 30 to 35 ps each), and
the tile-to-tile path from tile 4 to tile 5 went from +46.7 to -121.8 ps.
The limit was taken out again (commit 9e6dcc8), and the round repairs at
the cells' own limits as before.

Run 10's first repair round also stopped in the detailed router after 20
minutes::

    [ERROR DRT-1231] Pin g_lane\[4\].u_lane/u_walker/pixel_address_q\[0\]$_SDFFE_PN0P_/SI
    does not have access point

The flop's net was untouched, but legalization had moved its neighbours for
the new cells. The round now locks every cell that the repair left as it was
while it legalizes, and if the router still stops on a pin without access,
it routes that pin's net again as well and repeats, up to three times.

5 Run 10 and Results
====================

Run 10 is ``make signoff`` in a clean clone whose build started empty at
commit d967751. Its tile stages ran once from there, in 27 minutes on eight
threads, and gave the same final DEF as run 7, line for line. The make was
stopped and resumed after four commits: the slew limit in the views
(a3c0484) and its bus fix (c5ecd92), the repair round (206195c, then
9e6dcc8 after the trial above) and the stream rule (383b26f), after which the
top's GDS was written again from the final database. Each time, make rebuilt
only the stages whose inputs had changed. The whole sign-off runs of both
levels and ``make own-checks`` ran on the final state.

+--------------------------+--------------------+--------------------+
| Step of the top          | Run 8              | Run 10             |
+==========================+====================+====================+
| Detailed route           | 47 min, 4 threads  | 35 min, 8 threads  |
+--------------------------+--------------------+--------------------+
| Router passes            | 3                  | 2 (the last over   |
|                          |                    | 172 nets)          |
+--------------------------+--------------------+--------------------+
| Repair rounds            | 35 min + 33 min    | 21 min             |
+--------------------------+--------------------+--------------------+
| Setup at SS, flow        | +7.2 ps            | -9.4 ps            |
+--------------------------+--------------------+--------------------+
| Setup at SS, sign-off    | -1.4 ps (old view) | -2.6 ps            |
+--------------------------+--------------------+--------------------+
| Hold, sign-off           | +5.4 ps FF         | -8.1 ps FF         |
+--------------------------+--------------------+--------------------+
| Flat timing, setup at SS | -30.6 ps           | -3.9 ps            |
+--------------------------+--------------------+--------------------+
| LVS                      | 10 shorts before   | pass, with no      |
|                          | the pin-column     | pin-column repair  |
|                          | repair             |                    |
+--------------------------+--------------------+--------------------+

The repair round moved 172 nets once the unchanged cells were locked,
against 572 before, and met no DRT-1231. LVS passes without the pin-column
repair, because the abstract carries the obstructions, so the repair and its
script were taken out of the flow (the hook was inactive in run 10).

Sign-off and flat timing now agree within 1.5 ps. Sign-off's slack check
reads three open misses, each in ``signoff/pending``::

    fail output_setup/func/SS: -0.002602 ns, g_lane[7].u_tile/scan_out[0] to scan_out[35]
    fail hold/func/FF: -0.008084 ns, g_lane[2].u_lane/u_append/a1_color_q[14]$_SDFFE_PN0P_/QN
         to tile_rst_n_q[0]$_DFF_P_/SI; 7 of 8128 endpoints miss
    fail setup/func/SS: -0.002351 ns, scan_in[15] to g_lane[3].u_tile/scan_in[0]

The two setup misses are the scan paths of the northern tiles in both
directions, after the repair round reported ``RSZ-0062`` at -8.7 ps. The hold
miss is on the flop whose clock pin the repair round buffered for its 69 ps
of clock slew: the round's hold repair timed the new clock net without wires
and expected +5.0 ps. Both want a further repair round on the routed
database with the new clock buffer routed first, which was not run.

6 Run 11: Layer Assignment and the Second Round
===============================================

Run 11 is a set of scratch sessions on run 10's databases at commit c3411c9
and its successors. The first continued run 10's repaired database
(``7_3_eco.odb``) with a second repair round, ``7_4_eco``, which timed the
first round's clock-pin buffer with its wires. The hold miss closed. For
the setup misses the round also put buffers halfway along every net of more
than 80 um on the paths under the setup margin (12 buffers on six paths),
since the repair itself inserts none on an extracted database
(``EST-0027``). The flow's own report after routing the round::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -19.9        -23.1         11.7          0.0
    fast            129.5          0.0          4.6          0.0

The split made the scan paths slower, not faster. On ``scan_in[39]`` to
tile 7 the first half of one 115 um net took 62.9 ps where the whole net
had taken 55.3 ps. The DEF shows why: these nets run on M3, the thin
vertical layer, over almost their whole length, both in run 10 and after
the split.

+----------------------------------+-------------+-------------+
| Net (run 10 names)               | M3 (um)     | M5 (um)     |
+==================================+=============+=============+
| ``place6192`` to ``place6191``   | 113.2       | 0           |
+----------------------------------+-------------+-------------+
| ``place6190`` to ``wire6457``    | 105.7       | 0           |
+----------------------------------+-------------+-------------+
| ``wire6459`` to ``wire6458``     | 91.0        | 66.2        |
+----------------------------------+-------------+-------------+
| ``wire6458`` to tile 3           | 55.0        | 0           |
+----------------------------------+-------------+-------------+

The split was therefore dropped. The global router can lay the nets with
the least slack on the layers of least resistance
(``grt::set_resistance_aware``). A second session repeated the top's global
route on run 10's clock-tree database with it set. Before any repair:

+----------------------------------+---------------+---------------+
| First global route, run 10 tree  | Stock layers  | Resistance    |
|                                  |               | aware         |
+==================================+===============+===============+
| Setup WNS at SS                  | -16.0 ps      | +1.1 ps       |
+----------------------------------+---------------+---------------+
| Setup TNS at SS                  | -17.2 ps      | 0             |
+----------------------------------+---------------+---------------+
| Hold WNS at FF                   | -0.6 ps       | -10.5 ps      |
+----------------------------------+---------------+---------------+
| M5 / M6 / M7 usage               | 25.5 / 2.1 /  | 24.1 / 2.5 /  |
|                                  | 7.9%          | 9.7%          |
+----------------------------------+---------------+---------------+
| Wire length                      | 352,360 um    | 350,080 um    |
+----------------------------------+---------------+---------------+
| Overflow                         | 0             | 0             |
+----------------------------------+---------------+---------------+
| Run time of the global route     | 9 s           | 53 s          |
+----------------------------------+---------------+---------------+

The top's route stages and its repair rounds now pass the flag on every
call of the router (``GROUTE_RESISTANCE_AWARE``, top only), since a call
without it clears the setting. A first commit set it once ahead of the first
call, and its global route read -16.0 ps as before. The second round
(``7_4_eco``) stays, without the split.

The last session of run 11 rebuilt the top from run 10's clock-tree database
at commit c0b0ffc with ``make final-top`` (eight threads), and timed it with
``signoff run --only slack`` and ``make flat-timing``. The tile's views of
that commit are byte-identical to run 10's.

+--------------------------+--------------------+--------------------+
| Top, flow's own report   | Run 10             | Run 11             |
+==========================+====================+====================+
| Global route, after its  | -2.1 ps setup SS,  | +25.6 ps setup SS, |
| repair                   | +10.0 ps hold FF   | +10.0 ps hold FF   |
+--------------------------+--------------------+--------------------+
| Detailed route           | -16.6 ps setup,    | -26.5 ps setup (a  |
|                          | -2.0 ps hold       | clock-gate enable),|
|                          |                    | -8.9 ps hold       |
+--------------------------+--------------------+--------------------+
| First repair round       | -9.4 ps setup,     | +6.4 ps setup,     |
|                          | -8.1 ps hold FF    | -11.8 ps hold FF   |
+--------------------------+--------------------+--------------------+
| Second repair round      |                    | +6.5 ps setup,     |
|                          |                    | +4.8 ps hold FF    |
+--------------------------+--------------------+--------------------+
| Run time, detailed route | 35 min             | 29 min             |
| and rounds               | and 21 min         | and 35 + 35 min    |
+--------------------------+--------------------+--------------------+

The first round again buffered the clock pin of ``tile_rst_n_q[0]`` and left
it 11.8 ps short of hold, and the second round mended it with four hold
buffers. The rounds took longer than run 10's because a second machine job
shared the cores and the first round met one ``DRT-1231``, which its retry
cleared. Sign-off's slack check of run 11 passes in every mode and corner,
with setup at +8.7 ps and hold at +2.3 ps::

    figures: period_ns=0.943 setup_slack_ns=0.008668 hold_slack_ns=0.002254

Flat timing passes in the func and bist modes at every corner, and in shift
mode at TT and FF, but reads -2.4 ps of hold at SS in shift mode::

    Startpoint: scan_in[42] (input port clocked by clk_core)
    Endpoint: g_lane[0].u_lane/u_walker/entry_q[30]$_SDFFE_PN0P_
                          414.6  414.6   clock network delay (propagated)
                            0.0  414.6 v input external delay
                                  -2.4   slack (VIOLATED)

Sign-off reads +6.0 ps on the same path. Its port reference arrives at
423.1 ps, the flat session's at 414.6 ps, since in the flat netlist the
mean clock arrival that the SDC takes as reference includes the tiles'
23,800 flops (Run Record: Flat Timing and Sign-off on the Top's Tile Pins,
section 3). The path itself is the same in both. On this reading the pending
row of the fault case ``flat_short_period`` was kept, which section 7
corrects.

7 Run 12 and Results
====================

Run 12 is ``make signoff`` in a clean clone whose ``build/`` started empty at
commit c0b0ffc, on eight threads. It ran without a stop from 16:10 to 19:27
(3 h 17 min). Before its sign-off step began, its checkout was moved to
b4aa4bd, which changes only ``signoff/pending`` and documents, so that the
pending list matched run 11's results. The tile's final DEF and its four
views equal run 10's byte for byte, and the top's stage reports equal run
11's, so the flow repeats exactly at eight threads.

+----------------------------+-----------+-------------------------------+
| Part of ``make signoff``   | Time      | Result                        |
+============================+===========+===============================+
| Tile, synthesis to views   | 25 min    | same layout as run 10         |
+----------------------------+-----------+-------------------------------+
| Top, synthesis to GDS      | 1 h 49 min| the layout of run 11          |
+----------------------------+-----------+-------------------------------+
| Hand-off views             | 7 min     | every view built              |
+----------------------------+-----------+-------------------------------+
| Whole run, tile            | 9 min     | SIGNOFF PASS                  |
+----------------------------+-----------+-------------------------------+
| Whole run, top             | 31 min    | SIGNOFF FAIL on faults        |
+----------------------------+-----------+-------------------------------+
| ``make own-checks``        | 16 min    | gate-level checks and flat    |
|                            |           | timing fail                   |
+----------------------------+-----------+-------------------------------+

The repair rounds had placed four ``SDFHx1_ASAP7_75t_SL``, a cell that the
flow allows but that the project's zero-delay sequential models lacked. The
scan flush, the four-state reset check and the gate-level BIST of the top
therefore stopped at elaboration, and so did three fault cases of the top's
sign-off run that build on them::

    error flop_without_reset: the command fails without the fault: ...
          oit_top_8_final.v:183924: error: Unknown module type: SDFHx1_ASAP7_75t_SL
    SIGNOFF FAIL oit_top (not signed off): 29 passed; failed: faults

Commit 83ca0c8 adds the SLVT twins of the scan flops to the models. The top's
whole run and ``make own-checks`` were then repeated at that commit on a copy
of run 12's build, which no stage rebuilt. There the scan flush, the reset
check and the gate-level BIST pass. The whole run failed on one item only,
the pending row of the fault case ``flat_short_period``, which had become
stale::

    fail pending/flat_short_period: nothing fails under the pending row
         oit_top:faults:flat_short_period: remove the row
    SIGNOFF FAIL oit_top (not signed off): 30 passed; failed: faults

That fault case times only the func mode at TT, which passes on this layout,
so the planted short period does turn a pass into a fail. The row was removed
at 5194a13, which leaves ``signoff/pending`` empty, and ``signoff run
--release`` of the top ran there on the same build::

    SIGNOFF PASS oit_top: 31 passed; not applicable: frozen, antenna, rebuilt

That of the tile passes in run 12 as well. The project's own flat timing of every mode and corner still
misses shift-mode hold at SS by 2.4 ps (section 6).

+-----------------------------+--------------------+--------------------+
| Top                         | Run 10             | Run 12             |
+=============================+====================+====================+
| Setup, sign-off, SS         | -2.6 ps            | +8.7 ps            |
+-----------------------------+--------------------+--------------------+
| Hold, sign-off              | -8.1 ps FF         | +2.3 ps FF         |
+-----------------------------+--------------------+--------------------+
| Flat timing, worst          | -3.9 ps setup SS,  | -2.4 ps hold SS,   |
|                             | -8.1 ps hold FF    | shift mode only    |
+-----------------------------+--------------------+--------------------+
| Worst data-pin slew         |                    | 79.7 ps of 80      |
+-----------------------------+--------------------+--------------------+
| IR drop, VDD and VSS        | 1.37% and 1.31%    | 1.37% and 1.31%    |
+-----------------------------+--------------------+--------------------+
| Cell area                   | 3,220 um2          | 3,240 um2          |
+-----------------------------+--------------------+--------------------+
| Wire length                 | 307,683 um         | 308,320 um         |
+-----------------------------+--------------------+--------------------+
| Power, virus window         | 194.8 mW           | 195.0 mW           |
+-----------------------------+--------------------+--------------------+
| Clock-pin slew, TT and SS   | 36.8 and 51.1 ps   | 43.2 and 54.2 ps   |
+-----------------------------+--------------------+--------------------+

Nothing was done about the flat miss in this run. A port reference that the
flat and the hierarchical sessions share, or hold margin on the scan inputs
in the repair rounds, would close it, and either needs a rebuild of the top.

8 Flat Timing: One Port Reference
=================================

Commit 7cfe4be, on run 12's layout (``build/`` of run 12, with the flat
sessions of ``make flat-timing`` run again).

The port budgets count from the register nearest the mean clock arrival,
which the SDC finds with ``at_mean_arrival``. Sign-off times the top with
the tiles as blocks, which the mean leaves out. The flat session differed in
two ways, found by comparing the reference register of each session with
the one in sign-off's ``effective.sdc`` of each mode and corner:

- The tiles' flops are registers in the flat netlist and moved the mean
  (section 6).
- In shift mode ``test_mode`` holds the test enable of every clock gate at
  1 (16 at the top, 64 with the tiles'), and OpenSTA then passes no rising
  edge through them, so the top's flops
  behind them had no clock arrival in the flat session while the SDC was
  read. Sign-off times those flops and counts them in the mean. The flat
  session opens those gates only after the SDC (``scripts/flat_timing.tcl``),
  too late for the reference.

The top's two SDCs now take an optional ``::port_reference``, which only
flat timing sets; sign-off, the flow and the hand-off sessions still call
``at_mean_arrival``. A new session of each mode and corner
(``scripts/port_reference.tcl``) reads the routed top with the tiles'
timing views of that corner, reads the mode's SDC, opens the held clock
gates as the flat session does, and names each clock's reference register.
The flat session then reads the SDC with that register.

A first version without the gate step picked ``u_control/append`` in shift
mode at FF, where sign-off picks ``u_port_register/remaining_q[1]``, and
shift mode then failed at all three corners (-5.4 ps at FF on
``frag_data[124]``). With the gate step, the reference register equals
sign-off's in all nine sessions, and so does the worst hold slack::

    shift  slow   setup 370.3  hold 6.0  PASS
    shift  fast   setup 626.1  hold 2.3  PASS
    shift  typical setup 537.3 hold 7.1  PASS
    FLAT TIMING PASS

+---------------------------------+------------------+------------------+
| Flat timing, run 12's layout    | Before (83ca0c8) | After (7cfe4be)  |
+=================================+==================+==================+
| Reference of ``clk_core``,      | 414.6 ps         | 423.1 ps, as     |
| shift, SS                       |                  | sign-off         |
+---------------------------------+------------------+------------------+
| Worst hold, shift, SS           | -2.4 ps          | +6.0 ps          |
+---------------------------------+------------------+------------------+
| Worst hold, every mode, FF      | +2.3 ps          | +2.3 ps          |
+---------------------------------+------------------+------------------+
| Worst setup, func and bist, SS  | +11.7 ps         | +6.3 ps          |
+---------------------------------+------------------+------------------+
| Sessions passed                 | 8 of 9           | 9 of 9           |
+---------------------------------+------------------+------------------+

Flat setup in func mode at SS is 2.4 ps under sign-off's +8.7 ps, because
the flat session times the paths inside and through the tiles on their
netlists. Sign-off's timing checks were run again on run 12's build with
the new SDCs (``--only sdc,clocks,slack,exceptions,constrained``): all
five pass, with the same slack as before (+8.7 ps setup, +2.3 ps hold). Two
bad inputs were seen to fail (*Run Record: Own Checks on Bad Inputs*, section 5).

9 Run 13: Release
=================

Run 13 is ``make signoff`` in a clean clone of commit 7cfe4be whose
``build/`` started empty, on eight threads, with a copy of the locked limits
beside the clone so that the lock check runs. It ran without a stop from
21:02 to 00:11 (3 h 8 min) and returned 0. ``signoff run --release`` then ran
on the same build and checkout: the tile's (``-j 6``) while the top's whole
run went on, the top's (``-j 10``) after ``make own-checks`` had ended.

+----------------------------+-----------+-------------------------------+
| Part of ``make signoff``   | Time      | Result                        |
+============================+===========+===============================+
| Tile, synthesis to views   | 22 min    | DEF and views equal run 12's  |
+----------------------------+-----------+-------------------------------+
| Top, synthesis to views    | 1 h 47 min| DEF equals run 12's           |
+----------------------------+-----------+-------------------------------+
| Whole run, tile            | 9 min     | SIGNOFF PASS, 29 passed       |
+----------------------------+-----------+-------------------------------+
| Whole run, top             | 31 min    | SIGNOFF PASS, 31 passed       |
+----------------------------+-----------+-------------------------------+
| ``make own-checks``, virus | 19 min    | every own check passes        |
| activity, IR report        |           |                               |
+----------------------------+-----------+-------------------------------+

The final DEF of each level, the tile's views and every hand-off view equal
run 12's byte for byte, but for the dates they carry and the top's three
SDCs, which gained the port reference of section 8. The sign-off figures of
both levels equal run 12's, and so do the own checks' figures, flat timing
now included::

    SIGNOFF PASS oit_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS oit_top: 31 passed; not applicable: frozen, antenna, rebuilt
    FLOORPLAN CHECK PASSED
    SCAN FLUSH oit_tile PASS: 5 chains, 2975 flops, 851 shift cycles
    SCAN FLUSH oit_top PASS: 48 chains, 27025 flops, 851 shift cycles
    GATE BIST PASS: bist and bist_fault on oit_top_8_final with oit_tile_8_final, bench built in 160.91 s
    RESET X CHECK rtl PASS: every output known at 119 samples in 96 clk_core cycles after release
    RESET X CHECK netlist PASS: every output known at 119 samples in 96 clk_core cycles after release
    FLAT TIMING PASS
    SLVT SHARE PASS: at most 32% of the cells
    DESIGN FIGURES PASS
    PASS every run passed and every figure is at its floor

The release runs' verdicts are in the sign-off excerpts of each level
beside this record. The delayed BIST (``make gatesim-bist-sdf`` and
``gatesim-bist-sdf-fault``, 39 and 40 minutes) ran at 7cfe4be on run 12's
build, whose netlists and SPEF are run 13's, during run 13. Both pass at
943 ps with the SS delays, and the fault run reports exactly the stuck bit
planted in every node bank::

    GATE BIST SDF PASS: BIST_RESULT 00010000 at 0.943 ns
    GATE BIST SDF PASS: BIST_RESULT 000100ff at 0.943 ns

+-----------------------------+--------------------+--------------------+
| Top                         | Run 12             | Run 13             |
+=============================+====================+====================+
| Setup, sign-off, SS         | +8.7 ps            | +8.7 ps            |
+-----------------------------+--------------------+--------------------+
| Hold, sign-off              | +2.3 ps FF         | +2.3 ps FF         |
+-----------------------------+--------------------+--------------------+
| Flat timing, worst          | -2.4 ps hold SS,   | +2.3 ps hold FF,   |
|                             | shift mode         | every session      |
|                             |                    | passes             |
+-----------------------------+--------------------+--------------------+
| IR drop, VDD and VSS        | 1.37% and 1.31%    | 1.37% and 1.31%    |
+-----------------------------+--------------------+--------------------+
| Power, virus window         | 195.0 mW           | 195.0 mW           |
+-----------------------------+--------------------+--------------------+
| Own checks                  | gate-level and     | all pass           |
|                             | flat fail          |                    |
+-----------------------------+--------------------+--------------------+
