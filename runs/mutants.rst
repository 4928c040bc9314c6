..
   ============================================================================
   mutants.rst
   Mutant draws of both levels and the survivors
   ============================================================================

=============================
Run Record: Mutants and Tests
=============================

1 Cause
=======

The first mutant runs (``signoff run --only mutants``, bench of commit
d5f22c0) missed the bar of 85% of the 30 mutants drawn over all modules at
both levels. Most survivors were single bits of the over arithmetic in the
merge beyond the sorted array and of entries past the eighth, which the bench
reached too seldom::

    fail all: 70 % (at least 85), 21 of 30 caught (4 others proved equivalent)   oit_tile
    fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)   oit_top

2 Fix
=====

Only the bench changed. The random runs gained deep pixels, multi-lane full
banks and a second seed (commit cc40e63). ``+test=merges`` (commit d0e2840)
fills every lane's bank in 80 passes with pixels of 13 to 256 fragments,
steers merge cases a, b and c, and picks colour pairs on the rounding
boundary of the over arithmetic, where the two surviving adder bits show.

3 Results
=========

The table below gives the caught counts; the last column is ``make ci`` on a
clean clone of commit d30eba5.

+----------+---------------+-------------------+-------------------+-------------------+
| Level    | Draw          | d5f22c0           | cc40e63           | d30eba5           |
+==========+===============+===================+===================+===================+
| oit_tile | all (bar 85%) | 21 of 30          | 29 of 30          | 29 of 30          |
+----------+---------------+-------------------+-------------------+-------------------+
| oit_tile | control (70%) | 14 of 20          | 15 of 20          | 15 of 20          |
+----------+---------------+-------------------+-------------------+-------------------+
| oit_top  | all (bar 85%) | 24 of 30          | 25 of 30          | 27 of 30          |
+----------+---------------+-------------------+-------------------+-------------------+
| oit_top  | control (70%) | 14 of 20          | 15 of 20          | 15 of 20          |
+----------+---------------+-------------------+-------------------+-------------------+

4 Survivors of the Top Draw
===========================

The top's draw at d30eba5 left eight survivors, and every later draw is the
same because the RTL has not changed. Two of them are now caught by the
bench. The other six change no pixel, register value or acknowledge at the
ports, and each has a proof or a simulation under ``tests/equivalence`` that
shows it. They still count as survivors in ``signoff run --only mutants``.

4.1 Caught by the Bench
-----------------------

Survivor 7 inverts bit 1 of the end address of the head table's ascending
march elements, which then stop at word 29. Words 30 and 31 are then read by
the first descending element before the run has written them. The head clear
leaves them zero in legal use, so the march still passes on a good macro, but
its coverage of those words is lost.

Survivor 105 inverts the write phase of the head table's read-write
elements. Each word is then read and written at the same edge and the next
cycle is idle. The macro returns the old word in that case (*Feijoa-OIT
Specification*, section 6), so the verdict is unchanged, but the rule of one
operation per macro and cycle of section 7.2 is broken.

Two checks were added to ``+test=bist``. The macros are filled with noise
before the second BIST run, which must still end clean because March C-
writes every word before it reads it. The macro models count their accesses,
and the run with its head clear must make exactly 10 node bank accesses per
word, 5 head table reads and 6 writes per word, and no head table cycle with
both ports enabled. The mutant runs of section 4.4 stop on these lines::

    runs/7.log:BENCH FAIL BIST_RESULT: got 0001ff00, expected 00010000 (at 5512.800 ns, clk_core cycle 5846)
    runs/105.log:BENCH FAIL head table cycles with both ports enabled in a BIST run: got 00000400, expected 00000000 (at 5513.250 ns, clk_core cycle 5846)

A run of the same mutant build without the noise fill stops survivor 7 at the
count instead (``head table reads of a BIST run and head clear: got 000004d0,
expected 00000500``), so either check catches it. The counting goes through
functions of the fault package, because Icarus, which runs the models in the
gate-level reset check, cannot assign a package variable by its scoped name.

