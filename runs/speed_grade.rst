..
   ============================================================================
   speed_grade.rst
   Release 1.3 at 870 ps, measurements and fixes
   ============================================================================

=====================================
Run Record: 1.15 GHz Speed Grade
=====================================

Release 1.3 closes the release 1.2 design at an 870 ps core clock (1.15 GHz)
in the func and bist modes at both levels. This record starts from the design
as release 1.2 left it, built at 870 ps before any fix, and then follows each
fix with the run that judged it. Slack is the flow's own at SS with 5% OCV and
28 ps setup uncertainty, and hold is at FF, unless a line names sign-off.

1 The Design at 870 ps
======================

1.1 Runs
--------

Run 33 built both levels at 870 ps with release 1.2's flow, from commits
3bbce1b and 8a3fe71, which set the period in one place and change nothing
else in the flow. The tile ran from synthesis to global route and then to
detailed route. The top ran from synthesis to global route with run 32's tile
views, since the views carry no period, and its global-route database was
then routed in detail in a copy of the folder. Every figure in this section
uses the functional SDC of those commits, so the scan links are still timed
in func (section 2).

The table below gives each stage's figures as the stage's own report prints
them: the tree and global-route stages report before their repair and after
it.

+--------------------------------------+-------------+-------------+-------------+-------------+
| Stage (run 33)                       | Tile setup  | Tile hold   | Top setup   | Top hold    |
+======================================+=============+=============+=============+=============+
| placement, after repair              | +0.8        | +2.8 (1)    | -33.7       | -2.5 (1)    |
+--------------------------------------+-------------+-------------+-------------+-------------+
| clock tree, before repair            | -27.9       | -16.8       | -83.0       | -43.1       |
+--------------------------------------+-------------+-------------+-------------+-------------+
| clock tree, after repair             | +1.4        | +11.1       | -36.2       | +12.2       |
+--------------------------------------+-------------+-------------+-------------+-------------+
| global route, before repair          | -30.1       | +5.9        | -0.3        | -2.9        |
+--------------------------------------+-------------+-------------+-------------+-------------+
| global route, after repair           | -0.0        | +16.0       | +7.1        | +11.5       |
+--------------------------------------+-------------+-------------+-------------+-------------+

(1) With ideal clocks, before the tree.

At placement the tile met 870 ps with every endpoint at +0.8 ps or more, and
23.1% of its cells were SLVT (20.2% after global route). The top failed only
on scan links (8 endpoints, the worst two below -30 ps). After global route
and its repair, both levels met setup and hold by the estimate.

1.2 Limiters
------------

The worst endpoint of each group of paths after global route is listed below,
timed by a session of its own on each database with the same SDC and without
the flow's port margins. Groups are named by the unit of the start and end
point.

+------------------------------------------------+----------+------------------------------------------------+
| Group (run 33, global route)                   | Setup    | Worst endpoint                                 |
+================================================+==========+================================================+
| tile: insertion with the last-entry merge      | -0.0     | ``u_insert/work_color[370]``                   |
+------------------------------------------------+----------+------------------------------------------------+
| tile: blend to pixel FIFO                      | +0.9     | ``u_fifo/out_data[17]``                        |
+------------------------------------------------+----------+------------------------------------------------+
| tile: blend loop                               | +4.6     | ``u_blend/transmit[4]``                        |
+------------------------------------------------+----------+------------------------------------------------+
| tile: ``out_ready`` to the pixel FIFO          | +30.7    | ``u_fifo/store[44]``                           |
+------------------------------------------------+----------+------------------------------------------------+
| tile: walker tokens in                         | +35.3    | ``token_color[4]``                             |
+------------------------------------------------+----------+------------------------------------------------+
| top: tile scan output to port                  | +7.1     | ``scan_out[39]``                               |
+------------------------------------------------+----------+------------------------------------------------+
| top: fragment port to port register            | +20.6    | ``u_port_register/data_q[11]``                 |
+------------------------------------------------+----------+------------------------------------------------+
| top: port register to itself                   | +23.4    | ``u_port_register/data_q[60]``                 |
+------------------------------------------------+----------+------------------------------------------------+
| top: scan input to tile                        | +24.9    | ``g_lane[3].u_tile/scan_in[2]``                |
+------------------------------------------------+----------+------------------------------------------------+
| top: port register to ``frag_ready``           | +30.7    | ``frag_ready``                                 |
+------------------------------------------------+----------+------------------------------------------------+
| top: port register to append                   | +38.9    | lane 2 ``u_append/a1_color_q[28]``             |
+------------------------------------------------+----------+------------------------------------------------+
| top: tile to tile (``out_valid`` to            | +39.4    | ``g_lane[4].u_tile/out_ready``                 |
| ``out_ready`` through the arbiter)             |          |                                                |
+------------------------------------------------+----------+------------------------------------------------+
| top: ``pix_ready`` to the pixel arbiter        | +44.9    | ``u_pixel_arbiter/pix_data[23]``               |
+------------------------------------------------+----------+------------------------------------------------+

