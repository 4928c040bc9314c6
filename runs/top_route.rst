..
   ============================================================================
   top_route.rst
   Routing, repair and GDS of the top level
   ============================================================================

============================================
Run Record: Routing and GDS of the Top Level
============================================

1 Cause
=======

The top's clock tree (``top_clock_tree.rst``) ended at +0.2 ps of setup at SS
and +7.7 ps of hold at FF on estimated wires. The top is routed on M2 to M7,
and M8 and M9 carry only the supply mesh. This run takes it through global and
detailed routing, repair on the extracted layout, fill and the GDS
(``make final-top``).

2 Routing
=========

Global routing with adjustments of 0.5 on M2, 0.4 on M3 and 0.2 above ended
with no overflow on any layer. The tiles' abstracts leave only their free M6
tracks open, so M6 carries 1.5% and M7 5.7% of its resource.

::

    M2              489493         67870           13.87%             0 /  0 /  0
    M3              707892        201332           28.44%             0 /  0 /  0
    M5              718046        156241           21.76%             0 /  0 /  0
    M7              556882         31816            5.71%             0 /  0 /  0
    Total          3796661        518681           13.66%             0 /  0 /  0

Detailed routing took 47 minutes on four threads, with 8,150, 833, 560, 8 and
0 violations after its passes. On the extracted layout the top missed setup
and hold slightly:

::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow            -36.9       -117.4         -4.3         -4.3
    fast            115.6          0.0        -10.1        -74.9
    Largest clock-pin slew 78.2 ps at tile_rst_n_q[0]$_DFF_P_/CLK

The setup misses are the scan inputs of the northern tiles in the functional
mode, whose ports lie on the south edge 350 um away (``scan_in[37]`` to tile 7,
-36.9 ps), a tile's ``scan_out`` to its port, and one tile output through the
pixel arbiter. The hold misses are lane paths from a walker to its append
controller at FF.

3 Repair
========

Repair runs as a stage of its own on the routed database (``eco.tcl``). It
reads the extracted SPEF, notes every net's pins, buffers the clock pin of
any flop above 55 ps of clock slew at SS, repairs slew, setup and hold, and
then routes again only the nets whose pins or cells changed. The first round
buffered one clock pin, resized 44 cells, added 10 slew and 77 hold buffers,
and routed 579 nets again (35 minutes, most of it the detailed router's first
pass over the whole block).

+----------------------+----------+----------+----------+-----------------+
| Database             | Setup SS | Hold SS  | Hold FF  | Largest clock   |
|                      | (ps)     | (ps)     | (ps)     | pin slew SS (ps)|
+======================+==========+==========+==========+=================+
| Routed               | -36.9    | -4.3     | -10.1    | 78.2            |
+----------------------+----------+----------+----------+-----------------+
| After the first      | -24.8    | +2.7     | -8.1     | 51.1            |
| repair round         |          |          |          |                 |
+----------------------+----------+----------+----------+-----------------+

The repair timed the new buffers' nets without wires and expected +5.2 ps of
setup. Once routed, ``scan_in[38]`` to tile 7 still missed by 24.8 ps, and the
flop whose clock was buffered now missed hold by 8.1 ps at FF.

4 Pin Column Shorts
===================

A whole sign-off run on the first round's layout found ten shorts in lvs,
each between top nets at a tile's pin edge:

::

    fail shorts: 10 shorts: net3868 to net4342 to net4941 to net4992, net731 to
    net839 to tile_merge[4] to tile_out_data[174], tile_in_color[5] to
    tile_in_color[6], ...

The tile's abstract left M1 to M5 open in a 0.5 um column along its pin edge.
The tile's own wires to its pins run there too (272 segments on M2 to M4
within 0.5 um of the edge, all on pin nets), and the top's router used the
column for jogs between pins. The second repair round therefore also adds
obstructions to the tile master that close the column except for a band
around each pin (``pin_column.tcl``) and routes the tiles' 1,049 nets again.
With only the layers' spacing around each pin the router found no access
point for the tiles' clock pins (DRT-0073), so each band keeps 0.1 um on
either side, and a layer stays open over the pins of the layer below it.
``views.tcl`` now writes the same obstructions into the abstract.

5 Second Round and Results
==========================

The second round starts from the first round's extraction with a setup margin
of 20 ps. It resized 28 cells, added one slew and three hold buffers, and
routed 1,049 nets again in 33 minutes to no router violation.

+----------------------+----------+----------+----------+-----------------+
| Database             | Setup SS | Hold SS  | Hold FF  | Largest clock   |
|                      | (ps)     | (ps)     | (ps)     | pin slew SS (ps)|
+======================+==========+==========+==========+=================+
| After the second     | +7.2     | +7.2     | +5.4     | 51.1            |
| round (flow)         |          |          |          |                 |
+----------------------+----------+----------+----------+-----------------+
| Sign-off, run 8      | -1.4     | +14.9    | +5.4     | 51.1 (37.0 TT)  |
+----------------------+----------+----------+----------+-----------------+

Sign-off read one path 8.6 ps worse than the flow: ``scan_in[17]`` to the
scan input of tile 3 misses by 1.4 ps in the func and bist modes. Flat timing
with the eight tiles' netlists and SPEF (``make flat-timing``) reads the scan
inputs of the northern tiles up to 30.6 ps short at SS and a tile output
14.9 ps short. The 29 ps between flat timing and sign-off's timing through
the tile's view has not been analysed yet. Lvs, drc and routing pass on
this layout, and the whole run ends in SIGNOFF OPEN with slack and ir on the
pending list. The static drop of 2.2% is left for a change of the spine's
grid, which needs the top placed and routed again.
