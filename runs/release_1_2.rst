..
   ============================================================================
   release_1_2.rst
   Release 1.2 builds, their verdicts and power
   ============================================================================

========================================
Run Record: Release 1.2, Power Recovery
========================================

Release 1.2 is a full-layer revision of release 1.1.1 at the same clock,
modes, outline, grid and limits. Its RTL takes release 1.1's register change
(*Run Record: Release 1.2 Base, the Folded Change*) and gives the insertion
unit's working array a clock gate per entry and its merge operands a gate of
their own (*Run Record: Power Recovery*, section 3). The flow raises the hold
margins, limits the slew at the tiles' data pins and mixes the spare cells
as the logic around them (*Run Record: Hold Margins, Tile Pin Slew and the
Spare Mix*). This record gives the builds that led to the release, the
verdicts of the release build (run 32, section 7) and its power against
release 1.1.1.

1 First Build (Run 24)
======================

Run 24 was a ``make signoff`` of commit 1a6a56c in a new folder with an
empty ``build/``. Sign-off's timing checks, run on its routed tile while the
top was being placed, failed one item::

    FAIL  slack        29 of 30 items passed
    setup/func/SS: -0.007416 ns (at least 0), out_ready to
    u_fifo/store[0]$_SDFFE_PP0P_/D; 9 of 5977 endpoints miss, by 0.04328 ns in all

The path starts at the input port ``out_ready``, whose budget counts from
the register at the mean clock arrival, and ends at the pixel FIFO's
storage. With the 13 new gated branches of the working array the mean
arrival moved later (the reference register ``u_blend/entry_color[27]`` is
clocked at 241 ps at SS), while the FIFO keeps its register branch (199 ps).
The flow had read +0.5 ps at global route, and the tile had no repair
after routing. In run 19 the same path had 18.7 ps to spare. The hold,
power and clock checks of the same run passed (hold +9.3 ps at FF, power
5.82 mW). Run 24 was stopped, and the tile was given the top's repair stage
(``flow/common/eco.tcl``) once on its extracted routed database, at 15 ps of
setup and 9 ps of hold margin (commit 4839260). Run 26, a new build of that
commit, was started at once.

Run 27 tried that stage on a copy of run 24's routed tile. The repair found
31 endpoints under its margin and mended them with six resized cells, six
pin swaps and one clone; the flow's estimate went from -6.2 to +24.4 ps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -6.151 |       -6.2 |      -33.8 |     31 | u_fifo/store\[0\]$_SDFFE_PP0P_/D
    final |       0 |       6 |        0 |      1 |     6 |    +0.0% |   24.437 |        0.0 |        0.0 |      0 | u_fifo/store\[87\]$_SDFFE_PP0P_/D

Sign-off's timing checks on the repaired tile still failed, by less::

    setup/func/SS: -0.003593 ns (at least 0), out_ready to
    u_fifo/store[6]$_SDFFE_PP0P_/D; 3 of 5977 endpoints miss, by 0.005636 ns in all

The flow read the repaired, extracted database at -2.6 ps on the same path,
close to sign-off, so the repair's +24.4 ps came from the global route
estimates that it times changed nets with. Two more trials on run 24's
routed tile timed ``out_ready`` with 30 ps more input delay
(``PORT_SETUP_MARGIN`` in ``flow/common/corners.tcl``). The repair then saw
107 endpoints under its margin and stopped, with all of its moves and with
sizing and swapping alone::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fifo/_1206_/Y'
    and net 'u_fifo/_0688_' at grid (2565, 10545): found route to 1 pins, expected 6

Runs 26 and 28 (commits 4839260 and e60815e) were stopped in their tile
stages as these trials failed. The margin on ``out_ready`` now goes to the
tile's clock tree and global route stages, whose repair works before
routing, and the round after routing keeps its 15 ps setup margin without
it (commit e648f72).

2 Power of the Changed Tile
===========================

