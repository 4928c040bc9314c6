..
   ============================================================================
   design_review.rst
   Review findings on the plan and their fixes
   ============================================================================

========================
Feijoa-OIT Design Review
========================

1 Findings
==========

The plan was reviewed before design work from the requirements and the plan
alone, and each finding was shown with a concrete failing case. Rows R1 to R10
come from that review and rows S1 to S5 from a second review of the plan.
Rows C1 and C2 review later changes of the architecture: the look-ahead
compare of the insertion unit and the registered pass start. The review of
the release 1.2 plan is given in section 2.
The fixes are part of *Feijoa-OIT Specification* and *Feijoa-OIT
Interface*. The findings, their fixes and the covering tests or runs are listed
below.

+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| ID  | Failing case                               | Severity | Fix, or reason for none                    | Covered by                     |
+=====+============================================+==========+============================================+================================+
| R1  | The head tables are never cleared. From    | high     | Each lane writes zero to its 32 head words | ``+test=resets``,              |
|     | all-ones memory a pixel's first fragment   |          | after a core reset and after BIST, with    | ``+test=bist``, gatesim from   |
|     | reads count 511 and wraps to 0, and from   |          | ``frag_ready`` low until done.             | random and all-ones starts     |
|     | random memory a pixel walks 203 nodes.     |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R2  | The resolve path has no stop. At one       | high     | Slot credits from tile to walker, blender  | ``+test=random +seed=1``,      |
|     | fragment per pixel the tiles finish 256    |          | waits on a full FIFO, stalled walker reads | ``+test=random +seed=2`` (0, 1 |
|     | pixels in 32 cycles against one per cycle  |          | its held address again.                    | and mixed fragments per pixel, |
|     | at the port, a slot is reused while the    |          |                                            | random and long ``pix_ready``  |
|     | blender reads it, and ``pix_ready`` low    |          |                                            | stalls)                        |
|     | overflows the FIFOs.                       |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R3  | A full bank stalled the whole port three   | high     | 9-bit reserved count per lane holds only a | ``+test=virus`` (no stall),    |
|     | beats late. Eight fragments per pixel in   |          | beat that needs a full lane. Only          | ``+test=fullbank`` (257        |
|     | raster order deadlocked before the last    |          | ``frag_last`` or the resolve command       | fragments in one lane, hold,   |
|     | beat, four fragments into a lane at 255    |          | starts a pass, with the outcome specified. | count, resolve command, no     |
|     | wrapped the pointer, and a held            |          |                                            | corruption)                    |
|     | ``frag_last`` beat started a second        |          |                                            |                                |
|     | resolve.                                   |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R4  | ``reg_req`` was synchronized straight from | medium   | All ``reg_*`` inputs are registered on     | ``+test=registers`` at several |
|     | the port, so the access could be made 104  |          | ``clk_reg`` first, and the qualified data  | clock phases, crossings check  |
|     | ps before ``reg_addr`` settled.            |          | is bounded by one core period.             |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R5  | A core reset during a read lets            | high     | Each reset is seen in both domains,        | ``+test=resets`` (each reset   |
|     | ``reg_ack`` rise with lost data, and a     |          | ``reg_ack`` is low and ``reg_req`` ignored | alone in every phase of a      |
|     | one-cycle ``rst_reg_n`` pulse during a     |          | while either is in reset, and each reset   | transfer, both together, an    |
|     | BIST start write lets the core make the    |          | has a derived minimum length.              | access in the first cycle      |
|     | write and raise ``reg_ack`` with no        |          |                                            | after each)                    |
|     | request pending.                           |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R6  | A flop behind a gate that is closed in     | medium   | The clock gate wrapper opens its gate      | gatesim from random starts,    |
|     | reset is never reset, so an allocation     |          | while its domain is in reset, and the      | four-state reset simulation    |
|     | pointer keeps its power-up value.          |          | minimum reset length counts the latch.     |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R7  | A BIST start during a resolve or an append | medium   | Commands are accepted only in the states   | ``+test=bist``,                |
|     | corrupts the walk or loses fragments, and  |          | of the command acceptance rules, other     | ``+test=registers``            |
|     | a resolve command during a resolve returns |          | writes set ``command_error``, and          |                                |
|     | 256 extra pixels.                          |          | ``frag_ready`` is low during BIST.         |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R8  | Power averaged over the whole virus run    | high     | Power is taken over the resolve window     | power and IR checks over the   |
|     | includes the 512-cycle append, in which    |          | printed by the virus run, at both levels.  | resolve window                 |
|     | the tiles idle. Their mean activity is     |          |                                            |                                |
|     | then at most 36% of that in the resolve,   |          |                                            |                                |
|     | and a tile within 0.5% could drop about    |          |                                            |                                |
|     | 1.4% during the resolve.                   |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R9  | The specification's cell ceilings are      | medium   | None. The ceiling bounds the synthesized   | first synthesis cell count,    |
|     | twice the estimates, so a tile three times |          | count, which synthesis settings alone move | utilization check              |
|     | too large would pass the size check.       |          | by half. The tile is sized by              |                                |
|     |                                            |          | ``SORT_DEPTH`` and its outline set from    |                                |
|     |                                            |          | the measured cell area.                    |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R10 | Four chains of 600 flops hold 2,400 flops, | medium   | Chains per tile are the flop count divided | scan target check, scan shift  |
|     | but the tile has about 2,411 at depth 10   |          | by 600, rounded up, and the top's pin plan | simulation                     |
|     | and 2,859 at depth 12.                     |          | reserves six per tile.                     |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S1  | ``rst_reg_n`` falls alone during a         | high     | Fixed. The other domain's reset reaches    | ``+test=resets``, gatesim,     |
|     | configuration write and its asynchronous   |          | live logic only through a two-flop         | crossings check                |
|     | synchronizer output reaches live           |          | synchronizer of plain flops, and its       |                                |
|     | ``clk_core`` logic mid-cycle, leaving a    |          | latency is in the minimum reset length.    |                                |
|     | register partly written. The same holds    |          |                                            |                                |
|     | for ``rst_core_n`` in the ``clk_reg``      |          |                                            |                                |
|     | logic.                                     |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S2  | Red then green, both opaque at the same    | medium   | Fixed by the tie rule. The earlier arrival | ``+test=ties`` (in one beat,   |
|     | depth, give red or green depending on the  |          | is in front, by beat and then fragment     | across beats, with a full      |
|     | insertion compare, since the walk returns  |          | index, and the compare places a new        | array)                         |
|     | green first.                               |          | fragment ahead of equal entries.           |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S3  | A resolve command is accepted during BIST  | high     | Fixed by the acceptance rules. No command  | ``+test=bist``,                |
|     | or the head clear, and a BIST start erases |          | is accepted during the head clear or BIST, | ``+test=registers`` (commands  |
|     | 100 stored quads, because only the         |          | and a BIST start needs every bank empty    | during a pass)                 |
|     | pipeline and tiles were checked.           |          | and no beat accepted in that cycle.        |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S4  | A ``frag_last`` beat held by a full bank   | medium   | Fixed. ``frag_last`` acts after all its    | ``+test=fullbank``             |
|     | either hangs the drain, joins the next     |          | fragments are steered, so after a          |                                |
|     | tile, or starts a second resolve of 256    |          | command-started pass the beat's fragments  |                                |
|     | pixels.                                    |          | start the next tile and its ``frag_last``  |                                |
|     |                                            |          | resolves it.                               |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S5  | The next tile's first quad, one cycle      | high     | Fixed. No beat is accepted from pass start | ``+test=random +seed=1``,      |
|     | after ``frag_last`` of a sparse tile, is   |          | to pass end, the wait is not counted as a  | ``+test=random +seed=2``,      |
|     | appended to the old lists or collides with |          | hold, and the resolve command is refused   | ``+test=fullbank``,            |
|     | the walker, and on a full tile it is       |          | then.                                      | ``+test=virus`` (hold count 0) |
|     | counted as a full-bank hold.               |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| C1  | The look-ahead compare of the insertion    | high     | The look-ahead compares against the array  | ``+test=ties``,                |
|     | unit runs one stage before the fragment is |          | as it will stand after the fragment in     | ``+test=random +seed=1``,      |
|     | inserted. Compared against the array as it |          | flight, including a merge, and a first     | ``+test=virus`` (every         |
|     | stands, a fragment that follows one of the |          | token compares against an empty array.     | insertion at position 0)       |
|     | same depth, or the first fragment after a  |          |                                            |                                |
|     | pixel boundary, lands in a stale position. |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| C2  | With the lanes' A1 flag registered in the  | high     | The flag is sampled only while draining,   | ``+test=bist``,                |
|     | unit control, a drain that starts in the   |          | so the pass starts two edges after A1 is   | ``+test=resets`` (both failed  |
|     | cycle the last beat's fragments enter A1   |          | seen empty. The resolve takes 287 cycles.  | before the fix)                |
|     | sees a stale empty flag and hands the      |          |                                            |                                |
|     | macros to the walkers before the last      |          |                                            |                                |
|     | appends are written.                       |          |                                            |                                |
+-----+--------------------------------------------+----------+--------------------------------------------+--------------------------------+

The names gatesim, crossings, power and IR refer to the checks of the sign-off
tool, and gatesim repeats the bench runs on the synthesized and final
netlists from random and all-ones starts. The four-state reset simulation and
the scan shift simulation are the project's own scripts. The bench runs named
here pass on the RTL (twelve runs, with ``+test=merges`` for the merge
arithmetic), and gatesim, crossings, power, IR, the four-state reset
simulation and the scan shift simulation pass on the final netlists of run 13.
The run ``+test=refusals`` sends every command during BIST, in the head clear
after BIST and after a core reset, and as a pass starts. Each command is
refused with ``command_error`` set, and BIST and the pass still end with the
expected results and length. The run ``+test=races`` checks four more places
where requests meet, with the outcomes that the interface document gives: a
register reset during BIST, a CONFIG write at the start of a pass, a counter
clear during a pass, and a BIST start while pixels are still held.

2 Review of the Release 1.2 Plan
================================

The plan for release 1.2 folds release 1.1's metal-only change into the RTL
and sets power targets for both levels. The findings of its review, their
fixes and what covers them are listed below.

+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| ID  | Failing case                                 | Severity | Fix, or reason for none                    | Covered by                     |
+=====+==============================================+==========+============================================+================================+
| P1  | The plan folds the patches into ``rtl/`` and | high     | The fold retires the ECO stages from the   | CI on the fold commit          |
|     | ``tb/`` while the ECO stages stay in ``make  |          | default path, and an ECO runs only when a  |                                |
|     | ci``, ``ci-early``, ``coverage`` and ``make  |          | change is named. ``ci-eco-list`` checks    |                                |
|     | signoff``. Every build then applies them a   |          | release 1.1's list, kept as a test input.  |                                |
|     | second time and ``patch`` rejects them. The  |          |                                            |                                |
|     | folded base also gives an empty change list, |          |                                            |                                |
|     | which leaves ``ci-eco-list`` with no gate to |          |                                            |                                |
|     | swap.                                        |          |                                            |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P2  | A power target set as a sign-off goal and    | high     | Power targets are judged by an own check   | the own power check, seen to   |
|     | missed would leave the level SIGNOFF OPEN    |          | that reads sign-off's power figures. A     | fail once on a bad input       |
|     | and block ``--release``.                     |          | miss is listed under a key without a       |                                |
|     |                                              |          | colon.                                     |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P3  | SRAM power rests on typical-only views. A    | high     | The top's target leaves the SRAMs out, and | power by group at both levels; |
|     | 10% cut at the top would be reachable only   |          | SRAM power is reported on its own as an    | the clock tree stage with any  |
|     | by gating the SRAM clocks and would rest on  |          | estimate. Any change to the SRAM clocks is | SRAM gating                    |
|     | an estimate, and such a gate also stops the  |          | designed with the macro clock stage and    |                                |
|     | top's clock tree stage                       |          | judged after the clock tree.               |                                |
|     | (``detach_memory_clocks``).                  |          |                                            |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P4  | Both design files hold twelve bench runs.    | medium   | Both levels run the patched top's list,    | the bench and mutants at both  |
|     | ``designs/oit_top.json`` would keep          |          | and release 1.1's four mutants of the      | levels, and the four mutant    |
|     | ``+test=bist_fault`` without                 |          | register lines move into the top's         | faults of the top              |
|     | ``+test=bist_status``, and RTL that takes    |          | sign-off configuration.                    |                                |
|     | ``bist_fail`` from the node banks alone      |          |                                            |                                |
|     | would pass.                                  |          |                                            |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P5  | Beside the new lock, a clean build of        | medium   | A release before 1.2 is signed off beside  | ``signoff run --only lock`` on |
|     | 52d0966 fails its lock check, so a           |          | the lock of its time, which holds the two  | 52d0966 beside both locks      |
|     | metal-only fix to release 1.1.1 could not be |          | limits files alone, as the README states.  | (runs 21 and 22)               |
|     | signed off.                                  |          |                                            |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+

P1 and P4 were checked on the fold commit, whose CI runs the bench and
mutants of both levels on the twelve runs and ``ci-eco-list`` on release
1.1's list, and P5 by runs 21 and 22 (*Run Record: Release 1.2 Base, the
Folded Change*). P2 is covered by ``make power-check``, which failed on a
planted tile figure and on partial reports (*Run Record: Own Checks on Bad
Inputs*, section 9) and judged the whole runs of runs 31 and 32 (run 32 is
the release build). P3 is covered by
the power by group of run 19 at both levels (*Run Record: Power Recovery*,
section 2), which sets the SRAMs apart as estimates. The SRAM clocks were
not gated, so no clock tree stage with SRAM gating has run.

