..
   ============================================================================
   interface.rst
   Ports, formats, handshakes and registers of Feijoa-OIT
   ============================================================================

====================
Feijoa-OIT Interface
====================

1 Overview
==========

``oit_top`` receives shaded fragments on a 256-bit fragment port, returns
resolved pixels on a 40-bit pixel port, and is configured and tested through a
four-phase register port. The fragment and pixel ports run on ``clk_core``,
and the register port runs on ``clk_reg``, which is asynchronous to
``clk_core``. The resets ``rst_core_n`` and ``rst_reg_n`` are active low with
asynchronous assertion. Inside, eight ``oit_tile`` instances sort and
blend the pixels of one lane each, with the interface given in section 9.
Pixel values are computed by the arithmetic of *Feijoa-OIT Specification*,
section 2.

2 Formats
=========

2.1 Fragment
------------

A beat carries four fragments. Fragment i is ``frag_data[64*i +: 64]``, with
the fields below, and is present when ``frag_mask[i]`` is 1.

+----------+--------------------------------------------------------------+
| Bits     | Field                                                        |
+==========+==============================================================+
| 63:56    | pixel index ``{y[3:0], x[3:0]}`` in the 16x16 screen tile    |
+----------+--------------------------------------------------------------+
| 55:32    | depth, 24-bit unsigned                                       |
+----------+--------------------------------------------------------------+
| 31:0     | premultiplied color, R ``[31:24]``, G ``[23:16]``, B         |
|          | ``[15:8]``, A ``[7:0]``                                      |
+----------+--------------------------------------------------------------+

A beat with ``frag_mask`` = 0 appends nothing, but it can still carry
``frag_last``.

2.2 Lane and Address
--------------------

Each pixel belongs to one lane and has an address within it, as given below.

+------------+----------------------------+----------------------------------+
| Item       | Bits                       | Value                            |
+============+============================+==================================+
| Lane       | ``{x[1], y[0], x[0]}``     | 4 x[1] + 2 y[0] + x[0], 0 to 7   |
+------------+----------------------------+----------------------------------+
| Address    | ``{y[3:1], x[3:2]}``       | 0 to 31                          |
+------------+----------------------------+----------------------------------+

The four pixels of a 2x2 quad aligned to even x and y fall in four different
lanes.

2.3 Pixel
---------

A resolved pixel is ``pix_data[39:0]`` = ``{index[7:0], R, G, B, A}``, with
8 bits per component. A pixel with no fragments has R, G, B and A at zero.

3 Top-Level Ports
=================

The ports of ``oit_top`` are listed below. All are on the south edge of the
block.

+----------------+-------+----------------------+--------------+----------------------------------+
| Port           | Dir   | Width                | Clock        | Function                         |
+================+=======+======================+==============+==================================+
| ``clk_core``   | in    | 1                    |              | core clock                       |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``clk_reg``    | in    | 1                    |              | register port clock              |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``rst_core_n`` | in    | 1                    | async assert | core reset, active low           |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``rst_reg_n``  | in    | 1                    | async assert | register port reset, active low  |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``frag_valid`` | in    | 1                    | ``clk_core`` | beat offered                     |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``frag_ready`` | out   | 1                    | ``clk_core`` | beat can be accepted             |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``frag_data``  | in    | 256                  | ``clk_core`` | four fragments                   |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``frag_mask``  | in    | 4                    | ``clk_core`` | fragment present                 |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``frag_last``  | in    | 1                    | ``clk_core`` | last beat of the screen tile     |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``pix_valid``  | out   | 1                    | ``clk_core`` | pixel offered                    |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``pix_ready``  | in    | 1                    | ``clk_core`` | pixel can be taken               |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``pix_data``   | out   | 40                   | ``clk_core`` | resolved pixel                   |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``reg_req``    | in    | 1                    | ``clk_reg``  | access request                   |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``reg_ack``    | out   | 1                    | ``clk_reg``  | access acknowledge               |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``reg_write``  | in    | 1                    | ``clk_reg``  | 1 for a write                    |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``reg_addr``   | in    | 8                    | ``clk_reg``  | word address                     |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``reg_wdata``  | in    | 32                   | ``clk_reg``  | write data                       |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``reg_rdata``  | out   | 32                   | ``clk_reg``  | read data                        |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``test_mode``  | in    | 1                    | static       | test mode                        |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``scan_en``    | in    | 1                    | both clocks  | scan enable, 0 outside the shift |
|                |       |                      |              | mode                             |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``scan_in``    | in    | ``SCAN_CHAINS`` (48) | chain's      | scan chain inputs                |
|                |       |                      | clock        |                                  |
+----------------+-------+----------------------+--------------+----------------------------------+
| ``scan_out``   | out   | ``SCAN_CHAINS`` (48) | chain's      | scan chain outputs               |
|                |       |                      | clock        |                                  |
+----------------+-------+----------------------+--------------+----------------------------------+

