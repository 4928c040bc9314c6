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
core. Signals are routed on M2 to M7, M8 and M9 carry only the supply mesh,
and every signal port is on the south edge. The ports and registers are
specified in *Feijoa-OIT Interface* and the design in *Feijoa-OIT
Specification*.

Every measured figure in this document names its run in the project's run
table. Run 40 built both levels of release 1.3.1, commit 5e789a9, and the
hand-off views of section 9 come from it.
Figures that rest on the typical-only SRAM views are marked as estimates.

2 Instantiation
===============

The block has no parameters. The scan port width ``SCAN_CHAINS`` comes from
``oit_pkg`` and is 48 at the default sort depth. An instance in functional use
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

In functional use ``test_mode`` and ``scan_en`` are tied low, ``scan_in`` can
be tied low and ``scan_out`` left open.

3 Outline and Pins
==================

3.1 Top Level
-------------

The top level of run 40 has the outline below. The tiles stand in two columns
of four with lane 0 and lane 4 at the south, and the west column is mirrored
so that all tile pins face the central spine of macros and lane logic.

+------------------------------+----------------------------------------------------+
| Item                         | Run 40                                             |
+==============================+====================================================+
| Die                          | 189.648 x 390.960 um (74,145 um2)                  |
+------------------------------+----------------------------------------------------+
| Core                         | die less 1.08 um on each side                      |
+------------------------------+----------------------------------------------------+
| Port band                    | 16 um at the south edge, below the lowest tiles    |
+------------------------------+----------------------------------------------------+
| West tiles, lanes 0 to 3     | x = 1.080 um, orientation MY                       |
+------------------------------+----------------------------------------------------+
| East tiles, lanes 4 to 7     | x = 131.544 um, orientation R0                     |
+------------------------------+----------------------------------------------------+
| Tile rows, south to north    | y = 17.088, 111.264, 205.440 and 299.664 um        |
+------------------------------+----------------------------------------------------+
| Signal routing               | M2 to M7                                           |
+------------------------------+----------------------------------------------------+
| Supply                       | M1, M2 and M5 to M9, block pins on M9 only         |
+------------------------------+----------------------------------------------------+

All 482 signal pins lie on the south edge, 242 on M5 and 240 on M7, at least
two tracks apart. The pin placer of the floorplan stage chose their order,
so the pins of one bus are grouped but not in bit order. The
groups of run 40 are listed below from west to east.

+-----------------------------------------------+------------+------------------------+
| Pins                                          | Layers     | x on the south edge    |
|                                               |            | (um)                   |
+===============================================+============+========================+
| ``scan_in[40]`` to ``scan_in[47]``            | M5         | 0.73 to 1.40           |
+-----------------------------------------------+------------+------------------------+
| ``scan_in``, ``scan_out`` [0] to [19] (west   | M7         | 55.50 to 60.50         |
| tiles)                                        |            |                        |
+-----------------------------------------------+------------+------------------------+
| ``clk_core``, ``scan_en``                     | M5         | 58.33 to 58.43         |
+-----------------------------------------------+------------+------------------------+
| ``clk_reg``, ``test_mode``, ``rst_core_n``,   | M5, M7     | 77.78 to 79.45         |
| ``rst_reg_n``, ``scan_out[40]`` to            |            |                        |
| ``scan_out[47]``                              |            |                        |
+-----------------------------------------------+------------+------------------------+
| Register port ``reg_*``                       | M5         | 79.45 to 86.56         |
+-----------------------------------------------+------------+------------------------+
| Pixel port ``pix_*``                          | M5         | 86.65 to 90.30, and    |
|                                               |            | 96.44 to 96.64         |
+-----------------------------------------------+------------+------------------------+
| ``frag_ready``, ``frag_mask``, ``frag_last``, | M5         | 90.40 to 96.35         |
| ``frag_valid``                                |            |                        |
+-----------------------------------------------+------------+------------------------+
| ``frag_data``                                 | M7, and M5 | 77.90 to 103.25        |
|                                               | at 78.30   |                        |
|                                               | and        |                        |
|                                               | between    |                        |
|                                               | 90.9 and   |                        |
|                                               | 96.2       |                        |
+-----------------------------------------------+------------+------------------------+
| ``scan_in``, ``scan_out`` [20] to [39] (east  | M5         | 129.76 to 133.50       |
| tiles)                                        |            |                        |
+-----------------------------------------------+------------+------------------------+

