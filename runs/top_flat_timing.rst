..
   ============================================================================
   top_flat_timing.rst
   Flat timing against sign-off on the top's tile pins
   ============================================================================

===========================================================
Run Record: Flat Timing and Sign-off on the Top's Tile Pins
===========================================================

1 Comparison
============

Sign-off times the top of run 8 through the tile's timing view and reads
-1.4 ps of setup at SS, from ``scan_in[17]`` to ``scan_in[2]`` of tile 3, in
the functional mode. Flat timing (``make flat-timing``) reads the same layout
with the eight tile netlists and their SPEF and reports -30.6 ps into tile 6
and -14.9 ps from ``out_valid`` of tile 0 to a flop behind ``out_ready`` of
tile 4, where sign-off reads +19.1 ps. Both paths were reported in sessions
of their own, one corner each on four threads. The flat session read what
``make flat-timing`` reads. The view session read ``8_final.odb`` of run 8,
its SPEF, the cell views that sign-off read and the tile view. It gave
sign-off's figures exactly at every corner in the functional and shift modes
(-1.39 ps setup at SS, +5.41 ps hold at FF). The tile was timed alone as ``flow/oit_tile/views.tcl``
times it.

Sign-off, tile 3 pin (ns)::

                        0.1537    0.0485    1.2153 v g_lane[3].u_tile/scan_in[2] (oit_tile)
                                  0.0656    1.2139   library setup time
                                           -0.0014   slack (VIOLATED)

Flat, same start, through the same pin (ps)::

             153.90   48.53 1207.40 v g_lane[3].u_tile/hold1872/A (BUFx2_ASAP7_75t_L)
       0.90   17.04   48.58 1255.98 v g_lane[3].u_tile/hold1872/Y (BUFx2_ASAP7_75t_L)
              32.93    2.85 1332.40 v g_lane[3].u_tile/g_slot[1].u_slot/color[372]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
              23.23    1.10 1349.73 ^ g_lane[3].u_tile/g_slot[1].u_slot/color[372]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                     -16.61 1305.12   library setup time
                             -27.28   slack (VIOLATED)

View session and flat, tile 0 to tile 4, which sign-off lists at +19.1 ps (ps)::

      10.40   72.02  356.48  650.28 ^ g_lane[0].u_tile/out_valid (oit_tile)
                    -104.15 1078.53   library setup time
                              19.11   slack (MET)
      10.38   71.98   49.69  657.85 ^ g_lane[0].u_tile/output144/Y (BUFx2_ASAP7_75t_L)
                     -24.14 1326.81   library setup time
                             -14.85   slack (VIOLATED)

2 Stages
========

The table follows the path from ``scan_in[17]`` to its first flop in tile 3
at SS, with falling data. Times are in ps. The view's setup value is the
data delay inside the tile plus the flop's setup, less the clock latency
inside the tile.

+------------------------------------+------------------------+------------------------+
| Stage                              | Flat                   | View of run 8          |
+====================================+========================+========================+
| Launch, clock at the reference pin | 478.2                  | 486.1                  |
+------------------------------------+------------------------+------------------------+
| 4 Top wire to the tile pin         | 48.5, 153.9 ps slew    | 48.5, 153.7 ps slew    |
+------------------------------------+------------------------+------------------------+
| 1 Data, tile pin to SI             | 125.0                  | 94.9 at 14 ps slew,    |
|                                    |                        | no derate              |
+------------------------------------+------------------------+------------------------+
| Setup of the flop                  | 16.6                   | 16.6                   |
+------------------------------------+------------------------+------------------------+
| 2 Clock, tile pin to the flop      | 173.4 at 22.8 ps slew, | 177.1 at 0 ps slew,    |
|                                    | derated                | no derate              |
+------------------------------------+------------------------+------------------------+
| Setup value at the pin             | -31.8                  | -65.6                  |
+------------------------------------+------------------------+------------------------+
| Slack                              | -27.3                  | -1.4                   |
+------------------------------------+------------------------+------------------------+

The view's setup value is 33.8 ps optimistic. The tile alone, timed with
each condition of the view changed in turn, splits it as follows.

+-----------------------------------------------------------+-----------+
| Cause                                                     | ps        |
+===========================================================+===========+
| 3 Derates dropped by ``write_timing_model`` (data 4.7,    | 13.6      |
| clock 8.9)                                                |           |
+-----------------------------------------------------------+-----------+
| Pin slew of the SDC's BUFx4 driver (14 ps) against the    | 25.5      |
| top's 154 ps                                              |           |
+-----------------------------------------------------------+-----------+
| Ideal clock at the tile pin against 22.8 ps of slew       | -6.5      |
+-----------------------------------------------------------+-----------+
| 4 Boundary parasitics and the clock pin's net             | 1.2       |
+-----------------------------------------------------------+-----------+

The flat session also launches 7.9 ps earlier, so the slacks differ by
25.9 ps. On the tile 0 to tile 4 path the clock-to-output arc was 7.6 ps
short (ideal clock at the pin) and the setup value of ``out_ready`` 25.6 ps
optimistic (derates 21.0, pin slew 11.1, clock slew -6.4), 34.0 ps in all.

3 Diagnosis
===========

