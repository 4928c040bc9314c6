..
   ============================================================================
   top_route.rst
   Routing, repair and GDS of the top level
   ============================================================================

==========================================
Run Record: Routing and GDS of the Top Level
==========================================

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
flop whose clock was buffered now missed hold by 8.1 ps at FF. A second round
starts from the first round's extraction with a setup margin of 20 ps.