4.2 Equivalent
--------------

The seven mutants below are equivalent at the ports of ``oit_top``. The table
gives the reason and the check that shows it. Every proof holds for all
inputs within the stated rules of the environment.

+------------------------------+---------------------------------------------------+------------------------------+
| Survivor                     | Reason                                            | Shown by                     |
+==============================+===================================================+==============================+
| 10, in_reset term of the     | After a reset slot 1 of lane 1 keeps its old      | ``blend_stale`` proof        |
| slot 1 clock gate, lane 1    | contents instead of zeros. The slot is not        |                              |
|                              | filled then, and a load rewrites all of its       |                              |
|                              | flops. The blender's push, push data and credit   |                              |
|                              | do not depend on a slot that is not filled.       |                              |
+------------------------------+---------------------------------------------------+------------------------------+
| 29, propagate bit 7 of the   | The bit never changes the carry out of the low    | ``over_exhaustive.py``,      |
| over unit's first prefix     | 16 bits for the operands the design drives.       | 2^24 operand triples         |
| level                        | Stuck at 0, stuck at 1 and inverted all give the  |                              |
|                              | same colors as the RTL.                           |                              |
+------------------------------+---------------------------------------------------+------------------------------+
| 92, ~reg_reset_sync term of  | Without the term the acknowledge falls with the   | ``registers_ack`` proof      |
| the core acknowledge         | synchronized request, by the ninth clk_core edge  |                              |
|                              | of a register reset. The clk_reg side holds its   |                              |
|                              | acknowledge synchronizer in reset for at least    |                              |
|                              | 16 ns (section 5.4), so it never samples the      |                              |
|                              | difference.                                       |                              |
+------------------------------+---------------------------------------------------+------------------------------+
| 96, walker clock gate        | With its gate shut the walker would not change    | ``walker_hold`` proof        |
| enable stuck at 1            | any of its flops, so a gate held open changes     |                              |
|                              | clock power only.                                 |                              |
+------------------------------+---------------------------------------------------+------------------------------+
| 102, write select of bit 36  | The bit is index bit 4, which is 1 for every      | ``walker_tokens`` proof,     |
| of FIFO entry 1, lane 3      | pixel of lane 3. The mutant keeps the bit of the  | ``tile_stream_tb.sv``        |
|                              | cycle before a write to entry 1. That bit is 0    | simulation                   |
|                              | only when a single-entry pixel is blended after a |                              |
|                              | wait on a slot that was never loaded since reset, |                              |
|                              | and the walker sends the first pixels of a pass   |                              |
|                              | without such a wait.                              |                              |
+------------------------------+---------------------------------------------------+------------------------------+
| 109, reset condition of      | The condition is held true, so insert_empty stays | ``walker_tokens`` and        |
| insert_empty in lane 0       | 0 and an empty pixel leaves entry 0 valid with a  | ``blend_stale`` proofs,      |
|                              | transparent color. The next token is a first      | ``tile_stream_tb.sv``        |
|                              | token, which ignores the array, and the blender   | simulation                   |
|                              | ignores the valid bit of such an entry.           |                              |
+------------------------------+---------------------------------------------------+------------------------------+
| 91 of the tile draw, entry 7 | Entry 7 loads every cycle. With a token it takes  | ``entry_gate`` and           |
| clock gate enable stuck at 1 | what the RTL would give it or stays not valid.    | ``walker_tokens`` proofs     |
|                              | Without one it takes a stale shift, which matters |                              |
|                              | only if a pixel pauses. The walker sends the      |                              |
|                              | tokens of a pixel in consecutive cycles, so after |                              |
|                              | a pause the next token is first and ignores the   |                              |
|                              | array, and the slot has already copied it.        |                              |
+------------------------------+---------------------------------------------------+------------------------------+