3.2 Tile
--------

The tile of run 40 is 57.024 x 90.180 um, with a core of 55.296 x 88.020 um at
70% utilization by its standard cells (taps, fill and decap aside). All 127 signal pins are on M4 at the west edge, 0.528 um
apart, in five groups separated by eight pin steps. The groups are placed as
listed below, from north to south, each in dictionary order of its names.

+-----------------------------------------------+----------------------+
| Pins                                          | y (um)               |
+===============================================+======================+
| ``in_color``, ``in_depth``, ``in_empty``,     | 86.80 to 50.36       |
| ``in_first``, ``in_index``, ``in_last``,      |                      |
| ``in_slot``, ``in_valid``                     |                      |
+-----------------------------------------------+----------------------+
| ``rst_n``                                     | 45.61                |
+-----------------------------------------------+----------------------+
| ``clk_core``                                  | 40.86                |
+-----------------------------------------------+----------------------+
| ``scan_en``, ``scan_in``, ``scan_out``        | 36.11 to 30.83       |
+-----------------------------------------------+----------------------+
| ``credit``, ``merge``, ``out_data``,          | 26.08 to 3.37        |
| ``out_ready``, ``out_valid``                  |                      |
+-----------------------------------------------+----------------------+

The tile's supply pins are its 17 VDD and 17 VSS straps on M6, 0.288 um wide
at 5.4 um pitch. Its abstract closes M1 to M3 over the whole tile. M4 and M5
are closed too, except for a band around each pin in the 0.5 um column along
the pin edge, and M6 is closed except for that column and the free tracks of
section 3.3.

3.3 Free M6 Tracks over the Tiles
---------------------------------

The tile's grid stage blocks one M6 track in three of those clear of the
supply straps across the whole tile, 402 of 1,205 tracks at 0.064 um pitch in
run 40, so that the tile's router never uses them. The abstract leaves exactly these
tracks open on M6, so the top can route over a tile only there and on M7.

In run 40 nothing crosses a tile. No top-level wire on any layer lies more
than 1 um inside a tile outline. Within that 1 um the top reaches the pins of
the west tiles with M7 runs along their pin edge (up to 90.2 um, the tile's
height) and M6 jogs of at most 0.4 um, and the east tiles see only the M4
stubs of their own pins.

4 Power
=======

4.1 Supply Pins and Bumps
-------------------------

The block's only supply connection is its M9 straps, which are its VDD and
VSS pins (29 VDD and 30 VSS straps). The chip must place a bump array over
the block as given below, from the top's grid stage of run 40.

+------------------------------+-----------------------------------------------------+
| Item                         | Value                                               |
+==============================+=====================================================+
| Pitch                        | 50 um in x and y                                    |
+------------------------------+-----------------------------------------------------+
| Pad                          | 16 um square                                        |
+------------------------------+-----------------------------------------------------+
| Array                        | 4 columns x 8 rows, 32 bumps, centred on the die    |
+------------------------------+-----------------------------------------------------+
| Bump centres                 | x = 19.824 + 50 i um (i = 0 to 3), y = 20.480 + 50  |
|                              | j um (j = 0 to 7)                                   |
+------------------------------+-----------------------------------------------------+
| Nets                         | checkerboard, VDD where i + j is even, so the bump  |
|                              | in the south-west corner is VDD, 16 bumps of each   |
|                              | net                                                 |
+------------------------------+-----------------------------------------------------+

Each pad covers two whole M9 straps of its own net, and the sign-off drop
analysis feeds each of them at four points under the pad, 128 points per net
(``signoff/oit_top.power.toml``, written by ``make power-sources``). The
straps of run 40 are listed next, as *Feijoa-OIT Specification*, section
8.3, derives them.