The head table's read-modify-write with forwarding and the walker's
next-pointer read through the node bank kept more than 60 ps at global route,
so they are not limiters at 870 ps. At placement the top's scan links were
its only failing paths: eight endpoints, from -33.7 ps (tile 7's
``scan_out[3]`` to ``scan_out[38]``) to -9.5 ps (``scan_in[15]`` into tile 3).
Hold at FF after global route was +16.0 ps in the tile and +14.0 ps at the
top, at scan links inside units.

1.3 Fixes Chosen
----------------

The flow's own repair closed every group but the scan links at 870 ps, with
SLVT on the critical cones by its Vt swap (23.1% of the tile's cells at
placement, against 20.6% in release 1.2) and sizing. The table below lists
each measure that the plan named, what run 33 showed it could gain, and
whether it was built.

+----------------------------+----------------------------------------------+--------------------------------+
| Measure                    | Estimate from run 33                         | Built                          |
+============================+==============================================+================================+
| scan links (section 2)     | the summed slack of a chain's two links      | yes, setup timed in shift only |
|                            | moves only with the period: about -38.9 ps   |                                |
|                            | at sign-off                                  |                                |
+----------------------------+----------------------------------------------+--------------------------------+
| clock tree (section 3)     | removes the repair rounds' clock-pin buffers | yes, far sinks buffered in the |
|                            | and their hold risk, no setup gain           | tree                           |
+----------------------------+----------------------------------------------+--------------------------------+
| routing estimate           | repair before routing aims at the slack that | yes, fitted wire values        |
| (section 4)                | the routed layout reads                      |                                |
+----------------------------+----------------------------------------------+--------------------------------+
| SLVT on critical cones,    | none needed beyond the repair's own: every   | no                             |
| sizing                     | group met at global route                    |                                |
+----------------------------+----------------------------------------------+--------------------------------+
| useful skew, placement     | none needed                                  | no                             |
| bounds                     |                                              |                                |
+----------------------------+----------------------------------------------+--------------------------------+
| tile port budgets          | the token and pixel ports kept 35 ps and     | no, shares unchanged           |
|                            | more at global route, ``out_ready`` 30.7 ps  | (*Feijoa-OIT                   |
|                            |                                              | Specification*, section 9.2)   |
+----------------------------+----------------------------------------------+--------------------------------+

2 Scan Links
============

A chain's scan input and scan output links at the top share the outside
budgets of 50%, and the top's clock arrival enters them with opposite signs,
so their summed slack does not depend on the clock tree. At sign-off it was
+34.1 ps at 943 ps (+21.1 and +13.0, run 32) and about -38.9 ps at 870 ps.
In run 32 the out-link of tile 7 spent 413.5 ps inside the tile's view from
its clock pin to ``scan_out[1]`` and 249 ps in four buffers up the spine,
already of the strongest sizes. A pipeline flop per chain at the foot of the
spine would lengthen every chain and change the RTL after the freeze.

The links carry data only while ``scan_en`` is high, in the shift mode, which
times them at 10 ns. In func and bist ``scan_en`` is held low by case
analysis, every scan flop takes its D input, and the scan outputs carry
nothing that is used. The top's functional SDC therefore keeps the budgets and
hold checks of the ``clk_core`` scan ports and gives their setup two cycles
(``set_multicycle_path 2 -setup``, with the hold check at the same edge as
before). The ``clk_reg`` chain keeps its single cycle. Run 35 was built with
``set_false_path -setup`` on the same ports instead, and its top failed
sign-off's crossing check: with no setup against ``clk_core``, each scan
input was taken as asynchronous, and the 40 links into the tiles were
reported as unlisted crossings in func and bist.
``make check-scan-links`` shows on the final layouts that every scan input
reaches only SI pins whose SE is ``scan_en``, or a tile's scan input, that
every tile takes ``scan_en`` on its own ``scan_en`` pin, and that every scan
output is driven only by a scan flop or a tile's scan output. On run 32's
final layouts it passed at both levels (5 and 48 scan inputs), and with one
flop's D pin moved onto the buffered ``scan_in[0]`` of the tile it failed
(fault ``scan_in_to_data``).

