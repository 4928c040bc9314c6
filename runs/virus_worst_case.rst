..
   ============================================================================
   virus_worst_case.rst
   Power of every bench pass against the virus window
   ============================================================================

=======================================
Run Record: The Virus as the Worst Case
=======================================

Sign-off takes power, and with it the static IR drop, over the resolve window
of the virus run (``+test=virus``, 549 to 820 ns at 943 ps). Release 1.2
gates each entry of the working array and loads the merge operands only for a
fragment that meets a full array (*Feijoa-OIT Specification*, section 4.3).
The virus run has eight fragments per pixel and no merge, so its merge
datapaths now hold still, and a pass with merges could draw more than the
virus window. This record measures every pass of the random bench against
that window at both levels.

Every figure is from release 1.2's final netlists, built by run 32 (commit
7395e8e), at the typical corner. Each level was measured at release 1.2's
core period of 943 ps and at release 1.3's 870 ps. The measurement will be
repeated on the release 1.3 netlists. Figures of the top rest on the SRAMs'
typical-only views and on the specification's per-macro estimates, so they
are estimates.

At the tile no window of the random runs draws more than the virus window,
and the highest draws 0.775 times its power. A pass of the tie test, which is
the virus run's load in another order, comes within 0.2% of it. At the top the
resolve of every pass draws less, and so does the whole top with its eight
tiles (at most 0.926 times). The top's own cells draw more while fragments are
appended, up to 1.84 times at one full quad per cycle, which the virus run's
own append also does. The top's drop was solved with OpenROAD at that
activity (section 6). At 870 ps it reads at most 1.307% (VDD) and 1.328% (VSS), below
the virus window's 1.353% and 1.359% and within the 1.9% limit.

1 Method
========

1.1 Netlists and Period
-----------------------

The inputs below were read from run 32's build folder, which was given by
``POWER_BUILD`` and was not written.

+------------------------------+---------------------------------------------------+
| Input                        | File in run 32's build folder                     |
+==============================+===================================================+
| tile database and parasitics | ``oit_tile/stages/8_final.odb``, ``8_final.spef`` |
+------------------------------+---------------------------------------------------+
| tile view for the top        | ``oit_tile/views/oit_tile_typical.lib``           |
+------------------------------+---------------------------------------------------+
| top database and parasitics  | ``oit_top/stages/8_final.odb``, ``8_final.spef``  |
+------------------------------+---------------------------------------------------+

These runs were made before the period file ``constraints/core_period.tcl``
existed, so the period was given by ``PERIOD_NS``. The bench's ``clk_core`` and the clock in OpenSTA run
at that period. The register port keeps its own 4 ns clock, so the bench's
random choices differ between the two periods, and the passes at 870 ps hold
other fragments than those at 943 ps (pass 2 of seed 1 holds 1136 and 1099).
At 943 ps the passes are those of *Run Record: Power Recovery*, section 2.7.

1.2 Windows
-----------

Each run is cut into the windows below.

+-------------------+--------------------------------+--------------------------------+
| Window            | From                           | To                             |
+===================+================================+================================+
| virus window      | ``resolve_start_ns`` (printed) | ``resolve_end_ns`` (printed)   |
+-------------------+--------------------------------+--------------------------------+
| resolve of a pass | its ``frag_last``              | its last pixel                 |
+-------------------+--------------------------------+--------------------------------+
| append of a pass  | its first beat                 | its ``frag_last``              |
+-------------------+--------------------------------+--------------------------------+
| whole run         | the first ``frag_last``        | the last pixel                 |
+-------------------+--------------------------------+--------------------------------+

A pass of a single beat (the empty tile) has no append window. The appends of
one pass overlap the resolve of the one before it where the bench queues them
back to back. The passes of ``+test=random`` are listed below.

+------+--------------------------------------------------------------------+
| Pass | Content                                                            |
+======+====================================================================+
| 0    | empty tile                                                         |
+------+--------------------------------------------------------------------+
| 1    | one fragment per pixel                                             |
+------+--------------------------------------------------------------------+
| 2    | mixed tile, 0 to 12 per pixel, depths within 16                    |
+------+--------------------------------------------------------------------+
| 3    | heavy tile in reverse depth order, a sixth of the pixels over 12   |
+------+--------------------------------------------------------------------+
| 4    | mixed tile, ``pix_ready`` held low for 600 cycles of its resolve   |
+------+--------------------------------------------------------------------+
| 5    | three full layers of quads, one full beat per cycle                |
+------+--------------------------------------------------------------------+
| 6    | heavy tile, depths within 4, so ties and merges                    |
+------+--------------------------------------------------------------------+
| 7    | merge storm, ``pix_ready`` in bursts                               |
+------+--------------------------------------------------------------------+

1.3 Tile
--------

The tile is measured from a gate-level simulation, as in *Run Record: Power
Recovery*, section 2.7. Every tile of the RTL top is replaced by run 32's
final netlist with zero-delay cells, the nets of lane 0's tile are dumped,
and OpenSTA reads each window with run 32's parasitics. Every tile window
annotated 91,143 of 91,455 connected pins (99.66%), all 2,979 flop outputs
among them. In the virus window the script reads 5.789 mW at
943 ps, against sign-off's 5.811 mW for run 32.