Survivor 91 comes from the CI mutant run of the tile on commit 28fe0bd or
later, release 1.2 (``signoff run signoff/oit_tile.toml --only mutants``),
which reports it in the control set. Like survivor 102 it is equivalent only
at the top. The tile's interface lets a pixel pause between its tokens. A
pause after at least 8 fragments, the latest of which landed in entries 0 to
6, copies entry 6 over a valid entry 7, and the pixel's color changes. The
control of ``entry_gate`` shows the same effect for entry 0. A tile bench
test with such a pause would catch the mutant.

For survivor 10 the tile's out_data can differ while its out_valid
is low. The pixel arbiter takes tile data only with out_valid, so pix_data is
the same.

Three earlier findings were wrong. Survivor 10 cannot be shown by a
gate-level start from random state either, because that only gives the slot
other stale contents, which the proof covers. Only the reset X check of the
netlist would see its flops unknown after reset, and that check does not run
on mutants. Survivor 109 is not a lost reset, as recorded before, but a reset
held on. Survivor 102 can show at the tile's ports when tokens pause between
pixels, and is equivalent only at the top.

4.3 Equivalence Checks
----------------------

``make -f scripts/equivalence.mk equivalence`` runs all checks and fails if
any does. Each check has a control with a broken rule or claim, which must
fail, so every run also shows that the check can fail. The checks are listed
below.

+--------------------------+--------------------------------------------------+------------------------------------+
| Check                    | Content                                          | Control, which must fail           |
+==========================+==================================================+====================================+
| ``over_exhaustive.py``   | Yosys applies the mutation to a copy of          | bit 9 of the same cell stuck at 0  |
|                          | ``oit_over``, and Verilator compares it with the |                                    |
|                          | RTL for every near, scale and factor, with       |                                    |
|                          | factor_triple at 771 times factor                |                                    |
+--------------------------+--------------------------------------------------+------------------------------------+
| ``walker_hold.sby``      | k-induction that no walker flop changes at an    | gate condition without the credit  |
|                          | edge that its gate would block                   | term                               |
+--------------------------+--------------------------------------------------+------------------------------------+
| ``registers_ack.sby``    | k-induction that the acknowledge equals the      | register resets of 6 cycles        |
|                          | mutant's whenever the register domain is out of  |                                    |
|                          | reset                                            |                                    |
+--------------------------+--------------------------------------------------+------------------------------------+
| ``blend_stale.sby``      | k-induction over two blenders whose slots differ | valid bit 0 free in every filled   |
|                          | while not filled, or in valid bit 0 of one       | slot                               |
|                          | transparent entry, with the over units replaced  |                                    |
|                          | by one arbitrary function                        |                                    |
+--------------------------+--------------------------------------------------+------------------------------------+
| ``walker_tokens.sby``    | k-induction that an empty token is first, last,  | every token claimed first          |
|                          | transparent and at depth 0, that a first token   |                                    |
|                          | follows each last one, that the tokens of a      |                                    |
|                          | pixel come in consecutive cycles, and that       |                                    |
|                          | between pixels the walker waits only for a       |                                    |
|                          | credit                                           |                                    |
+--------------------------+--------------------------------------------------+------------------------------------+
| ``entry_gate.sby``       | k-induction over a tile and a copy with entry    | entry 0's gate held open and       |
|                          | 7's gate held open, from reset, with scan_en at  | pauses allowed inside a pixel,     |
|                          | 0 and a token after a pause being first. Every   | which differs at out_data          |
|                          | port is equal. Valid entries are equal except    |                                    |
|                          | after a pause, and the over units are replaced   |                                    |
|                          | by one arbitrary function                        |                                    |
+--------------------------+--------------------------------------------------+------------------------------------+
| ``tile_stream_tb.sv``    | 4000 resets of a tile, each followed by six      | ``+gaps=1`` (pauses between        |
|                          | pixels sent as the walker sends them. It checks  | pixels) and ``+lit_empty=1``       |
|                          | the index bit of every write to FIFO entry 1,    | (colored empty tokens)             |
|                          | and compares the outputs with a twin whose       |                                    |
|                          | in_empty is tied low, which is survivor 109      |                                    |
|                          | because token_empty loads only insert_empty      |                                    |
+--------------------------+--------------------------------------------------+------------------------------------+

