..
   ============================================================================
   release_1_2_margins.rst
   Hold margins, tile pin slew and spare mix for release 1.2
   ============================================================================

=========================================================
Run Record: Hold Margins, Tile Pin Slew and the Spare Mix
=========================================================

Release 1.2 aims for at least +5 ps of hold at both levels and in flat
timing, at most 72 ps of slew at any data pin of a tile at SS, and spare
clusters whose gates follow the logic around them. Run 19 (release 1.1.1)
ended at +2.1 ps of hold at the top, +4.2 ps in the tile, +2.1 ps in flat
timing and 78.6 ps at ``g_lane[5].u_tile/scan_in[3]``. This record gives the
causes, the flow changes and run 23, which judged them at placement, after
the clock tree and, for the tile, after routing. Nothing of it is signed off.

1 Hold at the Top's Input Ports
===============================

The top's worst hold path at sign-off runs from ``scan_in[41]`` through its
port buffer to ``u_port_register/data_q[122]``. Its input delay counts from
the register that ``at_mean_arrival`` of the SDC chooses. Sign-off times one
corner at a time and chooses the register nearest the mean at FF alone; the
flow loads both corners and chooses the register with the least deviation
over both. At FF the flow's register was clocked 6.2 ps later than
sign-off's, so the same path read 6.2 ps better in the flow::

    sign-off, FF   g_lane[4].u_lane/u_walker/remaining_q[8]   267.6 ps   slack +2.1 ps
    flow, fast     g_lane[4].u_lane/u_append/a3_color_q[11]   273.8 ps   slack +8.3 ps

The flow repaired to +5 ps after routing (``ECO_HOLD_MARGIN``), and the
path was left at +8.3 ps by the flow's count. Between registers the flow and
sign-off agreed within 0.5 ps (+5.6 ps against +5.1 ps).

The flow now holds every path from the data and scan inputs (``frag_*``,
``pix_ready``, ``reg_req``, ``reg_write``, ``reg_addr*``, ``reg_wdata*``,
``scan_in*``) to a minimum delay of 8 ps once the tree is built
(``PORT_HOLD_MARGIN``, ``flow/common/corners.tcl``). This adds 8 ps to their
hold checks only, and leaves setup and the other paths alone. On run 19's
patched top it moved ``scan_in[41]`` from +8.3 to +0.3 ps in the flow, and
setup from the port stayed at +243.4 ps. ``scan_en``, ``test_mode`` and the
resets are left out: the first two reach every flop, and the resets have no
hold check.

The margins were raised as below.

+------------------------------+--------+--------+----------------------------------------------+
| Margin                       | Run 19 | Now    | Reason                                       |
+==============================+========+========+==============================================+
| ``oit_tile`` tree and global | 10 ps  | 16 ps  | hold fell 5.8 ps from global route to the    |
| route (``TREE_HOLD_MARGIN``) |        |        | extracted route, and the tile loses 4 to 6   |
|                              |        |        | ps in flat timing                            |
+------------------------------+--------+--------+----------------------------------------------+
| ``oit_top`` tree and global  | 10 ps  | 14 ps  | hold fell 10 ps from global route to the     |
| route (``TREE_HOLD_MARGIN``) |        |        | extracted route                              |
+------------------------------+--------+--------+----------------------------------------------+
| ``oit_top`` rounds after     | 5 ps   | 9 ps   | sign-off read 0.5 ps less than the flow      |
| routing (``ECO_HOLD_MARGIN``)|        |        | between registers                            |
+------------------------------+--------+--------+----------------------------------------------+
| ``oit_top`` input ports      | none   | 8 ps   | the reference register of section 1          |
| (``PORT_HOLD_MARGIN``)       |        |        |                                              |
+------------------------------+--------+--------+----------------------------------------------+

2 Slew at the Tiles' Data Pins
==============================

