..
   ============================================================================
   release_1_2_fold.rst
   Release 1.1's change folded into the release 1.2 base
   ============================================================================

================================================
Run Record: Release 1.2 Base, the Folded Change
================================================

Release 1.2 is a full-layer revision, so release 1.1's register change
(STATUS bit 9 ``bist_fail`` and ID revision 0x02, *Feijoa-OIT Interface*,
section 6.2) goes into the sources. Commit 433402c applies ``eco/rtl.patch``
to ``rtl/oit_registers.sv`` and ``eco/bench.patch`` to ``tb/``, whose locked
files then equal the lock byte for byte, and takes the ECO stages off the
default path of ``make ci``, ``make coverage`` and ``make signoff``. The top
is signed off from its own RTL with ``signoff/oit_top.toml``. Run 21
derived a change list from two equal cone netlists, and run 22 ran the lock
check of release 1.1.1 beside the old and the new lock.

1 The Fold
==========

Left in the default path, the ECO stages would apply the folded patches to
a copy that already holds them, and ``patch`` would stop every build. The
stages stay in the Makefile for the next metal-only change and run only when
``ECO_NAME`` names one (*Feijoa-OIT Integration Notes*, section 10). The
hand-off views, pictures, IR report and the gate-level, figure and coverage
scripts take the top from ``build/oit_top/stages/8_final.*`` and the sources
from ``rtl/`` and ``tb/``.

Both design files run the twelve bench runs of the patched top, with
``+test=bist_status`` in place of ``+test=bist_fault``. Release 1.1's four
mutants of the register lines are faults of ``signoff/oit_top.toml`` and
rewrite ``rtl/oit_registers.sv`` in the fault's copy of the project.
``make ci-eco-list`` checks release 1.1's 27-gate list, kept as
``tests/cases/eco_list_release_1_1.txt``, since the base now has no change
list of its own.

The checks of CI were run on the fold in its own build folder; the results
are given in section 4.

2 Derivation From Equal Cones (Run 21)
======================================

An unchanged design must give an empty change list. ``eco/derive.py`` was
run as the Makefile's ``patch.txt`` recipe runs it, with ``--base`` and
``--new`` both copies of run 19's ``cones_base.v``
(``/var/cache/feijoa/rel111/build/oit_top_eco/stages``, sha256 0a7a739e),
in a scratch folder beside the build folder.

The derivation of d7bd396 failed on it. Both copies define the module
``cones_base``, and Yosys stopped on the second definition in all four
derivations:

.. code-block:: text

   cones_new.v:1: ERROR: Re-definition of module `\cones_base'!
   new.v:1: ERROR: Re-definition of module `\cones_base'!
   cones_new_a.v:1: ERROR: Re-definition of module `\cones_base'!
   cones_new_ab.v:1: ERROR: Re-definition of module `\cones_base'!
   derive: cones_base.v cones_new.v: yosys failed, see derive/derivation_0/derive.log; ...
   exit 1

Commit 74849c5 reads each cone netlist under the module name that the
wrapper instantiates, and says so when no point changed. The same run then
gave a list of its seven header lines with no ``gate`` or ``point`` line:

.. code-block:: text

   derive: 173 points, 0 changed, 0 gates
   derive: the new cones equal the base in function; patch.txt holds no gate and no point
   derive: gates by file names: 0 under cones_base.v cones_new.v, 0 under base.v new.v, 0 under cones_base_a.v cones_new_a.v, 0 under cones_base_ab.v cones_new_ab.v
   exit 0

The difference netlist holds its 552 ports and no cell. ``eco/compare.py``
refuses the empty list (``holds no gate or no changed point``), so it can
never be applied. Real cones already carry the names that the wrapper
uses, so their text and checksums are unchanged: run on run 19's
``cones_base.v`` and ``cones_new.v``, the fixed script gave release 1.1's
27-gate list byte for byte.

3 Lock of Release 1.1.1 (Run 22)
================================

Commit 52d0966 was cloned twice, each clone beside a lock folder of its
own. The old lock held only ``signoff/oit_tile.limits.toml`` and
``signoff/oit_top.limits.toml``, taken from 52d0966, which equal the locked
copies. The new lock is a copy of the lock of release 1.2. In each clone
``signoff run signoff/oit_tile.toml --only lock`` and ``signoff run
signoff/oit_top_eco.toml --only lock`` ran with their own ``--out``. The
verdicts are listed below.