3 Clock Tree
============

Release 1.2's tree missed the flow's 55 ps clock-pin slew at SS on the routed
top, and its repair rounds after routing buffered 14 flop clock pins (6, 4
and 4 in run 32). Every one sat at the end of a register leaf that the tree
builder had stretched along the spine and the port band: the leaves
``clknet_leaf_40_clk_core_regs`` (15 sinks, 126 um across) and
``clknet_leaf_1_clk_core_regs`` (17 sinks, 105 um) gave 52 to 69 ps when
routed. The builder's clusters keep their sink count but not their diameter
there: with a cluster diameter of 24 um its leaves still spanned 110 um.
Smaller clusters (8 sinks) or a diameter of 10 um moved the worst pin from
84.9 ps to 69.0 and 131.0 ps at the tree stage of run 33, without removing
the outliers.

The tree stage now moves every flop that the built tree leaves over 45 ps
(``CTS_SINK_SLEW``) by the placement estimate onto a new buffer beside it,
driven from the leaf buffer's own input, in groups no wider than the cluster
diameter, and searches again on the new tree, up to three times. Runs 34 and
35 put a buffer in series beside each such flop instead, which cost the port
registers among them their clock window at sign-off (section 5.3). The pins are picked
before each edit, because an edited net reads without its wires until the
next estimate. On run 33's top the series form buffered the same 14 flops
in three passes (``tile_rst_n_q[0]`` at 84.4 ps first) and left the largest
register clock-pin slew under 45 ps, with the SRAMs' read clocks at 49.1 ps.
On run 35's placement the grouped form moved 17 flops onto 4 new buffers and
left the largest clock-pin slew at 48.9 ps (an SRAM read clock). The new
buffers are routed and extracted with the rest of the tree, so the repair
after routing finds nothing to buffer.

4 Routing Estimate
==================

The wire values of the estimates at placement, clock tree and global route
are now fitted per level to the extraction of run 32 (*Run Record: Wire RC
Calibration*). The platform's values read short M2 nets about 60% high and
the top's long M7 nets 25% low, and its clock setting used M5 alone. The
fitted values are in ``flow/common/wire_rc.tcl``, which
``scripts/rc_calibration.py`` writes, and every stage sources them.

The table below compares the worst slack of each global-route database, by
its own estimate, with that of its routed and extracted layout. Both sides
are timed by a session of their own with the same SDC and without the
flow's port margins. Run 33 used the platform's values, run 34 the fitted
ones.

+----------------------------+----------------+----------------+----------------+----------------+
| Level and run              | Setup, global  | Setup, routed  | Hold, global   | Hold, routed   |
|                            | route (SS)     | (SS)           | route (FF)     | (FF)           |
+============================+================+================+================+================+
| tile, run 32 (943 ps) (1)  | +3.0           | +20.7          | +16.0          | +12.1          |
+----------------------------+----------------+----------------+----------------+----------------+
| tile, run 33               | -0.0           | +10.9          | +16.0          | +12.3          |
+----------------------------+----------------+----------------+----------------+----------------+
| tile, run 34               | +2.6           | +7.4           | +15.2          | +9.6           |
+----------------------------+----------------+----------------+----------------+----------------+
| top, run 32 (943 ps) (1)   | +23.2          | -40.2          | +14.0          | -4.8           |
+----------------------------+----------------+----------------+----------------+----------------+
| top, run 33                | +7.1           | -2.4           | +14.0          | -0.8           |
+----------------------------+----------------+----------------+----------------+----------------+
| top, run 34                | +20.2          | -52.3          | +14.0          | +5.9           |
+----------------------------+----------------+----------------+----------------+----------------+

(1) Release 1.2 at 943 ps with the platform's values, from the calibration
record, which times both sides with the detailed-route stage's constraints.

