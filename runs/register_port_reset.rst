..
   ============================================================================
   register_port_reset.rst
   Register port reset and scan enable in shift
   ============================================================================

===========================================================
Run Record: Register Port Reset and Scan Enable in Shift
===========================================================

Three faults of release 1.3 were mended in commit 1cb3201, and a fault of
that mend's shift constraints at the top in commits c9dacbd, 824f863 and
f1a5abb.
Two faults are in the register port (*Feijoa-OIT Specification*, section
5.5), and the others are in the shift constraints. Both levels were laid out
once, by run 40, which started at commit 1cb3201 in a new folder with an
empty ``build/`` and stopped while it wrote the top's hand-off views, when
the session that ran it ended. It was resumed at commit 5e789a9 (section 4).

1 A Write Made Twice
====================

*Feijoa-OIT Interface*, section 6.1, asks that the unit make an access once.
A register port reset alone clears the front end's request and state, so a
request that ``reg_req`` holds through the reset rose again in ``clk_core``
after the release. The core, which that reset does not touch, had no record
of the access it had made and made it again. A resolve evaluated before the
reset ran a second pass of 256 pixels with zero color, or, when the reset
ended during the pass, was refused and set ``command_error`` although it had
run. Every other write was repeated too, counter clears included.

The front end now keeps a held flag that a register port reset leaves alone.
It is set when the front end starts a request and cleared at any ``clk_reg``
edge at which ``reg_req`` is low. The next request carries it to the core as
``resumed``. The core records whether the last request it saw was a write
that it made, and acknowledges a resumed write that it made without making
it again. A read is made again, and after a core reset, which clears the
record, every interrupted access is made again. *Interface* 7.2 states the
rule that a host can rely on.

The locked bench's ``+test=races`` checks it. Its phase "register reset in
BIST" now expects STATUS 0x004 after a BIST start held through a register
port reset, and the new phase "resolve held through a register reset" holds
a resolve through register port resets of 16 ns and 3 us and expects one
pass and no ``command_error``. The runs below were made with ``signoff run
signoff/oit_top.toml --only bench`` in scratch copies of the project.

+----------------------------------------+-------------------------------------------------------------+
| RTL                                    | ``+test=races``                                             |
+========================================+=============================================================+
| 28fecdf (release 1.3), locked bench of | fails in "register reset in BIST": STATUS reads 0x104,      |
| this change                            | expected 0x004                                              |
+----------------------------------------+-------------------------------------------------------------+
| 28fecdf, the same bench with the BIST  | fails in "resolve held through a register reset": STATUS    |
| phase left out                         | reads 0x122, ``command_error`` set                          |
+----------------------------------------+-------------------------------------------------------------+
| 1cb3201                                | passes, with the other 15 bench runs                        |
+----------------------------------------+-------------------------------------------------------------+

2 Crossing Data Cleared While Sampled
=====================================

The front end loaded ``write``, ``address`` and ``write_data`` at every
``clk_reg`` edge, cleared them with the register port reset, and drove the
core with them directly. The core samples them at the edge after the
synchronized request rises and again one edge later. The request's crossing
delay of up to one core period and one more cycle of its synchronizer can
put both sampling edges after the first ``clk_reg`` edge of a reset, while
the cleared bits arrive with different delays. A resolve written to COMMAND
(0x03) could then become a write of 1 to CONFIG (0x01) and reverse the depth
order of every later pass. A zero-delay simulation does not show this,
because there both sampling edges come first.

The access, with the resumed flag, is now loaded only when the front end
starts a request, and only the core reset clears it. That reset reaches
``clk_reg`` through a third ``oit_reset_sync``, ``u_access_reset_sync``, so
every flop still resets to a known state. The access then stays stable from
the start of one request to the start of the next, through a register port
reset too, and the crossing waiver and the func constraints give that reason.

A simulation assertion in ``oit_registers`` stops a run when the crossing
data change in a cycle in which ``clk_core`` can sample them. On release
1.3's RTL with the bench of this change (BIST phase left out) it stopped
``+test=races`` at 646 ns, when a register port reset cleared the data while
the core's synchronized request was still high. On 1cb3201 all 16 bench runs
pass with it.

The project's own register port test (``make register-port-test``) drives
the front end and the register file alone, with each crossing bit behind its
own delay of 0 to 869 ps, and interrupts accesses with register port and core
resets in every phase of the handshake. ``make register-port-test-fault``
runs it on faulty copies of the RTL and passes only when it fails on each.
The results on commit 4a52704 are listed below.