The tile's views put a ``max_transition`` of 80 ps on each data input, and
the top's repair met it on its own parasitics. Sign-off's extraction read
78.6 ps at ``g_lane[5].u_tile/scan_in[3]`` at SS. The views now carry 70 ps.
The top's design figures (``make design-figures``) report the largest slew at
a tile data pin at every corner and fail above 72 ps at the slow corner. On
run 19's layout the figure reads 78.6 ps at that pin and fails, and with the
pin's driver swapped for ``HB1xp67`` (``tests/cases/weak_tile_input.tcl``) it
reads 191.6 ps::

    oit_top   slow     tile data-pin slew 191.6 ps at g_lane[5].u_tile/scan_in[3]
      FAIL  tile data-pin slew 191.6 ps at g_lane[5].u_tile/scan_in[3], over 72 ps

The check was not seen to pass, since no routed top with the new views
exists yet.

3 The Spare Mix
===============

Release 1.1's change took 12 NAND2 of its 29 gates, and each of the register
block's three clusters held two, so six came from clusters 21 to 24 um away.
Every cluster now holds one gate of each type, and its other gates are
shared in proportion to the spare gates that would rebuild the standard
cells within its reach (*Feijoa-OIT Specification*, section 8.4). The
register block's three clusters hold 24 gates each, mixed as its own cells,
and the stage stops unless ``eco/patch.txt`` finds every gate within 12 um of
the two registers it changes (``SPARE_DEMAND``). On the list with every gate
four times (``tests/cases/spare_demand_quadrupled.py``) the stage stopped::

    [ERROR FLW-0036] 6 spare types short of build/scratch/patch_quadrupled.txt within 12 um of its registers

The table compares the spares within 12 um of ``u_registers/read_data[8]``
and ``[9]`` with the list's needs.

+----------+--------+----------------------+----------------------+
| Type     | Needed | Run 19 (placement)   | Run 23 (placement)   |
+==========+========+======================+======================+
| NAND2x1  | 12     | 6                    | 15                   |
+----------+--------+----------------------+----------------------+
| NOR2x1   | 4      | 6                    | 15                   |
+----------+--------+----------------------+----------------------+
| INVx1    | 4      | 6                    | 6                    |
+----------+--------+----------------------+----------------------+
| NAND3x1  | 3      | 3                    | 6                    |
+----------+--------+----------------------+----------------------+
| NOR3x1   | 2      | 3                    | 6                    |
+----------+--------+----------------------+----------------------+
| AOI21x1  | 2      | 3                    | 6                    |
+----------+--------+----------------------+----------------------+
| XOR2x1   | 2      | 3                    | 3                    |
+----------+--------+----------------------+----------------------+

The spare counts stay near 2%::

    oit_tile  Spare clusters 26 (grid 20, units 2, reach 4)
              Spare cells 442, 1.98% of 22347 cells of the function
              Farthest cell of the function from a cluster 11.4 um
    oit_top   Spare clusters 29 (grid 10, units 11, reach 8)
              Spare cells 471, 2.15% of 21920 cells of the function
              Farthest cell of the function from a cluster 34.0 um

4 Run 23
========

Run 23 built the tile from its spare stage to GDS and views in this
working tree at the content of commit 5ee2e22, on four threads, reusing run
19's synthesis, floorplan, global placement and scan stitch, whose inputs
were unchanged. The top was built from its spare stage through global route
in a scratch folder, with run 19's routed tile and views written again from
it with the 70 ps limit, and run 19's stitched top. It was not routed in
detail, so the rounds of repair after routing, the ECO and every sign-off
figure of the top are still to come. The top's hold figures marked FF alone
come from a session with only the fast corner loaded, in which the SDC
chooses its reference register as sign-off does, on placement parasitics.
That session gave +9.0 ps on run 19's patched top where sign-off read
+2.1 ps, because sign-off's own extraction and netlist chose yet another
register, so those figures show the change, not the sign-off value.

The table compares run 23 with run 19 stage by stage. Tile figures are the
flow's own (``report_corners``); run 19's tile hold equalled sign-off's.