Run 33's top already read within 15 ps at 870 ps (9.5 ps of setup and
14.8 ps of hold lost to routing), where run 32 lost 63.4 ps of setup at
943 ps by the calibration record's timing. The worst setup paths differ
between the two runs (run 32's was a port register path into an append
controller, run 33's a fragment input), and the cause of the smaller loss was
not traced.

With the fitted values the tile read within 5 ps of setup and 6 ps of hold,
but run 34's top lost 72.5 ps of setup. Its worst routed path runs from
``u_control/append`` through the port register's logic to lane 3's append
controller, and 48.6 ps of the loss sit in one stage: the NAND2 behind
``place4649``, a BUFx10 that drives 109 loads (88 fF), read 70.1 ps by the
estimate and 118.7 ps extracted, as the wire to that far load. The clock
arrivals moved by 25.6 ps at the launch flop and 32.3 ps at the capture flop,
6.7 ps against the path. Every build of the top has about 170 nets with 40
loads or more, mostly the lanes' enable trees in the append controllers (run
33 had 122 on the largest), and where one becomes critical the estimate
misses its far loads. Run 33's worst paths did not run through such a net.

A scratch run from run 34's placement then limited every net to 32 loads in
the repairs of the tree and global-route stages. Global route read +20.8 ps
and +13.4 ps as before, and the routed layout -44.0 ps and +4.1 ps, so it
still lost 64.8 ps of setup, and the limit was not kept. Its worst routed
path, again from ``u_control/append`` into lane 7's append controller, loses
most of it on one long net of fanout one: ``g_lane[7].u_lane/u_append/net4511``
runs 138.5 um on M5 by its guides from a BUFx5 at the port register to the
append controller, and the stage behind it read 24.7 fF and 81.8 ps by the
estimate against 33.5 fF and 142.5 ps extracted. Long nets up the spine
read 1.4 times the capacitance that the fitted M5 value gives them there,
while the fit matches M5 on average over the level (*Run Record: Wire RC
Calibration*, section 3). The top's gap between global route and the routed
layout therefore stays open at about 65 to 73 ps of setup, and the repair
rounds after routing close it. The layer that the detailed router used for
that net was not read out.

5 Run 35, the Release Candidate
===============================