The tile of run 25 (commit 0ec64db, release 1.1.1's flow settings) and the
routed tile of run 24 (commit 1a6a56c, with the raised hold margins and the
new spare mix) were each judged by sign-off's ``power`` check alone. The
figures are sign-off's, over the virus window at TT.

+----------------------+---------+---------+---------+
| Figure               | Run 19  | Run 25  | Run 24  |
+======================+=========+=========+=========+
| ``oit_tile`` (mW)    | 10.51   | 5.73    | 5.82    |
+----------------------+---------+---------+---------+
| change against run 19|         | -45.5%  | -44.6%  |
+----------------------+---------+---------+---------+
| hold at FF (ps)      | +4.2    |         | +9.3    |
+----------------------+---------+---------+---------+

Run 24's tile, built with the raised hold margin and the new spare mix,
draws 0.09 mW more than run 25's. With
the top's own cells at run 19's 9.27 mW, eight tiles of run 24 would put the
top without its SRAMs at 9.27 + 8 x 5.82 = 55.8 mW, against the target of
84.0 mW. That sum is an estimate until a whole run of the top exists.

3 Release Build (Run 29)
========================

Run 29 is a ``make signoff`` of commit e648f72 in a new folder with an
empty ``build/``, on twelve threads, with ``SIGNOFF_FLAGS=--record``.

Its tile took the margin on ``out_ready`` at the clock tree and global route
(global route: +0.8 ps setup at SS, +15.8 ps hold at FF), and the repair
round after routing found one hold endpoint under its margin and no setup
endpoint. Sign-off's timing, clock, electrical and power checks, run on that
tile alone while the top was being built, passed::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    figures: power_mw=5.8213 period_ns=0.943 setup_slack_ns=0.0222 hold_slack_ns=0.011365

The worst setup path is still ``out_ready`` to the pixel FIFO (+22.2 ps at
SS, run 19: +18.7 ps), and the worst hold is +11.4 ps at FF (run 19:
+4.2 ps). The clock-pin slew is 39.4 ps at typical.

A whole sign-off run of that tile (``--record``, three threads, in a folder
of its own while the top was being built) passed 27 checks and failed one::

    FAIL  goals        0 of 1 items passed
    die_area_um2: 5204 (at most 5143)
    SIGNOFF FAIL oit_tile (not signed off): 27 passed; failed: goals

The tile's floorplan sized its core from the synthesized cell area at 58%
utilization, and release 1.2's clock gates add 1.1% of cell area (2,853
against 2,824 um2), so the core came out four rows taller (die 57.024 x
91.260 um against the frozen 57.024 x 90.180 um). The top's floorplan
stacks four tiles, and run 29's top grew to 189.648 x 395.280 um
(74,964 um2 against the goal of 74,150 um2). The floorplan now takes the
frozen core as given (``TILE_CORE_SIZE``, commit 2d4c253), at 58.6%
synthesized utilization. Run 29 could therefore not end in SIGNOFF PASS at
either level, and was left to run for the top's timing, power and drop.

The other figures of that tile run are listed below.

+------------------------------+------------------------------------------+
| Check                        | Run 29's tile                            |
+==============================+==========================================+
| mutants                      | 96.7% (29 of 30), 75% (15 of 20)         |
+------------------------------+------------------------------------------+
| coverage                     | 100% of lines and branches               |
+------------------------------+------------------------------------------+
| IR drop                      | 0.218% (limit 0.5%)                      |
+------------------------------+------------------------------------------+
| drc, lvs, routing, equiv     | pass                                     |
+------------------------------+------------------------------------------+
| gate-level bench             | pass                                     |
+------------------------------+------------------------------------------+
| cells (buffers and ties      | 21,701                                   |
| aside)                       |                                          |
+------------------------------+------------------------------------------+

4 Frozen Outline (Run 30)
=========================

Run 30 built the tile of commit 2d4c253 to GDS and views in a new folder on
six threads. Its core is the frozen 55.296 x 88.020 um, and the floorplan
check read 58.6% synthesized and 62.4% placed utilization. The repair round
after routing found nothing under its margins. Six of sign-off's checks,
run on that tile alone, passed::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        1 of 1 items passed
    figures: die_area_um2=5142.4 core_area_um2=4867.2 cell_area_um2=3369.8 wire_length_um=1.1447e+05
             period_ns=0.943 setup_slack_ns=0.027009 hold_slack_ns=0.011727

The other checks of that tile, and a top built on it, were not run before
this record was written. Run 29's top was still in its first repair round
after routing, whose flow timing read -12.1 ps of setup on a path from the
top's ``scan_in[37]`` to tile 7's ``scan_in[2]`` before and after the
repair. Release 1.2 needs one more clean ``make signoff`` of the current
commit, and the top's scan-input paths need to be looked at in it.

5 The Top's Scan Inputs
=======================

