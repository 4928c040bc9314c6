..
   ============================================================================
   tile_loop_timing.rst
   Merge and blend loops of the tile
   ============================================================================

======================================
Run Record: Tile Merge and Blend Loops
======================================

1 Cause
=======

The first tile RTL missed 943 ps in the two one-cycle loops that hold the
premultiplied over arithmetic. The insertion unit merged the fragment that
falls off a full array into the new farthest entry after the depth compare,
and the blender updated all four channels from its own alpha. ABC built the
final adder of each product as a ripple chain, and the shift and merge
selects waited for the 24-bit compare. The quick synthesis (yosys, ABC,
OpenSTA at 943 ps with 28 ps uncertainty and 5% derates, ideal clocks, no
wires) reported::

    base_d8_lvt   g_slot[0].u_slot.work_color[234]   -66.9   (last entry, merge)
    base_d8_lvt   push_data[10]                      -61.8   (blend accumulator)
    base_d12_lvt  g_slot[0].u_slot.work_color[371]  -119.6

2 Fix
=====

The over unit of one channel was rebuilt as four radix-4 rows and a near row
in a three-level carry-save tree, with a final adder in which only the carry
out of the low 16 bits is formed by a prefix tree and selects between two
precomputed 9-bit sums. The insertion unit compares the token one stage ahead
against the array as it will stand after the current token, so the shift and
merge selects come from flops. The blender keeps the transmittance
T = 255 - A as its loop register and accumulates R, G and B one cycle behind.
The identity T' = mul255(T, 255 - a) and the new over unit were checked
exhaustively against the arithmetic of the specification. Commit 760c31e
holds the change.

3 Results
=========

The table gives the worst slack in ps of each path group in the quick
synthesis, before and after the change, at depth 12.

+----------------------------------+------------------+-----------------+------------------+-----------------+
| Path group                       | LVT before       | LVT after       | SLVT before      | SLVT after      |
+==================================+==================+=================+==================+=================+
| Insertion, last entry merge      | -119.6           | +51.8           | +85.2            | +193.8          |
+----------------------------------+------------------+-----------------+------------------+-----------------+
| Blender, alpha (T) loop          | -92.0            | +61.5           | +74.4            | +206.5          |
+----------------------------------+------------------+-----------------+------------------+-----------------+
| Insertion, compare and shift     | -42.5            | +150.0          | +95.8            | +222.8          |
+----------------------------------+------------------+-----------------+------------------+-----------------+

In the flow (ORFS synthesis, own floorplan and placement, SS with 5% OCV and
28 ps setup uncertainty, ideal clocks) the placed tile at depth 12 has a worst
slack of +58.2 ps and no negative endpoint (commit 759bf0f).

The merge pulse, the credit pulse and ``out_valid`` each moved one cycle
later, and the first-pixel step of the resolve budget grew from 22 to 23
cycles. The virus run gives 285 resolve cycles against the limit of 300.

4 Not Checked
=============

No clock tree, routing or extracted parasitics yet. Slack of similar RTL
moved by up to 40 ps between quick runs.