Run 35 is a clean ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` of
commit 06f8d15 in a new folder, with an empty ``build/`` and the lock beside
it. Its tile equals run 34's stage for stage (the global-route databases are
byte-equal). Run 34, which differed only in the floorplan check's chain
tracing, was stopped in its top's first repair round, since run 35 builds
the same top.

5.1 Tile
--------

The tile's one repair round after routing found five setup endpoints below
its 15 ps margin and no hold miss, buffered no clock pin (the round's log has
no ``behind clkbuf_`` line) and routed 10 nets again. The final tile reads
+13.9 ps of setup and +11.3 ps of hold by the flow, with its largest
clock-pin slew 33.0 ps at SS.

+-----------------------------+-------------+-------------+------------------+
| Stage (run 35, tile)        | Setup (SS)  | Hold (FF)   | Clock-pin slew   |
+=============================+=============+=============+==================+
| clock tree, after repair    | +1.6        | +12.4       | 39.0             |
+-----------------------------+-------------+-------------+------------------+
| global route, after repair  | -0.4        | +15.2       | 35.7             |
+-----------------------------+-------------+-------------+------------------+
| detailed route, extracted   | +7.4        | +9.6        | 34.2             |
+-----------------------------+-------------+-------------+------------------+
| repair round, final         | +13.9       | +11.3       | 33.0             |
+-----------------------------+-------------+-------------+------------------+

A scratch sign-off of the same tile (run 34's, all checks, without
``--record``) passed every check at 870 ps but two: ``record``, whose
figures were still release 1.2's (period, power and the resolve window), and
``faults``, where the floorplan check failed on the clean copy of fault
``pin_off_edge``. That check followed the last flop of chain 4 into a
functional buffer that the flop also drives, and reported a whole chain as
broken. It now searches every buffer tree below a flop for the next SI pin or
the port (commit 06f8d15), and still fails when the port buffer's input is
cut. The scratch run read +12.7 ps of setup and +10.8 ps of hold, the period
goal passed at 0.870 ns, and the tile drew 6.28 mW in the virus window.

5.2 Top
-------

The top's stages before routing read as in run 34, since both build the same
top from the same tile: +18.1 ps of setup and +11.9 ps of hold after the
tree's repair, with 17 far sinks buffered in the tree, and +20.2 ps and
+13.4 ps after global route. The routed and extracted layout read -52.3 ps of
setup and +5.9 ps of hold, with its largest clock-pin slew 49.5 ps at SS.

The first repair round after routing found 70 setup endpoints below its
15 ps margin and 51 hold endpoints below its 9 ps, buffered no clock pin (no
``behind clkbuf_`` line in its log), routed 253 nets again and left the
extracted layout at +15.3 ps of setup and +8.8 ps of hold by its own report,
which holds the input ports to 8 ps more hold. One round was enough to close
the routing loss.

+-----------------------------+-------------+-------------+------------------+
| Stage (run 35, top)         | Setup (SS)  | Hold (FF)   | Clock-pin slew   |
+=============================+=============+=============+==================+
| clock tree, after repair    | +18.1       | +11.9       | 48.5             |
+-----------------------------+-------------+-------------+------------------+
| global route, after repair  | +20.2       | +13.4       | 51.3             |
+-----------------------------+-------------+-------------+------------------+
| detailed route, extracted   | -52.3       | +5.9        | 49.5             |
+-----------------------------+-------------+-------------+------------------+
| first repair round          | +15.3       | +8.8        | 49.1             |
+-----------------------------+-------------+-------------+------------------+
| second repair round         | +13.9       | +9.9        | 49.1             |
+-----------------------------+-------------+-------------+------------------+
| third repair round, final   | +16.3       | +10.4       | 49.1             |
+-----------------------------+-------------+-------------+------------------+

The second round found no setup endpoint below its margin and two hold
endpoints below 9 ps, and routed 16 nets again. The third found four setup
endpoints below 15 ps and no hold endpoint, and routed 4 nets again. None of
the three rounds buffered a clock pin. Since the first round closes the
routing loss, the second and third only hold the margins of the first.

The rounds keep their fallback for a flop over 55 ps of clock slew after
routing, with 28 ps of hold uncertainty on the flops behind such a buffer in
that round's repair (*Run Record: Release 1.2, Power Recovery*, section 7).
In run 35 it found nothing to cover. It stays, because a tree that misses the
limit on some later build would otherwise cost hold at sign-off, and its
log line shows at once that the tree missed.

5.3 Sign-off of Run 35
----------------------

The tile passed: SIGNOFF PASS ``oit_tile`` with 28 checks, at 870 ps, with the
period goal met. The lines below are from run 35's sign-off log.

::

    PASS  slack        30 of 30 items passed, 42 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       4 of 4 items passed, 43 s
    SIGNOFF PASS oit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

+-------------------------------+----------------------+----------------------+
| Tile figure (sign-off)        | Run 35 (870 ps)      | Run 32 (943 ps)      |
+===============================+======================+======================+
| setup slack                   | +12.7 ps             | +20.8 ps             |
+-------------------------------+----------------------+----------------------+
| hold slack (FF)               | +10.8 ps             | +12.3 ps             |
+-------------------------------+----------------------+----------------------+
| virus-window power            | 6.28 mW over 251 ns  | 5.81 mW over 271 ns  |
+-------------------------------+----------------------+----------------------+
| energy per resolved tile      | 1.576 nJ (+0.1%)     | 1.575 nJ             |
+-------------------------------+----------------------+----------------------+
| static IR drop                | 0.24%                | 0.27%                |
+-------------------------------+----------------------+----------------------+
| cell area                     | 3,403.3 um2          | 3,367.4 um2          |
+-------------------------------+----------------------+----------------------+

The top ended in SIGNOFF FAIL with 27 checks passed and three failed. Slack
passed in every mode (+9.6 ps of setup, +9.5 ps of hold at FF), and so did the
period goal, sdc, constrained, exceptions, electrical, power, IR (1.42%),
DRC, LVS, routing, gatesim and bench. The whole top drew 168.09 mW over the
251 ns window. Without its SRAMs that is 60.64 mW and 15.22 nJ, 0.3% over
release 1.2's 15.18 nJ (by hand, since the own power check judges only a
passing or open run; the SRAM figures are estimates). The failures:

::

    FAIL  crossings    8 of 10 items passed, 77 s
            fail unlisted/func: 40 crossings with no [[crossing]] entry: scan_in[39] (asynchronous) to g_lane[7].u_tile.scan_in[4] (clk_core). ...
    FAIL  clocks       20 of 24 items passed, 309 s
            fail port_skew/func/SS/clk_core: 0.069772 ns (at most 0.0435), u_core_reset_sync/stage_q[1]$_DFF_PN0_/CLK at 0.5534, mean 0.4836; 11 of 355 port registers over

The crossings failed because the false path of section 2 left each scan
input untimed. With the two-cycle exception of commit e7fa60c, a scratch
sign-off of run 35's layout passed the crossing check (10 of 10). The port
registers' clock arrival missed its 5% window (43.5 ps at 870 ps) by 26.3 ps:
11 of the 355 port registers sat behind the tree's buffers for far sinks,
each a stage in series. Commit e7fa60c moves those flops to a new buffer
driven from their leaf buffer's input instead (section 3). On run 35's
placement the tree stage then put them at most 32 ps after the mean of all
registers, where the series buffers had put them 76 ps after it. That
change has not yet been through a routed sign-off.

The third failure is ``faults``. Three faults (``flop_without_reset``,
``node_bank_bit_tied``, ``scan_link_broken``) failed their clean runs,
because the gate-level simulations had no model of
``DFFASRHQNx1_ASAP7_75t_SL``, an SLVT reset-synchronizer flop that the
repair's Vt swap placed in the top. The project's zero-delay models of the
sequential cells now include it (``tb/gate/asap7_sequential_cells.sv``), and
with them ``make gatesim-scan-top`` on run 35's final netlists passed
(``SCAN FLUSH oit_top PASS: 48 chains, 27057 flops, 852 shift cycles``).

Run 35's own checks ended in the same sequence. Flat timing passed in every
mode and corner (setup +13.9 ps in func and bist at SS, hold +10.4 ps at FF),
the SLVT share was 20.2% of the whole design, and the design figures passed.
The gate-level scan, BIST and reset runs of the top failed to build for the
missing flop model above, and the power check refused the top's report,
since it judges only passing or open runs.

The delayed BIST (``make gatesim-bist-sdf`` and ``gatesim-bist-sdf-fault``)
ran on run 35's final netlists with SS delays at 870 ps, with the flop model
added, about 50 minutes each::

    GATE BIST SDF PASS: BIST_RESULT 00010000 at 0.870 ns
    stuck bit 63 at 0 in word 0 of the node_bank of lane -1
    GATE BIST SDF PASS: BIST_RESULT 000100ff at 0.870 ns

5.4 Run 36, the Grouped Far-Sink Buffers
----------------------------------------

Run 36 is a trial of commit e7fa60c's top, started from run 35's tile and
synthesis in a folder of its own and built from
the floorplan on. It is not a clean build. Its tree stage moved 17 far flops
onto 4 new buffers, and its routed and extracted layout read -18.7 ps of
setup and +8.3 ps of hold before any repair round, with the largest
clock-pin slew 48.7 ps. The table compares the clock arrival at SS on the
routed layouts of runs 35 and 36, from a session of their own with the flow's
constraints, as the latest flop of each group after the mean of all 3,229
register clock pins of the top.

+-----------------------------------+----------------+----------------+
| Flops (routed, SS)                | Run 35         | Run 36         |
+===================================+================+================+
| ``u_core_reset_sync``             | +91.5 ps       | +35.2 ps       |
+-----------------------------------+----------------+----------------+
| ``u_registers/u_request_sync``    | +90.8 ps       | +34.8 ps       |
+-----------------------------------+----------------+----------------+
| ``u_port_register/data_q``        | +90.7 ps       | +44.1 ps       |
+-----------------------------------+----------------+----------------+
| ``u_pixel_arbiter/pix_data``      | +87.1 ps       | +53.0 ps       |
+-----------------------------------+----------------+----------------+
| ``u_registers/merge_count_q``     | +87.9 ps       | +45.2 ps       |
+-----------------------------------+----------------+----------------+

Sign-off measures the window around the mean of the port registers alone.
A scratch query of the flow's constraints at SS took as port registers the
core-clock flops that reach or are reached from a port other than the
clocks, ``rst_reg_n``, ``test_mode`` and ``scan_en``. On run 35's final
layout it found 369 such flops (sign-off: 355) and the latest 67.8 ps after
their mean (sign-off: 69.8 ps). On run 36's routed layout, before any repair
round, the same query read the earliest 36.6 ps before the mean and the
latest 23.1 ps after it, inside the 43.5 ps window. The query is a
scratch estimate, not sign-off's check. Run 36's repair rounds were stopped
by the end of the session that started them, and it was not signed off;
run 37, a clean build of the same flow, is the release candidate.

6 Run 37, Release 1.3
=====================

Run 37 is a clean ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` of
commit 85f584f in a new folder, with an empty ``build/`` and the lock beside
it. Its flow differs from run 35's in the clock tree's far-sink buffers and
the top's scan-link exceptions (sections 2 and 3), and its sign-off models
include the SLVT flop of section 5.3.