The scan bits are ordered by chain. Tile t uses bits ``[t*TILE_SCAN_CHAINS +:
TILE_SCAN_CHAINS]``, then follow ``TOP_CORE_SCAN_CHAINS`` chains on
``clk_core`` and ``TOP_REG_SCAN_CHAINS`` on ``clk_reg``. At the default sort
depth these are bits 0 to 39 for the tiles, 40 to 46 for the top's
``clk_core`` flops and 47 for its ``clk_reg`` flops. In the RTL the outputs of
the top's chains are tied low and the tile chains are wired to the tiles.

4 Fragment Port
===============

A beat is accepted at a rising edge of ``clk_core`` when ``frag_valid`` and
``frag_ready`` are both high. ``frag_ready`` does not depend on
``frag_valid``, so a beat that has not been accepted can be changed or
withdrawn. ``frag_ready`` is high only when all of the following hold:

* the core domain is out of reset,
* the unit is in the append state (no pass, BIST or head clear running),
* no register command is being evaluated in that cycle,
* the beat in the port register, if any, does not carry ``frag_last``,
* the port register is empty, or its remaining fragments all leave in that
  cycle.

An aligned quad therefore leaves in the cycle after it is accepted and a new
beat can be accepted in each cycle. Apart from the states above,
``frag_ready`` is low only while the beat in the port register is split over
cycles or held by a full bank.

``frag_last`` marks the last beat of a screen tile. It acts only once all
fragments of its beat have been steered, and then starts a pass, so
``frag_ready`` stays low from the acceptance of a ``frag_last`` beat to the
end of its pass. The pass ends when the lists have been walked, which can be
before its last pixels have left the pixel port.

5 Pixel Port
============

A pixel is taken at a rising edge of ``clk_core`` when ``pix_valid`` and
``pix_ready`` are both high. Once ``pix_valid`` is high it stays high and
``pix_data`` stays unchanged until the pixel is taken or a core reset starts.
``pix_data`` has no defined value while ``pix_valid`` is low. ``pix_ready``
can be held low for any time without loss, and the resolve then stalls.

Each pass returns each of its 256 pixels exactly once, 32 from each lane.
Within a lane, pixels leave in pass order and then in address order 0 to 31.
The order between lanes is free, and the pixels of two passes can interleave
between lanes, because each tile returns its pixels on its own and a lane
that has finished one pass can return pixels of the next while another lane
is still returning the first. A receiver that needs the end of a pass counts
32 pixels per lane, the lane being given by the index as in section 2.2.

6 Register Port
===============

6.1 Handshake
-------------

An access is a four-phase handshake on ``clk_reg``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The unit makes the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The unit lowers ``reg_ack``, and the host may start the next access.