+---------------------------------------+-------------------+-------------------+
| Figure                                | Run 19            | Run 23            |
+=======================================+===================+===================+
| Tile hold, fast, after the tree       | +9.2 ps           | +14.7 ps          |
+---------------------------------------+-------------------+-------------------+
| Tile hold, fast, global route         | +10.0 ps          | +15.9 ps          |
+---------------------------------------+-------------------+-------------------+
| Tile hold, fast, extracted final      | +4.2 ps           | +9.4 ps           |
+---------------------------------------+-------------------+-------------------+
| Tile setup, slow, extracted final     | +18.7 ps          | +20.2 ps          |
+---------------------------------------+-------------------+-------------------+
| Tile hold buffers (tree, global       | 1,903 and 46      | 3,472 and 93      |
| route)                                |                   |                   |
+---------------------------------------+-------------------+-------------------+
| Tile cells, fill and taps aside       | 24,939            | 26,581            |
+---------------------------------------+-------------------+-------------------+
| Tile cell area, utilization           | 3,253 um2, 67%    | 3,374 um2, 69%    |
+---------------------------------------+-------------------+-------------------+
| Top hold, fast, after the tree (flow) | +8.9 ps           | +12.1 ps          |
+---------------------------------------+-------------------+-------------------+
| Top input-port hold, FF alone, tree   | +9.7 ps           | +14.3 ps          |
+---------------------------------------+-------------------+-------------------+
| Top register hold, FF alone, tree     | +8.9 ps           | +12.1 ps          |
+---------------------------------------+-------------------+-------------------+
| Top hold buffers (tree, global route) | 873 and 267       | 1,830 and 318     |
+---------------------------------------+-------------------+-------------------+
| Top setup, slow, after the tree and   | -15.7 ps,         | -16.0 ps,         |
| at global route                       | +21.0 ps          | +22.8 ps          |
+---------------------------------------+-------------------+-------------------+
| Top hold, fast, global route (flow)   | +9.2 ps           | +12.9 ps          |
+---------------------------------------+-------------------+-------------------+
| Largest tile data-pin slew, SS, after | 75.7 ps, 5 pins   | 69.2 ps, none     |
| the tree (placement parasitics)       | over 70           | over 70           |
+---------------------------------------+-------------------+-------------------+
| Slew violations at global route       | none (80 ps)      | none (70 ps)      |
+---------------------------------------+-------------------+-------------------+

Sign-off's timing checks alone ran on the new tile (``signoff run
signoff/oit_tile.toml --only timing -j 4``, into a folder of their own) and
passed; the run is partial and signs nothing off::

    PASS  slack        30 of 30 items passed, 79 s
    figures: period_ns=0.943 setup_slack_ns=0.019824 hold_slack_ns=0.00939 timed_endpoints=12008 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL oit_tile (not signed off): 8 passed; not run: lock, design, bench, ...

Hold is +9.4 ps at FF in both modes (``u_insert/insert_index[7]`` to
``g_slot[2].u_slot/index[0]``), +15.2 ps at TT and +28.1 ps at SS, against
+4.2 ps in run 19; setup is +19.8 ps (run 19: +18.7 ps). The tile's rows of
the design figures pass at all three corners: utilization 69.3% of the core,
clock-pin slew 29.9 ps at typical (run 19: 31.0 ps) and skew 56.0 ps at SS
(55.3 ps).

5 Not Done
==========

- No whole sign-off run judged any of it, and the top was not routed in detail:
  its hold after the rounds of repair, the ECO on the new base, the top's
  data-pin slew on extracted wires and flat timing are unmeasured.
- The tile's hold in flat timing was not measured. At +9.4 ps alone it may
  fall under +5 ps if it loses the 4 to 6 ps seen before.
- ``scan_en`` and ``test_mode`` get no port margin. In the top's FF-alone
  session of run 23 the worst input path is ``scan_en`` to tile 0's
  ``scan_en`` at +14.3 ps.
- The hold margins cost cells: the tile has 1,642 more, and its
  utilization rose from 67% to 69%. Its power and drop were not analysed
  again.
- The slew check of the design figures has been seen to fail only; it has
  not yet met a layout that passes. Neither new bad-input case is a
  ``[[fault]]`` of the sign-off configurations yet.
- The ECO has not been applied to a base with the new spare mix.