Run 29's top, read after routing in a session of its own with the tile's
slow and fast views (``7_2_droute.odb``, both corners), shows where the
scan-input paths lose their setup. Each path starts at the top's port with
the 50% outside budget, counted from the top's registers' mean clock
arrival (534.2 ps at SS), and ends at a tile's ``scan_in`` pin, whose clock
pin the top's tree reaches at 243 to 251 ps::

    scan_in[37] to g_lane[7].u_tile/scan_in[2], SS
      534.2  clock network delay (the top's mean)
      471.5  input external delay                      1005.7
             five BUFx12f and BUFx16f on the wire       1243.6 data arrival
      244.9  clock network delay at the tile pin
      -28.0  uncertainty
       71.5  library setup time (the tile view's -71.5 ps)
                                                        1231.4 required
      -12.1  slack

The tile's own budgets gave it 50% of the period for the same scan inputs,
from its own mean clock arrival, with a minimum input delay of 0. Run 30's
tile, read alone at SS and FF, put three or four BUFx2 hold buffers
between each scan input and its first flop (``scan_in[2]``: 73 ps at SS,
36 ps at FF), which the hold check of a minimum of 0 needed: without them
the path misses hold at FF by 12.5 ps, and the flow's hold margin is 16 ps.
At the top the same inputs arrive much later than that minimum. The top's
registers are clocked at 287.8 ps at FF, the tiles' clock pins at 181 to
187 ps, and the top's hold slack at the tile pins was +24.5 to +29.9 ps on
the tiles next to the ports and +131.5 to +141.7 ps on the far ones.

The tile's scan inputs therefore get a minimum input delay of 28 ps (3% of
the period) in its func and shift constraints (commit b588a03, *Feijoa-OIT
Integration Notes*, section 6.2). The tile can then leave out the hold
buffers that a minimum of 0 needed, which gives their 60 to 100 ps at SS
to the top's scan-input paths; the hold slack at the near tiles' pins
shrinks by about the buffers' 36 ps at FF, which the top's own hold repair
makes up on short wires with setup to spare (+145 to +160 ps at SS in run
29). The top's sign-off checks the minimum through the tile's views, and
flat timing at the flops. Run 31 is the first build with it.

6 Release Build (Run 31)
========================

Run 31 is a ``make signoff`` of commit b1c7004 in a new folder with an
empty ``build/`` and the lock beside it, on twelve threads, with
``SIGNOFF_FLAGS=--record``.

6.1 First Pass
--------------

The tile without the scan-input hold buffers routed with +20.7 ps of setup
and +12.1 ps of hold in the flow, and its views' setup times at the scan
inputs came out 45 to 66 ps lower than run 30's (``scan_in[2]``: -133.98 ps
against -67.67 ps at a 20 ps slew, SS). Its whole sign-off run passed 27
checks and failed one::

    FAIL  sdc          18 of 20 items passed
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 2 more: [0.028, 0.4715] ns
         against the mean clock arrival at SS (min at most 0, max at least 0.4715)
    figures: power_mw=5.8107 setup_slack_ns=0.020842 hold_slack_ns=0.01227 die_area_um2=5142.4

The tile's sign-off configuration still gave every scan port a minimum of
0% in its budget. The tile's port budgets are the project's own, so the
scan inputs now have their 3% minimum there too (commit 30cae7e), and
sign-off's ``sdc`` check passed all 20 items on the same tile with it.