The host must keep ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while
``reg_req`` is high. The time from ``reg_req`` to ``reg_ack`` is a few
``clk_reg`` cycles and is not fixed. With both domains out of reset for at
least 24 ``clk_reg`` cycles, ``reg_ack`` rises at most 10 ``clk_reg`` cycles
after ``reg_req`` rises and falls at most 3 cycles after ``reg_req`` falls. When ``reg_ack`` is low, ``reg_rdata``
holds its last value, which is 0 after a register port reset, and a write
leaves it unchanged. Accesses are made one at a time, so two accesses never
meet.

6.2 Register Map
----------------

``reg_addr`` is a word address and all registers are 32 bits wide. The
registers are listed below. Other addresses read 0 and ignore writes.

+-----------+------------------+----------------------+---------------+--------------------------------+
| Address   | Name             | Access               | Reset         | Fields                         |
+===========+==================+======================+===============+================================+
| 0x00      | ID               | RO                   | 0x4F49_02xx   | [31:16] 0x4F49, [15:8] 0x02    |
|           |                  |                      |               | (revision), [7:0]              |
|           |                  |                      |               | ``SORT_DEPTH`` (0x4F49_020C at |
|           |                  |                      |               | depth 12)                      |
+-----------+------------------+----------------------+---------------+--------------------------------+
| 0x01      | CONFIG           | RW                   | 0             | [0] ``reverse_depth``, other   |
|           |                  |                      |               | bits read 0                    |
+-----------+------------------+----------------------+---------------+--------------------------------+
| 0x02      | STATUS           | RO, bit 8 W1C        | 0             | see below                      |
+-----------+------------------+----------------------+---------------+--------------------------------+
| 0x03      | COMMAND          | WO, reads 0          |               | [0] resolve, [1]               |
|           |                  |                      |               | ``bist_start``                 |
+-----------+------------------+----------------------+---------------+--------------------------------+
| 0x04      | BIST_RESULT      | RO                   | 0             | [7:0] node bank fail per lane, |
|           |                  |                      |               | [15:8] head table fail per     |
|           |                  |                      |               | lane, [16] done                |
+-----------+------------------+----------------------+---------------+--------------------------------+
| 0x05      | HOLD_COUNT       | RO, any write clears | 0             | [15:0] beats held by a full    |
|           |                  |                      |               | bank                           |
+-----------+------------------+----------------------+---------------+--------------------------------+
| 0x08 to   | MERGE_COUNT0 to  | RO, any write clears | 0             | [15:0] fragments merged beyond |
| 0x0F      | MERGE_COUNT7     |                      |               | the array in that lane's tile  |
+-----------+------------------+----------------------+---------------+--------------------------------+

The STATUS bits are listed below. Bits not listed read 0.

+--------+----------------------+----------------------------------------------------+
| Bit    | Name                 | High while                                         |
+========+======================+====================================================+
| 0      | append               | the unit is in the append state (no pass, BIST or  |
|        |                      | head clear)                                        |
+--------+----------------------+----------------------------------------------------+
| 1      | pass                 | a pass is running                                  |
+--------+----------------------+----------------------------------------------------+
| 2      | bist                 | BIST is running                                    |
+--------+----------------------+----------------------------------------------------+
| 3      | head_clear           | the head clear is running                          |
+--------+----------------------+----------------------------------------------------+
| 4      | hold                 | a beat is held by a full bank                      |
+--------+----------------------+----------------------------------------------------+
| 5      | tiles_busy           | a walker has started a pixel that has not yet been |
|        |                      | taken at the pixel port; in the first cycles of a  |
|        |                      | pass it can still read 0                           |
+--------+----------------------+----------------------------------------------------+
| 8      | command_error        | set by a refused command, cleared by writing 1     |
+--------+----------------------+----------------------------------------------------+
| 9      | bist_fail            | any fail bit of BIST_RESULT is set                 |
+--------+----------------------+----------------------------------------------------+