+-----------------------------------------+--------------------------------------------------------------+
| RTL                                     | Result of the register port test, seed 1                     |
+=========================================+==============================================================+
| 1cb3201, and seeds 2 to 20              | ``REGISTER PORT TEST PASS``                                  |
+-----------------------------------------+--------------------------------------------------------------+
| ``repeated_write`` tied to 0            | fails, a counter clear held through a register port reset    |
|                                         | made twice                                                   |
+-----------------------------------------+--------------------------------------------------------------+
| access registers also cleared by the    | stopped by the RTL's assertion at 390 ns                     |
| register port reset                     |                                                              |
+-----------------------------------------+--------------------------------------------------------------+
| the same without the assertion          | fails, the same counter clear made twice                     |
+-----------------------------------------+--------------------------------------------------------------+
| read data loaded in every cycle but the | fails, ``read_data changed from 0x00000068 to 0x00000069     |
| access (top mutant 109)                 | while acknowledge was high``                                 |
+-----------------------------------------+--------------------------------------------------------------+

On release 1.3's RTL, in a scratch copy with only the instantiation
adapted, the test as first written (before its read data checks) failed on
seeds 1 to 3, with a counter clear made twice (seed 1) or with its own check
that the crossing data hold while the core can sample them (seeds 2 and 3).
The delays themselves did not show a wrong register written: in a copy of
the test with its checks of the crossing data off, 20 seeds of 200 trials
each gave no stray change of ``reverse_depth``. The fault that clears the
access with the register port reset also clears the held flag, and the test
catches it through the repeated write, or through the assertion. A crossing hazard
of this kind is therefore shown by the assertion and by the timing argument
above, not by a wrong result in simulation.

3 Scan Enable in Shift
======================

The shift constraints of both levels held ``scan_en`` at 1 by case analysis,
and func and bist hold it at 0, so no path from ``scan_en`` to the SE pin of
a scan flop or clock gate was timed in any mode, although the flow's setup
exception on it named the shift mode as the place where it is timed. Commit
1cb3201 left ``scan_en`` free in the shift constraints, with half the 10 ns
period outside like every other port.

At the top that was not enough. ``scan_en`` had its input delay at
``clk_core`` only, and the SE pins of chain 47, the register port front end,
are clocked by ``clk_reg``. Those paths then ran from ``clk_core`` to
``clk_reg``, under the crossing bound of 870 ps that the shift constraints
keep from the func mode, and with no hold check. Commit c9dacbd gave
``scan_en`` the same budget at ``clk_reg`` as well, so that each SE pin is
timed for setup and hold from the delay at its own clock, and made the paths
from the delay at one clock to the endpoints of the other false paths.
Sign-off's early ``constrained`` check then failed in CI: "crossings/shift:
clk_reg to clk_core: no bound on the paths to
g_lane[0].u_lane/u_append_gate/u_icg/SE ... and 14 more", since it takes a
path between the clocks without a bound as an unchecked crossing. Commit
824f863 bounded those paths by one shift period instead, with
``set_max_delay -through`` the port. The early sign-off run passed with it,
but the top's whole sign-off of run 40 at commit 5e789a9 then failed its
``exceptions`` check: "2 of 23 exceptions match no path in any mode:
set_max_delay at constraints/oit_top_shift.sdc:129, set_max_delay at
constraints/oit_top_shift.sdc:130". Its audit found no path for a clock
``-from`` with a port ``-through`` on the flat layout, although an OpenROAD
session on the flow's database found 122 endpoints for the same filter; the
cause of the difference was not traced. Commit f1a5abb takes the
through-port bounds out and starts the crossing bound of the shift mode at
the registers of each clock (``all_registers -clock_pins``), so that it
reaches no path from a port. The hold false paths between the clocks stay.
From the delay at one clock, ``scan_en``'s paths to the other clock's endpoints are then timed for setup at the 10 ns
period between the clocks, and their hold is left to the check from the
endpoint's own clock. ``signoff run --only
constrained,exceptions,crossings,slack,sdc,clocks`` on run 40's layout with
f1a5abb passed all six checks.