+------------+------------+----------------+------------------------------------------+
| Layer      | Width (um) | Pitch (um)     | Connects                                 |
+============+============+================+==========================================+
| M9         | 2.0        | 6.25 per VSS   | bumps, M8                                |
|            |            | and VDD pair   |                                          |
+------------+------------+----------------+------------------------------------------+
| M8         | 2.0        | 6.25 per pair  | M9, M7                                   |
+------------+------------+----------------+------------------------------------------+
| M7         | 0.544      | 6.25 per pair  | M8, the tiles' M6 straps, the core's M6  |
|            |            |                | straps, the head tables' M6 straps       |
+------------+------------+----------------+------------------------------------------+
| M6         | 0.288      | 5.4, and 1.08  | M5, and over the head tables their M5    |
|            |            | over the head  | grid                                     |
|            |            | tables         |                                          |
+------------+------------+----------------+------------------------------------------+
| M5         | 0.12       | 2.7, and 0.54  | M2 rails, and over the SRAMs their M4    |
|            |            | over the SRAMs | rails                                    |
+------------+------------+----------------+------------------------------------------+
| M1, M2     | 0.018      | 0.54           | standard-cell rails                      |
+------------+------------+----------------+------------------------------------------+

4.2 Static IR Drop
------------------

The static drop limit is 3% per rail from the bumps to any cell at 1.25 times
the power of the virus run. Drop is linear in current, so the two levels
together may drop 2.4% at the virus power, shared as given in *Feijoa-OIT
Specification*, section 8.3. The sign-off figures at the virus power of
release 1.3.1 (run 40) are compared with the shares below.

+--------------+-------------+----------------------+----------------------+---------+
| Level        | Limit       | VDD                  | VSS                  | Run     |
+==============+=============+======================+======================+=========+
| ``oit_top``  | 1.9%        | 1.42% (9.93 mV),     | 1.36% (9.52 mV),     | run 40  |
|              |             | estimate             | estimate             |         |
+--------------+-------------+----------------------+----------------------+---------+
| ``oit_tile`` | 0.5%        | 0.24% (1.70 mV)      | 0.24% (1.68 mV)      | run 40  |
+--------------+-------------+----------------------+----------------------+---------+
| Sum          | 2.4%        | 1.66%, estimate      | 1.60%, estimate      |         |
+--------------+-------------+----------------------+----------------------+---------+

The top's figures rest on the SRAM powers of *Feijoa-OIT Specification*,
section 8.3, and are estimates. Its worst points are at the head-table SRAMs,
and the sum adds the two levels' worst points, which need not coincide.

5 Clocks, Resets and Modes
==========================

The chip must supply the clocks and resets below. The minimum reset lengths
are derived in *Feijoa-OIT Specification*, section 5.4, and the effect of
each reset alone is given in *Feijoa-OIT Interface*, section 7.

+----------------+----------------------------------------------------------------+
| Pin            | Requirement                                                    |
+================+================================================================+
| ``clk_core``   | 870 ps in the func and bist modes, 10 ns in the shift mode     |
+----------------+----------------------------------------------------------------+
| ``clk_reg``    | 4.0 ns in the func and bist modes, 10 ns in the shift mode, no |
|                | phase relation to ``clk_core``                                 |
+----------------+----------------------------------------------------------------+
| ``rst_core_n`` | active low, asserted asynchronously, low for at least 16 ns    |
|                | (four ``clk_reg`` periods) with both clocks running, released  |
|                | at any time                                                    |
+----------------+----------------------------------------------------------------+
| ``rst_reg_n``  | as ``rst_core_n``, and may be asserted alone                   |
+----------------+----------------------------------------------------------------+

Each reset passes through a two-flop synchronizer of its own clock. In
``test_mode`` the reset port drives its domain directly, so a tester must then
release it clear of the clock edges. At SS the clock tree of run 40 reaches
the clock pins of ``clk_core``, the SRAMs' and the tiles' included, with 373.0
to 555.3 ps of insertion delay and 182.3 ps of skew, and those of ``clk_reg``
with 69.1 to 86.3 ps and 17.3 ps (``report_clock_latency``, ``make
design-figures``).

The mode pins are set as listed below.

+----------+--------------+------------+----------------------------------------------+
| Mode     | test_mode    | scan_en    | Use                                          |
+==========+==============+============+==============================================+
| func     | 0            | 0          | normal operation                             |
+----------+--------------+------------+----------------------------------------------+
| shift    | 1            | 1          | scan shift on both clocks, both resets held  |
|          |              |            | high                                         |
+----------+--------------+------------+----------------------------------------------+
| bist     | 0            | 0          | BIST started through the register port       |
+----------+--------------+------------+----------------------------------------------+