``bist_fail`` is read only. It follows the fail bits of BIST_RESULT in the
same cycle, so it reads 0 after a clean BIST run and after a core reset, is set
during a run from the first mismatch on, and is cleared when the next run
starts. Revision 0x01 of the block (release 1.0) reads 0 in STATUS bit 9.

HOLD_COUNT and MERGE_COUNT saturate at 0xFFFF. The fail bits and the done bit
of BIST_RESULT are cleared when BIST starts. A fail bit is set at the first
mismatch in its macro and stays set, so a read during the run shows the
failures found so far, and the done bit is set when the run completes.

A read returns the values that the registers hold in the ``clk_core`` cycle in
which the access is made, all bits of one register from that same cycle. A
register that changes at the edge ending that cycle shows its new value only
to a later read. Reads of several registers are not taken together, so two
counters read one after the other come from different cycles.

6.3 Command Acceptance
----------------------

A write to COMMAND is evaluated with ``frag_ready`` held low in that cycle, so
no beat is accepted in the same cycle. Bits 31:2 of the write are ignored,
and a write with bits 1:0 both 0 does nothing beyond that one cycle of
``frag_ready`` low. A command is accepted under the conditions below and
otherwise ignored with ``command_error`` set.

+----------------+----------------------------------------------------------------+
| Command        | Accepted only when                                             |
+================+================================================================+
| resolve        | the unit is in the append state (no pass, BIST or head clear), |
|                | and either the port register and append pipeline are empty or  |
|                | a beat is held by a full bank                                  |
+----------------+----------------------------------------------------------------+
| ``bist_start`` | the unit is in the append state, the port register and append  |
|                | pipeline are empty, the walkers are idle, the tiles and the    |
|                | output buffer are idle (all credits home, output FIFOs and     |
|                | output buffer empty), and all reserved counts are 0, so no     |
|                | stored fragment would be lost                                  |
+----------------+----------------------------------------------------------------+
| both bits      | never                                                          |
+----------------+----------------------------------------------------------------+

An accepted resolve command with an empty port register resolves a partial
screen tile, and on an empty unit it returns 256 pixels without fragments. A
refused command changes nothing but ``command_error``, and a refused BIST
start does not disturb the stored fragments.

The evaluation cycle comes at least one ``clk_reg`` period and two
``clk_core`` periods after ``reg_req`` rises. At the clocks of *Feijoa-OIT
Specification*, section 5.1, that is later than the six cycles a beat needs
to leave the port register and the append pipeline, so a resolve command
whose ``reg_req`` rises after the last beat was accepted finds both empty. If
that beat carried ``frag_last``, its own pass has started and the command is
refused.

7 Resets
========

7.1 Reset of One or Both Domains
--------------------------------

No port accepts a transfer while the logic behind it is in reset, and a
transfer at an edge while ``rst_core_n`` is low does not count.
``frag_ready`` falls within one ``clk_core`` period of ``rst_core_n``
falling, without waiting for a clock edge, and ``pix_valid`` is low from the
second rising edge of ``clk_core`` after it. ``reg_ack`` is low from the
fourth rising edge of ``clk_reg`` after ``rst_core_n`` falls and from the
second after ``rst_reg_n`` falls, and ``reg_req`` is ignored while either
domain is in reset. The effect of each reset is given below.

+------------------+--------------------------------------------------------------+
| Reset            | Effect                                                       |
+==================+==============================================================+
| ``rst_core_n``   | The whole ``clk_core`` domain returns to its reset state,    |
| alone            | including the port register, lanes, walkers, tiles, output   |
|                  | buffer and all registers of section 6.2. Stored fragments    |
|                  | and pixels in flight are lost. After release the head clear  |
|                  | runs for 32 cycles and ``frag_ready`` stays low until it     |
|                  | ends. ``frag_ready`` rises at the 34th rising edge of        |
|                  | ``clk_core``, counting the first edge that samples           |
|                  | ``rst_core_n`` high. A BIST run stops and BIST_RESULT reads  |
|                  | 0. The ``clk_reg`` front end keeps its handshake state but   |
|                  | holds ``reg_ack`` low, and the access that it holds for the  |
|                  | core is cleared.                                             |
+------------------+--------------------------------------------------------------+
| ``rst_reg_n``    | Only the register port front end is reset, and ``reg_rdata`` |
| alone            | returns to 0. The access that the front end holds for the    |
|                  | core is kept (section 7.2). Appending, resolving, a BIST run |
|                  | and the pixel port continue, and the registers keep their    |
|                  | values.                                                      |
+------------------+--------------------------------------------------------------+
| both             | The state after power-up, followed by the head clear.        |
+------------------+--------------------------------------------------------------+

