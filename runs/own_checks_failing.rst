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

3 Input Checks of the Timing Views
==================================

The views of the tile and the top's hand-off Liberty rewrite every data
input's setup and hold check as a table (``flow/common/input_checks.tcl``),
and stop on a check that could not be measured. In a scratch copy of the
hand-off script, the input buffer of ``frag_data[10]`` (``input414``) was
disabled after the model had been written, and the top's slow view then
stopped as it must::

    [ERROR FLW-0033] frag_data[10]: no rise path to clk_core for the min check

The same script, given run 10's databases, wrote the tile's three views and
its abstract byte for byte equal to run 10's.

4 Bench Run races
=================

Each of the 34 expectations of ``+test=races`` was inverted in turn in a
scratch copy of the testbench, selected by a plusarg, and each run failed on
its own check while the unchanged copy passed. Five scratch copies of the
RTL, each with one fault and none in ``rtl/``, all failed the run, three of
them caught by no other bench run:

+------------------------------------------------+------------------------+
| Fault in the scratch RTL                       | Other runs that fail   |
+================================================+========================+
| ``reverse_depth`` read live, not latched       | random (both seeds)    |
+------------------------------------------------+------------------------+
| BIST start does not wait for idle tiles        | none                   |
+------------------------------------------------+------------------------+
| idle test ignores the output buffer            | none                   |
+------------------------------------------------+------------------------+
| MERGE_COUNT write does not clear               | random (both seeds)    |
+------------------------------------------------+------------------------+
| register reset clears the BIST done bit        | none                   |
+------------------------------------------------+------------------------+

5 Port Reference of Flat Timing
===============================

Flat timing takes each clock's port reference from a session of the routed
top (``scripts/port_reference.tcl``). Two bad inputs were given on run 12's
build at 7cfe4be:

- A reference file that names a flop that does not exist. The flat session
  of shift mode at TT stopped while it read the SDC and wrote no result
  row, which the summary counts as a failed session::

      Error: oit_top_shift.sdc, 72 port reference of clk_core: 0 pins match u_port_register/no_such_flop/CLK

- An empty SDC for the reference session, which then has no clock::

      [ERROR FLW-0041] no clock in /tmp/bad/empty.sdc

6 Change List Check and Two-Folder Derivation
=============================================

The change list check (``eco/compare.py``) compares the committed change
list ``eco/patch.txt`` with the list that a build derives from its own base,
before the ECO stage, and stops the build if the two differ. ``make
ci-eco-list``, part of ``make ci``, gives it the committed list against
itself, which passes, and a copy from ``tests/cases/eco_list_pins_swapped.py``
in which the first gate with two different inputs takes them in the other
order, which must fail. It failed as it must (commit 52d0966)::

    swapped in _29_: A=u_core_reset_sync/stage_q[1]$_DFF_PN0_/QN B=_02_ -> A=_02_ B=u_core_reset_sync/stage_q[1]$_DFF_PN0_/QN
    eco: CHANGE LIST CHECK FAILED: /work/main/build/eco_list/pins_swapped.txt differs from eco/patch.txt. The first differences:
      --- /work/main/build/eco_list/pins_swapped.txt
      +++ eco/patch.txt
      @@ -12 +12 @@
      -gate _29_ NAND2x1_ASAP7_75t_L A=_02_ B=u_core_reset_sync/stage_q[1]$_DFF_PN0_/QN Y=_04_
      +gate _29_ NAND2x1_ASAP7_75t_L A=u_core_reset_sync/stage_q[1]$_DFF_PN0_/QN B=_02_ Y=_04_
    ci-eco-list: the check failed on the swapped list, as it must

The same swapped list, put in place of the derived list of a scratch build
with run 17's cones, stopped the stage before the ECO with the plain message
of the Makefile (``The committed change list eco/patch.txt differs from the
list derived from the base that this build made. Nothing is applied or
signed off. ...``).

``make eco-two-folders`` derives the list in two folders whose paths differ
in length and requires the two lists equal to each other and to the
committed one. Given release 1.1's ``eco/derive.py`` (``DERIVE=`` its copy
from 5c133b1) and run 17's cones, it failed as it must: the two folders gave
27 and 26 gates wired in other orders, and neither list equalled the
committed one::

    eco: CHANGE LIST CHECK FAILED: .../eco_two_folders/a/patch.txt differs from .../eco_two_folders/a_folder_with_a_longer_name/b/patch.txt. The first differences:
      @@ -2,27 +2,26 @@
      -gate _25_ INVx1_ASAP7_75t_L A=rst_core_n Y=_00_
    ...
    ECO TWO FOLDERS FAILED

With the derivation of release 1.1.1 on the same cones it passed.

7 Slew at the Tiles' Data Pins
==============================

The top's design figures report the largest slew at a data pin of a tile
and fail above 72 ps at the slow corner. ``tests/cases/weak_tile_input.tcl``
swaps the buffer that drives ``g_lane[5].u_tile/scan_in[3]`` for
``HB1xp67``. Run on a scratch copy of run 19's patched top, with run 19's
SPEF and tile views, the slow session failed as it must::

    oit_top   slow     tile data-pin slew 191.6 ps at g_lane[5].u_tile/scan_in[3]
      FAIL  tile data-pin slew 191.6 ps at g_lane[5].u_tile/scan_in[3], over 72 ps

Run 19's layout itself fails the check at 78.6 ps on the same pin, which
equals sign-off's figure. The check has not yet been seen to pass, since no
routed top with the 70 ps views exists.

8 Spare Demand of the Change List
=================================