1.4 Top
-------

The top is measured from RTL activity. The flops take their activity from the
dump (3,227 of 3,229), and OpenSTA propagates the rest, so the combinational
figure is an estimate. The tiles' typical view carries no power. The top is
therefore given three figures.

+----------------+---------------------------------------------------------------+
| Figure         | Contents                                                      |
+================+===============================================================+
| top figure     | the top's own cells and the SRAMs' views                      |
+----------------+---------------------------------------------------------------+
| own cells      | the top figure without the SRAMs and tiles                    |
+----------------+---------------------------------------------------------------+
| whole top      | the top figure, the specification's SRAM estimates (30.4 mW)  |
|                | and eight times the tile of the same window                   |
+----------------+---------------------------------------------------------------+

Both levels simulate the same cycles, so each window of the top has its tile
twin, and the table is refused if their windows differ. In the virus window
the whole top reads 156.00 mW at 943 ps, against sign-off's 157.69 mW.

2 Tile
======

The resolve windows are given below as power and ratio to the virus window of
the same period, which is 5.789 mW at 943 ps and 6.253 mW at 870 ps.

+------+-----------------+-----------------+-----------------+-----------------+
| Pass | 943 ps, seed 1  | 943 ps, seed 2  | 870 ps, seed 1  | 870 ps, seed 2  |
+======+=================+=================+=================+=================+
| 0    | 1.430 (0.247)   | 1.433 (0.247)   | 1.546 (0.247)   | 1.532 (0.245)   |
+------+-----------------+-----------------+-----------------+-----------------+
| 1    | 1.627 (0.281)   | 1.655 (0.286)   | 1.802 (0.288)   | 1.807 (0.289)   |
+------+-----------------+-----------------+-----------------+-----------------+
| 2    | 2.940 (0.508)   | 3.317 (0.573)   | 3.323 (0.531)   | 3.517 (0.562)   |
+------+-----------------+-----------------+-----------------+-----------------+
| 3    | 3.431 (0.593)   | 3.399 (0.587)   | 4.063 (0.650)   | 3.556 (0.569)   |
+------+-----------------+-----------------+-----------------+-----------------+
| 4    | 1.730 (0.299)   | 1.884 (0.325)   | 1.951 (0.312)   | 1.857 (0.297)   |
+------+-----------------+-----------------+-----------------+-----------------+
| 5    | 2.761 (0.477)   | 2.701 (0.467)   | 2.808 (0.449)   | 3.047 (0.487)   |
+------+-----------------+-----------------+-----------------+-----------------+
| 6    | 4.485 (0.775)   | 3.631 (0.627)   | 3.847 (0.615)   | 4.595 (0.735)   |
+------+-----------------+-----------------+-----------------+-----------------+
| 7    | 2.388 (0.413)   | 2.503 (0.432)   | 2.845 (0.455)   | 2.680 (0.429)   |
+------+-----------------+-----------------+-----------------+-----------------+

The appends draw 1.149 to 1.347 mW (0.198 to 0.233 times), because the tile
idles while the top appends. The whole run draws 0.285 and 0.286 times the
virus window at both periods. The highest pass is the heavy tile with depths
within 4, whose merges now switch the merge datapaths. It leaves a margin of
22.5% at 943 ps and 26.5% at 870 ps. In run 19 (release 1.1.1) the same
pass drew 0.65 times the virus window (6.83 against 10.49 mW), so the clock
gates have narrowed the margin by cutting the virus window harder than the
passes.

The merge storm and pass 4 last three to four times as long as the virus
window, so they use more energy than it (up to 2.28 nJ against 1.57 nJ) at
less than half its power. Static drop follows power, not energy.

3 Top
=====

The ratios of each kind of window to the virus window are given below, as the
range over both seeds. The virus window draws 79.29 mW as the top figure,
8.71 mW in the own cells and 156.00 mW as the whole top at 943 ps, and
85.73, 9.40 and 166.16 mW at 870 ps.

+--------------------+------------------+------------------+------------------+------------------+
| Window             | Top figure,      | Own cells,       | Whole top,       | Whole top,       |
|                    | 943 ps           | 943 ps           | 943 ps           | 870 ps           |
+====================+==================+==================+==================+==================+
| virus append       | 1.095            | 1.819            | 0.810            | 0.809            |
+--------------------+------------------+------------------+------------------+------------------+
| append of pass 5   | 1.097            | 1.836, 1.839     | 0.812, 0.821     | 0.813, 0.813     |
+--------------------+------------------+------------------+------------------+------------------+
| other appends      | 1.001 to 1.028   | 1.006 to 1.252   | 0.763 to 0.777   | 0.760 to 0.774   |
+--------------------+------------------+------------------+------------------+------------------+
| resolves           | 0.974 to 0.992   | 0.764 to 0.924   | 0.770 to 0.926   | 0.766 to 0.913   |
+--------------------+------------------+------------------+------------------+------------------+
| whole run          | 0.993            | 0.932, 0.936     | 0.784            | 0.781            |
+--------------------+------------------+------------------+------------------+------------------+