6.1 Flow
--------

The tile's stages read exactly as in run 35 (section 5.1): no far sink was
left for a buffer of its own, the one repair round after routing buffered no
clock pin and found five setup endpoints below its margin, and the final tile
reads +13.9 ps of setup and +11.3 ps of hold by the flow.

The top's tree stage moved its far flops onto 4 buffers. Routing cost the top
71.0 ps of setup against global route, as in runs 34 and 35 (section 4), and
the first repair round closed it. The table gives the flow's own figures at
each stage, after that stage's repair.

+-----------------------------+-------------+-------------+------------------+
| Stage (run 37, top)         | Setup (SS)  | Hold (FF)   | Clock-pin slew   |
+=============================+=============+=============+==================+
| clock tree                  | +6.2        | +10.8       | 48.5             |
+-----------------------------+-------------+-------------+------------------+
| global route                | +21.2       | +13.8       | 51.0             |
+-----------------------------+-------------+-------------+------------------+
| detailed route, extracted   | -49.8       | +8.8        | 48.7             |
+-----------------------------+-------------+-------------+------------------+
| first repair round          | +7.8        | +9.2        | 48.7             |
+-----------------------------+-------------+-------------+------------------+
| second repair round         | +13.1       | +9.2        | 48.7             |
+-----------------------------+-------------+-------------+------------------+
| third repair round, final   | +12.1       | +8.1        | 48.7             |
+-----------------------------+-------------+-------------+------------------+