``write_timing_model`` clears every timing derate while it builds the model.
The top's derates then reach the view's delay arcs (339.5 ps of clock to
``out_valid`` became 356.5) but not its setup and hold checks, which keep
the underated values. A model written with the derates set to 1.0 equals one
written with 0.95 and 1.05, and the written setup of ``scan_in[2]`` equals
the underated measurement to 0.01 ps. The checks are also single values,
measured at the slew of the SDC's BUFx4 driver, where the top's wires bring
up to 350 ps at SS. The clock pin was timed ideal, so the clock-to-output
arcs lacked the first buffer's response to the top's 22 to 28 ps of clock
slew. The missing clock latency and a driving cell counted into the arcs
were ruled out (the clock port has no driver in the view, and the internal
latency is in the check). The parasitics at the boundary agree. The flow's
top SPEF and sign-off's extraction hold the same 23.27 fF on the net to
tile 3's ``scan_in[2]``, and the view's pin capacitance (0.77 fF) equals the
tile's own net and first buffer.

The 7.9 ps earlier launch comes from the flat script's reading of the SDC. The
port budgets count from the register nearest the mean clock arrival, and in
the flat netlist that mean includes the tiles' flops. The reference clock
arrives at 478.2 ps against 486.1 at SS, 310.8 against 308.4 at FF and 371.3
against 371.7 at TT, and its early arrival, which hold reads, is 4.1, 0.4 and
1.6 ps earlier than sign-off's at SS, FF and TT. The offset is a property
of the helper that the SDC calls, not of the flat script's timing. The flat
report could print its reference register and latency next to sign-off's,
so that port paths are compared on one reference.

4 Fix
=====

``flow/oit_tile/views.tcl`` now sets an input transition on ``clk_core``
(25, 20 and 18 ps at SS, TT and FF, the mean of the top's tile clock pins in
run 8) before the model is written. It then measures every setup and hold
check again with the SDC's derates, at pin slews of 5, 20, 40, 80, 160 and
320 ps, and writes them as tables over the constrained pin's transition in
place of the single values. The data ports lose the SDC's driving cell for
this, since OpenSTA has no command to remove one. The model is written
before the measurement, because a search from a port ahead of
``write_timing_model`` lengthened its clock-to-output arcs by 27 ps. Each
corner took 52 to 59 s, 310 checks were replaced, and the abstract is
unchanged.

5 Results
=========

The table gives the worst slack in ps through the tile pins in the
functional mode. The sign-off column is sign-off's own result for run 8, and
the new views were timed in the view session described above. The flat
figures shifted to sign-off's launch reference are computed from the
offsets in section 3.

+--------+----------------+-----------+-------------+-----------+-----------+
| Corner | Paths          | Flat      | Flat, sign- | Sign-off, | New views |
|        |                |           | off launch  | run 8     |           |
+========+================+===========+=============+===========+===========+
| SS     | into, setup    | -30.6     | -38.5       | -1.4      | -36.8     |
+--------+----------------+-----------+-------------+-----------+-----------+
| SS     | into, hold     | +33.8     | +37.9       | +53.3     | +38.7     |
+--------+----------------+-----------+-------------+-----------+-----------+
| SS     | out of, setup  | -14.9     | -14.9       | +16.0     | -13.8     |
+--------+----------------+-----------+-------------+-----------+-----------+
| FF     | into, setup    | +112.3    | +114.7      | +154.3    | +115.5    |
+--------+----------------+-----------+-------------+-----------+-----------+
| FF     | into, hold     | +3.6      | +4.0        | +11.9     | +4.4      |
+--------+----------------+-----------+-------------+-----------+-----------+
| TT     | into, setup    | +59.2     | +58.8       | +101.9    | +59.9     |
+--------+----------------+-----------+-------------+-----------+-----------+
| TT     | into, hold     | +14.1     | +15.7       | +25.8     | +16.3     |
+--------+----------------+-----------+-------------+-----------+-----------+

On the two paths of section 1 the new views read -33.3 ps (setup value
-33.7 against -31.8 flat) and -13.8 ps (clock to ``out_valid`` 364.3 against
364.1, ``out_ready`` setup 129.2 against 129.7).

With the new views the top of run 8 misses setup at SS by 36.8 ps on 16
endpoints (TNS -274.7 ps). Fourteen are tile scan inputs and two are
``out_ready`` behind tile 0's ``out_valid``. Hold is unchanged at SS and TT
in every mode and falls from +5.4 to +4.4 ps at FF in the functional, shift
and bist modes. The top needs the new views and a repair of these paths
before it can be signed off. The top's floorplan depends on the slow view,
so the next ``make views-tile`` starts the top's flow again from there.

6 Not Checked
=============

The views in ``build/oit_tile/views`` were not replaced and ``signoff run``
was not repeated with the new ones. The figures above come from the view
session, which matched sign-off on the old views. The view still has one
clock-to-output arc for both early and late timing, taken from the late
path, so hold out of a tile reads 6 to 13 ps optimistic against flat (+97.8
against +85.1 at SS, +56.7 against +50.4 at FF). Those paths keep 50 ps or
more at every corner. The path from tile 0's ``out_valid`` to its own
``out_ready`` (-8.5 ps) gets no credit for the clock path common inside the
tile, which flat timing would give, and was not compared. The errors that
``views.tcl`` raises when a measured check and a written one do not pair up
were not provoked.
