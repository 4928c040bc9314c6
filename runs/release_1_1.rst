..
   ============================================================================
   release_1_1.rst
   Spare cells and the metal-only change of release 1.1
   ============================================================================

================================================
Run Record: Spare Cells and the Release 1.1 ECO
================================================

1 Spare Cells in the Base
=========================

Release 1.0 (run 13) carried no spare cells, so no change could be made
without a new placement. Run 14 rebuilt both levels from the frozen RTL with
the spare stage of *Feijoa-OIT Specification*, section 8.4, between scan
stitching and detailed placement. It ran at commit cf57207 in the build
folder of run 13, with eight threads. The tile's synthesis was reused,
because its inputs were unchanged, and every later stage of both levels ran
again, because the stage checks had changed. The stage placed the clusters
below.

::

    oit_tile  Unit u_fifo/*: 761 cells, 2 clusters
              Spare clusters 26 (grid 20, units 2, reach 4) of 16 cells each
              Spare cells 416, 1.86% of 22347 cells of the function
              Farthest cell of the function from a cluster 11.5 um
    oit_top   Unit u_registers/*: 1153 cells, 3 clusters
              Spare clusters 29 (grid 10, units 11, reach 8) of 16 cells each
              Spare cells 464, 2.12% of 21920 cells of the function
              Farthest cell of the function from a cluster 34.2 um

The table compares sign-off's figures of run 14 with those of run 13. The
tile's row comes from a sign-off run of every check but the project checks
(lock, design, bench, coverage, mutants, rebuilt, goals, faults, record),
which need the top's files, and the same figures came from its whole run
later (SIGNOFF PASS, 28 checks). The top's row comes from the whole sign-off
run of the base alone (``signoff/oit_top.toml``, SIGNOFF PASS, 30 checks).
The verdicts are in the excerpt ``release_1_1_signoff.txt``.

+-----------------------------+-----------------+-----------------+------------------+-----------------+
| Figure                      | Tile, run 13    | Tile, run 14    | Top, run 13      | Top, run 14     |
+=============================+=================+=================+==================+=================+
| Setup slack, SS             | +24.3 ps        | +18.7 ps        | +8.7 ps          | +5.7 ps         |
+-----------------------------+-----------------+-----------------+------------------+-----------------+
| Hold slack, worst corner    | +6.7 ps FF      | +4.2 ps FF      | +2.3 ps FF       | +3.0 ps FF      |
+-----------------------------+-----------------+-----------------+------------------+-----------------+
| Static IR drop, worst rail  | 0.25%           | 0.29%           | 1.37%            | 1.37%           |
+-----------------------------+-----------------+-----------------+------------------+-----------------+
| Power in the virus window   | 10.51 mW        | 10.51 mW        | 194.99 mW        | 195.02 mW       |
+-----------------------------+-----------------+-----------------+------------------+-----------------+
| Standard-cell area          | 3,178.2 um2     | 3,224.1 um2     | 3,240.4 um2      | 3,295.2 um2     |
+-----------------------------+-----------------+-----------------+------------------+-----------------+

The tile lost 5.6 ps of setup and 2.5 ps of hold. The clusters hold fixed
sites, so detailed placement moved their neighbours, and the tree and routing
that followed differ. The worst hold path is now a scan link from
``token_color[9]`` to ``u_insert/g_shift[8].behind_depth[3]``, which crosses
from the register leaf of the tree to the insertion unit's gated branch with
25 ps of skew. The worst drop sits at the same clock leaf buffer by the west
pins as in run 13 (``clkbuf_leaf_10_clk_core_regs``), 2.03 mV against
1.74 mV, with the same power. The leaf buffers of the insertion unit's gated
branch moved by up to three rows around it, and the drop was not analysed
further. At the top, the worst setup path
moved from the scan input of tile 7 (+8.7 ps in run 13) to the scan output of
the same tile (+5.7 ps). Both are long scan nets between the south ports and
a northern tile, and they move by a few picoseconds with each rebuild of the
tile and of the top's routing. Hold rose to +3.0 ps, and drop and power are
unchanged. The top's cell area grew by 54.8 um2, which is the area of its 464
spares.

The first sign-off runs of run 14 failed two fault builds of the project's
own checks, which stopped on the spares (``ODB-0368`` changing the master of
a dont_touch cell, ``ODB-0372`` disconnecting a pin from a dont_touch tie
net). The fault scripts now leave the spares alone (commit 1b215ed), and the
runs were repeated whole.

2 The Functional Change
=======================

STATUS bit 9 (``bist_fail``) and ID revision 0x02 are specified in
*Feijoa-OIT Interface*, section 6.2. The change is ``eco/rtl.patch``, and the
model and bench changes are ``eco/bench.patch``, both applied by make to a
copy of ``rtl/`` and ``tb/``. The sign-off command allows twelve bench runs,
so ``+test=bist_status`` takes the place of ``+test=bist_fault`` and repeats
its checks. Every run of the patched bench passed (design 14 of 14, bench 16
of 16), as did coverage (3 of 3) and mutants (2 of 2, the same six survivors
as release 1.0). The bench was seen to fail on the bad inputs below, each built
in a scratch copy and run through all twelve runs. The four mutants are also
faults of the patched top's sign-off configuration.

+-----------------------------------+-----------------------------+---------------------------------------------+
| Bad input                         | Runs that fail              | First line                                  |
+===================================+=============================+=============================================+
| Release 1.0 register block        | registers, bist_status,     | ``register 00: got 4f49010c, expected       |
|                                   | resets, races               | 4f49020c``                                  |
+-----------------------------------+-----------------------------+---------------------------------------------+
| ``bist_fail`` tied to 0           | bist_status, races          | ``STATUS 00000004 without bist_fail after   |
|                                   |                             | BIST_RESULT showed a failure``              |
+-----------------------------------+-----------------------------+---------------------------------------------+
| ``bist_fail`` from the node banks | bist_status                 | the same, in the head table step            |
| only                              |                             |                                             |
+-----------------------------------+-----------------------------+---------------------------------------------+
| ``bist_fail`` in bit 10           | bist_status, races          | ``STATUS 00000404 without bist_fail``       |
+-----------------------------------+-----------------------------+---------------------------------------------+
| ID[15:8] back to 0x01             | registers, bist_status,     | ``register 00: got 4f49010c, expected       |
|                                   | resets                      | 4f49020c``                                  |
+-----------------------------------+-----------------------------+---------------------------------------------+

3 The ECO
=========

Run 15 applied the change to run 14's routed top with ``make patch-top`` at
commit cf57207. The cones of the register block's 173 flops were written
from the routed base and from the new synthesis, and Yosys found two whose
next state changed, ``read_data[8]`` and ``read_data[9]``::

    derive: 173 points, 2 changed, 27 gates
      changed u_registers/read_data[8]$_SDFFE_PN0P_/D
      changed u_registers/read_data[9]$_SDFFE_PN0P_/D

The difference takes 27 gates (12 NAND2, 4 NOR2, 4 INV, 3 NAND3, 2 NOR3 and 2
AOI21), and each D pin one XOR. It includes the core reset and its test-mode
bypass, because both registers reset synchronously. All 29 gates found a
spare of their type. The table gives each spare, the distance from it to the
gate or register that it feeds, and the length from it to the farthest pin of
its nets (``build/oit_top/stages/reports/eco_spares.rpt``).

+-----------------+----------+----------------------+-----------+-----------+
| Patch gate      | Type     | Spare                | Feeds     | Nets      |
|                 |          |                      | (um)      | (um)      |
+=================+==========+======================+===========+===========+
| XOR of bit 8    | XOR2x1   | spare_11_7_XOR2x1    | 5.6       | 5.6       |
+-----------------+----------+----------------------+-----------+-----------+
| XOR of bit 9    | XOR2x1   | spare_12_7_XOR2x1    | 5.6       | 5.6       |
+-----------------+----------+----------------------+-----------+-----------+
| 21 gates        | all      | clusters 10, 11, 12  | 0.3 to    | 0.6 to    |
|                 |          | (register block)     | 1.7       | 43.0      |
+-----------------+----------+----------------------+-----------+-----------+
| 2 gates         | NAND2x1  | cluster 17 (lane 4)  | 23.8,     | 23.4,     |
|                 |          |                      | 23.9      | 16.0      |
+-----------------+----------+----------------------+-----------+-----------+
| 4 gates         | NAND2x1  | clusters 1, 2 (grid, | 21.3 to   | 60.1 to   |
|                 |          | spine)               | 22.2      | 66.2      |
+-----------------+----------+----------------------+-----------+-----------+

The three clusters on the register block ran out of NAND2 first, since the
difference needs twelve and a cluster holds two, so six NAND2 came from the
clusters 21 to 24 um away. The long nets reach the fail flags of the eight
lanes, which lie up to 66 um from the nearest copy of their nets. The stage
routed the 66 touched nets again, with no violation and no antenna
violation. The flow's own timing on the extracted layout moved as below.

+-------------------------+-------------------+-------------------+
| Flow figure             | Base (run 14)     | Patched (run 15)  |
+=========================+===================+===================+
| Setup WNS, slow         | +6.0 ps           | +5.7 ps           |
+-------------------------+-------------------+-------------------+
| Hold WNS, fast          | +5.6 ps           | +5.1 ps           |
+-------------------------+-------------------+-------------------+

The patched top was signed off with ``signoff/oit_top_eco.toml``, which
compares it with the base in the ``frozen`` check (base layers, clock tree,
ports, pins, pin order and outline kept) and proves it in ``equiv`` against
the new synthesis. The first whole run, inside ``make signoff``, passed 29
checks and failed two. ``levels`` had read the tile's report from the same
``make signoff``, which had failed a fault build on the spares, and the fault
``coverage_virus_only`` failed without its fault, because the project's
coverage script refused the tile's files from ``rtl/`` beside the patched
top's copies. The coverage script now takes the copy's folder for the tile
(commit c3c4ba6), and the whole run was repeated with ``--record``. Its
verdict and figures against the base are below.

::

    SIGNOFF PASS oit_top_eco: 31 passed; not applicable: antenna, rebuilt, record

+-----------------------------+-------------------+-------------------+
| Sign-off figure             | Base (run 14)     | Patched (run 15)  |
+=============================+===================+===================+
| ``frozen``: cells added,    |                   | 0, 0, 0, 0        |
| removed, resized, moved     |                   |                   |
+-----------------------------+-------------------+-------------------+
| ``frozen``: nets routed     |                   | 108               |
| again                       |                   |                   |
+-----------------------------+-------------------+-------------------+
| Setup slack, SS             | +5.7 ps           | +5.0 ps           |
+-----------------------------+-------------------+-------------------+
| Hold slack, FF              | +3.0 ps           | +2.1 ps           |
+-----------------------------+-------------------+-------------------+
| Static IR drop, worst rail  | 1.37%             | 1.37%             |
+-----------------------------+-------------------+-------------------+
| Power in the virus window   | 195.02 mW         | 195.02 mW         |
+-----------------------------+-------------------+-------------------+

The stage routed 66 nets again, and ``frozen`` counts 108 changed, because
the detailed router also moves the wires of neighbouring nets. The worst
paths are the base's own, and neither passes through the patch: setup on the
scan output of tile 7 (+5.0 ps against +5.7 ps) and hold from ``scan_in[41]``
into the port register ``data_q[122]`` at the foot of the spine (+2.1 ps
against +3.0 ps). Both moved with the wires that the router moved around the
touched nets. The flow's report of the patched registers gives +324.2 ps and
+336.5 ps of setup at SS. The project's
own checks passed on the patched layout within the same ``make signoff``
(scan flush of 5 tile and 48 top chains, gate-level BIST, four-state reset,
flat timing in every mode and corner with setup +6.1 ps and hold +2.1 ps,
SLVT share 22.6%, design figures), and coverage passed once the script was
mended (99.4% of lines and 99.7% of branches at the top, 100% in the tile).
The sign-off command's gate-level runs passed on the patched netlist, the new
``+test=bist_status`` run included.


4 The Release Build
===================

Run 16 was ``make signoff`` in a clean clone of f01b1df with an empty
``build/``, on eight threads. It built both base levels to GDS, and their
DEFs equal run 14's byte for byte but for the date line, the tile's
synthesis included. It then stopped at the first ECO stage, which writes the
base's cones into ``build/oit_top_eco/stages``, because no earlier stage of a
clean build had made that folder (in run 15 the new synthesis had made it
first). Own stages now make their output folder (commit 5c133b1).

The same commit mends the bench of the delayed BIST. With the fault planted
in every node bank, on run 15's patched netlists, it read STATUS 0x201 after
BIST, which is ``bist_fail`` set as *Feijoa-OIT Interface*, section 6.2
specifies, against the 0x1 of the release 1.0 bench. The bench patch now
expects bit 9 set whenever a fail bit is. Both delayed runs then passed on run
15's netlists with the SDF that leaves the tied spare cells out (no
annotation error)::

    GATE BIST SDF PASS: BIST_RESULT 00010000 at 0.943 ns
    GATE BIST SDF PASS: BIST_RESULT 000100ff at 0.943 ns

``make signoff`` was resumed at 5c133b1 in run 16's build. It applied the
ECO, wrote the hand-off views and passed sign-off whole at both levels
(``SIGNOFF PASS oit_tile: 29 passed`` and ``SIGNOFF PASS oit_top_eco: 32
passed``), and every own check passed. Its patch had the same 27 gates of the
same types on the same spares as run 15's, wired in another order, and
``frozen`` counted 107 nets routed again. The derivation was repeated by hand
with the same inputs: it gives the same patch in the same folder and another
one in another folder, so Yosys's choice among equal netlists follows the
file names, which hold the build folder's path. Run 16 is not the release,
since it did not run from an empty ``build/`` without a stop.

Run 17 is the release build: ``make signoff`` in a clean clone of 5c133b1
with an empty ``build/``, eight threads, from 12:13 to 15:56 UTC on 26
December 2026 (3 h 42 min) without a stop, exit status 0. Its DEFs equal run
14's for the base and run 16's for the patched top, but for the date line.
Every own check passed within it (scan flush of 5 tile and 48 top chains, gate-level BIST, four-state reset, flat timing in every
mode and corner with setup +6.1 ps and hold +2.1 ps, SLVT share 22.6%, design
figures, coverage of 99.4% of lines and 99.7% of branches at the top). The
verdicts of its sign-off runs and of the release runs on its build follow;
the excerpt ``release_1_1_signoff.txt`` holds their selected lines.

::

    make signoff:        SIGNOFF PASS oit_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    make signoff:        SIGNOFF PASS oit_top_eco: 32 passed; not applicable: antenna, rebuilt
    --release, tile:     SIGNOFF PASS oit_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    --release, top:      SIGNOFF PASS oit_top_eco: 32 passed; not applicable: antenna, rebuilt

+-----------------------------+-------------------+-------------------+-------------------+
| Sign-off figure             | Run 15            | Run 16            | Run 17 (release)  |
+=============================+===================+===================+===================+
| ``frozen``: cells added,    | 0, 0, 0, 0        | 0, 0, 0, 0        | 0, 0, 0, 0        |
| removed, resized, moved     |                   |                   |                   |
+-----------------------------+-------------------+-------------------+-------------------+
| ``frozen``: nets routed     | 108               | 107               | 107               |
| again                       |                   |                   |                   |
+-----------------------------+-------------------+-------------------+-------------------+
| Setup slack, SS             | +5.0 ps           | +5.0 ps           | +5.0 ps           |
+-----------------------------+-------------------+-------------------+-------------------+
| Hold slack, FF              | +2.1 ps           | +2.1 ps           | +2.1 ps           |
+-----------------------------+-------------------+-------------------+-------------------+
| Static IR drop, worst rail  | 1.37%             | 1.37%             | 1.37%             |
+-----------------------------+-------------------+-------------------+-------------------+
| Power in the virus window   | 195.02 mW         | 195.02 mW         | 195.02 mW         |
+-----------------------------+-------------------+-------------------+-------------------+
| Wire length                 | 309,743 um        | 309,720 um        | 309,720 um        |
+-----------------------------+-------------------+-------------------+-------------------+

The delayed BIST then ran on run 17's netlists, with the SDF that leaves the
tied spare cells out, clean and with a stuck bit planted in every node bank.
Both passed with no annotation error, and the second read ``bist_fail`` set
after BIST::

    GATE BIST SDF PASS: BIST_RESULT 00010000 at 0.943 ns
    GATE BIST SDF PASS: BIST_RESULT 000100ff at 0.943 ns

5 Not Done
==========

- The patch's wiring depends on the build folder (section 4). A rebuild of
  5c133b1 in another folder can give a patched top whose patch wires differ
  from release 1.1's hand-off views, with gates of the same types. Running
  ``eco/derive.py`` in its own folder on copies with fixed names would
  remove this. It would change the released patch, so it is left for a
  later release. Release 1.1.1 does it and keeps this patch (*Run Record:
  Release 1.1.1, the Committed Change List*).
- The patch takes six NAND2 from clusters 21 to 24 um away, because each
  cluster holds two and the register block has three clusters. Its longest
  nets reach the lanes' fail flags, about 60 um away. A cluster with more
  NAND2 would keep such a patch closer.
- The delayed BIST is not part of ``make signoff`` (about 52 minutes per
  run), and it runs without timing checks, which Icarus does not support.
- The trial of the stage on run 14's detailed-routed database (before the
  repair rounds) showed the same patch of 28 gates routing clean; it was a
  trial only, and its script was edited while it ran, so its last report was
  lost.
