..
   ============================================================================
   own_checks_failing.rst
   The project's own checks on bad inputs
   ============================================================================

=======================================
Run Record: Own Checks on Bad Inputs
=======================================

1 Floorplan and Scan Target Check
=================================

``tests/cases/pin_off_edge.tcl`` moves the tile's first signal pin from the
west edge to the east edge of the stitched database. The check then failed
as it must (commit of this record)::

    FAIL  1 pins off the west edge or above M6: clk_core
    FLOORPLAN CHECK FAILED: 1
    make: *** [Makefile:264: check-floorplan-tile] Error 1

The same case is the ``[[fault]]`` of ``signoff/oit_tile.toml``, so every
whole sign-off run repeats it. An earlier hand-made database with one pin on
the east edge and half of the M6 reservations removed failed with three
errors.

2 Stage Checks of the Flow
==========================

Each stage of the flow stops on an unconstrained endpoint, a constraint that
matches nothing, a macro that is unplaced, off the grid, outside the core or
overlapping, and a supply pin off its net. Each was seen to stop the stage
once, by hand, while the flow was written: a constraint naming a port that
does not exist, the output delays removed (43 unconstrained endpoints), a
macro placed outside the core and a disconnected VDD pin. The supply check
also found three real cases of repair buffers left off the supply nets,
which were fixed in the flow. These cases are not kept as scripted faults.
