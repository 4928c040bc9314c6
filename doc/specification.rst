..
   ============================================================================
   specification.rst
   Feijoa-OIT specification with floorplan and clocking
   ============================================================================

========================
Feijoa-OIT Specification
========================

1 Design
========

Feijoa-OIT resolves order-independent transparency for one shader core of a
tile-based GPU. The shaded fragments of one 16x16 screen tile arrive as 2x2
quads and are appended to per-pixel linked lists in SRAM. When the screen tile
ends, each list is walked, its fragments are sorted by depth into a short
array per pixel, and the array is blended front to back into one RGBA8 pixel.
The block is built in ASAP7 for an 870 ps clock (1.15 GHz). The same layout
serves the 1.06 GHz grade (943 ps) of release 1.2.

The pixels of a screen tile are interleaved over eight lanes. Each lane has an
append controller, a head table holding the list head and count of its 32
pixels, a node bank of 256 fragments, a list walker and a sort-and-blend tile.
The ports, data formats and registers are specified in *Feijoa-OIT Interface*.
Sizes in this document are planned, and measured figures are kept with the run
that made them in the project's run table.

The RTL is frozen at commit 665e05b. Every later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its commit
message and in the run records.

Release 1.1 changes the function after the freeze, as a metal-only change on
the routed top (section 11). STATUS bit 9 (``bist_fail``) shows that any fail
bit of BIST_RESULT is set, so that a host can tell a failed BIST from one
status read, and ID[15:8] becomes 0x02 to give the block's revision. The
change is kept as a patch beside the frozen RTL, which stays release 1.0 and
is the source of the base layout.

1.1 Levels
----------

The design is built and signed off at the two levels listed below.

+--------------+------------------------+------------------------+--------------------------------------------+
| Level        | Placed                 | Estimated size         | Contents                                   |
+==============+========================+========================+============================================+
| ``oit_tile`` | 8 times, hardened, as  | 24,000 cells (23,097   | insertion unit, four pixel slots, merge,   |
|              | ``g_lane[i].u_tile``   | at ``SORT_DEPTH`` 12)  | blender, output FIFO, credit return        |
+--------------+------------------------+------------------------+--------------------------------------------+
| ``oit_top``  | once                   | 21,279 cells (planned  | port register, steering, eight lanes       |
|              |                        | 13,000) plus 16 SRAM   | (append controller, head table, node bank, |
|              |                        | macros                 | walker), output arbiter, register port,    |
|              |                        |                        | BIST, reset and test control               |
+--------------+------------------------+------------------------+--------------------------------------------+

