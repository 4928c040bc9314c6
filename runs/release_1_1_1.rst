..
   ============================================================================
   release_1_1_1.rst
   The committed change list of release 1.1.1 and its folder-free derivation
   ============================================================================

=====================================================
Run Record: Release 1.1.1, the Committed Change List
=====================================================

Release 1.1.1 makes release 1.1's metal-only change a committed change list,
``eco/patch.txt``, that every checkout builds to the same layout. It changes
no RTL, no base layout and no limit. The record gives the cause of the
folder dependence, the fix, the list and its check, and the runs that show
the result.

1 The Cause
===========

Up to release 1.1, ``eco/derive.py`` handed Yosys the two cone netlists and
its own wrapper by their full paths in the build folder
(``build/oit_top_eco/stages``), and ABC the Liberty copies of the spare types
by their full paths in the same folder. The build folder's path reached the
derivation in these ways:

- the names of the files that ``read_verilog`` read, which Yosys also keeps
  in the ``src`` attribute of every object it makes from them;
- the names of the spare-type Liberty copies, which Yosys hands to ABC as
  absolute paths in ABC's script;
- the first line of each cone netlist, a comment with the full path of the
  database or netlist that ``eco/cones.tcl`` read;
- the temporary folder of ABC, which Yosys takes from ``TMPDIR`` (``/tmp`` in
  CI, the caller's value in ``make``);
- the cell models for ``read_liberty``, read by their paths in the platform,
  which are the same in every build folder of one machine but not across
  machines.

Run 15 (built in ``/work/main``) and run 17 (in ``/var/cache/feijoa/exit5/main``)
derived from the same base and the same new synthesis, up to the comment
line, and gave the same 27 gate types wired in another order. The first
lines that differed were these::

    run 15:  gate _25_ INVx1_ASAP7_75t_L A=rst_core_n Y=_00_
    run 17:  gate _25_ INVx1_ASAP7_75t_L A=u_register_port/address[1]$_SDFF_PN0_/QN Y=_00_

    run 15:  gate _29_ NAND2x1_ASAP7_75t_L A=_01_ B=u_core_reset_sync/stage_q[1]$_DFF_PN0_/QN Y=_04_
    run 17:  gate _29_ NAND2x1_ASAP7_75t_L A=u_core_reset_sync/stage_q[1]$_DFF_PN0_/QN B=_02_ Y=_04_

    run 15:  gate _31_ AOI21x1_ASAP7_75t_L A1=_00_ A2=test_mode B=_05_ Y=_06_
    run 17:  gate _31_ AOI21x1_ASAP7_75t_L A1=test_mode A2=_03_ B=_05_ Y=_06_

    run 15:  gate _51_ NOR2x1_ASAP7_75t_L A=_02_ B=_11_ Y=difference/u_registers/read_data[8]$_SDFFE_PN0P_/D
    run 17:  gate _37_ NOR2x1_ASAP7_75t_L A=_00_ B=_11_ Y=difference/u_registers/read_data[8]$_SDFFE_PN0P_/D

Of the list's 30 lines, 24 differed (lines 2 to 6, 8 to 11 and 14 to 28); the
two ``point`` lines were equal.

The derivation of release 1.1 (``eco/derive.py`` at 5c133b1) was then run on
run 17's cones, copied into four folders under ``/var/cache/feijoa/s8``:

+---------------------------+--------------+-------+------------------------+
| Folder                    | Path length  | Gates | List                   |
+===========================+==============+=======+========================+
| ``a``                     | 22           | 29    | a third wiring         |
+---------------------------+--------------+-------+------------------------+
| ``abcdefgh``              | 29           | 27    | a second wiring        |
+---------------------------+--------------+-------+------------------------+
| ``xyzwvuts``              | 29           | 27    | equal to ``abcdefgh``  |
+---------------------------+--------------+-------+------------------------+
| ``abcdefgh/ij``           | 32           | 27    | equal to run 17's      |
+---------------------------+--------------+-------+------------------------+

Folders whose paths have the same length and other letters gave the same
list, and folders of other lengths gave other lists, one of them with two
gates more. The result therefore follows the lengths of the names that Yosys
and ABC read, not their letters. Where inside Yosys or ABC the lengths act
was not traced.

2 The Fix
=========

``eco/derive.py`` now runs each derivation in a scratch folder of its own,
``/tmp/feijoa-eco-derive-XXXXXXXX``, whose name always has the same length.
The folder holds:

- copies of the two cone netlists under fixed names, without their comment
  lines;
- the wrapper, ``difference.v``;
- links of fixed names (``model_0.lib.gz`` and on) to the cell models;
- the spare-type Liberty copies (``spare_types_0.lib`` and on).

Yosys runs in that folder on relative names, with an environment of its
own: ``PATH``, ``TMPDIR=/tmp`` and ``LC_ALL=C``. ``eco/cones.tcl`` writes only
the file name of its source into the comment line, so that the cone
netlists of two build folders are equal byte for byte.

With the build folder gone from the derivation, the result still follows the
lengths of the fixed names. On run 17's cones, a single derivation under
the names ``base.v`` and ``new.v`` gave 42 gates, and the same derivation
under names padded by 1 to 13 characters gave 27 gates (run 17's wiring
for all lengths but one, and a third wiring of 27 gates for the length 3).
The length of the scratch folder's prefix, tried from 1 to 14 characters,
changed nothing. The derivation therefore runs under four fixed pairs of
names side by side and keeps the smallest result, the first in this order
among those of equal size:

+-------------------------------------------+------------------------------+
| Names                                     | Gates on run 17's cones      |
+===========================================+==============================+
| ``cones_base.v``, ``cones_new.v``         | 27 (kept: run 17's wiring)   |
+-------------------------------------------+------------------------------+
| ``base.v``, ``new.v``                     | 42                           |
+-------------------------------------------+------------------------------+
| ``cones_base_a.v``, ``cones_new_a.v``     | 27                           |
+-------------------------------------------+------------------------------+
| ``cones_base_ab.v``, ``cones_new_ab.v``   | 27                           |
+-------------------------------------------+------------------------------+

The first pair keeps the cones' own names, under which the derivation gives
release 1.1's patch. Each derivation's script, log and statistics stay in
``build/oit_top_eco/stages/derive/derivation_<n>/``.

The fixed derivation was run on run 17's cones in two folders, under
``/var/cache/feijoa/s8/w/a`` (path of 24 characters) and
``/var/cache/feijoa/s8/w/abcdefgh/ijk/lmnopq`` (42 characters), and once more
with an empty environment but ``PATH``, ``HOME`` and a ``TMPDIR`` of its own.
The three lists are equal byte for byte (MD5 84ab2f26dd96a009fb73b5d3f7aaecc7),
and their ``gate`` and ``point`` lines equal run 17's patch line for line.

3 The Change List and Its Check
===============================

``eco/patch.txt`` is the list that the ECO applies. ``eco/derive.py``
generated it from run 17's cones, and its header says so, with the SHA-256 of
the base cones and of the new cones (comment lines left out), the Yosys
version, the spare types and the gate count under each pair of names. Its
27 gates and 2 points are run 17's, so release 1.1's layout stays as signed
off. ``eco/apply.tcl`` reads it and stops on any line that is not a comment,
a ``gate`` or a ``point``.

The cone netlists are not committed. They are gate-level netlists of the
routed base and of the new synthesis (189 kB each), the project commits no
netlist, and every build writes them again from its own base. ``make
signoff`` and ``make patch-top`` therefore derive the list again from the
base that they have just built, and ``eco/compare.py`` compares it with the
committed list byte for byte before the ECO stage. If the two differ, the
build stops there, before the ECO stage and before any sign-off run, with a
plain message and the first differing lines. Since the cones are
not committed, CI does not derive the list; it runs ``make ci-eco-list``,
which passes the committed list against itself and must fail on the list of
``tests/cases/eco_list_pins_swapped.py``, in which the first gate with two
different inputs takes them in the other order. That case failed as it
must (*Run Record: Own Checks on Bad Inputs*, section 6).
``make eco-two-folders``, one of the own checks, derives the list in two
folders whose paths differ in length and requires both lists equal to each
other and to the committed one. Given release 1.1's derivation script and
run 17's cones, it failed, with 27 and 26 gates in two folders.

A later change is derived, checked and committed as *Feijoa-OIT Integration
Notes*, section 10, describes.

4 The ECO Stages on Run 17's Base in a Second Folder (Run 18)
=============================================================

Run 18 was a trial at commit 91dec58, the first commit with the committed
list. Run 17's base stages (the tile, its views and the top up to
``8_final``, with the stage checksums) were copied into a second folder,
``/var/cache/feijoa/s8/t17b``, whose ``vars.tcl`` files were given the new
folder's paths with their dates kept, and ``make patch-top`` ran there on
eight threads. Make redid only the ECO stages: the new synthesis, both cone
netlists, the derivation and its check, and the ECO. The derived list
equalled the committed one::

    derive: 173 points, 2 changed, 27 gates
    derive: gates by file names: 27 under cones_base.v cones_new.v, 42 under base.v new.v, 27 under cones_base_a.v cones_new_a.v, 27 under cones_base_ab.v cones_new_ab.v
    eco: the committed change list eco/patch.txt equals the list derived from this base (27 gates)

The patched database and DEF (``9_eco.odb``, ``9_eco.def``) equal run 17's
byte for byte. The SPEF differs only in its ``*DATE`` line. The GDS has the
same 8,855,776 records, and only the time stamps of the library and of its
180 cells (the records BGNLIB and BGNSTR, which KLayout fills with the time
of writing) differ; KLayout's ``strmcmp`` finds no difference. The first
start of run 19 at this commit was stopped after seven minutes, in the
tile's global route, to add the two-folder check; it is not counted.

5 The Release Build (Run 19)
============================

Run 19 is the release build of 1.1.1: ``make signoff`` in a clean clone of
52d0966 at ``/var/cache/feijoa/rel111/main`` (run 17's was
``/var/cache/feijoa/exit5/main``), with an empty ``build/`` and a copy of the
locked limits beside the clone, on eight threads, from 17:03 to 20:25 UTC on
26 December 2026 (3 h 22 min) without a stop, exit status 0. It derived the
change list again from its own base and found it equal to the committed
one before the ECO::

    derive: gates by file names: 27 under cones_base.v cones_new.v, 42 under base.v new.v, 27 under cones_base_a.v cones_new_a.v, 27 under cones_base_ab.v cones_new_ab.v
    eco: eco/patch.txt equals /var/cache/feijoa/rel111/main/build/oit_top_eco/stages/patch.txt (27 gates)

Its layouts equal run 17's: the tile's final DEF and its three timing views
and abstract byte for byte, the base top's final DEF byte for byte, and the
patched top's database, DEF and hand-off netlist byte for byte. Every
sign-off figure equals run 17's; only the RTL simulation time of the
``rtl`` check differs. The ``frozen`` check passed with the same six items
as in release 1.1 (base layers, clock tree, ports, pins, pin order, outline)
and the same counts: 0 cells added, removed, resized or moved, and 107 nets
routed again. Every own check passed within the run, with the figures of
run 17: scan flush of 5 tile and 48 top chains, gate-level BIST, four-state
reset, flat timing in every mode and corner (setup +6.1 ps, hold +2.1 ps at
FF), SLVT share 22.6%, design figures, coverage of 99.4% of lines and 99.7%
of branches at the top, and the two-folder derivation::

    ECO TWO FOLDERS PASS: both derivations are equal, and equal to eco/patch.txt

``signoff run --release`` then ran on run 19's build at both levels. The
verdict lines follow; ``release_1_1_1_signoff.txt`` holds the selected lines
of all four runs.

::

    make signoff:        SIGNOFF PASS oit_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    make signoff:        SIGNOFF PASS oit_top_eco: 32 passed; not applicable: antenna, rebuilt
    --release, tile:     SIGNOFF PASS oit_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    --release, top:      SIGNOFF PASS oit_top_eco: 32 passed; not applicable: antenna, rebuilt

+-----------------------------+-------------------+-------------------+
| Sign-off figure             | Run 17 (1.1)      | Run 19 (1.1.1)    |
+=============================+===================+===================+
| ``frozen``: cells added,    | 0, 0, 0, 0        | 0, 0, 0, 0        |
| removed, resized, moved     |                   |                   |
+-----------------------------+-------------------+-------------------+
| ``frozen``: nets routed     | 107               | 107               |
| again                       |                   |                   |
+-----------------------------+-------------------+-------------------+
| Tile setup slack, SS        | +18.7 ps          | +18.7 ps          |
+-----------------------------+-------------------+-------------------+
| Tile hold slack, FF         | +4.2 ps           | +4.2 ps           |
+-----------------------------+-------------------+-------------------+
| Top setup slack, SS         | +5.0 ps           | +5.0 ps           |
+-----------------------------+-------------------+-------------------+
| Top hold slack, FF          | +2.1 ps           | +2.1 ps           |
+-----------------------------+-------------------+-------------------+
| Static IR drop, worst rail  | 1.37%             | 1.37%             |
| of the top                  |                   |                   |
+-----------------------------+-------------------+-------------------+
| Power in the virus window,  | 195.02 mW         | 195.02 mW         |
| top                         |                   |                   |
+-----------------------------+-------------------+-------------------+
| Wire length, top            | 309,720 um        | 309,720 um        |
+-----------------------------+-------------------+-------------------+

Since run 19's patched netlists equal run 17's, the delayed BIST of run 17's
netlists (*Run Record: Spare Cells and the Release 1.1 ECO*, section 4)
stands for them; it was not run again.

6 The ECO Stages in a Second Folder (Run 20)
============================================

Run 20 copied run 19's base stages (the tile with its views, the top up to
``8_final``, and the stage checksums) into
``/var/cache/feijoa/run20/second_folder_b/main`` (a path of 44 characters,
against 29 for run 19), checked out at 52d0966, with the ``vars.tcl`` files
given the new folder's paths and their dates kept. ``make patch-top`` ran
there on eight threads from 18:51 to 19:14 UTC, beside run 19's own ECO
stage, and make redid only the ECO stages. A second call made the hand-off
netlist, abstract, SPEF and typical view of the patched top (``make
build/handoff/oit_top.v`` by its full path; the first call had named it by a
relative path, which make did not match, and stopped after the ECO). The
derived list equalled the committed one and run 19's. The results against
run 19's:

+-------------------------------+------------------------------------------+
| File                          | Run 20 against run 19                    |
+===============================+==========================================+
| ``9_eco.odb``, ``9_eco.def``  | equal byte for byte                      |
+-------------------------------+------------------------------------------+
| ``oit_top.v`` (hand-off       | equal byte for byte                      |
| netlist)                      |                                          |
+-------------------------------+------------------------------------------+
| ``oit_top.lef``,              | equal byte for byte                      |
| ``oit_top_typical.lib``       |                                          |
+-------------------------------+------------------------------------------+
| ``9_eco.gds``                 | same 8,855,776 records; only the time    |
|                               | stamps of BGNLIB and of the 180 BGNSTR   |
|                               | records differ (19:13:29 against         |
|                               | 19:14:22); ``strmcmp`` finds no          |
|                               | difference                               |
+-------------------------------+------------------------------------------+
| ``9_eco.spef``,               | equal but for the ``*DATE`` line         |
| ``oit_top.spef``              |                                          |
+-------------------------------+------------------------------------------+

The time stamps are written by KLayout when it streams the GDS and by
OpenROAD when it writes the SPEF; neither tool was given a fixed time. The
GDS records were compared by a record reader written for this comparison in
a scratch folder, not kept in the repository.

7 Not Done
==========

- Release 1.1's own build, at 5c133b1, still depends on the folder. Its
  released layout is release 1.1.1's.
- Where inside Yosys or ABC the lengths of the file names act was not
  traced. The derivation works around it with fixed names and keeps the
  smallest of four results; a later change, another Yosys version or other
  cones can give another list, which then needs its own sign-off.
- The GDS and the SPEF carry the time of writing; they are not equal byte for
  byte between two builds.
- The cone netlists are not committed, so CI does not derive the list.
- The delayed BIST was not run on run 19's netlists, since they equal run
  17's.