6 Port Budgets
==============

6.1 Top Level
-------------

The budgets of the top are the share of the clock period that lies outside
the block. They count from the mean arrival of the clock at the port
registers, not from the clock pins, so the chip's clock must reach its own
port registers balanced with the block's tree (section 5). The hand-off SDC
files state this with a ``-reference_pin`` on a register clock pin inside the
block. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output is
loaded with 10 fF. The func and bist modes use the budgets below.

+---------------------------------------------+-----------+---------------------+---------------------+
| Ports                                       | Clock     | Input delay         | Output delay        |
+=============================================+===========+=====================+=====================+
| ``frag_valid``, ``frag_data``,              | clk_core  | 45% (391.5 ps)      | 45% (391.5 ps)      |
| ``frag_mask``, ``frag_last``, and           |           |                     |                     |
| ``frag_ready``                              |           |                     |                     |
+---------------------------------------------+-----------+---------------------+---------------------+
| ``pix_ready``, and ``pix_valid``,           | clk_core  | 40% (348 ps)        | 40% (348 ps)        |
| ``pix_data``                                |           |                     |                     |
+---------------------------------------------+-----------+---------------------+---------------------+
| ``reg_req``, ``reg_write``, ``reg_addr``,   | clk_reg   | 50% (2.0 ns)        | 50% (2.0 ns)        |
| ``reg_wdata``, and ``reg_ack``,             |           |                     |                     |
| ``reg_rdata``                               |           |                     |                     |
+---------------------------------------------+-----------+---------------------+---------------------+
| ``scan_in`` and ``scan_out`` [0] to [46]    | clk_core  | 50% (435 ps), setup | 50% (435 ps), setup |
|                                             |           | over two cycles     | over two cycles     |
+---------------------------------------------+-----------+---------------------+---------------------+
| ``test_mode``, ``scan_en``                  |           | held at 0 by case   |                     |
|                                             |           | analysis            |                     |
+---------------------------------------------+-----------+---------------------+---------------------+
| ``scan_in[47]``, ``scan_out[47]``           | clk_reg   | 50% (2.0 ns)        | 50% (2.0 ns)        |
+---------------------------------------------+-----------+---------------------+---------------------+
| ``rst_core_n``                              | clk_core  | at most 870 ps from |                     |
|                                             |           | the port, hold not  |                     |
|                                             |           | checked             |                     |
+---------------------------------------------+-----------+---------------------+---------------------+
| ``rst_reg_n``                               | clk_reg   | at most 4.0 ns from |                     |
|                                             |           | the port, hold not  |                     |
|                                             |           | checked             |                     |
+---------------------------------------------+-----------+---------------------+---------------------+

In the shift mode every port has 50% of the 10 ns period (5.0 ns) on its own
clock, which is ``clk_reg`` for the ``reg_*`` ports and chain 47, and
``clk_core`` for all others. ``scan_en`` has it at both clocks, and each scan
flop and clock gate is timed from the delay at its own clock. ``test_mode``
and both resets are held at 1 there. All modes take 28 ps of setup and 8 ps of hold uncertainty
and 5% OCV on cells and wires, with 10% in place of the 5% on the SRAMs.

6.2 Tile
--------

The tile's budgets give the share of the period that its constraints leave to
the top. They use the same driver, load, uncertainty and OCV as the top.

+---------------------------------------------+---------------------+---------------------+
| Ports                                       | Input delay         | Output delay        |
+=============================================+=====================+=====================+
| ``in_*`` and ``rst_n``                      | 70% (609 ps)        |                     |
+---------------------------------------------+---------------------+---------------------+
| ``out_valid``, ``out_data``, ``credit``,    |                     | 70% (609 ps)        |
| ``merge``                                   |                     |                     |
+---------------------------------------------+---------------------+---------------------+
| ``out_ready``                               | 60% (522 ps)        |                     |
+---------------------------------------------+---------------------+---------------------+
| ``scan_en``, ``scan_in``, and ``scan_out``  | 50% (435 ps)        | 50% (435 ps)        |
+---------------------------------------------+---------------------+---------------------+

In the tile's shift mode every port has 50% of 10 ns, ``scan_en`` included.