No window draws more than the virus window as the whole top. The highest is
the resolve of pass 6 (seed 1 at 943 ps, 144.48 mW, 0.926 times), a margin
of 7.4%. The appends draw more than the virus window in the top figure and
in the own cells, most at one full beat per cycle (the virus append and pass
5). At 943 ps the own cells of the virus append draw 15.85 mW against
8.71 mW, split as below.

+---------------+---------------------+--------------------+----------------------+
| Group (mW)    | Virus window        | Virus append       | Source               |
+===============+=====================+====================+======================+
| sequential    | 2.87                | 3.97               | dump                 |
+---------------+---------------------+--------------------+----------------------+
| clock         | 3.91                | 4.15               | dump and clock       |
+---------------+---------------------+--------------------+----------------------+
| combinational | 1.93                | 7.73               | propagated, estimate |
+---------------+---------------------+--------------------+----------------------+
| own cells     | 8.71                | 15.85              |                      |
+---------------+---------------------+--------------------+----------------------+

The flops and the clock network, whose activity comes from the dump, rise by
a factor of 1.20. Most of the rise is in the propagated combinational figure,
which overstated the tile by a factor of 2.6 when it was compared with a
gate-level simulation (*Run Record: Power Recovery*, section 2.7). The SRAMs'
views move by 0.5%, and the tiles fall to a fifth of their virus power.

4 Static Drop at the Highest Window
===================================

The IR report (``scripts/ir_report.py``) does not compute drop. It reads the
voltage files that sign-off's IR check wrote at 1.0 times the virus power.
Drop is linear in current (*Feijoa-OIT Specification*, section 8.3), so the
report now scales a level's drops by a factor (``--scale``) or to a power
(``--power-mw``) and judges each rail against the level's limit
(``--limits``). The scaled drop is exact only if every instance changes its
current in the same proportion.

No tile window exceeds the virus window, so the tile keeps run 32's 0.270%
(VDD) and 0.250% (VSS) against its 0.5%. At the top the highest top figure is
the append of pass 5 (seed 2, 943 ps). Run 32's drops were scaled for it as
below, at 943 ps, where sign-off read them.

+----------------------------------------------------+--------+--------+--------+-------+--------+
| Top scaled as                                      | Factor | VDD    | VSS    | Limit | Result |
+====================================================+========+========+========+=======+========+
| run 32, virus window                               | 1.0000 | 1.327% | 1.272% | 1.9%  | pass   |
+----------------------------------------------------+--------+--------+--------+-------+--------+
| the pass's whole-top power (128.15 against         | 0.8215 | 1.090% | 1.045% | 1.9%  | pass   |
| 156.00 mW)                                         |        |        |        |       |        |
+----------------------------------------------------+--------+--------+--------+-------+--------+
| its top figure with the SRAM estimates (117.37     | 1.0701 | 1.420% | 1.361% | 1.9%  | pass   |
| against 109.69 mW), the tiles raised alike         |        |        |        |       |        |
+----------------------------------------------------+--------+--------+--------+-------+--------+
| every instance at the own cells' ratio             | 1.8385 | 2.439% | 2.339% | 1.9%  | fail   |
+----------------------------------------------------+--------+--------+--------+-------+--------+

The append moves power from the tiles into the spine, which a single factor
cannot follow. The first two scalings pass, and the second raises the tiles
with the rest, although they fall to a fifth. The worst instances of the
top are the head tables and their clock buffers (*Static IR Drop Hot Spots*,
section 2), whose power barely changes in the append, so the last row is far
above what they draw. It was run to show that scaling alone does not settle
the top, and it is not a result. Sign-off solves the virus window only, so the drop at the
append activity was solved separately (section 6).

At release 1.3's period the virus window itself draws more. Scaled to the
870 ps virus power (1.0802 for the tile, 1.0651 for the whole top), run 32's
drops become 0.292% and 0.270% in the tile and 1.413% and 1.355% at the top,
1.70% (VDD) and 1.63% (VSS) summed against 2.4%. These are estimates by
scaling, for planning only.

5 Other Tests
=============

Two more tests of the bench hold merge-heavy passes, and their tile windows
were measured at 870 ps with seed 1 (``POWER_TESTS="ties merges"``,
``POWER_SEEDS=1``). The results are given below as ratios to the virus window
of 6.253 mW, and the whole runs are the tie test's and the merge soak's.