Commit c9dacbd also gave ``scan_en`` the delay at ``clk_reg`` in the func
constraints, which the flow reads with ``scan_en`` free, so that a new layout
would repair the hold of chain 47's SE pins. A new layout of the top takes
3 h 40 min to its GDS (run 40), and the table below shows that run 40's
layout meets those paths without that repair, so commit 5e789a9 takes the
func constraints back to 1cb3201's and run 40's layout stands. The flow
therefore repairs no hold from ``scan_en`` to the ``clk_reg`` chain; the
shift mode's sign-off checks it, and the flow's test-pin constraints say so.
Run 41, started at c9dacbd with that change, was stopped during its tile's
repair round; its tile's database equalled run 40's byte for byte up to the
tree stage.

An OpenROAD session read the routed top of run 40 (``8_final``, its SPEF and
the tile's view of the corner) with the shift constraints of each commit and
reported the worst paths through ``scan_en`` to the endpoints of each clock.
The first two rows are at SS.

+------------------+--------------------------------------+--------------------------------------+
| Shift            | Setup, ``scan_en`` to the SE pins of | Hold, the same paths                 |
| constraints of   | chain 47                             |                                      |
+==================+======================================+======================================+
| 1cb3201          | -5,032.1 ps against the 870 ps bound | none reported: not checked           |
|                  | (``u_register_port/u_acknowledge_    |                                      |
|                  | sync/meta_q``)                       |                                      |
+------------------+--------------------------------------+--------------------------------------+
| c9dacbd          | +4,572.3 ps at 10 ns (the same flop) | +31.0 ps (``u_register_port/         |
|                  |                                      | write_data[9]``)                     |
+------------------+--------------------------------------+--------------------------------------+
| 824f863, SS, TT, | +4,572.3, +4,668.5 and +4,719.7 ps;  | +31.0, +28.7 and +24.5 ps            |
| FF               | from the delay at ``clk_core``       | (``write_data[9]``)                  |
|                  | (one shift period): +4,097.9,        |                                      |
|                  | +4,316.7 and +4,436.3 ps             |                                      |
+------------------+--------------------------------------+--------------------------------------+

The same session read the paths to the ``clk_core`` endpoints at SS, TT and
FF: setup +1,370.6, +2,309.5 and +2,731.5 ps from the delay at ``clk_core``
(+1,398.9, +2,336.8 and +2,758.8 ps from the delay at ``clk_reg``), and hold
+99.3, +91.6 and +83.8 ps. The worst setup goes to lane 7's walker through
28 buffers in series (3.46 ns at SS): the flow drives ``scan_en`` with no
setup constraint, so its repair strings the buffers for slew alone. It meets
the 10 ns shift period with 1.37 ns to spare, but the chain is long.

Sign-off's shift reports of run 40's layout at commit f1a5abb (the top's
whole run with ``--record``, the tile's whole run at 5e789a9, whose tile
constraints are f1a5abb's) time every path from ``scan_en`` at the 10 ns
period, each endpoint's worst path read from the timing report of each
corner:

+------------------------------+-------------------------------+--------------------------+
| Endpoints of ``scan_en``     | Setup, SS / TT / FF (ps)      | Hold, SS / TT / FF (ps)  |
+==============================+===============================+==========================+
| ``oit_top``, the 122 SE pins | +4,134.2 / +4,332.6 /         | +30.6 / +28.6 / +24.7    |
| of the ``clk_reg`` chain     | +4,440.8 (``u_acknowledge_    | (``write_data[9]``)      |
|                              | sync/meta_q``)                |                          |
+------------------------------+-------------------------------+--------------------------+
| ``oit_top``, the SE pins of  | +1,337.5 / +2,251.6 /         | +102.9 / +94.9 / +86.5   |
| ``clk_core``                 | +2,666.0 (lane 7's walker)    | (``u_port_register``)    |
+------------------------------+-------------------------------+--------------------------+
| ``oit_tile``, every SE pin   | +3,790.8 / +4,113.4 /         | +53.3 / +33.7 / +24.0    |
|                              | +4,261.7 (an insertion slot)  | (``u_fifo/store[83]``)   |
+------------------------------+-------------------------------+--------------------------+

All of them meet the 10 ns shift period, and the hold of the paths to the
``clk_reg`` chain, which no mode checked before, is met by at least 24.7 ps at
FF without the flow's hold repair.

4 Run 40
========

Run 40 started as one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``
at commit 1cb3201, in a new folder with an empty ``build/`` and the lock
beside it, and built both levels to their GDS. It stopped while it wrote the
top's hand-off views, when the session that ran it ended. It was resumed in
the same folder at commit 5e789a9, whose inputs to the layout equal
1cb3201's: make redid no stage and went on at the hand-off. The tile's whole
sign-off there ended in SIGNOFF PASS (28 checks), and ``signoff run
--release`` of the tile, run beside it with its own ``--out``, passed (29
checks). The top's whole run
failed ``exceptions`` alone (section 3), and with it the own power check,
which reads that run.

At commit f1a5abb, which changes only the top's shift constraints, the top's
whole sign-off with ``--record`` was run again on the same layout and
folder: SIGNOFF PASS (30 checks, 4,813 s on seven threads). ``signoff run --release`` of the top, with its own
``--out`` in a copy of that folder, ran beside it and ended in SIGNOFF PASS
(31 checks, 4,829 s). Its figures file was set by hand from the top's run
at 5e789a9 and the first run at f1a5abb below (power from the one, the
exception counts from the other), and equals the file that the run with
``--record`` then wrote. A first whole run
at f1a5abb in a copy of the folder that lacked the tile's own sign-off
folder failed ``levels`` ("no run of its own has judged this GDS") and
counted the top's power without its tiles' runs (117.7 mW in place of
167.9 mW); its figures were not kept. The own checks that read the top's run
were then made again in run 40's folder with ``make -k own-checks``, and all passed, the
power check included (verdict lines in ``runs/release_1_3_1_signoff.txt``).

Flow figures (the flow's own timing with its wire values before routing and
extraction after it; worst setup at SS, worst hold at FF):

+-----------+------------------+------------------+-----------------------------+------------------+
| Level     | Global route     | Detailed route   | Repair rounds after routing | Final            |
+===========+==================+==================+=============================+==================+
| oit_tile  | -0.4 / +15.2 ps  | +7.4 / +9.6 ps   | one                         | +13.9 / +11.3 ps |
+-----------+------------------+------------------+-----------------------------+------------------+
| oit_top   | +19.5 / +13.2 ps | -18.1 / +5.5 ps  | three: 50 setup and 13 hold | +20.9 / +9.1 ps  |
|           |                  |                  | endpoints in the first, 4   |                  |
|           |                  |                  | and 1 slew nets in the      |                  |
|           |                  |                  | others                      |                  |
+-----------+------------------+------------------+-----------------------------+------------------+

The tile's RTL, constraints and flow did not change since run 39, and its
layout and figures equal run 39's. The top loses 37.6 ps of setup and 7.7 ps
of hold from global to detailed route, against 71.0 ps of setup in run 39,
and more than the 15 ps asked. No repair round buffered a clock pin (no
``behind clkbuf_`` line in any round's log).

Sign-off figures of the top at f1a5abb: setup +12.2 ps in func and bist
(``u_port_register/reserved_q[71]`` to the output ``frag_ready``; next
+19.9 ps, from ``u_control`` to lane 3's append ``a1_depth_q[15]``), hold
+8.2 ps at FF (lane 3's walker ``entry_q[27]`` to lane 3's append
``forward_valid_q``), port registers' clock arrival within 33.3 ps against
43.5 ps, crossings 12 of 12, 21,296 cells after synthesis, 3,414.6 um2 of
cell area, 167.9 mW in the virus window with the SRAMs' estimates. The
static IR drop is 1.42% (VDD) and 1.36% (VSS) at the top and 0.24% in the
tile, 1.66% and 1.60% summed (estimate, typical-only SRAM views).

The own checks on run 40: flat timing passes every mode at SS, TT and FF
(func and bist setup +12.3 ps at SS; hold +9.1 ps at FF, +16.9 ps at TT,
+25.2 ps at SS; shift setup +388.4 ps at SS); the SLVT share is 20.2% in the
tile, 20.3% at the top and 20.2% of the whole; the scan flush passes on 48
chains of 27,062 flops, and the tile's 5 chains of 2,979; BIST, its fault
case and the reset check pass on the final netlists; the tile's data pins
read at most 57.4 ps of slew at SS (tile 1's ``scan_in[3]``); the clock tree
reaches the top's clock pins at 373.0 to 555.3 ps (182.3 ps of skew) and the
tile's at 181.9 to 253.6 ps (71.7 ps) at SS, with at most 48.7 ps and 33.0 ps
of clock-pin slew. The delayed BIST on run 40's final netlists (``make -j2 gatesim-bist-sdf
gatesim-bist-sdf-fault``, 8,381 s) passes: ``BIST_RESULT 00010000`` with SS
delays at 0.870 ns, and ``000100ff`` with a stuck bit in every node bank.
Not run again on run 40: the power of the random bench's passes against the
virus window (*Run Record: The Virus as the Worst Case*), whose figures stay
run 39's.