Every tile input may arrive as early as the tile's mean clock arrival
(a minimum input delay of 0), except ``scan_in``, which arrives at least
28 ps after it in every mode. The top drives each tile's scan inputs from its
own ports, whose budgets count from the top's registers, through an input
buffer and a wire. With a minimum of 0 the tile put three or four hold
buffers between each scan input and its first flop, which cost the top's
scan-input paths 60 to 100 ps at SS against their 50% outside budget (run 29,
12.1 ps short after the first repair round). The top's sign-off checks the
28 ps at the tile pins through the tile's timing views, and flat timing
checks the flops themselves. The tile's own sign-off takes the same minimum
as its budget (3% of the period, and 0.3% of the shift period).

7 Scan
======

The block is full scan with mux-D scan flops, and each chain holds flops of
one clock only. Scan bit ``i`` of ``scan_in`` and ``scan_out`` is chain
``i``. The chains below were traced from the final netlists of run 40 by
``make gatesim``, which then flushed every chain with the length and parity
it found.

+------------+--------------------------+--------------+--------------+---------+
| Chains     | Flops of                 | Clock        | Flops per    | Parity  |
|            |                          |              | chain        |         |
+============+==========================+==============+==============+=========+
| 0 to 39    | tile of lane ``t`` in    | ``clk_core`` | 596 in       | 0       |
|            | chains ``5t`` to         |              | chains       |         |
|            | ``5t + 3``               |              | ``5t`` to    |         |
|            |                          |              | ``5t + 3``   |         |
+------------+--------------------------+--------------+--------------+---------+
|            | tile of lane ``t`` in    | ``clk_core`` | 595          | 1       |
|            | chain ``5t + 4``         |              |              |         |
+------------+--------------------------+--------------+--------------+---------+
| 40 to 46   | top's own                | ``clk_core`` | 444          | 0       |
+------------+--------------------------+--------------+--------------+---------+
| 47         | register port front end  | ``clk_reg``  | 122          | 0       |
+------------+--------------------------+--------------+--------------+---------+

A parity of 1 means that ``scan_out`` returns the inverse of the bit shifted
in at ``scan_in``. The chains hold 27,062 flops. The six flops of the three
reset synchronizers are the only flops off the chains, apart from the spare
flops, which are on no chain. Shifting needs the shift mode of section 5, at
most 596 cycles per load, and both clocks at 10 ns.

8 Register Programming
======================

8.1 After Reset
---------------

Read ID at 0x00 to confirm the block and its sort depth (0x4F49_020C at depth
12). Wait until STATUS bit 0 (append) is high before writing COMMAND, because
a command during the head clear is refused.

8.2 Depth Order
---------------

Write CONFIG bit 0 (``reverse_depth``) to 1 when a larger depth is nearer. The
value is taken when a pass starts, so it must be acknowledged before the
``frag_last`` beat of the screen tile that needs it is offered.

8.3 Resolve Command
-------------------

A screen tile normally ends with ``frag_last``. The resolve command is for two
other cases, a partial tile that must be resolved without ``frag_last`` and a
beat held by a full bank (STATUS bit 4). The sequence is as follows:

1. Stop offering beats.
2. Write 0x100 to STATUS to clear ``command_error``.
3. Write 0x1 to COMMAND.
4. Read STATUS. If bit 8 is set, the command was refused.

A COMMAND write that ``reg_req`` holds through a register port reset takes
effect once (*Feijoa-OIT Interface*, section 7.2), so bit 8 read after it
still means a refusal and the command must not be written again. A held beat
carries on as the start of the next screen tile once the pass
ends.

8.4 Memory BIST
---------------

BIST runs March C- on all 16 SRAMs at ``clk_core`` in the bist mode. It
erases the node banks and head tables, so it is accepted only while the block
holds no fragments and no pixels are in flight. The sequence is as follows:

1. Send no beat after the last ``frag_last``, keep ``pix_ready`` high, and
   wait until STATUS bits 5:0 read 0x01 (append high, pass, BIST, head clear,
   hold and tiles_busy low).
2. Write 0x100 to STATUS to clear ``command_error``.
3. Write 0x2 to COMMAND.
4. Read STATUS. If bit 8 is set, the start was refused, and bit 2 is high
   while BIST runs. A start that ``reg_req`` holds through a register port
   reset is made once, as in section 8.3.