+-------------------------------------------------------+----------------+
| Window                                                | Ratio          |
+=======================================================+================+
| ties, pass 4: eight per pixel in raster rows of four, | 0.998          |
| one full beat per cycle                               | (6.238 mW)     |
+-------------------------------------------------------+----------------+
| ties, pass 2: merge storm in reverse depth order, one | 0.751          |
| full beat per cycle                                   |                |
+-------------------------------------------------------+----------------+
| ties, pass 3: heavy tile, depths within 2             | 0.629          |
+-------------------------------------------------------+----------------+
| ties, passes 0 and 1: tie tiles                       | 0.306, 0.296   |
+-------------------------------------------------------+----------------+
| merges, resolves of its 80 passes (every bank filled, | 0.630 to 0.843 |
| lists of 13 to 64)                                    |                |
+-------------------------------------------------------+----------------+
| appends of both tests                                 | 0.198 to 0.207 |
+-------------------------------------------------------+----------------+
| whole runs                                            | 0.342, 0.427   |
+-------------------------------------------------------+----------------+

Pass 4 of the tie test is the virus run's own load in another order, and it
draws as much as the virus window within 0.2%. The merge soak's highest pass
(pass 3, 5.272 mW) stays 15.7% below it. The top and 943 ps were not run for
these tests.

6 Static Drop Solved over the Windows
=====================================

6.1 Method
----------

``scripts/ir_window.py`` (``make ir-window``) solves the top's static drop
with OpenROAD's PSM (``analyze_power_grid``) on run 32's final database for
one window of section 1.2. It runs OpenROAD twice on three threads or fewer.

The first step (``scripts/ir_window_power.tcl``) reads the TT libraries, the
final database and its parasitics, and the translated dump of the window that
``make power-passes-top`` left, and writes the power of every instance. Each
tile takes the power of the tile's own gate-level window (section 1.3), since
its view carries none. Each SRAM takes its view's power plus the
specification's estimate (``power.macro_mw`` of the top's limits). The
script stops where the cells and views do not add up to the window's record
within 0.1%.

The second step (``scripts/ir_window.tcl``) reads the database without the
cell libraries and gives PSM every instance's power by
``set_pdnsim_inst_power``. PSM adds the power that OpenSTA finds for an
instance to the power set for it, so with the libraries loaded every cell and
SRAM view would be counted twice. That first version read 2.28% on both rails
in the virus window. The step checks that OpenSTA finds no power of its own.
The layers take the platform's values with M8 and M9 set as in the flow
(8.4e-3 and 8.9e-3 kOhm/um). The feed points are the 128 per rail of
``signoff/oit_top.power.toml``, each given to PSM as a square of 0.1 um on
M9, which PSM attaches to the nearest node of its strap. Squares of 0.01 to
0.8 um gave the same drops, and 4 um lowered them by 12%.

Each rail's worst drop is read from the voltage file, in percent of 0.7 V,
and judged against the limits below. The tile's drop is not solved here. It
is taken from the tile's sign-off run, raised in proportion where the
window's tile draws more than sign-off's 5.811 mW, and never lowered.

+-----------------+----------------------+-------------------------------------+
| Level           | Limit per rail       | Source of the drop                  |
+=================+======================+=====================================+
| ``oit_top``     | 1.9%                 | this solve                          |
+-----------------+----------------------+-------------------------------------+
| ``oit_tile``    | 0.5%                 | tile sign-off, raised as above      |
+-----------------+----------------------+-------------------------------------+
| summed          | 2.4%                 | the sum of both                     |
+-----------------+----------------------+-------------------------------------+

6.2 Virus Window against Sign-off
---------------------------------

The virus window at 943 ps was solved as sign-off solved it, and the two
are compared below. The second row gives PSM sign-off's own instance power
in place of the window's (a table made by hand from sign-off's power folder,
with 5.811 mW per tile and the estimates added), so that it tests the grid
and feed model alone.

+-------------------------------------+-----------+-------------+-------------+-------------+-------------+
| Solve, 943 ps                       | Power     | VDD         | Ratio       | VSS         | Ratio       |
+=====================================+===========+=============+=============+=============+=============+
| sign-off, run 32                    | 157.69 mW | 1.327%      | 1           | 1.272%      | 1           |
+-------------------------------------+-----------+-------------+-------------+-------------+-------------+
| this solve, sign-off's power        | 157.69 mW | 1.272%      | 0.959       | 1.278%      | 1.005       |
+-------------------------------------+-----------+-------------+-------------+-------------+-------------+
| this solve, the window's power      | 156.00 mW | 1.265%      | 0.954       | 1.271%      | 0.999       |
+-------------------------------------+-----------+-------------+-------------+-------------+-------------+

Both solves find the same worst instances, the head tables of lanes 7 (VDD)
and 3 (VSS). Over the 105,525 terminals that both voltage files hold, no
drop differs from sign-off's by more than 0.38 mV (VDD) and 1.21 mV (VSS)
with sign-off's power, and 0.68 mV and 1.15 mV with the window's. The VSS
rail of this solve reads about 0.5 mV more than sign-off's over most of the
die, but almost the same at the worst instance. The cause of this offset and
of the 4% lower VDD peak was not found. The solve is therefore taken to
reproduce sign-off's worst drop to within 5%, and it reads lower on VDD.
The window's own power (RTL activity, 8.71 mW of own cells against
sign-off's 9.53 mW) moves the result by less than 0.6%.

6.3 Append Windows
------------------