The run on 53e8f53 with the changes of this record gave these lines, with
the output folder cut from the names::

    OVER EXHAUSTIVE survivor PASS: 0 of 16777216 operand triples differ with propagate_low bit 23 const0, equal expected
    OVER EXHAUSTIVE control PASS: 60 of 16777216 operand triples differ with propagate_low bit 25 const0, differ expected
    walker.log:TILE STREAM 2685 writes to FIFO entry 1, 0 with another index bit in the cycle before
    walker.log:TILE STREAM 24000 pixels, 0 cycles in which the twin differs
    gaps.log:TILE STREAM 2425 writes to FIFO entry 1, 456 with another index bit in the cycle before
    lit_empty.log:TILE STREAM 24000 pixels, 32764 cycles in which the twin differs
    SBY 12:05:31 [walker_hold_proof] DONE (PASS, rc=0)
    SBY 12:05:31 [walker_hold_control] DONE (FAIL, rc=0)
    SBY 12:05:32 [registers_ack_proof] DONE (PASS, rc=0)
    SBY 12:05:32 [registers_ack_control] DONE (FAIL, rc=0)
    SBY 12:05:45 [blend_stale_proof] DONE (PASS, rc=0)
    SBY 12:05:46 [blend_stale_control] DONE (FAIL, rc=0)
    SBY 12:05:46 [walker_tokens_proof] DONE (PASS, rc=0)
    SBY 12:05:46 [walker_tokens_control] DONE (FAIL, rc=0)

A control's ``DONE (FAIL, rc=0)`` is the expected failure. The whole target
took 50 s.

The ``entry_gate`` check and the new walker assertion were added for survivor
91. The whole target was run on 1a6a56c with the changes of this record and
passed in 271 s. The lines that changed are these::

    SBY  0:21:55 [build/equivalence/walker_tokens_proof] DONE (PASS, rc=0)
    SBY  0:21:55 [build/equivalence/walker_tokens_control] DONE (FAIL, rc=0)
    SBY  0:22:17 [build/equivalence/entry_gate_control] DONE (FAIL, rc=0)
    SBY  0:25:36 [build/equivalence/entry_gate_proof] DONE (PASS, rc=0)

The ``entry_gate`` proof closes at an induction depth of 4 solver steps (two
clock cycles) and took 218 s alone. Its control fails at out_data in step 23.
The control moves the held-open gate to entry 0, because a pause must follow
eight fragments to reach entry 7, and a bounded search to that depth did not
finish within 10 minutes.

The exhaustive check was also run once on a bad input, bit 25 with
``--expect equal``, and failed as it must::

    OVER EXHAUSTIVE bad_input FAIL: 60 of 16777216 operand triples differ with propagate_low bit 25 const0, equal expected

4.4 Caught Counts
-----------------

The runs below used ``signoff run --only mutants -j 4``. The runs before the
change were made on a clean clone of d967751. The runs after it were made on
d967751 (top) and a3c0484 (tile) with the uncommitted changes of this record.
Neither commit differs from d30eba5 in ``rtl``, so the draws are the same. The
top's runs took 634 s before and 600 s after, the tile's 120 s and 139 s.

+----------+---------------+-------------------------+-------------------------+
| Level    | Draw          | Before                  | After                   |
+==========+===============+=========================+=========================+
| oit_top  | all (bar 85%) | 27 of 30 (3 equivalent) | 28 of 30 (3 equivalent) |
+----------+---------------+-------------------------+-------------------------+
| oit_top  | control (70%) | 15 of 20                | 16 of 20                |
+----------+---------------+-------------------------+-------------------------+
| oit_tile | all (bar 85%) | 29 of 30 (4 equivalent) | 29 of 30 (4 equivalent) |
+----------+---------------+-------------------------+-------------------------+
| oit_tile | control (70%) | 15 of 20                | 15 of 20                |
+----------+---------------+-------------------------+-------------------------+