5. Poll BIST_RESULT until bit 16 (done) is set.
6. Read the result from BIST_RESULT as given below. From release 1.1 on, one
   read of STATUS bit 9 (``bist_fail``) tells a failed run from a clean one.

The run takes about 2,560 ``clk_core`` cycles, and the head clear of 32 more
cycles follows before the block returns to the append state by itself.
BIST_RESULT.done is set 2,562 ``clk_core`` cycles after the evaluation cycle
of the start, and ``frag_ready`` rises 2,594 cycles after it, when the head
clear ends. The
fields of BIST_RESULT (0x04) are listed below.

+-----------+----------------------------------------------------------------+
| Bits      | Meaning                                                        |
+===========+================================================================+
| 7:0       | bit ``i`` set: a read of lane ``i``'s node bank mismatched     |
+-----------+----------------------------------------------------------------+
| 15:8      | bit ``8 + i`` set: a read of lane ``i``'s head table           |
|           | mismatched                                                     |
+-----------+----------------------------------------------------------------+
| 16        | done                                                           |
+-----------+----------------------------------------------------------------+

BIST_RESULT reads 0x0001_0000 on a pass. The fail bits are sticky during the
run and are cleared, with the done bit, when the next BIST starts. A core
reset stops a run and clears BIST_RESULT.

8.5 Counters
------------

HOLD_COUNT (0x05) counts beats held by a full bank, and MERGE_COUNT0 to
MERGE_COUNT7 (0x08 to 0x0F) count fragments merged beyond the sorted array in
each lane. A nonzero merge count means that some pixels had more fragments
than the array holds. Each counter saturates at 0xFFFF and is cleared by any
write to its address.

9 Hand-off Views
================

``make handoff`` writes the views below into ``build/handoff/`` from the
tile's final layout and the top's (``8_final``), or from the patched top
(``9_eco``) while a metal-only change is open (section 10). ``make
handoff-virus`` adds the activity of the virus run from the top's sign-off.
The views listed are those of release 1.3.1 (run 40), written from its top
(``8_final``). Each view is also its own make target under
``build/handoff/``. Every port of the block is
registered at the port or driven from flops, so no arc of the timing models
passes through an SRAM. Each
Liberty file is written in a session with one corner loaded, and without a
driving cell on the clocks. The setup and hold checks of every data input, the
top's and the tile's, are tables over the pin slew at 5, 20, 40, 80, 160 and
320 ps. They are measured with the OCV derates of the constraints, which
``write_timing_model`` leaves out of its single values. The top's reset inputs
have only a setup check on the rising edge, which is the release at their
synchronizers. The tile's data inputs carry a ``max_transition`` of 70 ps, so
that the top buffers its long nets to the northern tiles. The top's data
inputs carry none, because the budgets of section 6.1 give a driver and a load
but no slew. The table lists the views of the top first and those of the tile
after them.

