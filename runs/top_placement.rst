..
   ============================================================================
   top_placement.rst
   First placement of the top level
   ============================================================================

======================================
Run Record: First Placement of the Top
======================================

1 Cause
=======

The top was first placed (commit 9991a7a flow, RTL of d5f22c0) with the
tile views of the depth-12 tile. Timed as sign-off's functional mode reads it
(SS, 5% OCV, 28 ps setup uncertainty, ideal clocks), the worst path was::

    g_lane[3].u_lane/u_append/a1_busy -> OR of all lanes -> u_control start
      -> every walker -> g_lane[7].u_lane/u_walker/pixel_address_q[3]
    slack -27.6 ps (about 350 ps of the path is wire and buffers)

The pass start crossed the die twice in one cycle, from a lane to the unit
control in the spine and back to every lane. ``frag_ready`` also depended on
every lane's reserved count through about eight gates, and read -79.7 ps in
one run. The flow's own view was worse (-156.4 ps, TNS -238 ns) because it
timed ``scan_en`` and the reset bypass of ``test_mode`` at the functional
period.

2 Fix
=====

The unit control registers the lanes' A1 and walker flags and the start
pulse, so each path crosses the die once (commit 665e05b). The reserved
counts moved from the lanes into the port register beside the steering, so
``frag_ready`` depends only on local flops. The flow reads a file of its own
that relieves the setup of ``scan_en`` and holds ``test_mode`` at 0, because
neither switches at the functional period (commit c03c56d). The resolve
grew from 285 to 287 cycles.

3 Results
=========

The table below compares the placed top before and after, both timed at SS
with 5% OCV and ideal clocks in the functional mode's settings.

+---------------------------+--------------------+--------------------+
| Item                      | Before             | After              |
+===========================+====================+====================+
| Worst setup slack         | -27.6 ps           | +42.3 ps           |
+---------------------------+--------------------+--------------------+
| Setup TNS                 | -0.30 ns           | 0                  |
+---------------------------+--------------------+--------------------+
| Worst hold slack          | +31.0 ps           | +30.8 ps           |
+---------------------------+--------------------+--------------------+
| Flow's own worst slack    | -156.4 ps          | +42.3 ps           |
+---------------------------+--------------------+--------------------+
| Top cells (no macros,     | 21,643             | 21,570             |
| tiles or taps)            |                    |                    |
+---------------------------+--------------------+--------------------+
| Resolve cycles (virus)    | 285                | 287                |
+---------------------------+--------------------+--------------------+

4 Not Checked
=============

No clock tree, routing or extracted parasitics. The tile views come from the
placed tile, so their clock latency is not that of a routed tile. The shift
and bist modes and the fast corner were not timed at placement.
