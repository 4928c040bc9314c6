..
   ============================================================================
   integration.rst
   Notes for integrating Feijoa-OIT into the GPU
   ============================================================================

============================
Feijoa-OIT Integration Notes
============================

1 Block
=======

Feijoa-OIT is delivered as one hard block, ``oit_top``, which contains eight
placed instances of the hardened ``oit_tile``. One block serves one shader
core. The die is planned at about 180 x 375 um with all ports on the south
edge, and the block uses all metal layers up to M9, with M8 and M9 for power
only. The ports and registers are specified in *Feijoa-OIT Interface* and the
design in *Feijoa-OIT Specification*.

2 Instantiation
===============

The block has no parameters. The scan port width ``SCAN_CHAINS`` comes from
``oit_pkg`` (48 at the default sort depth). An instance in functional use
looks as follows::

   oit_top u_oit (
     .clk_core   (clk_core),
     .clk_reg    (clk_reg),
     .rst_core_n (rst_core_n),
     .rst_reg_n  (rst_reg_n),
     .frag_valid (frag_valid),
     .frag_ready (frag_ready),
     .frag_data  (frag_data),
     .frag_mask  (frag_mask),
     .frag_last  (frag_last),
     .pix_valid  (pix_valid),
     .pix_ready  (pix_ready),
     .pix_data   (pix_data),
     .reg_req    (reg_req),
     .reg_ack    (reg_ack),
     .reg_write  (reg_write),
     .reg_addr   (reg_addr),
     .reg_wdata  (reg_wdata),
     .reg_rdata  (reg_rdata),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
     .scan_in    (scan_in),
     .scan_out   (scan_out)
   );

The share of each port's clock period that is left to the chip, and the
driver and load assumed at the ports, are given in *Feijoa-OIT
Specification*, section 9.2.

3 Clocks, Resets and Modes
==========================

The chip must supply the clocks and resets below.

+----------------+----------------------------------------------------------------+
| Pin            | Requirement                                                    |
+================+================================================================+
| ``clk_core``   | 943 ps in functional use, 10 ns in scan shift                  |
+----------------+----------------------------------------------------------------+
| ``clk_reg``    | 4.0 ns in functional use, 10 ns in scan shift, no phase        |
|                | relation to ``clk_core``                                       |
+----------------+----------------------------------------------------------------+
| ``rst_core_n`` | active low, may be asserted asynchronously, low for at least   |
|                | 16 ns with both clocks running                                 |
+----------------+----------------------------------------------------------------+
| ``rst_reg_n``  | as ``rst_core_n``, and may be asserted alone                   |
+----------------+----------------------------------------------------------------+

The reset lengths are derived in *Feijoa-OIT Specification*, section 5.4, and
the effect of each reset alone is given in *Feijoa-OIT Interface*, section 7.

The mode pins are set as follows.

+----------+--------------+------------+------------------------------------------+
| Mode     | test_mode    | scan_en    | Note                                     |
+==========+==============+============+==========================================+
| func     | 0            | 0          | normal operation                         |
+----------+--------------+------------+------------------------------------------+
| shift    | 1            | 1          | scan shift through all chains            |
+----------+--------------+------------+------------------------------------------+
| bist     | 0            | 0          | BIST started through the register port   |
+----------+--------------+------------+------------------------------------------+

In functional use ``scan_in`` can be tied low and ``scan_out`` left open.

4 Register Programming
======================

4.1 After Reset
---------------

Read ID at 0x00 to confirm the block and its sort depth. Wait until STATUS
bit 0 (append) is high before writing COMMAND, because a command during the
head clear is refused.

4.2 Depth Order
---------------

Write CONFIG bit 0 (``reverse_depth``) to 1 when a larger depth is nearer.
The value is taken when a pass starts, so it must be written before the
``frag_last`` beat of the screen tile that needs it.

4.3 Resolve Command
-------------------

A screen tile normally ends with ``frag_last``. The resolve command is for two
other cases, a partial tile that must be resolved without ``frag_last`` and a
beat held by a full bank (STATUS bit 4). The sequence is:

1. Write 0x100 to STATUS to clear ``command_error``.
2. Write 0x1 to COMMAND.
3. Read STATUS. If bit 8 is set, the command was refused.

A held beat carries on as the start of the next screen tile once the pass
ends.

4.4 Memory BIST
---------------

BIST erases the node banks and head tables, so it is accepted only while the
block holds no fragments and no pixels are in flight. The sequence is:

1. Send no beat after the last ``frag_last``, and wait until STATUS shows
   append high and pass and tiles_busy low.
2. Write 0x100 to STATUS to clear ``command_error``.
3. Write 0x2 to COMMAND.
4. Read STATUS. If bit 8 is set, the start was refused.
5. Poll BIST_RESULT until bit 16 (done) is set.
6. Read BIST_RESULT bits 15:0. Bit i marks a failure in the node bank of
   lane i, and bit 8 + i in its head table. All zero is a pass.

The block then clears its head tables and returns to the append state by
itself.

4.5 Counters
------------

HOLD_COUNT (0x05) counts beats held by a full bank, and MERGE_COUNT0 to
MERGE_COUNT7 (0x08 to 0x0F) count fragments merged beyond the sorted array in
each lane. A nonzero merge count means that some pixels had more fragments
than the array holds. Each counter is cleared by any write to its address.

5 Hand-off Views
================

``make handoff`` writes the views below into ``build/handoff/`` from the final
databases of both levels. Each Liberty file is written in a session with one
corner loaded, and without a driving cell on the clocks.

+----------------------------------+---------------------------------------------------+
| File                             | Content                                           |
+==================================+===================================================+
| ``oit_top.gds``                  | layout of the block with the tiles merged; the    |
|                                  | SRAMs are empty cells, as their kit has no layout |
+----------------------------------+---------------------------------------------------+
| ``oit_top.lef``                  | abstract of the block                             |
+----------------------------------+---------------------------------------------------+
| ``oit_top_slow.lib``,            | timing model at SS, FF and TT (functional mode)   |
| ``oit_top_fast.lib``,            |                                                   |
| ``oit_top_typical.lib``          |                                                   |
+----------------------------------+---------------------------------------------------+
| ``oit_top.v``, ``oit_tile.v``    | final netlists; the top instantiates ``oit_tile`` |
+----------------------------------+---------------------------------------------------+
| ``oit_top.spef``,                | extracted parasitics; the kit has one set of      |
| ``oit_tile.spef``                | extraction rules for every corner, and the tile's |
|                                  | file is read once for each instance by path       |
+----------------------------------+---------------------------------------------------+
| ``oit_top_func.sdc``,            | constraints of each mode, written flat with the   |
| ``oit_top_shift.sdc``,           | clock tree's latencies in place                   |
| ``oit_top_bist.sdc``             |                                                   |
+----------------------------------+---------------------------------------------------+

The switching activity of the virus run and the static drop per rail come
from the sign-off run of each level (``build/signoff/<level>/``).

The repository holds the RTL in ``rtl/``, the testbench, reference model and
macro models in ``tb/``, the constraints by mode in ``constraints/``, the flow
configuration and stage scripts in ``flow/``, the design description in
``designs/``, the sign-off configuration in ``signoff/``, these documents in
``doc/``, the run records in ``runs/``, the project's own checks in
``scripts/`` and its test inputs in ``tests/cases/``.

6 Estimates
===========

The SRAM macros have typical-only views. Timing on paths through a macro, the
macro power, and the power and IR figures that use it are therefore
estimates. The derate and the macro powers are given in *Feijoa-OIT
Specification*, sections 6 and 8.3.

7 Power Grid Connection
=======================

The chip must place VDD and VSS bumps at 50 um pitch over the block, in the
checkerboard of *Feijoa-OIT Specification*, section 8.3, each landing on an
M9 strap of the block. The block has no other supply connection, and its IR
drop budget counts from the bumps.