Each reset port must be held low for at least 16 ns (four ``clk_reg``
periods) with both clocks running. The derivation is given in *Feijoa-OIT
Specification*, section 5.4. Release can come at any time, because each
reset is synchronized inside.

7.2 Interrupted Access
----------------------

An access that a reset of either domain interrupts, while ``reg_req`` is
still high when both resets have ended, is completed and then acknowledged.
This includes an access whose ``reg_ack`` was already high. ``reg_ack`` never
rises for an access whose read data was lost.

After a register port reset alone, a request that ``reg_req`` holds high at
every rising edge of ``clk_reg`` through the reset, with ``reg_write``,
``reg_addr`` and ``reg_wdata`` unchanged, is taken as the interrupted access.
Its write takes effect exactly once, whether the core made it before the reset
or makes it after, and its read is made again. A request that is low at any
rising edge of ``clk_reg`` during the reset, and is raised again, is a new
access.

After a core reset, alone or with a register port reset, the interrupted
access is made again, because the core reset cleared whatever it wrote. A
repeated COMMAND write is then evaluated under section 6.3, and a command that
arrives during the head clear is refused.

A request raised in the first cycle after a reset ends, or held through it, is
made once both domains are out of reset. A beat offered in the first cycle
after a core reset ends is accepted only after the head clear.

8 Ordering and Concurrent Requests
==================================

The tables of this section give the outcome wherever two requests meet on one
address or resource, or state that their order is free.

8.1 Fragments and Appending
---------------------------

Fragments of one pixel always meet in one lane, because each pixel belongs to
exactly one lane (section 2.2). The cases of the fragment port and the append
pipeline are listed below.

+--------------------------+------------------------------------------------------------+
| Case                     | Outcome                                                    |
+==========================+============================================================+
| Same pixel in            | Both fragments are appended in arrival order. The second   |
| consecutive cycles       | takes the head and count forwarded from the first.         |
+--------------------------+------------------------------------------------------------+
| Same pixel twice in one  | Both fragments are in one lane, so the beat is split. The  |
| beat                     | lower index is steered first and the other in a later      |
|                          | cycle.                                                     |
+--------------------------+------------------------------------------------------------+
| Beat whose fragments     | Each lane takes its lowest-indexed remaining fragment per  |
| share a lane             | cycle, and the beat takes as many cycles as it has         |
|                          | fragments in its busiest lane. ``frag_ready`` rises in the |
|                          | cycle that the last fragments leave, so the next beat is   |
|                          | accepted at the edge at which they leave.                  |
+--------------------------+------------------------------------------------------------+
| Beat offered while a     | Not accepted in the cycle that the last fragments of the   |
| ``frag_last`` beat       | ``frag_last`` beat leave, nor until the pass that it       |
| drains                   | starts has ended.                                          |
+--------------------------+------------------------------------------------------------+
| Full bank (256 fragments | The beat is held in the port register with ``frag_ready``  |
| reserved in a lane)      | low, and its fragments for other lanes still leave.        |
|                          | HOLD_COUNT is incremented once per beat, when the beat     |
|                          | first becomes held, and STATUS.hold is high. No fragment   |
|                          | is dropped or overwritten. The beat stays until a resolve  |
|                          | command or a core reset.                                   |
+--------------------------+------------------------------------------------------------+
| Resolve command while a  | The pass resolves the banks as they are. STATUS.hold reads |
| beat is held             | 0 during the pass although the beat waits in the port      |
|                          | register. After the pass the beat's remaining fragments    |
|                          | are steered as the start of the next screen tile. The pass |
|                          | takes the fragments that have left the port register up to |
|                          | and including the evaluation cycle. No fragment leaves     |
|                          | after it until the pass ends.                              |
+--------------------------+------------------------------------------------------------+
| ``frag_last`` on a held  | No pass starts while the beat is held. After the pass      |
| beat                     | started by a resolve command, the beat's remaining         |
|                          | fragments are steered and its ``frag_last`` then starts    |
|                          | the next pass.                                             |
+--------------------------+------------------------------------------------------------+
| Next screen tile's beat  | Not accepted from pass start to pass end, and a held beat  |
| during a pass            | stays in the port register. The wait is not a full-bank    |
|                          | hold and is not counted. Appending resumes at pass end     |
|                          | while the tiles still return pixels of the ended pass.     |
+--------------------------+------------------------------------------------------------+
| ``frag_last`` with       | Starts a pass and appends nothing.                         |
| ``frag_mask`` = 0        |                                                            |
+--------------------------+------------------------------------------------------------+
| Fragments of equal depth | The one that arrived first is in front (*Feijoa-OIT        |
|                          | Specification*, section 2.3).                              |
+--------------------------+------------------------------------------------------------+