+----------------------------------+------------------------------------------+------------+------------------------------------+
| File                             | Make target                              | Run        | Content                            |
+==================================+==========================================+============+====================================+
| ``oit_top.gds``                  | ``build/handoff/oit_top.gds``            | run 40     | layout with the tiles merged; the  |
|                                  |                                          |            | SRAMs are empty cells, as their    |
|                                  |                                          |            | kit has no layout                  |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_top.lef``                  | ``build/handoff/oit_top_typical.lib``    | run 40     | abstract of the block, written     |
|                                  |                                          |            | with the typical model             |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_top_slow.lib``,            | ``build/handoff/oit_top_<corner>.lib``   | run 40     | timing model of the func mode at   |
| ``oit_top_fast.lib``,            |                                          |            | SS, FF and TT, port arcs only      |
| ``oit_top_typical.lib``          |                                          |            |                                    |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_top.v``                    | ``build/handoff/oit_top_typical.lib``    | run 40     | final netlist; it instantiates     |
|                                  |                                          |            | ``oit_tile`` eight times           |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_top.spef``                 | ``build/handoff/oit_top_typical.lib``    | run 40     | parasitics of the top; the kit has |
|                                  |                                          |            | one set of extraction rules for    |
|                                  |                                          |            | every corner                       |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_top_func.sdc``,            | ``build/handoff/oit_top_<mode>.sdc``     | run 40     | constraints of each mode, flat,    |
| ``oit_top_shift.sdc``,           |                                          |            | port delays against a register     |
| ``oit_top_bist.sdc``             |                                          |            | clock pin inside the block         |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_top_virus_activity.tcl``,  | ``handoff-virus``                        | sign-off   | switching activity of the virus    |
| ``oit_top_virus_window.txt``     |                                          | of run 40  | run and its resolve window, as the |
|                                  |                                          |            | top's sign-off counted them        |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_tile.v``                   | ``build/handoff/oit_tile.v``             | run 40     | final netlist of the tile          |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_tile.spef``                | ``build/handoff/oit_tile.spef``          | run 40     | parasitics of the tile, read once  |
|                                  |                                          |            | for each instance by path          |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_tile.gds``,                | ``build/handoff/oit_tile.gds``,          | run 40     | the tile's layout and abstract     |
| ``oit_tile.lef``                 | ``build/handoff/oit_tile.lef``           |            |                                    |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_tile_slow.lib``,           | ``build/handoff/oit_tile_<corner>.lib``  | run 40     | the tile's timing models at SS, FF |
| ``oit_tile_fast.lib``,           |                                          |            | and TT                             |
| ``oit_tile_typical.lib``         |                                          |            |                                    |
+----------------------------------+------------------------------------------+------------+------------------------------------+
| ``oit_tile_func.sdc``,           | ``build/handoff/oit_tile_<mode>.sdc``    | run 40     | the tile's constraints of each     |
| ``oit_tile_shift.sdc``           |                                          |            | mode                               |
+----------------------------------+------------------------------------------+------------+------------------------------------+

The hand-off of run 40 holds every view listed, the tile's included, built
by ``make signoff`` from an empty ``build/``. The hand-off of release 1.0 is
built the same way from its commit (run 13). The top's SDCs count the port
budgets from the register that ``at_mean_arrival`` picks. A session that sets
``::port_reference`` to a list of clocks and register clock pins before it
reads them counts from those registers instead; the project's flat timing
does so, with the registers that the routed top with the tiles' views gives.

The views themselves carry no SRAM timing. The block's own timing sign-off
behind them, the SRAM power, and the power and IR figures of the sign-off
run of each level (``build/signoff/<level>/``) rest on the typical-only SRAM
views and are estimates.

10 Spare Cells and Metal-Only Changes
=====================================

Both levels carry clusters of spare cells, named ``spare_<cluster>_<index>_<cell>``,
whose content and placement are given in *Feijoa-OIT Specification*, section
8.4. They appear by name in the hand-off netlists (``oit_top.v``,
``oit_tile.v``) and SPEF, and are drawn in the hand-off GDS. Unused
spares have their inputs tied to their cluster's TIELO and their outputs open,
and the spare flops have their clock tied, so they take no clock and no scan
chain. The inventory of each level is given below.

+----------------+----------+-------+-------+---------+---------+---------+---------+---------+---------+---------+--------+--------+---------+
| Level          | Clusters | INVx1 | BUFx2 | NAND2x1 | NOR2x1  | NAND3x1 | NOR3x1  | AOI21x1 | OAI21x1 | AOI22x1 | XOR2x1 | SDFHx1 | Ties    |
+================+==========+=======+=======+=========+=========+=========+=========+=========+=========+=========+========+========+=========+
| ``oit_tile``   | 26       | 52    | 26    | 52      | 52      | 26      | 26      | 26      | 26      | 26      | 26     | 26     | 26 + 26 |
+----------------+----------+-------+-------+---------+---------+---------+---------+---------+---------+---------+--------+--------+---------+
| ``oit_top``    | 29       | 58    | 29    | 58      | 58      | 29      | 29      | 29      | 29      | 29      | 29     | 29     | 29 + 29 |
+----------------+----------+-------+-------+---------+---------+---------+---------+---------+---------+---------+--------+--------+---------+

A change to the block's function after the base layers are fixed is made on
the release 1.2 base as follows (*Feijoa-OIT Specification*, section 11).
The change is given a name, for example ``oit_top_eco``, which ``ECO_NAME``
carries to every make command below.