The windows at 870 ps are given below. The append of pass 5 of seed 1 is
the highest window of the top figure and of the own cells (94.085 mW and
17.343 mW, 1.844 times the virus window's own cells), and the virus run's
own append is nearly as high.

+------------------------------+-----------+--------+--------+--------+--------+--------+
| Window, 870 ps               | Power     | Top    | Top    | Summed | Summed | Result |
|                              |           | VDD    | VSS    | VDD    | VSS    |        |
+==============================+===========+========+========+========+========+========+
| virus window                 | 166.16 mW | 1.353% | 1.359% | 1.644% | 1.628% | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+
| random seed 1, pass 5 append | 135.14 mW | 1.307% | 1.328% | 1.577% | 1.578% | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+
| virus append                 | 134.37 mW | 1.305% | 1.327% | 1.576% | 1.577% | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+

The power of the append of pass 5 splits as 17.34 mW of own cells, 76.74 mW
of SRAM views, 30.40 mW of SRAM estimates and 10.66 mW in the eight tiles
(1.332 mW each). In the virus window the same groups draw 9.41, 76.33, 30.40
and 50.03 mW. The append draws 0.813 times the virus window's power, and its
drop is 0.966 (VDD) and 0.977 (VSS) times the virus window's, because the
worst instances are the head tables, whose power hardly changes. On VDD the
worst instance stays lane 7's head table, and on VSS it moves from lane 3's
head table to lane 0's. With the 5% of section 6.2 added to VDD, the append reads 1.37%
against the 1.9% limit. The tile's term is sign-off's 0.270% and 0.250%,
where the scaled tile of the append would give less than a quarter.

The case ``tests/cases/ir_window_power_doubled.sh`` solves the virus window
at 943 ps with every instance at twice its power. It read 2.530% (VDD) and
2.542% (VSS) against 1.9% and stopped with ``IR WINDOW FAIL``, as it must.

7 Release 1.3 Netlists
======================

The tile's passes were measured again on run 35's final tile (commit
06f8d15, 870 ps), by ``make power-passes-tile`` with ``POWER_BUILD`` set to
run 35's build folder. No window draws more than the virus window, as on
release 1.2's netlists. The table below gives the virus window and the
highest resolve of each seed.

+---------------------------------+--------------+------------+-------------+--------+
| Window (run 35 tile, 870 ps)    | Window (ns)  | Power (mW) | Energy (nJ) | Ratio  |
+=================================+==============+============+=============+========+
| virus, resolve                  | 509 to 760   | 6.250      | 1.569       | 1.000  |
+---------------------------------+--------------+------------+-------------+--------+
| random seed 1, pass 3 resolve   | 2820 to 3139 | 4.071      | 1.298       | 0.651  |
+---------------------------------+--------------+------------+-------------+--------+
| random seed 2, pass 6 resolve   | 6177 to 6482 | 4.597      | 1.402       | 0.736  |
+---------------------------------+--------------+------------+-------------+--------+
| appends, every pass             |              | 1.251 to   |             | 0.200  |
|                                 |              | 1.348      |             | to     |
|                                 |              |            |             | 0.216  |
+---------------------------------+--------------+------------+-------------+--------+

The same measurement on run 37's final tile (commit 85f584f, the release 1.3
candidate) printed the same table, figure for figure.

The top's passes were measured on run 35's final top in the same way
(``make power-passes-top``, one thread). As on release 1.2's netlists, no
window draws more of the whole top than the virus window (at most 0.914
times, in the resolve of pass 6 of seed 2). The top's own cells draw more in
every append window, up to 1.854 times in the append of pass 5 of seed 1.
The table below gives the virus window and the highest windows.

+---------------------------------+--------------+-------------+-----------+----------------+
| Window (run 35 top, 870 ps)     | Window (ns)  | Own cells   | Ratio     | Whole top      |
|                                 |              | (mW)        |           | (mW, ratio)    |
+=================================+==============+=============+===========+================+
| virus, resolve                  | 509 to 760   | 9.481       | 1.000     | 166.21, 1.000  |
+---------------------------------+--------------+-------------+-----------+----------------+
| virus, append                   | 64 to 510    | 17.561      | 1.852     | 134.72, 0.811  |
+---------------------------------+--------------+-------------+-----------+----------------+
| random seed 1, pass 5 append    | 4860 to 5027 | 17.576      | 1.854     | 135.50, 0.815  |
+---------------------------------+--------------+-------------+-----------+----------------+
| random seed 2, pass 6 resolve   | 6177 to 6482 | 8.387       | 0.885     | 151.88, 0.914  |
+---------------------------------+--------------+-------------+-----------+----------------+

The own solve of section 6 was repeated on run 35's final top, against run
35's sign-off drop for the virus window, with the tile's term from run 35's
tile sign-off (0.243% VDD, 0.240% VSS). The append of pass 5 of seed 1 reads
below the virus window on both rails, as on release 1.2. Its power splits as
17.58 mW of own cells, 10.78 mW in the eight tiles, 76.74 mW of SRAM views
and 30.40 mW of SRAM estimates.