8.2 Commands and Registers
--------------------------

The cases of the register port and of commands against traffic are listed
below.

+--------------------------+------------------------------------------------------------+
| Case                     | Outcome                                                    |
+==========================+============================================================+
| Beat offered in a        | Not accepted in that cycle, whatever the command.          |
| command's evaluation     |                                                            |
| cycle                    |                                                            |
+--------------------------+------------------------------------------------------------+
| Resolve command while    | Refused with ``command_error`` set. Apart from the one     |
| beats are being appended | cycle of ``frag_ready`` low, the beats carry on as if no   |
| (port register or        | command had been written. Section 6.3 gives the timing     |
| pipeline not empty, no   | under which a command written after the last beat finds    |
| beat held)               | both empty.                                                |
+--------------------------+------------------------------------------------------------+
| Resolve command as a     | Refused, because the port register still holds the         |
| ``frag_last`` beat       | ``frag_last`` beat. The pass starts from ``frag_last``.    |
| drains                   |                                                            |
+--------------------------+------------------------------------------------------------+
| Resolve or BIST start    | Refused under section 6.3.                                 |
| during a pass, BIST or   |                                                            |
| head clear               |                                                            |
+--------------------------+------------------------------------------------------------+
| Resolve command after a  | Accepted once the unit is back in the append state, even   |
| pass, while the tiles    | while pixels of the earlier pass are still in flight.      |
| return its pixels        |                                                            |
+--------------------------+------------------------------------------------------------+
| Resolve command on an    | Accepted, and the pass returns 256 pixels without          |
| empty unit               | fragments.                                                 |
+--------------------------+------------------------------------------------------------+
| Both command bits, or    | A write with both bits is refused with ``command_error``   |
| neither                  | set. A write with neither bit changes nothing and sets no  |
|                          | error.                                                     |
+--------------------------+------------------------------------------------------------+
| CONFIG write and the     | A write acknowledged before the ``frag_last`` beat is      |
| start of a pass          | offered applies to that pass, because ``reverse_depth`` is |
|                          | latched at pass start. A write made during a pass applies  |
|                          | from the next pass. For a write still in flight when the   |
|                          | pass starts, the order is free.                            |
+--------------------------+------------------------------------------------------------+
| Clearing write to a      | The count restarts at 1, so the event of that cycle is     |
| counter and an increment | kept.                                                      |
| in the same cycle        |                                                            |
+--------------------------+------------------------------------------------------------+
| Clearing write to a      | The counter restarts from 0 and counts the rest of the     |
| counter during a pass    | pass.                                                      |
+--------------------------+------------------------------------------------------------+
| Read of a register in    | Returns the value from before the update (section 6.2).    |
| the cycle it updates     |                                                            |
+--------------------------+------------------------------------------------------------+
| Write to STATUS bit 8    | Cannot meet. A command sets ``command_error`` in its own   |
| and a refused command    | evaluation cycle, and the next access starts only after    |
|                          | that command's access has ended.                           |
+--------------------------+------------------------------------------------------------+

