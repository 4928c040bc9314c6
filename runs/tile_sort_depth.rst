..
   ============================================================================
   tile_sort_depth.rst
   First tile synthesis and the choice of sort depth
   ============================================================================

====================================
Run Record: Tile Size and Sort Depth
====================================

1 Cause
=======

The tile was synthesized at every sort depth of the accepted range before
the default of ``SORT_DEPTH`` was chosen, because the depth moves the tile's
size most and the default must bring the tile nearest 24,000 cells.

2 Runs
======

The quick runs used yosys (``read_slang``, ``synth -flatten``) and ABC against
the ASAP7 LVT SS Liberty on the first tile RTL (commit 2781cd5). The flow run
is ORFS synthesis with the tile's own settings (``flow/oit_tile/config.mk``:
LVT and SLVT, hierarchical, no adder map) on commit 759bf0f. The table below
gives the counts.

+----------------+--------------------+--------------+-------------+---------------+
| ``SORT_DEPTH`` | Run                | Cells        | Flops       | Scan chains   |
+================+====================+==============+=============+===============+
| 6              | quick, first RTL   | 16,497       | 1,513       | 3             |
+----------------+--------------------+--------------+-------------+---------------+
| 8              | quick, first RTL   | 18,153       | 1,891       | 4             |
+----------------+--------------------+--------------+-------------+---------------+
| 10             | quick, first RTL   | 19,558       | 2,270       | 4             |
+----------------+--------------------+--------------+-------------+---------------+
| 12             | quick, first RTL   | 20,864       | 2,648       | 5             |
+----------------+--------------------+--------------+-------------+---------------+
| 8              | ORFS, 836c646      | 18,704       | 2,194       | 4             |
+----------------+--------------------+--------------+-------------+---------------+
| 12             | ORFS, 759bf0f      | 23,097       | 2,975       | 5             |
+----------------+--------------------+--------------+-------------+---------------+

3 Decision
==========

``SORT_DEPTH`` is 12, the end of the accepted range, and the tile then
synthesizes to 23,097 cells (29.1% SLVT). Even at the largest depth the tile
stays under its 24,000-cell estimate. The flops grew from the first RTL
because the look-ahead compare holds a copy of the incoming token and its
position. At 2,975 flops the tile needs five chains of 595 flops, so
``TILE_SCAN_CHAINS`` is 5 and the top's scan ports number 48. The core is
55.3 x 88.0 um at 58.0% utilization.

4 Not Checked
=============

The quick runs had no wires and ideal clocks. No run has been made at depths
6 and 10 since the arithmetic was rebuilt.