The top's spare stage stops unless the committed change list finds every
gate within 12 um of the registers it changes. Given the list with every
gate four times (``tests/cases/spare_demand_quadrupled.py``), the stage of
run 23 stopped as it must::

    NAND2x1   48 needed  15 found
    [ERROR FLW-0036] 6 spare types short of build/scratch/patch_quadrupled.txt within 12 um of its registers

With the committed list it passed (``Spare demand met: 29 gates of
patch.txt within 12 um of its registers``). Run 19's placement, with release
1.1's mix, holds 6 NAND2 within that distance and would also fail.

9 Power Targets of Release 1.2
==============================

``scripts/power_check.py`` (``make power-check``) reads the power figures of
the last whole sign-off runs of both levels and judges the release 1.2
targets. ``tests/cases/power_over_target.py`` copies a tile's sign-off
folder and raises its ``power_mw`` over the 9.46 mW target. On scratch copies
of run 19's folders, scaled so that both targets were met and the check
passed, the planted tile failed as it must::

    oit_tile power_mw                      9.46      9.60    10.51      -8.7  MISSED
    power_check: FAIL oit_tile power_mw 9.60 mW over the target 9.46 mW
    POWER TARGETS FAIL

Run 19's own folders fail both targets, since they are the baseline
(10.51 mW against 9.46, and 93.37 mW without the SRAMs against 84.00). The
check also refused, each with a line of its own, a report of a partial run
(``--only`` or ``--early``), a missing ``report.json`` or ``instances.tsv``,
an unparsed line of ``instances.tsv``, 15 SRAM rows in place of 16, a
report without a power check, a failed run and swapped arguments. The case
is not a ``[[fault]]`` of a sign-off configuration, because the check reads
the report of the top's own whole run, which does not exist while that run
plants its faults.

Release 1.3 replaces these targets with the energy targets of section 10.

10 Energy Targets of Release 1.3
================================

Release 1.3 runs ``clk_core`` at 870 ps, so its power targets are energies
per resolved screen tile. Each is sign-off's power in the virus window times
the window (``workload_ns``) and may be at most 1.10 times run 32's at its
level. ``scripts/power_check.py`` (``make power-targets``, part of
``make power-check``) holds run 32's figures as its baselines, 1.575 nJ for
the tile (its ``workload_energy_nj``) and 15.180 nJ for the top without the
16 SRAMs (157.69 mW less 71.27 mW of SRAM rows and 30.40 mW of ``macro_mw``
estimates, over 271 ns). On run 32's own sign-off folders the check passes
with no change, as it must::

    figure                               unit    limit  measured   run 32  change %  state
    oit_tile workload_energy_nj          nJ      1.732     1.575    1.575      +0.0  met
    oit_top without the 16 SRAMs         nJ     16.698    15.180   15.180      +0.0  met
    SRAMs, Liberty (estimate)            nJ               19.315   19.315      +0.0
    SRAMs, macro_mw (estimate)           nJ                8.238    8.238      +0.0
    POWER TARGETS PASS

``tests/cases/power_over_target.py`` now raises the tile's
``workload_energy_nj`` to 1.80 nJ and its ``power_mw`` to 6.64 mW over the
same window. With the planted tile and run 32's top, the check failed as it
must, and ``make power-check`` ended in an error after the leakage report::

    oit_tile workload_energy_nj          nJ      1.732     1.800    1.575     +14.3  MISSED
    power_check: FAIL oit_tile workload_energy_nj 1.800 nJ over the limit 1.732 nJ
    POWER TARGETS FAIL

On scratch copies of run 32's reports the check also refused, each with a
line of its own, a tile without ``workload_ns``, a top without
``workload_energy_nj``, a tile whose window (250 ns) differs from the top's,
a report with two checks not run, a missing folder and swapped arguments.
The top's own energy was not planted over its limit.

11 Leakage Report
=================

``scripts/leakage.tcl`` (``make leakage``) counts the standard cells of
each level's final database by master in OpenROAD and gives each its
state-independent ``leakage_power`` entry from the TT (0.7 V, 25 C) and SS
(0.63 V, 100 C) libraries of the level's ORFS settings. The tile's Liberty
views carry no leakage, so the top counts each tile with the tile's own
database. The SRAMs have one typical view for both corners, and their
figures are estimates. ``report_power`` was not used, because it weighs the
state entries of ASAP7's cells as if the output pin were independent of the
inputs and read the tile low (0.074 mW at TT, 0.536 mW at SS). On run 32's
final databases the report read as follows (values in mW)::

    level     corner               cells  SRAMs (est.)       blocks     total  without SRAMs
    oit_tile  TT 0.7 V 25 C       0.1128             -            -    0.1128         0.1128
    oit_tile  SS 0.63 V 100 C     0.8111             -            -    0.8111         0.8111
    oit_top   TT 0.7 V 25 C       0.1063        2.0624       0.9025    3.0712         1.0088
    oit_top   SS 0.63 V 100 C     0.7776        2.0624       6.4887    9.3287         7.2663
    LEAKAGE REPORT COMPLETE

Sign-off's own TT leakage of run 32, with the virus activity setting the
states, is 0.0999 mW for the tile (0.1128 mW here) and 0.097 mW for the
top's own cells (0.1063 mW here), and it counts the SRAMs at the same
2.062 mW. Fill, decap and tap cells have no views and are left
out. With the SLVT libraries taken out of the tile's settings
(``tests/cases/leakage_slvt_unread.tcl``, named as ``FIGURE_TILE_VARS`` with
``LEAKAGE_BASE_VARS`` set to the tile's ``vars.tcl``), the report stopped as
it must::

    LEAKAGE: FAIL oit_tile: no TT leakage for 53 masters, INVx4_ASAP7_75t_SL (13), AND2x4_ASAP7_75t_SL (127), ...
    LEAKAGE REPORT FAIL