The tile's bench now also runs ``+test=refusals``, as the top's does. Its
bench passed with it, and the tile's mutant verdicts did not change.

4.5 Benches with the Change
---------------------------

``signoff run --only design,bench`` passed at both levels with the changed
bench, 15 of 15 items at the top and 14 of 14 at the tile. ``make
gatesim-bist`` and ``make gatesim-reset``, with their output folder moved out
of ``build``, ran the changed bench and models on the final netlists of run 8
and passed::

    GATE BIST PASS: bist and bist_fault on oit_top_8_final with oit_tile_8_final, bench built in 160.06 s
    RESET X CHECK rtl PASS: every output known at 119 samples in 96 clk_core cycles after release
    RESET X CHECK netlist PASS: every output known at 119 samples in 96 clk_core cycles after release

4.6 Draw of Commit 1cb3201
--------------------------

Commit 1cb3201 changed ``oit_register_port`` and ``oit_registers``, so the
top's draw is new. The tile's RTL did not change, and neither did its draw.
``signoff run signoff/oit_top.toml --only mutants`` on 1cb3201 caught 28 of
30 (93.3%) and 16 of 20 (80%), as before. Five survivors are the mutants of
the table of section 4.2 under new numbers, and one is new. They are listed
below.

+-------------+---------------------------------------------------+------------------------------+
| Survivor on | Mutant                                            | Before                       |
| 1cb3201     |                                                   |                              |
+=============+===================================================+==============================+
| 11 (all)    | in_reset stuck at 0 in the slot 1 clock gate of   | 10                           |
|             | lane 1's tile                                     |                              |
+-------------+---------------------------------------------------+------------------------------+
| 32 (all)    | propagate_low bit 23 stuck at 0 in the over unit  | 29                           |
+-------------+---------------------------------------------------+------------------------------+
| 92          | ~reg_reset_sync stuck at 1 in the core            | 92                           |
| (control)   | acknowledge                                       |                              |
+-------------+---------------------------------------------------+------------------------------+
| 97          | lane 1's walker clock gate enable stuck at 1      | 96                           |
| (control)   |                                                   |                              |
+-------------+---------------------------------------------------+------------------------------+
| 103         | write select of bit 76 (bit 36 of entry 1) of     | 102                          |
| (control)   | lane 3's FIFO                                     |                              |
+-------------+---------------------------------------------------+------------------------------+
| 109         | load condition of ``read_data_q`` inverted        | not drawn                    |
| (control)   |                                                   |                              |
+-------------+---------------------------------------------------+------------------------------+

The reset condition of insert_empty in lane 0, survivor 109 before, is not
in the new draw. The new survivor 109 is not equivalent. ``read_data_q`` then
follows the addressed register in every cycle except the access, so the data
that ``clk_reg`` captures come from a later cycle than the access and can
change while they are sampled. The locked bench does not read a register
while it changes, and sign-off's mutant check runs that bench alone, so the
mutant still counts as a survivor there. The register port test catches it
(``make register-port-test-fault``, fault ``read_late``)::

    register_port_faults: read_late: the test failed, as it must: REGISTER PORT TEST FAIL read_data changed from 0x00000068 to 0x00000069 while acknowledge was high (seed 1, trial 11, 2990190 ps)

The ``registers_ack`` proof was run again on the new ``oit_registers`` with
its new input ``resumed`` left free, and passed, with its control failing.

5 Not Checked
=============

Survivors 102 and 109 of the earlier draw (103 and a mutant no longer drawn
on 1cb3201) rest partly on simulation. The tile-level link of each,
from the walker's token stream to the FIFO and the blender, is shown by the
random streams of ``tile_stream_tb.sv`` and not by a proof. A two-copy proof
of the insertion unit did not finish within 20 minutes and is not kept. The
proofs cover one module or one pair of copies each, and their composition at
the top is argued in the table of section 4.2. The equivalence checks are not
part of ``make ci`` yet.

Survivor 91 is still open at the tile's own ports, where the interface
allows a pause inside a pixel. No tile bench test with such a pause has been
written.