The largest clock-pin slew is at a head table's read clock, an SRAM pin. The
three rounds found 189, 54 and 7 setup endpoints below their 15 ps margin and
1, 1 and 0 hold endpoints below 9 ps, and routed 163, 21 and 9 nets again.
None buffered a clock pin: no round's log has a ``behind clkbuf_`` line.

The scratch query of section 5.4 read the port registers of the top after
the first round between 31.2 ps before and 23.8 ps after their mean, with
none outside the 43.5 ps window.

6.2 Correlation
---------------

The table compares each level's routed and extracted layout, before any
repair round, with its global route after repair, both by the flow at the
same corners.

+-------------+-------------------+-------------------+-----------------+
| Level       | Setup (SS), groute| Setup, routed     | Hold (FF),      |
|             | to routed         | against groute    | groute to routed|
+=============+===================+===================+=================+
| ``oit_tile``| -0.4 to +7.4 ps   | +7.8 ps           | +15.2 to +9.6,  |
|             |                   |                   | -5.6 ps         |
+-------------+-------------------+-------------------+-----------------+
| ``oit_top`` | +21.2 to -49.8 ps | -71.0 ps          | +13.8 to +8.8,  |
|             |                   |                   | -5.0 ps         |
+-------------+-------------------+-------------------+-----------------+

The tile meets the 15 ps agreement. The top misses it for setup, for the
cause of section 4, and needs one repair round to close it. Its second and
third rounds hold the margins of the first.

6.3 Sign-off of Run 37
----------------------

The tile passed, and ``signoff run --release`` then passed it too (29
checks). Its figures equal run 35's (section 5.3).

::

    SIGNOFF PASS oit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS oit_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

The top failed one check, ``electrical``. The port registers' clock window,
the crossings and the faults, which failed in run 35, passed.

::

    FAIL  electrical   10 of 19 items passed, 65 s
            fail slew/func/SS: 12 pins over; worst u_port_register/_3400_/A2 0.3279 ns (at most 0.32), ...
            fail slew/func/FF: 16 pins over; worst u_port_register/_3400_/A2 0.3348 ns (at most 0.32), ...
    PASS  clocks       24 of 24 items passed, 316 s
    PASS  crossings    10 of 10 items passed, 69 s
    PASS  faults       11 of 11 items passed, 663 s
    SIGNOFF FAIL oit_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record

+-------------------------------+----------------------+----------------------+
| Top figure (sign-off)         | Run 37               | Run 35               |
+===============================+======================+======================+
| setup slack (SS)              | +6.6 ps              | +9.6 ps              |
+-------------------------------+----------------------+----------------------+
| hold slack (FF)               | +7.3 ps              | +9.5 ps              |
+-------------------------------+----------------------+----------------------+
| port registers' clock window  | 34.8 ps              | 69.8 ps              |
+-------------------------------+----------------------+----------------------+
| energy without the SRAMs      | 15.22 nJ (+0.2%)     | 15.22 nJ (+0.3%)     |
+-------------------------------+----------------------+----------------------+
| static IR drop                | 1.42%                | 1.42%                |
+-------------------------------+----------------------+----------------------+
| cell area                     | 3,424.2 um2          | 3,427.6 um2          |
+-------------------------------+----------------------+----------------------+