8.3 BIST
--------

The cases of a BIST run against traffic and register accesses are listed
below.

+--------------------------+------------------------------------------------------------+
| Case                     | Outcome                                                    |
+==========================+============================================================+
| BIST start with          | Refused under section 6.3, and nothing is disturbed. This  |
| fragments stored, a beat | includes pixels held back by ``pix_ready`` low and the     |
| in the port register or  | cycles after a pass in which the tiles still blend.        |
| pixels in flight         |                                                            |
+--------------------------+------------------------------------------------------------+
| Beat offered during BIST | Not accepted until the head clear after BIST has ended.    |
| or its head clear        |                                                            |
+--------------------------+------------------------------------------------------------+
| Register access during   | Made normally. STATUS shows bist, and ``bist_fail`` once a |
| BIST                     | failure is found. BIST_RESULT shows done at 0 and the      |
|                          | failures found so far, and every resolve and BIST start is |
|                          | refused.                                                   |
+--------------------------+------------------------------------------------------------+
| Core reset during BIST   | The run stops, BIST_RESULT reads 0 and the head clear      |
|                          | follows. The node banks keep the march data, which no pass |
|                          | reads, because the allocation pointers restart at 0.       |
+--------------------------+------------------------------------------------------------+
| Register reset during    | The run continues. BIST_RESULT keeps its value and can be  |
| BIST                     | read once the register reset has ended.                    |
+--------------------------+------------------------------------------------------------+

8.4 Resets and Pixels
---------------------

The cases of resets against transfers and of the pixel port are listed below.

+--------------------------+------------------------------------------------------------+
| Case                     | Outcome                                                    |
+==========================+============================================================+
| Core reset during a beat | The beat, the fragments stored so far and the pixels in    |
| or a pass                | flight are lost, and no pixel of the interrupted pass is   |
|                          | returned after the reset. A pixel at the port at an edge   |
|                          | while ``rst_core_n`` is low does not count as taken.       |
+--------------------------+------------------------------------------------------------+
| Beat offered during a    | Not accepted until the head clear after the reset has      |
| core reset               | ended.                                                     |
+--------------------------+------------------------------------------------------------+
| Reset during a register  | As in section 7.2.                                         |
| access                   |                                                            |
+--------------------------+------------------------------------------------------------+
| Register reset during a  | Appending, the pass and the pixel port carry on.           |
| pass                     |                                                            |
+--------------------------+------------------------------------------------------------+
| Pixels of several lanes  | Taken round robin, and the order between lanes is free.    |
| ready in one cycle       |                                                            |
+--------------------------+------------------------------------------------------------+
| Pixel order within a     | Pass order, then address order.                            |
| lane                     |                                                            |
+--------------------------+------------------------------------------------------------+
| Pixels of two passes     | Can interleave between lanes (section 5).                  |
+--------------------------+------------------------------------------------------------+

9 Tile Interface
================

9.1 Ports
---------

Each ``oit_tile`` has the ports below. It has only the parameter
``SORT_DEPTH``, which keeps its default.