The top's first repair round ended at +3.5 ps of setup and -9.2 ps of hold
in the flow, and the second at +15.7 ps and -6.7 ps. The scan-input paths
were the worst, at +15.7 ps in the flow after the second round (run 29: -12.1 ps).
Sign-off's timing check on that layout, run alone, read setup +19.2 ps
(``scan_in[12]`` to tile 2's ``scan_in[2]``) and the same hold miss::

    FAIL  slack        54 of 60 items passed
    fail hold/func/FF: -0.006653 ns (at least 0), u_port_register/data_q[110]$_SDFFE_PN0P_/QN
         to u_port_register/data_q[116]$_SDFFE_PN0P_/SI; 1 of 8128 endpoints miss

The second round's repair had left every endpoint at 9.1 ps of hold or
more by its own estimate, so the miss appeared with that round's routing
and extraction. Commit 30cae7e adds a third round (``7_5_eco``) with the
same margins on the second round's extracted layout. Run 31 was stopped
during the top's sign-off run, and its folder continued at commit 30cae7e:
``make`` redid only the stages whose inputs had changed, which were the
third round and everything after it at the top.

6.2 Second Pass
---------------

The third round found 12 hold endpoints under its margin and no setup
endpoint, and routed 29 nets again. The flow then read +16.4 ps of setup
and +2.4 ps of hold (FF) on the top, the latter on another scan link of the
register block (``merge_count_q[40]`` to ``merge_count_q[57]``, clocked at
269.3 and 334.5 ps). Both sign-off runs passed, and so did every own
check::

    SIGNOFF PASS oit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS oit_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    FLOORPLAN CHECK PASSED
    SCAN FLUSH oit_top PASS: 48 chains, 27057 flops, 852 shift cycles
    GATE BIST PASS: bist and bist_fault on oit_top_8_final with oit_tile_8_final
    RESET X CHECK netlist PASS: every output known at 119 samples in 96 clk_core cycles after release
    SLVT SHARE PASS: at most 32% of the cells
    DESIGN FIGURES PASS
    POWER TARGETS PASS

The tile's sign-off ran with three threads and the top's with nine, side by
side, and the own checks beside them, in place of ``make signoff``'s one
sequence, to save time. The power check read::

    figure                               target  measured   run 19  change %  state
    oit_tile power_mw                      9.46      5.81    10.51     -44.7  met
    oit_top without the 16 SRAMs          84.00     56.02    93.37     -40.0  met
    oit_top, Liberty SRAMs only          111.39     86.42   123.77     -30.2  reference
    SRAMs, Liberty (estimate)                       71.27    71.25      +0.0
    SRAMs, macro_mw (estimate)                      30.40    30.40      +0.0
    oit_top power_mw                               157.69   195.02     -19.1

The table below sets run 31 beside release 1.1.1's run 19. Slack is
sign-off's unless marked.

+--------------------------------+-------------------+-------------------+
| Figure                         | Run 19            | Run 31            |
+================================+===================+===================+
| tile setup at SS               | +18.7 ps          | +20.8 ps          |
+--------------------------------+-------------------+-------------------+
| tile hold                      | +4.2 ps           | +12.3 ps          |
+--------------------------------+-------------------+-------------------+
| top setup at SS                | +5.0 ps           | +18.1 ps          |
+--------------------------------+-------------------+-------------------+
| top hold                       | +2.1 ps           | +2.4 ps           |
+--------------------------------+-------------------+-------------------+
| flat timing, setup and hold    | +6.1 ps, +2.1 ps  | +16.0 ps, +2.4 ps |
+--------------------------------+-------------------+-------------------+
| tile data-pin slew at SS       | 78.6 ps           | 61.3 ps           |
+--------------------------------+-------------------+-------------------+
| tile power                     | 10.51 mW          | 5.81 mW           |
+--------------------------------+-------------------+-------------------+
| top power without the SRAMs    | 93.37 mW          | 56.02 mW          |
+--------------------------------+-------------------+-------------------+
| top power                      | 195.02 mW         | 157.69 mW         |
+--------------------------------+-------------------+-------------------+
| IR drop, tile and top VDD      | 0.29%, 1.37%      | 0.27%, 1.33%      |
+--------------------------------+-------------------+-------------------+
| SLVT share, whole              | 22.6%             | 20.5%             |
+--------------------------------+-------------------+-------------------+
| die area, tile and top (um2)   | 5,142.4, 74,145   | 5,142.4, 74,144.8 |
+--------------------------------+-------------------+-------------------+

The hold target of release 1.2, +5 ps at both levels and in flat timing, is
met in the tile only. Each repair round at the top left every endpoint at 9
ps or more by its own estimate, and a scan link between register-block flops
whose clocks arrive 63 to 69 ps apart at FF then read less after the
round's routing and extraction. A fourth round was not tried; section 7
gives the cause and the change that closed the margin in run 32.

6.3 Release Runs
----------------

``signoff run --release`` ran on each level in a folder of its own, the
tile's as soon as its whole run had passed and the top's after its own::

    SIGNOFF PASS oit_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS oit_top: 31 passed; not applicable: frozen, antenna, rebuilt

The release runs' ``record`` check compared every figure with
``runs/signoff.csv`` as the whole runs had written it (18 of 18 items at the
tile, 19 of 19 at the top). That file is committed after the release
commit, with these records.

6.4 Delayed BIST
----------------

``make gatesim-bist-sdf`` and ``gatesim-bist-sdf-fault`` ran on run 31's
final netlists with their SS delays, beside the release runs, 69 minutes
each::

    GATE BIST SDF PASS: BIST_RESULT 00010000 at 0.943 ns
    GATE BIST SDF PASS: BIST_RESULT 000100ff at 0.943 ns

7 Hold at the Top and the Clean Build (Runs 31 and 32)
======================================================

7.1 Cause
---------

Each repair round after routing buffers the clock pin of any flop above
55 ps of clock slew at SS, then repairs hold to 9 ps on the same timing
graph. The new buffer's input and output wires do not exist until the round
routes them, and the repair times the buffer without them, so the flop's
clock reads early and the hold checks into that flop read too well. Run 31's
three worst hold endpoints after the third round were the three flops that
the round itself had buffered (``merge_count_q[57]``, ``[60]`` and ``[43]`` at
+2.4, +3.4 and +8.9 ps); every other endpoint read +8.1 ps or more. A
session on run 31's second-round layout (``7_4_eco.odb`` and its SPEF) that
inserted the same five buffers read the path into ``merge_count_q[57]`` at
+13.3 ps, with the buffer at 18.9 ps and no wire after it; the routed
layout clocks that flop through it in 29.2 ps and read +2.4 ps. The misses
of run 10 (-8.1 ps) and of run 31's second round (-6.7 ps at
``data_q[116]``) were on flops buffered by their own round as well.