+------------------------------+-----------+--------+--------+--------+--------+--------+
| Window, run 35, 870 ps       | Power     | Top    | Top    | Summed | Summed | Result |
|                              |           | VDD    | VSS    | VDD    | VSS    |        |
+==============================+===========+========+========+========+========+========+
| sign-off, virus window       | 168.09 mW | 1.419% | 1.361% |        |        | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+
| own solve, virus window      | 166.21 mW | 1.353% | 1.360% | 1.596% | 1.600% | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+
| own solve, random seed 1,    | 135.50 mW | 1.310% | 1.325% | 1.553% | 1.565% | pass   |
| pass 5 append                |           |        |        |        |        |        |
+------------------------------+-----------+--------+--------+--------+--------+--------+

The own solve read 0.9535 (VDD) and 0.9988 (VSS) times sign-off's worst drop,
at the same instances (the head tables of lanes 7 and 3), and no terminal
differed from sign-off's by more than 1.22 mV. The VDD offset is the one of
section 6.2, still unexplained. With 5% added to VDD the append reads 1.38%
against the 1.9% limit. These runs are on run 35's netlists, whose top was
not signed off.

7.1 Run 38's Netlists
---------------------

Run 38 (commit 963c897) passed sign-off at both levels (*Run Record: 1.15 GHz
Speed Grade*, section 7), and the passes were measured again on its final
netlists, from the working tree into folders of their own. Its tile's layout
is run 37's, and the tile's table is the one above, figure for figure: at most
0.736 of the virus window (the resolve of pass 6 of seed 2), 0 of 33 windows
above it.

At the top, as on run 35's netlists, no window draws more of the whole top
than the virus window (at most 0.914 times, the resolve of pass 6 of seed 2),
and the top's own cells draw more in all 15 append windows, up to 1.861 times
in the append of pass 5 of seed 1.

+---------------------------------+--------------+-------------+-----------+----------------+
| Window (run 38 top, 870 ps)     | Window (ns)  | Own cells   | Ratio     | Whole top      |
|                                 |              | (mW)        |           | (mW, ratio)    |
+=================================+==============+=============+===========+================+
| virus, resolve                  | 509 to 760   | 9.447       | 1.000     | 166.17, 1.000  |
+---------------------------------+--------------+-------------+-----------+----------------+
| virus, append                   | 64 to 510    | 17.560      | 1.859     | 134.72, 0.811  |
+---------------------------------+--------------+-------------+-----------+----------------+
| random seed 1, pass 5 append    | 4860 to 5027 | 17.585      | 1.861     | 135.51, 0.815  |
+---------------------------------+--------------+-------------+-----------+----------------+
| random seed 2, pass 6 resolve   | 6177 to 6482 | 8.346       | 0.883     | 151.84, 0.914  |
+---------------------------------+--------------+-------------+-----------+----------------+

The own solve of the virus window and of the append of pass 5 of seed 1 on
run 38's final top, against run 38's sign-off drop, with the tile's term from
run 38's tile sign-off:

+------------------------------+-----------+--------+--------+--------+--------+--------+
| Window, run 38, 870 ps       | Power     | Top    | Top    | Summed | Summed | Result |
|                              |           | VDD    | VSS    | VDD    | VSS    |        |
+==============================+===========+========+========+========+========+========+
| sign-off, virus window       | 168.07 mW | 1.418% | 1.361% | 1.66%  | 1.60%  | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+
| own solve, virus window      | 166.18 mW | 1.352% | 1.359% | 1.595% | 1.599% | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+
| own solve, random seed 1,    | 135.51 mW | 1.310% | 1.326% | 1.553% | 1.566% | pass   |
| pass 5 append                |           |        |        |        |        |        |
+------------------------------+-----------+--------+--------+--------+--------+--------+

The own solve read 0.9534 (VDD) and 0.9987 (VSS) times sign-off's worst drop,
at the same instances (the head tables of lanes 7 and 3), and no terminal
differed from sign-off's by more than 1.22 mV. The append reads below the
virus window on both rails. The VDD offset is still unexplained; with 5%
added to VDD the append reads 1.38% against the 1.9% limit.

7.2 Run 39's Netlists, Release 1.3
----------------------------------

Run 39 (commit 1515188) is release 1.3. Its tile's layout is run 38's, and
its top's differs from run 38's (*Run Record: 1.15 GHz Speed Grade*, section
8.1). Both levels were measured again on run 39's final netlists in the same
way, into folders of their own. The tile's table is that of section 7,
figure for figure (at most 0.736 of the virus window, 0 of 33 windows above
it). At the top no window draws more of the whole top than the virus window
(at most 0.914 times), and the top's own cells draw more in all 15 append
windows, up to 1.856 times.

