..
   ============================================================================
   top_clock_tree.rst
   Clock tree of the top level
   ============================================================================

=======================================
Run Record: Clock Tree of the Top Level
=======================================

1 Cause
=======

The top's clock ``clk_core`` reaches three kinds of sink besides its own
flops: the eight tiles' clock pins (each with a timing view that carries the
tile's own insertion delay), sixteen clock gates in the lanes, and the 24
clock pins of the sixteen SRAMs. The tree builder puts every macro pin and
clock gate on one macro tree and the flops on a register tree. A first tree
with the SRAM pins left on the macro tree was not tried, since that has been
seen to clock SRAMs about 150 ps ahead of their flops. Every attempt below
starts from the same placed database (run 5 of the run table, redone with the
routed tile's views) and was judged right after the tree and after repair.

2 Attempts
==========

The SRAM clock pins were first taken off before the tree and joined to the
nearest ungated leaf of the register tree afterwards. Only 653 of the top's
3,229 flops are ungated, and they lie by the ports and in the spine's middle,
so most SRAMs were joined to a leaf 100 to 240 um away.

::

    g_lane\[3\].u_lane/u_node_bank/u_ram/clk on clknet_leaf_0_clk_core_regs, 196.1 um away
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow          -1642.4    -523843.0      -1843.8    -872164.1
    Largest clock-pin slew 4166.6 ps at g_lane[7].u_lane/u_head_table/u_ram/rclk

A second call of ``clock_tree_synthesis`` for the SRAM net alone stopped in
the same session with CTS-0065 (a look-up table out of range), although the
same call runs alone. The SRAM pins were then put on a net of their own behind
one buffer before the single tree. The builder gave that net a subtree of two
levels with twelve SRAMs on a leaf, and its repair added chains of five
buffers along the spine. The SRAMs were clocked at 381 to 667 ps against 480
to 567 ps at the flops (SS), and hold repair stopped at its buffer limit:

::

    g_lane[0].u_lane/u_append/a3_depth_q[20]$_SDFFE_PN0P_ -> g_lane[0].u_lane/u_node_bank/u_ram
    -158.0   slack (VIOLATED)     (FF, hold, 444.5 ps clock at the SRAM against 273.5 at the flop)
    [INFO RSZ-0032] Inserted 5511 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

3 Fix
=====

Each SRAM is now clocked from the input of its own lane's clock gates, which
lie beside it, through two BUFx12 buffers (``flow/oit_top/macro_clocks.tcl``).
The first stands by the gates, and the second by the SRAM's clock pin. The
SRAMs then arrive 0 to 90 ps ahead of the lane's flops, which lies inside the
window that their 50 ps hold time and 218 ps clock-to-output leave. Leaves of
the macro tree still reached up to 180 um, and drove a tile in each column
from the spine (85 ps of clock slew at the tile pins, SS). A smaller macro
clustering (2 sinks, 20 um) made it worse (322 ps) and was dropped. Instead,
each tile and each clock gate gets a buffer of its own beside its clock pin.
Two flops by the spine's edge still saw 62 ps of clock slew at typical, so
the register leaves were made smaller (16 sinks within 24 um, against 20 and
30 in the tile).

4 Results
=========

The table gives the figures after the tree and repair at estimated wires,
SS and FF with 5% OCV, hold margin 10 ps.

+----------------------------------+----------+----------+------------+---------+-----------------+
| Attempt                          | Setup SS | Hold SS  | Hold FF    | Hold    | Largest clock   |
|                                  | (ps)     | (ps)     | (ps)       | buffers | pin slew (ps)   |
+==================================+==========+==========+============+=========+=================+
| SRAMs on nearest register leaf   | -1,642   | -1,844   | -1,823     | stopped | 4,167 SS        |
+----------------------------------+----------+----------+------------+---------+-----------------+
| SRAM net behind one buffer       | n/a      | -154     | -158       | 5,511,  | 85 SS           |
|                                  |          |          |            | failed  |                 |
+----------------------------------+----------+----------+------------+---------+-----------------+
| SRAMs from their lane's gates    | +3.0     | +9.3     | +7.2       | 1,429   | 85.8 SS (tile)  |
+----------------------------------+----------+----------+------------+---------+-----------------+
| plus tile and gate buffers       | -1.6     | +16.6    | +7.6       | 778     | 69.7 SS,        |
|                                  |          |          |            |         | 62.3 TT         |
+----------------------------------+----------+----------+------------+---------+-----------------+
| plus register leaves 16 / 24 um  | +0.2     | +14.2    | +7.7       | 763     | 67.7 SS,        |
|                                  |          |          |            |         | 60.5 TT         |
+----------------------------------+----------+----------+------------+---------+-----------------+

Global routing of the last run ended with no overflow. On its parasitics
hold read +13.4 ps at SS and +1.5 ps at FF before repair, and +18.0 and
+10.0 ps after it, with +0.2 ps of setup at SS. One flop
(``tile_rst_n_q[0]``) stays near the clock slew limit, on a leaf that the
builder stretched over 100 um despite the 24 um bound. Its figure on the
routed layout decides whether it needs a buffer of its own.