3 Review of the Release 1.3 Plan
================================

The plan for release 1.3 closes the same design at 870 ps (1.15 GHz). Its
review worked the plan against the released project at release 1.2 and the
sign-off tool's documentation. Rows T1 to T5 are the review's findings S1 to
S5 of that plan, renamed here because section 1 already holds rows S1 to S5.

+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| ID  | Failing case                                 | Severity | Fix, or reason for none                    | Covered by                     |
+=====+==============================================+==========+============================================+================================+
| T1  | The tile's scan inputs have the budget       | high     | Hold budgets and hold margins stay in ps.  | the tile's ``sdc`` and         |
|     | ``input_pct = [3, 50]`` and a minimum input  |          | The 28 ps scan-input budget stays, and its | ``slack`` checks at 870 ps;    |
|     | delay of 28 ps. At 870 ps 3% is 26.1 ps, so  |          | entry becomes ``[3.3, 50]`` (28.7 ps at    | hold at both levels and in     |
|     | the ``sdc`` check fails on every scan input. |          | 870 ps). Only setup budgets and margins    | flat timing                    |
|     | A 26 ps minimum brings back the hold buffers |          | scale with the period.                     |                                |
|     | of run 29, and hold margins scaled by        |          |                                            |                                |
|     | 870/943 leave about 3.8 ps at sign-off.      |          |                                            |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| T2  | The period stood as 943 in the fault case    | medium   | The period is set once, in                 | the faults check at the top    |
|     | ``short_core_period.tcl`` (which would then  |          | ``constraints/core_period.tcl``, and read  | (``flat_short_period``), the   |
|     | crash), in ``ABC_CLOCK_PERIOD_IN_PS`` and in |          | by the SDCs, synthesis, the design files   | fault ``design_period_stale``, |
|     | ``GATESIM_SDF_PERIOD``, so synthesis and the |          | (written and checked by                    | the delayed BIST log naming    |
|     | delayed BIST would still work at 943 ps.     |          | ``scripts/design_period.py``), the delayed | 0.870 ns                       |
|     |                                              |          | BIST and the fault cases.                  |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| T3  | The top's worst paths were scan links. Each  | medium   | The top's core scan links get two cycles   | top setup at 870 ps in func    |
|     | has a 50% outside budget, and the clock      |          | for setup in func and bist, since those    | and bist;                      |
|     | enters a chain's input and output links with |          | modes hold ``scan_en`` low. Hold stays     | ``make check-scan-links`` on   |
|     | opposite signs, so their summed slack does   |          | checked in every mode. The scan link check | the final layouts (fault       |
|     | not depend on the tree: +34.1 ps at 943 ps,  |          | shows that each scan input reaches only SI | ``scan_in_to_data``); scan     |
|     | about -38.9 ps at 870 ps. Neither the tree   |          | pins on ``scan_en`` or a tile's scan input | flush on the final netlists    |
|     | nor the RTL reaches them.                    |          | (*Feijoa-OIT Specification*, section 9.2). |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| T4  | The plan stated the IR limits at 1.25 times  | medium   | The limits hold at 1.0 times the 870 ps    | sign-off's ``ir`` at both      |
|     | the virus power, while the limits and the IR |          | virus power (2.4% summed, 3% at 1.25       | levels; the own IR report at   |
|     | report apply them at 1.0 times. A pass       |          | times). A random pass that draws more than | the power of the highest pass  |
|     | drawing 5.4% more than the virus would then  |          | the virus is judged at its own power       |                                |
|     | read over 1.9%.                              |          | against the same limits.                   |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+
| T5  | The limits bound the period from above only, | medium   | Each level's own sign-off configuration    | the goal in both whole         |
|     | and the top times the tile through views     |          | has a goal of ``period_ns`` at most 0.870. | sign-off runs                  |
|     | without a period. A tile left at 943 ps and  |          | If 870 ps is missed after three attempts,  |                                |
|     | a top at 870 ps would both pass sign-off.    |          | the goal names the period that is signed   |                                |
|     |                                              |          | off and 870 ps stays listed as missed.     |                                |
+-----+----------------------------------------------+----------+--------------------------------------------+--------------------------------+

The fix of T2 missed one reader of the period file: the flat timing and
design figure results depended on the SDC files but not on the period file
that those read. In run 38 the own checks had made the flat timing row at
typical before ``signoff run --release`` reached its faults, so the fault
``flat_short_period`` found it up to date and passed. The rows now depend on
the period file, and the fault fails on run 38's layout after the own checks
(*Run Record: 1.15 GHz Speed Grade*, section 7.5).

4 Checked Without a Fault
=========================

The first review also worked through the following and found no fault: that
aligned quads reach four lanes, head table forwarding one and two cycles
apart, the walker's next-pointer loop, the three merge cases, a two-entry
blend by hand, the resolve budget (282 to 283 of 300 cycles), the append
budget, the tile core and die height, the IR split and the top's port count.
The one-cycle insertion with merge could not be shown to fail by hand, and it
remains the main timing risk.
