..
   ============================================================================
   top_ir_grid.rst
   Static drop of the top and the spine's grid
   ============================================================================

=========================================
Run Record: Static Drop and the Top Grid
=========================================

1 Cause
=======

Sign-off of run 8 read 2.22% of static drop on VDD and 2.16% on VSS, against
the top's limit of 1.9%. The worst instances are the head tables, the east
column's on VDD and the west column's on VSS::

    Worstcase IR drop: 1.55e-02 V
    Percentage drop  : 2.22 %      (VDD, g_lane[7].u_lane/u_head_table/u_ram)
    Worstcase IR drop: 1.51e-02 V
    Percentage drop  : 2.16 %      (VSS, g_lane[2].u_lane/u_head_table/u_ram)

Sign-off draws 5.86 mW at each head table (``fakeregfile_32x46``, 6.1 x 16.8
um), which is its Liberty's clock-pin energy on two clocks plus the 0.8 mW of
macro power, and 3.05 mW at each node bank (``fakeram_256x64``, 16.7 x 42 um).
A head table thus draws twice a node bank's power on a seventh of its area.
The east head tables lie under VSS bumps and the west ones under VDD bumps,
so each column is 50 um from the nearest bump of one rail.

2 Diagnosis
===========

The node voltages of every layer were rebuilt from sign-off's segment
currents (``ir/VDD.current.csv``) and the grid's resistances, which OpenROAD's
``write_pg_spice`` wrote for the same database. The table gives the drop of
each layer's nodes over the lane 7 head table, from the bump.

+-------+-----------------+----------------+
| Layer | Mean drop (mV)  | Max drop (mV)  |
+=======+=================+================+
| M9    | 7.10            | 7.43           |
+-------+-----------------+----------------+
| M8    | 7.07            | 7.47           |
+-------+-----------------+----------------+
| M7    | 7.24            | 8.04           |
+-------+-----------------+----------------+
| M6    | 10.60           | 12.04          |
+-------+-----------------+----------------+
| M5    | 12.62           | 14.60          |
+-------+-----------------+----------------+
| M4    | 14.06           | 15.55          |
+-------+-----------------+----------------+

About 7 mV is lost in the mesh between the bumps and the head table, and 8.5
mV in the last 2 um of the stack. Only three core M6 straps of each rail
(5.4 um pitch) and one M7 strap cross a head table, so its current runs up to
4 um along M6 and then down M5 straps of 0.12 um, at 1.08 um pitch, to the
macro's M4 rails. The feed from the bump pads is not the cause: feeding the
M9 straps over the whole length of each pad instead of at four points
lowered the drop by only 0.04 points.

3 Estimate and Grid
===================

The current along an M6 strap over a head table grows with the strap pitch,
and the current down an M5 strap grows with the M6 pitch as well as its path,
so the M6 and M5 shares fall with the pitch and with its square. By hand, M6
straps every 1.08 um over the head tables should take the 3.4 mV from M7 to
M6 to about 0.9 mV and the 2.0 mV down M5 to 0.3 mV. Halving the M5 pitch
over the macros should halve the 1.0 mV in the rails and the M4 to M5 vias,
and 2.0 um M8 and M9 straps should cut the mesh share by a tenth. The hand
estimate is 8.2 mV, or 1.2%.

Each candidate was then built on run 8's placed and routed database, with
its supply wires removed and laid again, and analysed with sign-off's own
power per instance and feed points (scratch runs, not part of the
repository).

+------------------------------------------------------------+--------+--------+
| Grid                                                       | VDD    | VSS    |
+============================================================+========+========+
| Run 8                                                      | 2.22%  | 2.16%  |
+------------------------------------------------------------+--------+--------+
| M6 straps every 2.16 um over both memories                 | 1.91%  | 1.93%  |
+------------------------------------------------------------+--------+--------+
| and 2.0 um M8 and M9 straps                                | 1.74%  | 1.73%  |
+------------------------------------------------------------+--------+--------+
| and M5 every 0.54 um over the memories                     | 1.57%  | 1.52%  |
+------------------------------------------------------------+--------+--------+
| and core M5 every 2.7 um                                   | 1.52%  | 1.51%  |
+------------------------------------------------------------+--------+--------+
| and M6 every 1.08 um over the head tables only (chosen)    | 1.48%  | 1.43%  |
+------------------------------------------------------------+--------+--------+
| the same with M6 every 2.16 um over the head tables        | 1.58%  | 1.55%  |
+------------------------------------------------------------+--------+--------+

The chosen grid reads 10.4 mV against the hand estimate of 8.2 mV. The hand
estimate cut the mesh share by a tenth, while the analysis of the M5
candidate still showed 6.7 mV at M9 over the lane 7 head table, against 7.1
mV before. With the denser M5 over the macros, the worst
instance became the memory clock buffer beside the lane 7 head table, whose
rail reached the next M5 strap 4 um away. Core M5 straps every 2.7 um moved
the worst instance back to the head tables.

The grid keeps M7 as it was, with one strap pair every 6.25 um, so that the
spine's vertical signal tracks stay free. The node banks take no M6 straps
of their own, because the walker buses cross them on M6.

4 Result
========

Run 9 placed and routed the top with this grid (commit d967751). Its routed
database, analysed in the same way with run 8's power per instance, read
1.40% on VDD and 1.34% on VSS. Global routing of the new grid ended without
overflow, with M5 at 25.5% of its resource (run 10), against 21.8% in run 8.

Run 10 routed the top with this grid, and sign-off read the drop below on
its final layout (commit 383b26f). The figures rest on the SRAMs'
typical-only views and are estimates.

+----------------------------+--------------+--------------+
| Figure                     | VDD          | VSS          |
+============================+==============+==============+
| Run 8, sign-off            | 2.22%        | 2.16%        |
|                            | (15.5 mV)    | (15.1 mV)    |
+----------------------------+--------------+--------------+
| Hand estimate, section 3   | 1.2%         | not made     |
+----------------------------+--------------+--------------+
| Analysis on run 8's layout | 1.48%        | 1.43%        |
+----------------------------+--------------+--------------+
| Analysis on run 9's layout | 1.40%        | 1.34%        |
+----------------------------+--------------+--------------+
| Run 10, sign-off           | 1.37%        | 1.31%        |
|                            | (9.6 mV)     | (9.2 mV)     |
+----------------------------+--------------+--------------+

The worst instances are still the head tables, lane 7's on VDD and lane 3's
on VSS. With the tile's 0.25% the levels sum to 1.62% on VDD, against 2.4%
at the virus power. The ten worst instances of each level, their classes and
the drop maps are in ``ir_hotspots.rst``. At the top of run 10 they are
seven head tables and three clock buffers on VDD, and seven head tables, one
clock buffer and two other cells on VSS; no clock gate is among them. The
clock buffers are those that clock the SRAMs beside the head tables, whose
rails the core M5 straps at 2.7 um now reach within 1.4 um. In the tile the
worst are clock buffers and insertion-unit flops at 0.25%, half the tile's
limit, and the tile was left as signed off. Timing on this grid, with the
misses that are still open, is given in ``top_closure.rst``.