The sort depth is the parameter ``SORT_DEPTH`` of ``oit_tile`` (planned 8,
accepted 6 to 12). The tile takes it from its default in ``oit_pkg`` and the
instance never overrides it, because a hardened block must be instantiated
without parameter overrides. After the first synthesis the default was set to
12, the depth that brings the tile nearest 24,000 cells (23,097 cells in the
flow's synthesis, see the run record on the tile size and sort depth).

1.2 Shared Parameters
---------------------

The shared package ``oit_pkg`` holds the sizes below.

+--------------------------+----------+--------------------------------------------------+
| Parameter                | Value    | Meaning                                          |
+==========================+==========+==================================================+
| ``LANES``                | 8        | lanes and tiles                                  |
+--------------------------+----------+--------------------------------------------------+
| ``SORT_DEPTH``           | 12       | entries per pixel in the sorted array (default)  |
+--------------------------+----------+--------------------------------------------------+
| ``SLOTS``                | 4        | pixel slots per tile, and credits per lane       |
+--------------------------+----------+--------------------------------------------------+
| ``LANE_PIXELS``          | 32       | pixels per lane                                  |
+--------------------------+----------+--------------------------------------------------+
| ``BANK_WORDS``           | 256      | nodes per node bank                              |
+--------------------------+----------+--------------------------------------------------+
| ``TILE_SCAN_CHAINS``     | 5        | scan chains per tile at the default depth        |
+--------------------------+----------+--------------------------------------------------+
| ``TOP_CORE_SCAN_CHAINS`` | 7        | chains of the top's ``clk_core`` flops outside   |
|                          |          | the tiles                                        |
+--------------------------+----------+--------------------------------------------------+
| ``TOP_REG_SCAN_CHAINS``  | 1        | chains of the top's ``clk_reg`` flops            |
+--------------------------+----------+--------------------------------------------------+
| ``SCAN_CHAINS``          | 48       | width of the top's scan ports                    |
+--------------------------+----------+--------------------------------------------------+

2 Data Formats and Arithmetic
=============================

2.1 Stored Words
----------------

The fragment and pixel formats at the ports, and the mapping of a pixel to its
lane and address, are given in *Feijoa-OIT Interface*, section 2. Inside the
block, fragments are held in the words below.

+------------------------+----------+------------------------------------------------------+
| Word                   | Bits     | Layout                                               |
+========================+==========+======================================================+
| Node (node bank)       | 64       | ``{next[7:0], depth[23:0], color[31:0]}``            |
+------------------------+----------+------------------------------------------------------+
| Head (head table)      | 46       | ``[7:0]`` head pointer, ``[16:8]`` count,            |
|                        |          | ``[45:17]`` written 0 and ignored on read            |
+------------------------+----------+------------------------------------------------------+
| Entry (tile slot)      | 56       | ``{depth[23:0], color[31:0]}``                       |
+------------------------+----------+------------------------------------------------------+

The count has 9 bits so that a pixel can hold all 256 nodes of its bank.

2.2 Multiply and Over
---------------------

Colors are premultiplied RGBA8. The product of two 8-bit values ``x`` and
``y`` is rounded to the nearest multiple of 1/255 as follows::

   t         = x * y + 128
   mul255    = (t + (t >> 8)) >> 8

This equals round(x * y / 255) for all 8-bit inputs. Two entries,
``near`` in front of ``far``, are combined by the over operator::

   T         = 255 - near.A
   out.c     = min(255, near.c + mul255(T, far.c))     for c in R, G, B, A
   out.depth = near.depth

The reference model and the RTL must agree bit for bit in each step of this
section.

2.3 Depth Order and Ties
------------------------

A smaller depth is nearer. When ``CONFIG.reverse_depth`` is 1, the walker
sends the bitwise complement of the 24-bit depth to the tile, so a larger
original depth is nearer. The tile always treats the smaller value it receives
as nearer. ``reverse_depth`` is latched when the walkers start a pass and holds
for the whole pass.

Of two fragments with equal depth after this transform, the one that arrived
first is in front. Arrival order is the order of beats, and within a beat the
fragment index 0 to 3. A list is walked newest first, so the insertion unit
places a new fragment in front of all entries whose depth is equal to or
greater than its own. Its position is the number of entries with a depth
strictly less than its own.

2.4 Insertion and Merge
-----------------------

Each pixel has a sorted array of at most ``SORT_DEPTH`` (D) entries, nearest
first. While the array holds fewer than D entries, a fragment f is inserted at
its position and the array grows by one. When the array is full, the D + 1
fragments are put in order, the farthest one (F) falls off, and the new last
entry L at index D - 1 is replaced by over(L, F). This is one merge. Which
entries play L and F depends on the position p of f, as shown below.

+------------------+--------------------------------+----------------+----------------+
| Case             | Position p of f                | L              | F              |
+==================+================================+================+================+
| a                | D (beyond the array)           | old[D-1]       | f              |
+------------------+--------------------------------+----------------+----------------+
| b                | D - 1                          | f              | old[D-1]       |
+------------------+--------------------------------+----------------+----------------+
| c                | below D - 1                    | old[D-2]       | old[D-1]       |
+------------------+--------------------------------+----------------+----------------+

Each merge is signalled by the tile and increments the lane's
``MERGE_COUNT``.

2.5 Blend
---------

The entries of a pixel, e\ :sub:`0` (nearest) to e\ :sub:`n-1`, are blended
front to back into an accumulator that starts with R, G, B and A at zero::

   acc = 0
   for k in 0 .. n-1:
       acc = over(acc, e[k])

A pixel with no fragments returns R = G = B = A = 0.

3 Append
========

3.1 Steering
------------

A beat accepted at the fragment port is captured in the port register. In each
cycle each lane takes at most one fragment of the beat, namely the
lowest-indexed remaining present fragment for that lane, and only while the
lane has room. The four pixels of an aligned 2x2 quad lie in four different
lanes, so such a quad leaves the port register in one cycle. A beat whose
fragments share a lane is split over as many cycles as it has fragments in
its busiest lane.

3.2 Lane Pipeline
-----------------

A fragment passes through the stages below after the port register (A0).

+----------+------------------------------------------------------------------------+
| Cycle    | Step                                                                   |
+==========+========================================================================+
| A1       | lane register after steering                                           |
+----------+------------------------------------------------------------------------+
| A2       | head table read at the pixel address                                   |
+----------+------------------------------------------------------------------------+
| A3       | head word taken from the head table, or from the previous cycle's A3   |
|          | when it wrote the same pixel                                           |
+----------+------------------------------------------------------------------------+
| A3       | new head = allocation pointer, count + 1, head table write             |
+----------+------------------------------------------------------------------------+
| A3       | node bank write of ``{old head, depth, color}`` at the allocation      |
|          | pointer, pointer + 1                                                   |
+----------+------------------------------------------------------------------------+

A2 is the head table's read register and shares its cycle with A3. A
fragment that leaves the port register in cycle c is in A1 in cycle c+1 and
in A3 in cycle c+2, at whose end its head and node writes take place. The
append pipeline is empty from cycle c+3, where a resolve is accepted.

The head table returns the old word when a read and a write of the same
address meet at one edge. A fragment for the same pixel in the next cycle
therefore takes its head and count from the A3 write register. A write two
cycles earlier is read normally, so one stage of forwarding is all that is
needed. This one-cycle loop cannot be pipelined away. The node write is issued
three cycles after the port register, within the six cycles that the shader
pipeline allows.

3.3 Reserved Count and Full Bank
--------------------------------

Each lane keeps a 9-bit reserved count of the fragments steered into it since
the last pass ended, which is the nodes written plus the fragments in A1 to A3.
A lane has room while its reserved count is below 256, so the allocation
pointer cannot wrap. A beat that needs a full lane is held in the port
register, with the outcome given in *Feijoa-OIT Interface*, section 8. At
eight fragments per pixel each bank ends full with its last fragment, so a
well-formed screen tile is never held.

3.4 Pass Start
--------------

A pass is started by ``frag_last`` or by an accepted resolve command, under
the rules of *Feijoa-OIT Interface*, section 8. The append pipeline then
drains (A1 to A3 empty) and all eight walkers start.

4 Resolve
=========

4.1 List Walk
-------------

Each lane's walker visits its pixel addresses 0 to 31 in order. For each pixel
it reads the head word, which was prefetched during the previous pixel, writes
zero to that head word, and then reads count nodes, one per cycle, following
the next pointers. The next pointer on ``rd_out`` drives the node bank address
in the same cycle, which takes about 400 ps of the 915 ps left after
uncertainty (estimate). A pixel with count 0 is sent as one empty token.

4.2 Credits
-----------

A walker starts a pixel only while it holds a slot credit. Each lane has
``SLOTS`` credits after reset. The tile returns a credit when its blender has
read a slot out, so no credit is lost and all four are home when a pass
has drained. The blender waits while the output FIFO is full, and the FIFO
empties as the arbiter and ``pix_ready`` allow. A stalled walker keeps its node
address and reads it again, because ``rd_out`` is unknown after a cycle with
``ce_in`` low.

4.3 Sort and Blend Tile
-----------------------

One insertion unit serves the four slots of a tile. It holds the pixel being
sorted in a working array of ``SORT_DEPTH`` entries of 56 bits (depth and
color), and inserts one fragment per cycle: compare, select, shift and, with a
full array, the merge of section 2.4. The depth compare runs one stage ahead,
after the tile's input register, against the array as it will stand after the
fragment now being inserted. The shift and merge selects therefore come from
flops, and the insertion loop holds only the select, the shift and the over
arithmetic of the new farthest entry. The over unit forms each channel in one
carry-save tree with a carry-select final sum.

Each entry of the working array has a clock gate of its own. An entry is
loaded only when it holds a fragment after the insertion and its contents
change, that is, when it is valid afterwards and not nearer than the new
fragment (the last entry also loads when it takes a merge). An entry that is
not valid keeps stale contents, which the compare, the merge and the blender
never use, because each of them is qualified by the entry's valid bit. The
merge operands (the near color, its factor multiple and the new fragment's
four factor multiples) are registered behind a further gate that opens only for
a fragment that meets a full array. The over units then see changing inputs
only through the new fragment's color, and only where the stale last entry
selects it as a factor. With eight fragments per pixel and 12 entries, no
merge occurs and the last four entries are never loaded after reset.

A first token starts a fresh array in the same cycle that the previous pixel's
array is handed on. On the last token the finished array is copied into the
slot named by the token. A slot holds the colors, the entry count and the pixel
index, because the blender needs no depth. The blender takes one entry per
cycle. Its loop register is the transmittance T = 255 - A, updated as
T' = mul255(T, 255 - a), which equals the alpha update of section 2.4 exactly
because alpha never saturates and T x a / 255 never has a fraction of exactly
one half. R, G and B are accumulated one cycle behind T. The pixel goes to a
four-entry output FIFO, and the blender reserves its FIFO entry when it starts
a pixel, so it waits only between pixels. The top's arbiter takes pixels round
robin from the eight tiles into a two-entry output buffer ahead of the pixel
port.

4.4 Pass End
------------

A pass ends when all eight walkers have finished their 32 pixels. The
allocation pointers and reserved counts of all lanes then return to 0 and the
unit returns to the append state. The tiles may still be blending pixels of
the ended pass, so appending the next screen tile overlaps them.

4.5 Throughput
--------------

The walker, the insertion unit and the blender must each sustain one fragment
per cycle with no bubble between pixels, and the output FIFOs must absorb all
eight lanes finishing a pixel in the same cycle. At eight fragments per pixel
each lane walks 256 nodes and the pixel port carries 256 pixels, both at one
per cycle. The budget from the accepted ``frag_last`` beat to the accepted last
pixel, with ``pix_ready`` held high and eight fragments in each pixel, is
shown below.

+------------------------------------------------------+------------+
| Step                                                 | Cycles     |
+======================================================+============+
| Append drain and first head read                     | 5          |
+------------------------------------------------------+------------+
| First pixel walked, inserted, blended and arbitrated | 23         |
+------------------------------------------------------+------------+
| Remaining 255 pixels at one per cycle on the pixel   | 255        |
| port                                                 |            |
+------------------------------------------------------+------------+
| Total (planned)                                      | 283        |
+------------------------------------------------------+------------+
| Limit                                                | 300        |
+------------------------------------------------------+------------+

Appending must run at one quad per cycle whenever the quads have no lane
conflicts, so the virus run of section 10 must show no append stall.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other.

+--------------+--------------------+----------------+----------------------------------------+
| Clock        | Func and bist      | Shift          | Drives                                 |
+==============+====================+================+========================================+
| ``clk_core`` | 870 ps (1.15 GHz)  | 10 ns          | everything except the register port    |
|              |                    |                | front end                              |
+--------------+--------------------+----------------+----------------------------------------+
| ``clk_reg``  | 4.0 ns (250 MHz)   | 10 ns          | register port front end                |
+--------------+--------------------+----------------+----------------------------------------+

5.2 Modes
---------

The modes below are timed and constrained separately.

+----------+--------------+------------+--------------------------------------------------+
| Mode     | test_mode    | scan_en    | Use                                              |
+==========+==============+============+==================================================+
| func     | 0            | 0          | normal operation                                 |
+----------+--------------+------------+--------------------------------------------------+
| shift    | 1            | free       | scan shift on both clocks                        |
+----------+--------------+------------+--------------------------------------------------+
| bist     | 0            | 0          | top only, with BIST running and its multiplexers |
|          |              |            | selecting the macro inputs                       |
+----------+--------------+------------+--------------------------------------------------+

In func and bist, ``test_mode`` and ``scan_en`` are held at 0 by case
analysis, and ``scan_in`` may carry any value, because no scan flop selects
its scan input. The constraints still time ``scan_in`` at the chain's clock
with the 50% port budget of section 9.2, because the tile's timing view
checks its scan inputs in every mode. At the top, the paths from the
``scan_in`` ports of the ``clk_core`` chains and to their ``scan_out`` ports
take two cycles for setup in these modes, since they carry nothing that is
used there. The flow's own stages read the constraints without the case
analysis, so that the shift paths through the scan inputs get hold repair.

In shift, ``test_mode`` is held at 1 and both resets are held released by case
analysis. Every other port, ``scan_en`` included, is timed at 10 ns with half
the period outside, so the paths from ``scan_en`` to every scan flop and clock
gate are checked for setup and hold in this mode. At the top ``scan_en`` has
this input delay at both clocks, and each scan flop and clock gate is timed
from the delay at its own clock. The paths from the delay at one clock to the
endpoints of the other are the same wire seen from another clock: they are
timed for setup at the 10 ns period between the clocks, and their hold is left
to the check from the endpoint's own clock. The crossing bound of section 5.5
applies in this mode only to paths that start at registers.

5.3 Reset Structure
-------------------

Each reset port (``rst_core_n``, ``rst_reg_n``) passes through a two-flop
reset synchronizer (``oit_reset_sync``) in its own domain, with asynchronous
assertion and synchronous release. ``rst_core_n`` also passes through one in
``clk_reg``, which clears only the access that the register port holds for
the core (section 5.5). These are the only flops with an asynchronous reset,
and they are kept off the scan chains. In ``test_mode``
the synchronizer output is bypassed by the reset port itself.

Each domain learns that the other is in reset through a two-flop synchronizer
of plain flops (``oit_sync``) fed from the other domain's synchronized reset.
Live logic never uses the other domain's reset asynchronously, because an
assertion near a clock edge would leave part of a register written.

All other flops have a synchronous reset to a known value, since the ASAP7
scan flops have no asynchronous reset. The clock gate wrapper forces its gate
open while its domain is in reset, so that flops behind a closed gate are also
reset. The tile has no synchronizer. Its ``rst_n`` is driven by a flop in the
top, and the tile registers it once more at its input before use.

After a core reset, each lane writes zero to its 32 head words (32 cycles, all
lanes in parallel) and resets its allocation pointer and reserved count. The
head clear is needed because SRAM contents are unknown at power-up.

5.4 Minimum Reset Length
------------------------

A reset must last until each flop it clears has seen it and the other domain
has registered it. The stages on each path are listed below.

+------------------------------------------+----------------------+----------------------+
| Stage                                    | ``rst_core_n``       | ``rst_reg_n``        |
+==========================================+======================+======================+
| Synchronizer in its own domain           | 2 ``clk_core``       | 2 ``clk_reg``        |
+------------------------------------------+----------------------+----------------------+
| Top reset register, or register port     | 1 ``clk_core``       | 1 ``clk_reg``        |
| input register                           |                      |                      |
+------------------------------------------+----------------------+----------------------+
| Tile input reset register                | 1 ``clk_core``       | none                 |
+------------------------------------------+----------------------+----------------------+
| Clock gate latch                         | 1 ``clk_core``       | none                 |
+------------------------------------------+----------------------+----------------------+
| Own domain, total                        | 4.35 ns              | 12 ns                |
+------------------------------------------+----------------------+----------------------+
| Plain synchronizer into the other domain | 3 ``clk_reg``, 12 ns | 3 ``clk_core``, 2.6  |
| plus one register (register handshake)   |                      | ns                   |
+------------------------------------------+----------------------+----------------------+
| Longest path                             | 12 ns                | 12 ns                |
+------------------------------------------+----------------------+----------------------+
| Margin of one ``clk_reg`` period         | 4 ns                 | 4 ns                 |
+------------------------------------------+----------------------+----------------------+
| Minimum length                           | 16 ns                | 16 ns                |
+------------------------------------------+----------------------+----------------------+

``rst_core_n`` also clears the access that the register port holds, through
its reset synchronizer in ``clk_reg`` and the access register, which is three
``clk_reg`` cycles (12 ns) as well.

The margin covers the unknown phase of the reset port against ``clk_reg``,
which can lose up to one period before the first sampling edge. 16 ns is four
``clk_reg`` periods and 18.4 ``clk_core`` cycles.

5.5 Register Port Crossing
--------------------------

The registers live in the ``clk_core`` domain. Each ``reg_*`` input is first
registered on ``clk_reg`` at the port. The front end loads the access
(``reg_write``, ``reg_addr``, ``reg_wdata`` and a resumed flag) when it starts
a request, and only the core reset clears it, so the access stays stable from
the start of one request to the start of the next, through a register port
reset too. The request crosses into ``clk_core`` through a two-flop
synchronizer, and the access is made once, on the rising edge of the
synchronized request. An acknowledge level returns through a two-flop
synchronizer into ``clk_reg``. The access and the read data cross as
qualified data. The handshake holds them stable for several cycles of the
receiving clock, so they are bounded by a maximum delay of one core period
instead of being synchronized.

The resumed flag marks a request that ``reg_req`` has held high since the
front end started it before a register port reset. The core records whether
the last request it saw was a write that it made, and acknowledges a resumed
write that it made without making it again (*Feijoa-OIT Interface*, section
7.2).

The ``clk_reg`` side captures read data into a register. It raises
``reg_ack`` only after the synchronized core-in-reset indication, sampled no
earlier than the capture, shows that the core was not in reset when the data
was captured.

6 Memories
==========

Each lane has one node bank and one head table, both ASAP7 platform macros
behind wrappers.

+-------------+-----------------------+----------------------+----------------+------------------------+
| Use         | Macro                 | Size (um)            | Ports          | Timing view            |
+=============+=======================+======================+================+========================+
| Node bank   | ``fakeram_256x64``    | 16.72 x 42.0         | 1RW            | typical only, 218 ps   |
|             |                       |                      |                | clock to ``rd_out``    |
+-------------+-----------------------+----------------------+----------------+------------------------+
| Head table  | ``fakeregfile_32x46`` | 6.08 x 16.8          | 1R1W           | typical only           |
+-------------+-----------------------+----------------------+----------------+------------------------+

The node bank has the pins ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``,
``wd_in[63:0]`` and ``rd_out[63:0]``. Read data appears after the rising edge
of a cycle with ``ce_in`` high, and a read of the address being written
returns the old data. ``rd_out`` is unknown after a cycle with ``ce_in`` low.

The head table has a read port (``rclk``, ``ren_in``, ``raddr_in[4:0]``,
``rdata_out[45:0]``) and a write port (``wclk``, ``wen_in``, ``waddr_in[4:0]``,
``wdata_in[45:0]``, ``wmask_in[45:0]``, where a mask bit of 1 writes that
bit). Both clocks are ``clk_core``. The read is registered at ``rclk`` when
``ren_in`` is high and returns the old word when the same address is written
at that edge. ``rdata_out`` is unknown after a cycle with ``ren_in`` low.

The platform's timing views are typical only. They are used with a 10% derate,
and timing or power figures that rest on them are estimates. The
platform's simulation model of ``fakeregfile_32x46`` does not match its ports,
so both macros are simulated with the project's own models, which also carry
a stuck-bit fault hook for BIST tests.

The macros, clock gates and synchronizers are used only through the wrappers
below.

+--------------------+--------------------------------+-----------------------------------------+
| Wrapper            | Contains                       | Instance or pins                        |
+====================+================================+=========================================+
| ``oit_node_bank``  | ``fakeram_256x64``             | ``g_lane[i].u_lane.u_node_bank.u_ram``  |
+--------------------+--------------------------------+-----------------------------------------+
| ``oit_head_table`` | ``fakeregfile_32x46``          | ``g_lane[i].u_lane.u_head_table.u_ram`` |
+--------------------+--------------------------------+-----------------------------------------+
| ``oit_clock_gate`` | ``ICGx1_ASAP7_75t_L``          | ``ENA`` = enable OR in reset, ``SE`` =  |
|                    |                                | ``scan_en``, ``CLK``, ``GCLK``          |
+--------------------+--------------------------------+-----------------------------------------+
| ``oit_reset_sync`` | two flops with asynchronous    | asynchronous assertion, synchronous     |
|                    | reset                          | release                                 |
+--------------------+--------------------------------+-----------------------------------------+
| ``oit_sync``       | two plain flops                | synchronous reset of its own domain     |
+--------------------+--------------------------------+-----------------------------------------+

7 Design for Test
=================

7.1 Scan
--------

The design is full scan, with mux-D scan flops inserted by the flow. A chain
holds at most 600 flops, all of one clock domain, so no lockup latches are
needed. No chain ends on the first stage of a synchronizer. The scan ports
are declared in the RTL. The outputs of the top's chains and of the tile's
chains are tied low there until the flow stitches the chains.

The chain count of a tile is its flop count divided by 600, rounded up. At
``SORT_DEPTH`` 12 the tile has 2,975 flops, so it has five chains of 595 flops.
The table gives the counts that the first synthesis of each depth showed.

+----------------+--------------------+------------------+
| ``SORT_DEPTH`` | Flops              | Chains           |
+================+====================+==================+
| 6              | 1,513              | 3                |
+----------------+--------------------+------------------+
| 8              | 2,194              | 4                |
+----------------+--------------------+------------------+
| 10             | 2,270              | 4                |
+----------------+--------------------+------------------+
| 12             | 2,975              | 5                |
+----------------+--------------------+------------------+

The counts at depths 6 and 10 come from the first RTL, before the look-ahead
compare added a copy of the incoming token.

The top's pin plan gives each tile ``TILE_SCAN_CHAINS`` chains, 40 scan ports
for the eight tiles. The top's other flops form
``TOP_CORE_SCAN_CHAINS`` chains on ``clk_core`` and ``TOP_REG_SCAN_CHAINS`` on
``clk_reg``. These counts are checked against the synthesized flop count.

Every flop resets to a known state and every feedback loop can be broken in
test, following *Design for Testability: Practical Recommendations*,
section 5, recommendations 6 and 7. Scan breaks the sequential
loops, and the reset bypass in ``test_mode`` gives the tester direct control of
reset.

Clock gates are ASAP7 ICG cells behind ``oit_clock_gate``, with the test
enable driven by ``scan_en``. In the tile each slot, the blender, each entry
of the insertion unit's working array, its valid bits and its merge operands
have separate gates (section 4.3). In the top each lane's walker and append
controller have separate gates.

7.2 Memory BIST
---------------

One controller runs March C-, a march test as described in *Technical
Diagnostics of Electronic Equipment*, section 5.3, on all 16 macros in
parallel at ``clk_core``. The sequence is::

   {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}

The data words are solid all-0 and all-1. Each macro performs one operation
per cycle, which is 10 x 256 operations for a node bank and 10 x 32 for a
head table, using both of its ports. The run therefore lasts about 2,560
cycles. BIST_RESULT.done is set 2,562 ``clk_core`` cycles after the evaluation
cycle of the start, and ``frag_ready`` rises 2,594 cycles after it, when the
head clear ends. Each read is compared in the following cycle, and a mismatch sets that
macro's sticky fail bit. Multiplexers ahead of the macro inputs select the
BIST controller.

After the run the done bit is set, the head clear runs for 32 cycles, the
allocation pointers and reserved counts are reset and the unit returns to the
append state. BIST must pass on the final netlist. The run ``+test=bist_fault``
injects a stuck bit into one macro model and expects that macro's fail bit
alone.

8 Floorplan
===========

8.1 Tile
--------

The tile is a 1:1.6 rectangle at 58% utilization, with its long edge vertical.
Its core was first derived from the estimate and then from the synthesized
cell area at this utilization, as the table shows. The outline is fixed at RTL
freeze (core 55.296 x 88.020 um, die 57.024 x 90.180 um), and the flow takes it
as given, so release 1.2's netlist (2,853 um2 of cells) stands at 58.6%.

+----------------------------+------------------------+------------------------------+
| Quantity                   | Planned                | Synthesized at depth 12      |
+============================+========================+==============================+
| Cells                      | about 24,000           | 23,097                       |
+----------------------------+------------------------+------------------------------+
| Cell area                  | 24,000 x 0.11 =        | 2,824 um2                    |
|                            | about 2,600 um2        |                              |
+----------------------------+------------------------+------------------------------+
| Core area                  | 2,600 / 0.58 =         | 2,824 / 0.58 = 4,867 um2     |
|                            | about 4,500 um2        |                              |
+----------------------------+------------------------+------------------------------+
| Core width x height        | about 53 x 85 um       | 55.3 x 88.0 um               |
+----------------------------+------------------------+------------------------------+

All pins are on the west long edge with the tile in R0. Input and output
registers sit at the pins. The four slots lie in a band beside the insertion
unit, which is next to the input registers, and the blender and output FIFO
lie between the slots and the output pins.

Routing uses M1 to M6. One M6 track in three is kept free for the top's
steering and writeback buses crossing the tile. Supply straps run on M5 and
M6, and the tile's supply pins are its M6 straps.

8.2 Top
-------

The eight tiles stand in two columns of four, tile i beside the macros of lane
i, with lanes 0 to 3 in the west column and 4 to 7 in the east column, lane 0
and lane 4 at the south. The west column is mirrored (MY) so that the pins of
all tiles face the central spine. From west to east a row reads tile, node
bank and head table with their pins facing the centre, lane logic at the macro
pins, shared logic, and then the same in mirror image. The channels between
tiles are at most 10 um wide.

The walker-to-tile buses cross the macro columns on M6. The ports are on the
south edge, under the spine and the bottom tiles, and their buses reach the
port registers at the foot of the spine on M7 and on the tiles' free M6
tracks. Signals route on M1 to M7, and M8 and M9 carry power only. The die
size follows from the row and column build-up below (planned).

+------------+------------------------------------------------------+------------------+
| Axis       | Build-up                                             | Size             |
+============+======================================================+==================+
| Width      | 2 x (53 um tile + 16.7 um macro column + about 20 um | about 180 um     |
|            | for channel, lane and shared logic)                  |                  |
+------------+------------------------------------------------------+------------------+
| Height     | 4 x 85 um tiles + 3 x 10 um channels + south edge    | about 375 um     |
|            | rows                                                 |                  |
+------------+------------------------------------------------------+------------------+

The node bank and head table of a lane are stacked in a column 16.7 um wide
and 58.8 um tall, which fits beside an 85 um tile.

The top was planned at 13,000 cells, and synthesis gave 21,279 (run 8). The
table below gives the synthesized cells by module. The top is synthesized
without Yosys's generic ABC pass and without the platform's adder map, and
mapped for speed. These settings met 943 ps but expand each arithmetic
operator into plain gates. Every lane also keeps its own hierarchy, so that equal registers of different lanes are not merged. The
counts come from the synthesis report and leave out the tiles and SRAMs. The
walkers and append controllers, which the plan had sized as small state
machines, hold more than half of the cells.

+--------------------------------------+-----------+-------------------+
| Module                               | Instances | Cells             |
+======================================+===========+===================+
| ``oit_walker``                       | 8         | 6,494 (812 each)  |
+--------------------------------------+-----------+-------------------+
| ``oit_append``                       | 8         | 5,736 (717 each)  |
+--------------------------------------+-----------+-------------------+
| ``oit_port_register``                | 1         | 3,347             |
+--------------------------------------+-----------+-------------------+
| ``oit_lane`` (own logic)             | 8         | 2,520 (315 each)  |
+--------------------------------------+-----------+-------------------+
| ``oit_registers``                    | 1         | 1,191             |
+--------------------------------------+-----------+-------------------+
| ``oit_pixel_arbiter``                | 1         | 1,089             |
+--------------------------------------+-----------+-------------------+
| other modules                        |           | 902               |
+--------------------------------------+-----------+-------------------+

Scan, the clock tree and repair brought the routed top of run 8 to 23,288
cells on 3,175 um2, which still leaves the spine at a low utilization.

8.3 Power Grid and IR Drop
--------------------------

The top is fed only from a bump array at 50 um pitch over the block, with VDD
and VSS alternating in a checkerboard. The feed points are on the M9 straps
under each bump. M7, M8 and M9 form the top mesh, which connects to the tiles'
M6 straps and to the macro grids. The straps of each layer are given below.

+-------+---------------------------------------------+-------------------------------------+
| Layer | Straps (width, pitch of one rail)           | Where                               |
+=======+=============================================+=====================================+
| M9    | 2.0 um every 6.25 um, vertical              | whole die, two under each bump pad  |
+-------+---------------------------------------------+-------------------------------------+
| M8    | 2.0 um every 6.25 um, horizontal            | whole die                           |
+-------+---------------------------------------------+-------------------------------------+
| M7    | 0.544 um every 6.25 um, vertical            | whole die                           |
+-------+---------------------------------------------+-------------------------------------+
| M6    | 0.288 um every 5.4 um (tile grid)           | spine and channels                  |
+-------+---------------------------------------------+-------------------------------------+
| M6    | 0.288 um every 1.08 um                      | over each head table                |
+-------+---------------------------------------------+-------------------------------------+
| M5    | 0.12 um every 2.7 um                        | spine and channels                  |
+-------+---------------------------------------------+-------------------------------------+
| M5    | 0.12 um every 0.54 um                       | over each node bank and head table, |
|       |                                             | joined to the macros' M4 rails      |
+-------+---------------------------------------------+-------------------------------------+
| M1/M2 | rails on every row                          | spine and channels                  |
+-------+---------------------------------------------+-------------------------------------+

M8 and M9 carry no signals and take the widest strap that keeps 1 um from
the other rail at this pitch. M7 keeps one strap pair every 6.25 um, so that
the spine's vertical signal tracks stay free, and the node banks take no M6
straps of their own, because the walker buses cross them on M6. A head table
draws about twice a node bank's power on a seventh of its area, which is why
only the head tables get dense M6 straps. The grid was sized against the drop
that sign-off read on the first routed top, as described in the run record on
the static drop and the top grid.

The static drop limit is 3% per rail at 1.25 times the power of the virus run.
Drop is computed at 1.0 times the power and is linear in current, so the limit
becomes 2.4%. The drops of the two levels add, and the limit is shared as shown
below.

+----------------+--------------------+------------------------------------------+
| Level          | Drop limit         | Supply layers                            |
+================+====================+==========================================+
| ``oit_top``    | 1.9% per rail      | M7 to M9 mesh, fed at the M9 straps      |
+----------------+--------------------+------------------------------------------+
| ``oit_tile``   | 0.5% per rail      | M5 and M6 straps, fed at its M6 pins     |
+----------------+--------------------+------------------------------------------+

The macros are modelled at 3.0 mW per ``fakeram_256x64`` and 0.8 mW per
``fakeregfile_32x46`` (estimates), which is 30.4 mW for all 16. Sign-off adds
these figures to the power that the macros' Liberty views give for their clock
pins, so it draws more than the estimates, as the table below shows for run 19.
Every figure of the table is an estimate, because the SRAM views are typical
only.

+------------------------+-----------+----------+-----------+------------------------+
| Macro                  | Instances | Estimate | View      | Drawn in sign-off      |
+========================+===========+==========+===========+========================+
| ``fakeram_256x64``     | 8         | 3.0 mW   | 3.05 mW   | 6.05 mW each           |
+------------------------+-----------+----------+-----------+------------------------+
| ``fakeregfile_32x46``  | 8         | 0.8 mW   | 5.86 mW   | 6.66 mW each           |
+------------------------+-----------+----------+-----------+------------------------+

Sign-off's power figure therefore counts 101.7 mW for all 16 macros, of which
71.3 mW come from the views. The tiles idle while a screen tile is appended,
so power is taken over the resolve window of the virus run only. Averaged over the whole run, a tile's activity would be at
most 282 / 794 = 36% of its activity during the resolve, and its drop would be
understated by that factor.

8.4 Spare Cells
---------------

Both levels carry clusters of spare cells, so that a late fix can be wired in
metal only. A fix to this block's own logic is most likely a changed decode,
enable or status bit, and a reduction or a compare next to it. Mapped onto
simple gates, such a change is mostly two- and three-input NAND and NOR with
inverters, and an and-or term folds into one AOI or OAI cell. An XOR serves a
compare and the form of a patch that adds a difference to an existing
function, and a scan flop serves a fix that needs a state bit. Every cluster
holds a TIELO, which ties every input of the cluster, a TIEHI, which gives a
fix a constant 1, a scan flop with its clock and data tied, and a number of
gates of the ten types below, all LVT, with their outputs left open.

+-------------+------------------------------------------------+
| Cell        | Used for                                       |
+=============+================================================+
| INVx1       | polarity                                       |
+-------------+------------------------------------------------+
| BUFx2       | a longer wire to the change                    |
+-------------+------------------------------------------------+
| NAND2x1     | decode and reduction                           |
+-------------+------------------------------------------------+
| NOR2x1      | decode and reduction                           |
+-------------+------------------------------------------------+
| NAND3x1     | wider decode                                   |
+-------------+------------------------------------------------+
| NOR3x1      | wider decode                                   |
+-------------+------------------------------------------------+
| AOI21x1     | and-or term                                    |
+-------------+------------------------------------------------+
| OAI21x1     | or-and term                                    |
+-------------+------------------------------------------------+
| AOI22x1     | two-way select                                 |
+-------------+------------------------------------------------+
| XOR2x1      | compare, or a difference added to a function   |
+-------------+------------------------------------------------+

Each cluster holds one gate of every type, and its other gates follow the
logic around it. Each standard cell within the stated distance of the
cluster counts as the spare gates that would rebuild it, without an inverter
at its output, which a mapped change pushes into the next gate (an AND2
counts as a NAND2, an OA211 as an OAI21 and a NOR2). The cluster's other
gates are shared in proportion to these counts. A cluster placed on a unit
counts that unit's cells instead. Registers, ties and clock gates do not
count.

A cluster's cells stand on two rows. The placement stage puts the clusters on
free sites after global placement and fixes them. One cluster goes to the
centroid of the cells in each box of a grid over the core, where the box holds
200 cells or more. Where change is most likely, further clusters go to the
centroid of a unit's cells. Clusters are then added at the cell farthest from
any cluster until every standard cell has a cluster within the stated
distance. The gates keep dont_touch through every later stage. The flops do
not, because the tree builder stops on a dont_touch register. Their clock
pins are tied, so the tree builder leaves them alone. All spare instances
carry the prefix ``spare_``.

The table gives each level's clusters as the placement stage of run 21 made
them. A cluster holds 14 gates in the tile and 12 in the top, but for the
register block's three, which hold 24 each.

+-------------+-------------+----------------------------------------------+----------+----------+--------------+
| Level       | Grid        | Extra clusters                               | Clusters | Cells    | Distance     |
+=============+=============+==============================================+==========+==========+==============+
| ``oit_tile``| 14 x 18 um  | 2 on the output FIFO and its credit logic    | 26       | 442      | 12 um        |
+-------------+-------------+----------------------------------------------+----------+----------+--------------+
| ``oit_top`` | 64 x 40 um  | 3 on the register block, 1 on the append and | 29       | 471      | 36 um        |
|             |             | walker control of each lane                  |          |          |              |
+-------------+-------------+----------------------------------------------+----------+----------+--------------+

The register block is where a change is most likely, and release 1.1's change
took 12 NAND2 of its 29 gates (section 11). Within 12 um of the two
registers that it changes, the top's spares must hold every gate of that
change list (``eco/patch.txt``), or the placement stage stops. The tile's grid gives 20
clusters, and the distance step adds 4. The top's
standard cells stand in the spine, in the macro columns and along the port
band, so its grid gives 10 clusters and the distance step adds 8, in the
macro columns and at the ends of the port band. The tile's datapath is
regular, and a fix there would mean a new layout, so its extra clusters sit on
its control logic. The spares are 2.0% of the tile's 22,347 placed cells and
2.1% of the top's 21,920, counted before the clock tree and repair. They are
not part of the function's size, and section 8.5 gives both levels' cells and
utilization with and without them.

8.5 Size With and Without Spares
--------------------------------

The table gives the standard cells of each routed level, with fill, decap and
tap cells left out, and the utilization that the project's design figures
report (run 17, release 1.1). At the top, utilization counts the tiles and SRAMs, and the
cells' share of the area outside them is given as well. The 29 spares that
release 1.1 uses count as spares here.

+-------------+-------------------+----------------+----------------------+----------------------+
| Level       | Cells without     | Spare cells    | Utilization with     | Utilization without  |
|             | spares            | (area)         | spares               | spares               |
+=============+===================+================+======================+======================+
| ``oit_tile``| 24,523            | 416            | 66.8%                | 65.8%                |
|             |                   | (47.8 um2)     |                      |                      |
+-------------+-------------------+----------------+----------------------+----------------------+
| ``oit_top`` | 23,932            | 464            | 70.0% (cells 13.6%   | 69.9% (cells 13.4%   |
|             |                   | (53.3 um2)     | outside macros)      | outside macros)      |
+-------------+-------------------+----------------+----------------------+----------------------+

9 Timing
========

9.1 Targets
-----------

Timing is closed in all modes against the targets below.

+--------------------------+------------------------------------------------------+
| Item                     | Target                                               |
+==========================+======================================================+
| Core clock               | 870 ps in func and bist (section 9.4)                |
+--------------------------+------------------------------------------------------+
| Setup corner             | SS, 0.63 V, 100 C, 5% OCV on cells and nets          |
+--------------------------+------------------------------------------------------+
| Hold corners             | SS and FF                                            |
+--------------------------+------------------------------------------------------+
| Setup uncertainty        | 28 ps                                                |
+--------------------------+------------------------------------------------------+
| Hold uncertainty         | 8 ps                                                 |
+--------------------------+------------------------------------------------------+
| SRAM views               | typical, 10% derate (estimate)                       |
+--------------------------+------------------------------------------------------+
| SLVT share               | at most 32% of cells, LVT unrestricted               |
+--------------------------+------------------------------------------------------+

9.2 Port Budgets
----------------

The budgets below give the share of the clock period that lies outside the
block. They count from the mean clock arrival at the port registers. Each
port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

At the top the mean is that of the top's own registers: the tiles and the
SRAMs are blocks and stay out of it. Flat timing of the top, where the
tiles' flops are registers too, takes the reference register that the
routed top with the tiles' timing views gives at the same mode and corner,
so that both count the budgets from one register.

+----------------+----------------+----------------------+----------------------+
| Ports          | Modes          | Input                | Output               |
+================+================+======================+======================+
| ``frag_*``     | func, bist     | 45% (391.5 ps)       | 45% (391.5 ps)       |
+----------------+----------------+----------------------+----------------------+
| ``pix_*``      | func, bist     | 40% (348 ps)         | 40% (348 ps)         |
+----------------+----------------+----------------------+----------------------+
| ``reg_*``      | func, bist     | 50% (2.0 ns)         | 50% (2.0 ns)         |
+----------------+----------------+----------------------+----------------------+
| ``scan_*``     | func, bist     | 50% of its clock     | 50% of its clock     |
+----------------+----------------+----------------------+----------------------+
| all            | shift          | 50% (5.0 ns)         | 50% (5.0 ns)         |
+----------------+----------------+----------------------+----------------------+

The ``frag_*`` inputs go straight into the port register, and ``frag_ready``
comes from flops through at most a few gates. ``pix_valid`` and ``pix_data``
come from the output register. ``pix_ready`` reaches only flops near the port,
because the two-entry output buffer keeps the arbiter independent of it.

The scan links of the ``clk_core`` chains carry data only while ``scan_en``
is high, in the shift mode, which times them at 10 ns. In func and bist
``scan_en`` is held low, every scan flop takes its D input, and the scan
outputs carry nothing that is used, so these modes keep the links' budgets
and hold checks and give their setup two cycles. A false path would leave the
scan inputs untimed, and sign-off's crossing check then takes them as
asynchronous (run 35: 40 unlisted crossings). A chain's input and output links
share their outside budgets, and the top's clock arrival enters them with
opposite signs, so no clock tree can close both at 870 ps (their summed slack
was +34.1 ps at 943 ps). ``make check-scan-links`` shows on the final
layouts that each scan input reaches only SI pins whose SE is ``scan_en``, or
a tile's scan input, and that each scan output is driven only by a scan flop
or a tile. The ``clk_reg`` chain keeps its setup checks.

The port budgets of the tile are given in the tile constraints and derived
there. They are shares of the period and were not changed for 870 ps: the
walker tokens and pixel outputs leave 30% inside the tile (233 ps after the
setup uncertainty), ``out_ready`` 40% (320 ps) and the scan ports 50%. The
scan inputs' minimum input delay stays 28 ps, a hold budget that does not
scale with the period, and the tile's configuration allows it with
``input_pct = [3.3, 50]`` (28.7 ps at 870 ps).

9.3 Critical Paths
------------------

The one-cycle insertion with merge is the tightest path by estimate, about
60 ps short of margin, and it is the first unit to be synthesized and timed.
The head table forwarding loop of section 3.2 and the walker's next-pointer
loop of section 4.1 are the other single-cycle loops.

9.4 Speed Grade
---------------

The core period is set once, in ``constraints/core_period.tcl``, and read
from there by the SDCs of every mode at both levels, by synthesis
(``ABC_CLOCK_PERIOD_IN_PS``), by the delayed BIST and by the period fault.
The design files carry it for sign-off and are written from it by
``scripts/design_period.py``, which CI runs as a check. Each level's sign-off
configuration has a goal of ``period_ns`` at most 0.870, because the top times
the tile through views that carry no period.

The specification's limits allow a period of at most 943 ps, so the 870 ps
grade tightens them without changing them. Setup budgets are shares of the
period. Hold budgets and the flow's hold margins are in ps and stay as they
are, because hold does not depend on the period. The flow's setup margins are
also in ps, since they cover the difference between the estimated and the
extracted parasitics, which does not scale with the period either.

10 Verification
===============

The reference model is written from this specification before the RTL. The
self-checking testbench ``oit_top_tb`` holds
the design as ``dut`` and is written by someone other than the RTL's author.
It takes ``+period_ns=X`` as the ``clk_core`` period in nanoseconds and runs
``clk_reg`` at 4.0 ns unless a test moves its phase.

The virus run (``+test=virus``) appends one screen tile with eight fragments
in each pixel of all lanes, front to back with random colors, and resolves it.
Each list is therefore walked back to front and each insertion shifts all
stored entries. The run prints the figures below, and its activity over the
resolve window drives power and IR analysis with all tiles in place.

+------------------------------------+------------------------------------------+
| Figure                             | Meaning                                  |
+====================================+==========================================+
| ``FIGURE resolve_cycles N``        | cycles from the accepted ``frag_last``   |
|                                    | beat to the accepted last pixel (section |
|                                    | 4.5)                                     |
+------------------------------------+------------------------------------------+
| ``FIGURE append_stall_cycles N``   | cycles in which an offered beat waited   |
|                                    | for ``frag_ready``                       |
+------------------------------------+------------------------------------------+
| ``FIGURE resolve_start_ns N``      | start of the power window                |
+------------------------------------+------------------------------------------+
| ``FIGURE resolve_end_ns N``        | end of the power window                  |
+------------------------------------+------------------------------------------+

The other runs and the failing cases they cover are listed in *Feijoa-OIT
Design Review*. The release 1.1 bench, which the ECO's patch made from the
frozen one and which release 1.2 takes into ``tb/``, replaces
``+test=bist_fault`` in the run list by ``+test=bist_status``, because the
sign-off command allows twelve runs. That
run reads ID, and reads STATUS against BIST_RESULT through a clean BIST run, a
run with a planted node bank fault and one with a head table fault, and then
repeats the checks of ``+test=bist_fault``. It checks that ``bist_fail`` is
clear after reset and after a clean run, set during a failing run once
BIST_RESULT shows a failure and after it, cleared when the next run starts and
by a core reset, and unchanged by writes and by a register reset.

The tile is also tested alone. The testbench ``oit_tile_tb`` (``make
tile-test``, part of ``make ci``) drives ``oit_tile`` through the ports of
*Feijoa-OIT Interface*, section 9, with the token streams that the top never
sends a tile, and checks every pixel against the reference model, the merge
pulses against the model's merges and the credits against ``SLOTS``. Its
cases are pauses of 1 to 40 cycles inside a pixel, noise on the token fields
while ``in_valid`` is low, empty tokens with a depth and a color, any pixel
index in any order, ``out_ready`` low at any time and for up to 400 cycles,
and resets of 1 to 12 cycles in the middle of a stream with tokens offered
during the reset. Every pause of 1, 2, 3, 5, 9 and 17 cycles after the 6th
to the 14th fragment of a pixel of 8 to 15 fragments is tried, so entry 7 of
the working array is valid in most of them. Because ``rst_n`` is registered
at the tile input, the test takes the tile as out of reset one cycle after
``rst_n`` rises, and a token offered before then must not be taken. A run
ends with the line ``TILE TEST PASS`` or ``TILE TEST FAIL``. ``make
tile-test-fault`` runs the same test on a copy of the RTL with entry 7's
clock gate held open, which is mutant 91 of the tile, and passes only when
the test fails. The mutant check of sign-off runs the locked top-level bench
alone, whose walker never pauses inside a pixel, so it still counts mutant
91 as a survivor.

11 Metal-Only Change
====================

A change after the base layers are fixed is made on the routed top with the
spare cells of section 8.4, and no cell is added, removed, moved or resized.
The base is built from the frozen RTL, and the change is kept as patches
(``eco/rtl.patch`` and ``eco/bench.patch``) that make applies to a copy of
``rtl/`` and ``tb/``. A shallow clone therefore builds both. Release 1.2
takes release 1.1's patches into ``rtl/`` and ``tb/``, and a later change
on its base brings patches of its own, which make applies only when the
change is named (*Feijoa-OIT Integration Notes*, section 10).

The patch is derived from the new RTL's synthesis. For every register of the
changed module, the fan-in cone of its D pin is taken from the routed base and
from the new netlist, as far as registers, macros and ports, which keep their
names in both. Yosys merges equal signals of the two cones by SAT, and each
register whose two cones still differ takes the difference, mapped by ABC onto
the spare cell types alone. Its D pin then takes the base function XOR that
difference. Each gate goes to the nearest free spare of its type, from the
register back to the inputs, and a register output is taken from the copy of
its net, behind buffers, nearest to that spare. Only the changed nets are
routed again.

From release 1.1.1 on, the patch is a committed change list,
``eco/patch.txt``, and the ECO applies that list. Every build derives the
list again from the base that it has built and stops before the ECO if the
two differ. The derivation runs in a scratch folder of fixed name length on
copies of the cones with fixed names, so that it gives the same list in any
build folder. Since its result still follows the lengths of those names, it
runs under four fixed pairs of names and keeps the smallest result, the
first of equal size in a fixed order.

For release 1.1 the registers ``read_data[8]`` and ``read_data[9]`` of the
register block changed. The table below gives the patch.

+----------------------------------+------------------------------------------+
| Item                             | Release 1.1                              |
+==================================+==========================================+
| Registers changed                | ``u_registers/read_data[8]``,            |
|                                  | ``u_registers/read_data[9]``             |
+----------------------------------+------------------------------------------+
| Gates of the difference          | 27 (12 NAND2, 4 NOR2, 4 INV, 3 NAND3,    |
|                                  | 2 NOR3, 2 AOI21)                         |
+----------------------------------+------------------------------------------+
| XOR gates at the D pins          | 2                                        |
+----------------------------------+------------------------------------------+

The sign-off check ``frozen`` of the patched top compares it with the base
layout and must show the base layers unchanged. In run 17, the build of
release 1.1, and in run 19, the build of release 1.1.1, it counted no cell added, removed, resized or moved, and 107
nets routed again, because the detailed router also moves the wires of
neighbouring nets.

