..
   ============================================================================
   rc_calibration.rst
   Wire RC of the estimates fitted to run 32
   ============================================================================

====================================
Run Record: Wire RC Calibration
====================================

1 Cause
=======

In run 32 the top read +23.2 ps of setup at SS on its global-route estimate
and -40.2 ps on the extracted routed layout, and hold fell from +14.0 ps to
-4.8 ps at FF. No cell changes between ``7_1_groute.odb`` and
``7_2_droute.odb``, so the whole difference is parasitic. Release 1.3 needs
the extracted layout of each level within 15 ps of the global route's worst
setup and worst hold at the same corner.

2 Method
========

Every figure here comes from run 32's databases and SPEF, read without
changing them. Both sides are timed with the same constraints, those of the
detailed-route stage, so the port margins of the tree and global-route stages
are left out.

The lengths that the estimates see are measured by the estimate itself. With
one layer at 1 fF/um, the via below it at 1 ohm and every other value at zero,
``estimate_parasitics -global_routing`` gives each net's length on that layer
and its count of those vias. ``estimate_parasitics -placement`` with a wire
capacitance of 1 fF/um gives the Steiner length. Each extracted net is then
matched by name.

Per level, the capacitance of M2 to M7 and the resistance of M2 to M7 with one
scale on the platform's via values are fitted by least squares over every net.
A layer with less than 1,000 um of estimated wire keeps the platform values
(M6 and M7 in the tile). The wire values for placement are fitted through the
origin on the Steiner lengths, signal and clock apart. The result is
``flow/common/wire_rc.tcl``, written by the command below, in which
``$RUN32`` is the folder of run 32's clean build

::

   python3 scripts/rc_calibration.py fit --reference $RUN32/build --run 'run 32'

and timed against the extraction by

::

   python3 scripts/rc_calibration.py compare --reference $RUN32/build --cts

3 Results
=========

The global-route estimate with the platform values reads too much
capacitance on short nets (the estimate's M2 is 1.6 to 1.7 times the
extraction) and too little on the top's long M7 nets (0.75). The table gives
the ratio of estimated to extracted capacitance summed over each group.

+------------------------------+--------------+------------+--------------+------------+
| Nets                         | Tile,        | Tile,      | Top,         | Top,       |
|                              | platform     | fitted     | platform     | fitted     |
+==============================+==============+============+==============+============+
| signal                       | 1.265        | 1.075      | 1.030        | 1.008      |
+------------------------------+--------------+------------+--------------+------------+
| clock                        | 1.156        | 1.048      | 1.108        | 1.173      |
+------------------------------+--------------+------------+--------------+------------+
| signal, mostly M2            | 1.596        | 1.086      | 1.702        | 1.077      |
+------------------------------+--------------+------------+--------------+------------+
| signal, mostly M7            |              |            | 0.751        | 1.010      |
+------------------------------+--------------+------------+--------------+------------+
| signal, over 150 um          | 0.998        | 0.943      | 0.786        | 0.993      |
+------------------------------+--------------+------------+--------------+------------+

The slack of each estimate is compared with the extracted layout below, as
extracted minus estimate in ps. A single set of values for both levels was
tried first: it halved the top's setup error but moved the tile's from +17.7
to -20.4 ps, since the tile's M3 and M4 nets carry more capacitance per um
than the top's. The file therefore holds one set per level.

+----------+----------------------+-------------+-------------+-------------+-------------+
| Level    | Estimate             | Setup, SS   | Hold, SS    | Setup, FF   | Hold, FF    |
+==========+======================+=============+=============+=============+=============+
| oit_tile | global route,        | +17.7       | -2.3        | +0.5        | -3.9        |
|          | platform             |             |             |             |             |
+----------+----------------------+-------------+-------------+-------------+-------------+
| oit_tile | global route, fitted | -12.1       | -1.7        | +0.1        | -1.3        |
+----------+----------------------+-------------+-------------+-------------+-------------+
| oit_tile | placement, platform  | -24.3       | -2.1        | -5.6        | -3.7        |
+----------+----------------------+-------------+-------------+-------------+-------------+
| oit_tile | placement, fitted    | -5.2        | -5.1        | -2.2        | +10.8       |
+----------+----------------------+-------------+-------------+-------------+-------------+
| oit_top  | global route,        | -63.4       | -33.3       | -14.0       | -18.9       |
|          | platform             |             |             |             |             |
+----------+----------------------+-------------+-------------+-------------+-------------+
| oit_top  | global route, fitted | -31.3       | -10.9       | -26.8       | -8.9        |
+----------+----------------------+-------------+-------------+-------------+-------------+
| oit_top  | placement, platform  | -45.4       | -34.8       | +23.3       | -17.8       |
+----------+----------------------+-------------+-------------+-------------+-------------+
| oit_top  | placement, fitted    | -13.3       | -16.0       | +9.5        | +10.2       |
+----------+----------------------+-------------+-------------+-------------+-------------+

The placement rows time the placement estimate on the global-route database,
so that the netlist is the extracted one. The extracted layout reads +20.7 ps
(SS) and +12.1 ps of hold (FF) in the tile, and -40.2 ps and -4.8 ps in the
top.

4 Remaining Error
=================

With the fitted values the tile meets the 15 ps bound at both corners, and
the top meets it for hold but not for setup (-31.3 ps at SS, -26.8 ps at FF).
On the top's worst path (``u_port_register/data_q[60]`` to lane 3's
``a1_color_q[5]``) the fitted estimate puts the data arrival within 1.1 ps of
the extraction, but its clock tree reads 24 ps later at the launching register
and 31 ps later at the capturing one. The top's clock nets, most of them on M6
and M7, read 17% more capacitance than extracted, because the global-route
estimate gives clock and signal nets the same layer values. The two longest nets
on the data path also have 1.6 and 1.9 times their estimated wire delay with
nearly the same capacitance, which a total per net cannot show.

Keeping the clock's placement values at M5's, as the flow does now, left the
top's placement estimate 49 ps off in setup, so the fitted clock values are
kept.

5 Not Run
=========

The values were fitted and checked on the same run, and no build has used
them, so the error of a new build is not known. The flow's stages still read
the platform values, and the file is not sourced by any stage. The bounds are
read from the table by hand, since the comparison is a measurement and not a
check. ``6_1_cts.odb`` was timed with both sets (``compare --cts``) but has no
extracted counterpart. The top moved from +9.4 to -23.7 ps of setup at SS
there, and from +11.5 to -8.7 ps of hold at FF.