7.2 Change
----------

``flow/common/eco.tcl`` now gives the flops behind each round's new
clock-pin buffers a hold uncertainty of ``ECO_CLOCK_BUFFER_HOLD`` (28 ps: the
constraints' 8 ps and 20 ps for the unrouted wires, above the 10.9 to
15.8 ps that runs 10 and 31 lost) for that round's repair only (commit
7395e8e). The setting lives in the round's session, and no mode's SDC or
view carries it.

The third round was run again with the change on run 31's second-round
layout, in a scratch folder at four threads. It inserted 20 hold buffers in
place of 12 and routed 43 nets again. On its extracted layout, read with
the constraints' own uncertainty, hold between registers is +8.2 ps at FF
(``pix_data[29]`` to ``pix_data[19]``, a flop that the first round had
buffered), and the three flops of the change read +21.8 ps or more; setup
is +16.2 ps at SS.

The round's own report after routing is still written in the session that
holds those flops to 28 ps, so it reads them 20 ps lower than sign-off does
(+1.8 ps at ``merge_count_q[57]`` in the scratch run). This affects the
stage's report only, not its database.

7.3 Clean Build (Run 32)
------------------------

Run 32 is a ``make signoff`` of commit 7395e8e in a new folder with an
empty ``build/`` and the lock beside it, on twelve threads, with
``SIGNOFF_FLAGS=--record``, in one sequence from synthesis to the own
checks. Its stages up to the top's detailed routing read the same as run
31's (the tile's round buffered no clock pin, and the top's routed layout
read -40.2 ps of setup and -12.8 ps of hold with the port margins, as in
run 31). The flow's hold at FF after each top round, read with the
constraints' uncertainty in the next round's session:

+---------------+---------+---------+------------------------------------------------+
| After         | Run 31  | Run 32  | Worst endpoint in run 32                       |
+===============+=========+=========+================================================+
| first round   | -9.2    | +6.1    |                                                |
+---------------+---------+---------+------------------------------------------------+
| second round  | -6.7    | -7.6    | ``g_lane[4]`` append ``head_read_address[1]``  |
+---------------+---------+---------+------------------------------------------------+
| third round   | +2.4    | +8.6    | ``g_lane[4]`` append ``head_read_address[3]``  |
+---------------+---------+---------+------------------------------------------------+

The second round's miss is of another kind. Its slew repair put a buffer
(``wire9121``) on the output net of ``u_port_register/data_q[251]``, which
had driven 40.7 fF at 130.8 ps of slew (FF), and moved two of the net's
five loads behind it. The round's hold repair then read every endpoint at
+9.3 ps or more. Routed, the net carries 13.4 fF, and the path through it to
lane 4's append controller is 26 ps faster (-7.6 ps). The likely cause is
the one of section 7.1: a net whose pins a round changes keeps the
parasitics of its old wiring until the round routes it (the leaf net there
read 44.1 fF after the change, against 46.8 fF before). The third round
repaired the path with the routed wires. No guard for this case was added,
and it remains a weakness of the repair rounds.

7.4 Verdicts
------------