+---------------+-------+----------------------+--------------------------------------------------+
| Port          | Dir   | Width                | Function                                         |
+===============+=======+======================+==================================================+
| ``clk_core``  | in    | 1                    | clock                                            |
+---------------+-------+----------------------+--------------------------------------------------+
| ``rst_n``     | in    | 1                    | synchronous reset, active low, from a flop in    |
|               |       |                      | the top, registered again at the tile input;     |
|               |       |                      | held low for at least two cycles; tokens are     |
|               |       |                      | taken from the second rising edge at which       |
|               |       |                      | ``rst_n`` is high                                |
+---------------+-------+----------------------+--------------------------------------------------+
| ``scan_en``   | in    | 1                    | scan enable, drives the clock gate test enables  |
+---------------+-------+----------------------+--------------------------------------------------+
| ``scan_in``   | in    | ``TILE_SCAN_CHAINS`` | scan chain inputs, unused in the RTL and         |
|               |       |                      | stitched by the flow                             |
+---------------+-------+----------------------+--------------------------------------------------+
| ``scan_out``  | out   | ``TILE_SCAN_CHAINS`` | scan chain outputs, tied low in the RTL          |
+---------------+-------+----------------------+--------------------------------------------------+
| ``in_valid``  | in    | 1                    | a token in this cycle, from a flop in the top    |
+---------------+-------+----------------------+--------------------------------------------------+
| ``in_slot``   | in    | 2                    | slot of the pixel                                |
+---------------+-------+----------------------+--------------------------------------------------+
| ``in_first``  | in    | 1                    | first token of a pixel                           |
+---------------+-------+----------------------+--------------------------------------------------+
| ``in_last``   | in    | 1                    | last token of a pixel                            |
+---------------+-------+----------------------+--------------------------------------------------+
| ``in_empty``  | in    | 1                    | pixel without fragments                          |
+---------------+-------+----------------------+--------------------------------------------------+
| ``in_index``  | in    | 8                    | pixel index                                      |
+---------------+-------+----------------------+--------------------------------------------------+
| ``in_depth``  | in    | 24                   | fragment depth, already transformed              |
+---------------+-------+----------------------+--------------------------------------------------+
| ``in_color``  | in    | 32                   | fragment RGBA                                    |
+---------------+-------+----------------------+--------------------------------------------------+
| ``credit``    | out   | 1                    | one-cycle pulse, one slot freed                  |
+---------------+-------+----------------------+--------------------------------------------------+
| ``merge``     | out   | 1                    | one-cycle pulse, one fragment merged beyond the  |
|               |       |                      | array                                            |
+---------------+-------+----------------------+--------------------------------------------------+
| ``out_valid`` | out   | 1                    | pixel available at the FIFO head                 |
+---------------+-------+----------------------+--------------------------------------------------+
| ``out_data``  | out   | 40                   | ``{index, R, G, B, A}``                          |
+---------------+-------+----------------------+--------------------------------------------------+
| ``out_ready`` | in    | 1                    | pixel taken when ``out_valid`` and ``out_ready`` |
|               |       |                      | are high                                         |
+---------------+-------+----------------------+--------------------------------------------------+

9.2 Tokens and Timing
---------------------

A pixel is the sequence of tokens from ``in_first`` to ``in_last`` on one
slot, one fragment per token. A pixel without fragments is one token with
``in_first``, ``in_last`` and ``in_empty`` high, which carries no fragment.
Slots are used round robin, 0, 1, 2, 3, 0 and so on.

The tile accepts a token in each cycle that ``in_valid`` is high and has no
back-pressure on this port. ``in_valid`` may be low between the tokens of a
pixel. The credits of *Feijoa-OIT Specification*,
section 4.2, guarantee a free slot. ``credit`` pulses once when the
blender has read a slot out, and ``merge`` once for each merge. Pixels leave
the tile in the order in which they entered it.

All tile inputs are registered at the tile input before use, and
``out_valid``, ``out_data``, ``credit`` and ``merge`` come straight from
flops. ``out_ready`` comes combinationally from the top's arbiter, and inside
the tile it passes through only a few gates to flops.