Every pin over the limit is an A2 input of the register port's read
multiplexer, on one net of 60 loads driven by a ``BUFx6f`` that placement
inserted. The flow read 312.7 ps at that pin on the final layout, sign-off
327.9 ps at SS and 334.8 ps at FF, against Liberty's 320 ps. The repair
rounds after routing ran ``repair_design`` without a margin, so a net within
5% of the limit by the flow's extraction was left as it was. They now repair
slew to 10% under the limit (commit 963c897). The tile's worst routed slew at
sign-off is 209.5 ps, so the margin leaves it unchanged.

The worst paths of run 37 by sign-off, in func, are given below. At the top
the worst setup paths carry the synchronized core reset from
``u_core_reset_sync`` to lane 7's walker at the far end of the spine.

+-----------+---------------+-------------------------------------+--------------------------------------------+----------+
| Level     | Check         | Start                               | End                                        | Slack    |
+===========+===============+=====================================+============================================+==========+
| tile      | setup, SS     | ``u_insert/work_color[365]``        | ``u_insert/work_color[361]``               | +12.7 ps |
+-----------+---------------+-------------------------------------+--------------------------------------------+----------+
| tile      | hold, FF      | ``u_blend/entry_color[28]``         | ``g_slot[3].u_slot/index[4]``              | +10.8 ps |
+-----------+---------------+-------------------------------------+--------------------------------------------+----------+
| top       | setup, SS     | ``u_core_reset_sync/stage_q[1]``    | ``g_lane[7].u_lane/u_walker/               | +6.6 ps  |
|           |               |                                     | token_depth[21]``                          |          |
+-----------+---------------+-------------------------------------+--------------------------------------------+----------+
| top       | hold, FF      | ``g_lane[1].u_lane/u_walker/        | ``g_lane[1].u_lane/u_append/a1_busy``      | +7.3 ps  |
|           |               | pixel_q[2]``                        |                                            |          |
+-----------+---------------+-------------------------------------+--------------------------------------------+----------+

Run 37's own checks passed but for the power check, which refused the
failing top's report. The scan links, the scan flush of both levels (48
chains and 27,057 flops at the top), BIST with its fault case and the reset
check on the final netlists, flat timing (setup +10.3 ps at SS, hold +8.1 ps
at FF, every mode), the SLVT share (20.2% of the whole design) and the design
figures passed. ``make leakage`` read 0.114 mW (TT) and 0.818 mW (SS, 100 C)
in the tile, and 1.013 mW and 7.313 mW in the top without its SRAMs, tiles
included, beside 2.062 mW of SRAM leakage (an estimate from their
typical-only views).

6.4 Repair Trial on Run 37's Layout
-----------------------------------

Commit 963c897 was tried on run 37's routed top before a clean build. Its
three repair rounds were run again from run 37's detailed route, in a folder
of its own and on the same twelve threads, and the top was then signed off
without ``--record``. The first round found 45 slew violations at its 10%
margin, where run 37's found 28, and inserted 53 buffers. None of the rounds
buffered a clock pin.

+-----------------------------+-------------+-------------+
| Stage (trial, top)          | Setup (SS)  | Hold (FF)   |
+=============================+=============+=============+
| first repair round          | +5.9        | +9.3        |
+-----------------------------+-------------+-------------+
| second repair round         | +13.9       | +9.4        |
+-----------------------------+-------------+-------------+
| third repair round, final   | +16.7       | +9.3        |
+-----------------------------+-------------+-------------+

Sign-off passed every check of the top but ``record``, which compares the
figures with ``runs/signoff.csv`` and failed as a run without ``--record``
must, since the file still holds release 1.2's period, power and window.
The electrical check passed (19 of 19). Its least slew slack at FF was
23.8 ps, at a tile's ``scan_en`` pin (46.2 ps against the tile view's 70 ps).

::

    PASS  electrical   19 of 19 items passed, 79 s
    PASS  clocks       24 of 24 items passed, 331 s
    PASS  faults       11 of 11 items passed, 537 s
    FAIL  record       12 of 19 items passed, 0 s
    SIGNOFF FAIL oit_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The trial read +6.0 ps of setup (``u_port_register/reserved_q[8]`` to
``frag_ready``), +8.4 ps of hold at FF, 34.7 ps for the port registers'
clock window, 1.42% of IR drop, and 15.22 nJ per resolved screen tile
without the SRAMs (+0.2%). It is not a release build. Run 38, a clean build
of commit 963c897, is the release candidate. Its top's tree stage already
differed from run 37's (+11.7 ps of hold at FF after repair, against
+10.8 ps), so the trial does not predict its figures exactly.
