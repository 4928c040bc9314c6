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

4 Survivors Left
================

The survivors of the top's draw at d30eba5 are listed below with what was
found about each. None is waived, and each is a known weakness of the bench.

+------------------------------------+--------------------------------------------------+
| Survivor                           | Finding                                          |
+====================================+==================================================+
| 7, head table march end address    | The head words are always zero when BIST starts  |
|                                    | (cleared by the walker or the head clear), so    |
|                                    | the shortened ascending elements read correct    |
|                                    | data. Not reachable from the ports in legal use. |
+------------------------------------+--------------------------------------------------+
| 10, slot clock gate reset term     | The slot is rewritten before it is read after a  |
|                                    | reset. Only a gate-level start from random state |
|                                    | can show it (gatesim, not yet run).              |
+------------------------------------+--------------------------------------------------+
| 29, prefix propagate bit of the    | An exhaustive simulation of the over unit over   |
| over unit                          | all 2^24 operand triples showed no output        |
|                                    | difference, so the bit is redundant.             |
+------------------------------------+--------------------------------------------------+
| 92, register-domain reset gate on  | The request synchronizer falls within the same   |
| the core acknowledge               | cycles, so no access differs in RTL timing.      |
+------------------------------------+--------------------------------------------------+
| 96, walker clock gate enable       | Power only: the walker's registers hold their    |
|                                    | values when its enable is low.                   |
+------------------------------------+--------------------------------------------------+
| 102, one write-select bit of a     | The bit is a pixel index bit that is constant    |
| pixel FIFO store                   | within that lane, so the stored value is equal.  |
+------------------------------------+--------------------------------------------------+
| 105, head table march write phase  | Not analysed in full.                            |
+------------------------------------+--------------------------------------------------+
| 109, insertion unit reset term     | The working array is restarted by every first    |
|                                    | token, so the reset value is not seen.           |
+------------------------------------+--------------------------------------------------+

The exhaustive check of the over unit was a throwaway script and is not part
of the repository. Merge-unit mutants in the front unit are reached less often
than in the behind unit, because the merged entry's alpha only rises through
a pixel's merges; pixels that start from a spread of alphas would reach it.