+-----------------+----------------+---------------------------------------------+
| Configuration   | Lock           | Verdict                                     |
+=================+================+=============================================+
| ``oit_tile``    | two limits     | PASS, 0 of 2 locked files missing or        |
|                 | files          | changed                                     |
+-----------------+----------------+---------------------------------------------+
| ``oit_top_eco`` | two limits     | PASS, 0 of 2 locked files missing or        |
|                 | files          | changed                                     |
+-----------------+----------------+---------------------------------------------+
| ``oit_tile``    | release 1.2    | FAIL, ``tb/oit_ref_pkg.sv`` and             |
|                 |                | ``tb/oit_top_tb.sv`` changed                |
+-----------------+----------------+---------------------------------------------+
| ``oit_top_eco`` | release 1.2    | FAIL, ``tb/oit_ref_pkg.sv`` and             |
|                 |                | ``tb/oit_top_tb.sv`` changed                |
+-----------------+----------------+---------------------------------------------+

The lines of the runs beside the new lock were these:

.. code-block:: text

   signoff 1.6d: oit_tile (block, asap7)
   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 2 of 8 locked files are missing or changed: tb/oit_ref_pkg.sv, tb/oit_top_tb.sv
   SIGNOFF FAIL oit_tile (not signed off): 0 passed; failed: lock; ...
   signoff 1.6d: oit_top_eco (block, asap7)
   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 2 of 8 locked files are missing or changed: tb/oit_ref_pkg.sv, tb/oit_top_tb.sv
   SIGNOFF FAIL oit_top_eco (not signed off): 0 passed; failed: lock; ...

Beside the old lock both ended in ``SIGNOFF PARTIAL`` with lock passing
(``pass files: 0 of 2 locked files are missing or changed``). A release
before 1.2 is therefore built and signed off from its commit beside the
lock of its time, as the README states.

4 Checks of the Fold
====================

``make -j 3 ci NUM_CORES=4`` was run on commit 74849c5, with the
documentation of this record not yet committed, in a build folder of its
own, and ended with exit status 0. Its parts and their results are listed
below.

+---------------------------+----------------------------------------------------+
| Part                      | Result                                             |
+===========================+====================================================+
| ``ci-function``,          | lock, design, bench (12 runs) and mutants pass:    |
| ``oit_tile``              | 29 of 30 (96.7%) and 15 of 20 (75%)                |
+---------------------------+----------------------------------------------------+
| ``ci-function``,          | lock, design, bench (12 runs) and mutants pass:    |
| ``oit_top``               | 28 of 30 (93.3%) and 16 of 20 (80%), the           |
|                           | survivors of release 1.1.1                         |
+---------------------------+----------------------------------------------------+
| ``ci-flow``               | tile through scan stitch, FLOORPLAN CHECK PASSED   |
+---------------------------+----------------------------------------------------+
| ``ci-early``              | ``SIGNOFF PARTIAL`` at both levels with every      |
|                           | check that ran passing (tile at scan stitch: lock, |
|                           | placement, constrained, exceptions, sdc; top       |
|                           | synthesis: lock, constrained, exceptions, sdc)     |
+---------------------------+----------------------------------------------------+
| ``ci-eco-list``           | release 1.1's list equals itself (27 gates); with  |
|                           | the pins of ``_29_`` swapped the check fails, as   |
|                           | it must                                            |
+---------------------------+----------------------------------------------------+
| ``coverage``              | top 99.4% lines and 99.7% branches, tile 100% and  |
|                           | 100%, as in run 19                                 |
+---------------------------+----------------------------------------------------+
| ``equivalence``           | the four proofs pass and their controls fail; the  |
|                           | exhaustive and stream simulations pass             |
+---------------------------+----------------------------------------------------+

The four mutant faults of the register lines need no layout. They were run
once with ``signoff run --only faults`` on a scratch configuration that
holds ``signoff/oit_top.toml`` without its layout faults, and all four were
caught: ``bist_fail_stuck_low``, ``bist_fail_node_banks_only`` and
``bist_fail_in_bit_10`` by ``+test=bist_status`` (``STATUS 00000004``,
and ``00000404`` for the bit moved to 10, ``without bist_fail after
BIST_RESULT showed a failure``), and
``revision_0x01`` by ``+test=registers`` (``register 00: got 4f49010c,
expected 4f49020c``).

5 Not Run
=========

- The release 1.2 base was not built past the tile's scan stitch and the
  top's synthesis, and neither level was signed off as a whole. Its
  figures, views and pictures are still release 1.1.1's.
- ``runs/signoff.csv`` was not renewed. Its ``oit_top`` rows are run 14's
  base, whose RTL lacked the register change, so the first whole run of the
  release 1.2 base needs ``--record``.
- The faults of ``signoff/oit_top.toml`` that need a routed top were not
  run, and ``make eco-two-folders`` and ``make patch-top`` were not run,
  since no metal-only change is open.