+---------------------------------+--------------+-------------+-----------+----------------+
| Window (run 39 top, 870 ps)     | Window (ns)  | Own cells   | Ratio     | Whole top      |
|                                 |              | (mW)        |           | (mW, ratio)    |
+=================================+==============+=============+===========+================+
| virus, resolve                  | 509 to 760   | 9.468       | 1.000     | 166.19, 1.000  |
+---------------------------------+--------------+-------------+-----------+----------------+
| virus, append                   | 64 to 510    | 17.545      | 1.853     | 134.70, 0.811  |
+---------------------------------+--------------+-------------+-----------+----------------+
| random seed 1, pass 5 append    | 4860 to 5027 | 17.570      | 1.856     | 135.50, 0.815  |
+---------------------------------+--------------+-------------+-----------+----------------+
| random seed 2, pass 6 resolve   | 6177 to 6482 | 8.369       | 0.884     | 151.86, 0.914  |
+---------------------------------+--------------+-------------+-----------+----------------+

+------------------------------+-----------+--------+--------+--------+--------+--------+
| Window, run 39, 870 ps       | Power     | Top    | Top    | Summed | Summed | Result |
|                              |           | VDD    | VSS    | VDD    | VSS    |        |
+==============================+===========+========+========+========+========+========+
| sign-off, virus window       | 168.09 mW | 1.418% | 1.361% | 1.66%  | 1.60%  | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+
| own solve, virus window      | 166.20 mW | 1.352% | 1.360% | 1.595% | 1.599% | pass   |
+------------------------------+-----------+--------+--------+--------+--------+--------+
| own solve, random seed 1,    | 135.50 mW | 1.310% | 1.326% | 1.553% | 1.566% | pass   |
| pass 5 append                |           |        |        |        |        |        |
+------------------------------+-----------+--------+--------+--------+--------+--------+

The own solve read 0.9535 (VDD) and 0.9987 (VSS) times sign-off's worst
drop, at the same instances, and no terminal differed from sign-off's by
more than 1.22 mV. The commands were those of section 8 for run 38, with
``rel39`` and the folders ``tile_870_r39`` and ``top_870_r39``.

8 Commands
==========

The tables were made by the commands below, run from the working tree on
three threads in all. The tile takes about 15 minutes per period on two
threads, the top about 20 minutes on one, and the merge soak of section 5
about an hour. ``--records`` prints a table again from the figures that a run
left in ``build/power_passes``::

   make power-passes-tile POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.870 POWER_THREADS=2
   make power-passes-tile POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.943 POWER_THREADS=2
   make power-passes-top POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.870 POWER_THREADS=1
   make power-passes-top POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.943 POWER_THREADS=1
   make power-passes-tile POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.870 POWER_THREADS=2 \
       POWER_TESTS="ties merges" POWER_SEEDS=1
   python3 scripts/power_passes.py --level top --build /var/cache/feijoa/rel32/build --period-ns 0.943 --records

A later run in the same folder removed the tile's virus record at 870 ps, and
it was made again as below. It read 6.2533 mW as before::

   python3 scripts/power_workload.py --level tile --plusargs "+test=virus" \
       --build /var/cache/feijoa/rel32/build --period-ns 0.87 --per-pass --threads 3 \
       --work build/power_passes/tile_870 --json build/power_passes/tile_870/virus.json

Run 37's tile was measured from the working tree into a folder of its own::

   python3 scripts/power_passes.py --level tile --build /var/cache/feijoa/rel37/build --tests random \
       --seeds 1 2 --threads 2 --period-ns 0.870 --work build/power_passes/tile_870_r37

Run 38's levels were measured from the working tree into folders of their
own, and its windows solved as below (``R=/var/cache/feijoa/rel38/build``)::

   python3 scripts/power_passes.py --level tile --build $R --tests random --seeds 1 2 --threads 2 \
       --period-ns 0.870 --work build/power_passes/tile_870_r38
   python3 scripts/power_passes.py --level top --build $R --tests random --seeds 1 2 --threads 1 \
       --period-ns 0.870 --work build/power_passes/top_870_r38 --tile-work build/power_passes/tile_870_r38
   make ir-window POWER_BUILD=$R PERIOD_NS=0.870 IR_WINDOW_SIGNOFF=$R/signoff IR_WINDOW_THREADS=1 \
       IR_WINDOW_WORK=build/power_passes/top_870_r38 IR_WINDOW_TILE_WORK=build/power_passes/tile_870_r38 \
       IR_WINDOW_FLAGS="--reference $R/signoff/oit_top"
   make ir-window POWER_BUILD=$R PERIOD_NS=0.870 IR_WINDOW_SIGNOFF=$R/signoff IR_WINDOW_THREADS=1 \
       IR_WINDOW_WORK=build/power_passes/top_870_r38 IR_WINDOW_TILE_WORK=build/power_passes/tile_870_r38 \
       IR_WINDOW_RUN="+test=random +seed=1" IR_WINDOW_PHASE=append IR_WINDOW_PASS=5

The first form of the top's command, run before the tile's, stopped as it
must: ``power_passes: .../tile_870/virus.json was measured on
.../rel35/main/build/oit_tile/stages/8_final.odb, outside
/var/cache/feijoa/rel38/build``, and ``ir_window`` refused the tile records of
run 37's folder in the same way.