1. Write the change as patches of ``rtl/`` and ``tb/`` under ``eco/``
   (``eco/*.patch``, for ``patch -p1``), never into the released sources.
   ``make eco-source ECO_NAME=oit_top_eco`` applies them to a copy in
   ``build/oit_top_eco/src``.
2. Write the design file ``designs/oit_top_eco.json``, a copy of
   ``designs/oit_top.json`` whose files and bench name the copy, with
   ``eco/config.mk`` as its flow configuration. Write the sign-off
   configuration ``signoff/oit_top_eco.toml``. It includes the top's limits,
   power and common files, takes the synthesis from
   ``build/oit_top_eco/stages/1_synth.v`` and the layout from
   ``build/oit_top/stages/9_eco.*``, and has a ``[frozen]`` table that
   starts from ``build/oit_top/stages/8_final.odb`` and keeps the base
   layers, the clock tree, the ports, the pins, the pin order and the
   outline. Its faults point at ``9_eco`` and at the copy.
3. Build the base (``make final-top``) and run ``make eco-list
   ECO_NAME=oit_top_eco``. It synthesizes the patched copy, writes the
   fan-in cones of the changed registers from the routed base and from the
   new synthesis, derives the difference mapped onto the spare types with
   ``eco/derive.py``, and copies the derived change list to
   ``eco/patch.txt``. Two equal cone netlists give a list with its header
   alone, and such a list is never applied.
4. Read the list: its header names the inputs by checksum, and each
   ``gate`` and ``point`` line is one gate of the patch or one changed
   register.
5. Run ``make signoff ECO_NAME=oit_top_eco``. ``make patch-top`` derives the
   list again from the base it has just built, and stops before the ECO with
   a plain message if it differs from ``eco/patch.txt``. It then wires the
   committed list to the nearest free spares and routes the touched nets
   again on the routed base. The patched top is signed off with its own
   configuration, the hand-off views and own checks are taken from it, and
   ``make eco-two-folders`` derives the list in two folders of different
   path length and requires both equal to the committed one. ``make ci
   ECO_NAME=oit_top_eco`` adds the patched top's function and early checks
   to CI.
6. Once the build passes, commit the patches, ``eco/patch.txt``, the design
   file and the sign-off configuration, and set the default of ``ECO_NAME``
   in the Makefile to the change's name, so that ``make ci`` and ``make
   signoff`` of that commit build and judge the patched top.

The derivation does not depend on the folder the project is built in: it
runs in a scratch folder of its own under ``/tmp`` on copies with fixed names
(*Run Record: Release 1.1.1, the Committed Change List*, section 2). It does
depend on the Yosys version, which the list's header names; another version
can derive another list, and the check then stops the build.

Release 1.1 was one such change. It adds STATUS bit 9 (``bist_fail``) and
sets ID[15:8] to 0x02, and it changed the registers ``read_data[8]`` and
``read_data[9]`` of the register block, whose D pins took the base function
XOR the difference built from spares. Release 1.2 takes the change into the
RTL, so its base has it without spares, and its spare cells are all free.

11 Estimates
============

The SRAM macros have typical-only views. Timing on paths through a macro, the
macro power, and the power and IR figures that use it are therefore
estimates. The derate and the macro powers are given in *Feijoa-OIT
Specification*, sections 6 and 8.3.

12 Open Items
=============

Release 1.3.1 (run 40) is the signed-off design. Both levels pass every
check of their sign-off runs, whole and with ``--release``, and the
project's own checks pass on run 40's layouts, flat timing of the top with
the eight tile netlists included. Flat timing counts the port budgets from
the same reference register as sign-off (*Feijoa-OIT Specification*, section
9.2). Margins are small at 870 ps: top setup +12.2 ps at SS, top hold
+8.2 ps at FF and tile hold +10.8 ps at FF, so an integrator who drives
the scan and fragment inputs with zero hold margin against the reference
register of the hand-off SDC has little to spare. The worst tile data-pin
slew is 57.4 ps (``g_lane[1].u_tile/scan_in[3]``) at SS against the tile
views' 70 ps limit. The SRAMs'
views are typical only, so every figure that involves them is an estimate.

The metal-only change list of section 10 applies to release 1.1's layout
alone. Its derivation follows the lengths of the fixed names that it reads,
so a later change or another Yosys version can give another list; the check
of section 10 then stops the build.