Both whole sign-off runs passed, and every own check after them, the power
check included (``make signoff`` ended with exit status 0 after 16,616 s)::

    SIGNOFF PASS oit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS oit_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    FLOORPLAN CHECK PASSED
    SCAN FLUSH oit_top PASS: 48 chains, 27057 flops, 852 shift cycles
    GATE BIST PASS: bist and bist_fault on oit_top_8_final with oit_tile_8_final
    RESET X CHECK netlist PASS: every output known at 119 samples in 96 clk_core cycles after release
    FLAT TIMING PASS
    SLVT SHARE PASS: at most 32% of the cells
    DESIGN FIGURES PASS
    POWER TARGETS PASS

Sign-off's hold at the top is +8.6 ps at FF in every mode
(``u_port_register/data_q[126]`` to lane 4's append ``head_read_address[3]``),
and flat timing reads the same path. Setup at the top is +13.0 ps at SS
(tile 7's ``scan_out[1]`` to the port ``scan_out[36]``) and +21.1 ps inside
(``scan_in[12]`` to tile 2's ``scan_in[2]``). The tile's figures equal run
31's. The power check read::

    figure                               target  measured   run 19  change %  state
    oit_tile power_mw                      9.46      5.81    10.51     -44.7  met
    oit_top without the 16 SRAMs          84.00     56.01    93.37     -40.0  met
    oit_top, Liberty SRAMs only          111.39     86.41   123.77     -30.2  reference
    SRAMs, Liberty (estimate)                       71.27    71.25      +0.0
    SRAMs, macro_mw (estimate)                      30.40    30.40      +0.0
    oit_top power_mw                               157.69   195.02     -19.1

+--------------------------------+-------------------+-------------------+-------------------+
| Figure                         | Run 19            | Run 31            | Run 32            |
+================================+===================+===================+===================+
| tile setup at SS               | +18.7 ps          | +20.8 ps          | +20.8 ps          |
+--------------------------------+-------------------+-------------------+-------------------+
| tile hold                      | +4.2 ps           | +12.3 ps          | +12.3 ps          |
+--------------------------------+-------------------+-------------------+-------------------+
| top setup at SS                | +5.0 ps           | +18.1 ps          | +13.0 ps          |
+--------------------------------+-------------------+-------------------+-------------------+
| top hold                       | +2.1 ps           | +2.4 ps           | +8.6 ps           |
+--------------------------------+-------------------+-------------------+-------------------+
| flat timing, setup and hold    | +6.1 ps, +2.1 ps  | +16.0 ps, +2.4 ps | +13.8 ps, +8.6 ps |
+--------------------------------+-------------------+-------------------+-------------------+
| tile data-pin slew at SS       | 78.6 ps           | 61.3 ps           | 61.3 ps           |
+--------------------------------+-------------------+-------------------+-------------------+
| tile power                     | 10.51 mW          | 5.81 mW           | 5.81 mW           |
+--------------------------------+-------------------+-------------------+-------------------+
| top power without the SRAMs    | 93.37 mW          | 56.02 mW          | 56.01 mW          |
+--------------------------------+-------------------+-------------------+-------------------+
| top power                      | 195.02 mW         | 157.69 mW         | 157.69 mW         |
+--------------------------------+-------------------+-------------------+-------------------+
| IR drop, tile and top VDD      | 0.29%, 1.37%      | 0.27%, 1.33%      | 0.27%, 1.33%      |
+--------------------------------+-------------------+-------------------+-------------------+
| SLVT share, whole              | 22.6%             | 20.5%             | 20.5%             |
+--------------------------------+-------------------+-------------------+-------------------+
| die area, tile and top (um2)   | 5,142.4, 74,145   | 5,142.4, 74,144.8 | 5,142.4, 74,144.8 |
+--------------------------------+-------------------+-------------------+-------------------+

A scratch query of run 32's final databases counted the spare cells against
the other standard cells, taps, fill and decap aside: 442 of 26,105 in the
tile (1.69%) and 471 of 25,421 at the top (1.85%). At the spare stage the
shares were 1.96% and 2.11%; the tree and the repairs add the rest.

7.5 Release Runs
----------------

``signoff run --release`` ran on each level in a folder of its own, the
tile's as soon as its whole run had passed and the top's after its own,
beside the own checks::

    SIGNOFF PASS oit_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS oit_top: 31 passed; not applicable: frozen, antenna, rebuilt

The release runs' ``record`` check compared every figure with
``runs/signoff.csv`` as the whole runs had written it (18 of 18 items at the
tile, 19 of 19 at the top); that file is committed after the release commit,
with these records. The tile's release run took 31 minutes on three threads
and the top's 54 minutes on six.

The delayed BIST runs of section 6.4 were not repeated on run 32's
netlists.