Run 35's top was measured from the working tree with its build folder
named, and its virus window solved with sign-off's drop as reference::

   make power-passes-top POWER_BUILD=/var/cache/feijoa/rel35/build PERIOD_NS=0.870 POWER_THREADS=1
   make ir-window POWER_BUILD=/var/cache/feijoa/rel35/build PERIOD_NS=0.870 \
       IR_WINDOW_SIGNOFF=/var/cache/feijoa/rel35/build/signoff IR_WINDOW_THREADS=1 \
       IR_WINDOW_FLAGS="--reference /var/cache/feijoa/rel35/build/signoff/oit_top"
   make ir-window POWER_BUILD=/var/cache/feijoa/rel35/build PERIOD_NS=0.870 \
       IR_WINDOW_SIGNOFF=/var/cache/feijoa/rel35/build/signoff IR_WINDOW_THREADS=1 \
       IR_WINDOW_RUN="+test=random +seed=1" IR_WINDOW_PHASE=append IR_WINDOW_PASS=5

The scaled drops were made as follows, with each factor of section 4 in turn
(``--scale oit_tile 1.0802 --scale oit_top 1.0651`` for 870 ps). The report
exits with an error where a rail is over its limit, as it did at 1.8385::

   python3 scripts/ir_report.py --supply 0.7 --rst build/ir_scaled/top_0.8215.rst --limits signoff \
       --scale oit_top 0.8215 \
       --level /var/cache/feijoa/rel32/main/build/signoff/oit_tile build/ir_scaled/tile_0.8215.png "run 32" \
       --level /var/cache/feijoa/rel32/main/build/signoff/oit_top build/ir_scaled/top_0.8215.png "run 32"

The solves of section 6 read the records and dumps of the power runs above
from the folder in which they were made, on one thread each, three at a
time. Each took about four to five minutes and about 2 GB. The windows are chosen by
``IR_WINDOW_RUN``, ``IR_WINDOW_PHASE`` and ``IR_WINDOW_PASS``, and the virus
window at 943 ps was solved with ``PERIOD_NS=0.943`` and the folders of that
period, adding ``IR_WINDOW_FLAGS="--reference
/var/cache/feijoa/rel32/main/build/signoff/oit_top"`` for the comparison
(with ``--power-table`` and the hand-made table for the second row of
section 6.2)::

   make ir-window POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.870 \
       IR_WINDOW_SIGNOFF=/var/cache/feijoa/rel32/main/build/signoff IR_WINDOW_THREADS=1 \
       IR_WINDOW_WORK=/var/cache/feijoa/wt_passes/build/power_passes/top_870 \
       IR_WINDOW_TILE_WORK=/var/cache/feijoa/wt_passes/build/power_passes/tile_870 \
       IR_WINDOW_RUN="+test=random +seed=1" IR_WINDOW_PHASE=append IR_WINDOW_PASS=5

The bad inputs of the scripts were run as follows, and each stopped as it
must::

   POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.943 POWER_THREADS=1 \
       POWER_VIRUS_DUMP=build/power_passes/tile_943/tile_test_virus.vcd sh tests/cases/power_workload_wrong_scope.sh
   POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.943 POWER_THREADS=1 sh tests/cases/power_passes_no_pass.sh
   IR_SIGNOFF=/var/cache/feijoa/rel32/main/build/signoff sh tests/cases/ir_report_over_limit.sh
   POWER_BUILD=/var/cache/feijoa/rel32/build PERIOD_NS=0.943 IR_WINDOW_THREADS=1 \
       IR_WINDOW_SIGNOFF=/var/cache/feijoa/rel32/main/build/signoff \
       IR_WINDOW_WORK=/var/cache/feijoa/wt_passes/build/power_passes/top_943 \
       IR_WINDOW_TILE_WORK=/var/cache/feijoa/wt_passes/build/power_passes/tile_943 \
       sh tests/cases/ir_window_power_doubled.sh

9 Not Checked
=============

The tile was measured in lane 0 only. In *Run Record: Power Recovery* the
lanes of a random run differed by up to 8% in node bank accesses. The top's combinational power is propagated,
not simulated. Glitch power was not counted, as in sign-off. The IR figures
of section 4 are scaled from run 32's solved drops.

The solves of section 6 cover the top only, at 870 ps, in the virus window,
the virus run's append and the append of pass 5 of seed 1. The same append of
seed 2 (94.064 mW), the other appends and 943 ps were not solved. The tile's
drop was not solved at any window. Its sign-off drop stands in, which assumes
that an idle tile draws its lower current no more unevenly than in the
virus. The solve reads sign-off's VDD peak 4% low, for a reason not found,
and its figures rest on the propagated combinational estimate and the SRAMs'
typical-only views, so they are estimates. The solves of section 6 come from release 1.2's
netlists; those of sections 7.1 and 7.2 repeat the virus window and the
append of pass 5 of seed 1 on run 38's and run 39's. No dynamic drop was
analysed. Only seeds 1 and 2 of the random test were measured pass by pass at both
levels, and the tie and merge tests only in the tile at 870 ps.
