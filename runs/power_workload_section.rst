Ordinary Workload and Virus Power from RTL Activity
===================================================

The figures below were measured on run 19's layouts (release 1.1.1): the tile's
``8_final`` database and SPEF, and the patched top's ``9_eco`` database and SPEF with the
tile's typical view. Activity comes from the RTL top simulated by the locked bench under
Verilator 5.046 at 0.943 ns. Power was computed by OpenSTA at TT. The SRAM figures rest on
the typical-only views of ``fakeram_256x64`` and ``fakeregfile_32x46`` and are estimates.

SRAM accesses
-------------

Each macro is clocked by ``clk_core`` in every cycle. A cycle is counted at its rising edge
from the pins that the macro samples (node bank ``ce_in`` and ``we_in``, head table ``ren_in``
and ``wen_in``). The trace agrees with the access sums that the macro models keep. The
virus window is the bench's own, 549 to 820 ns (288 edges), and the whole virus run has 1349
edges. The counts per lane are given in the following table.

====  ==========  ==========  ==========  ==========  ==========  =========  ==========
Lane  Node read   Node write  Node idle   Head read   Head write  Both       Head idle
====  ==========  ==========  ==========  ==========  ==========  =========  ==========
*Virus window, 549 to 820 ns*
---------------------------------------------------------------------------------------
0-3   256         2           30          33          34          32         253
4-7   256         2           30          34          34          32         252
*Whole virus run, 0 to 1272 ns*
---------------------------------------------------------------------------------------
0-7   256         256         837         288         357         32         736
====  ==========  ==========  ==========  ==========  ==========  =========  ==========

"Both" counts head table cycles with both ports enabled (the walker reads and clears each
head in one cycle). These cycles are included in the read and write columns. Lanes 4 to 7
read their head table in one more cycle of the window than lanes 0 to 3.

The random run (``+test=random +seed=1``) has eight passes with 7916 fragments in all, which
is 3.87 per pixel over its 2048 pixels. The passes are not alike. There is an empty tile, a
tile of one fragment per pixel, four random tiles of 4.29 to 5.12 per pixel, three full
layers (3.00) and the merge storm (7.88). Its window was taken from the first accepted
``frag_last`` to the last returned pixel, 67 to 9431 ns (9930 edges), so it covers all
eight passes with the appends and the ``pix_ready`` stalls between them. In that window
lane 0 reads its node bank in 987 cycles and writes it in 987, and the other lanes lie
between 912 and 1065.

Power on one method
-------------------

RTL activity was translated to the netlist before it was read with ``read_vcd -scope``.
Every flop was annotated through its register name (its ``QN`` pin takes the inverted value),
together with the ports, the clock gate outputs and, at the top, the macro pins. At the tile this covers
2993 of 88214 cell pins (3.4%), including all 2975 flop outputs and 126 of 129 ports. At the
top it covers 4777 of 90547 pins (5.3%), including 3227 of 3229 flop outputs and 440 of 484
ports. The clock network takes its activity from the clock definitions. OpenSTA propagates
everything else from the annotated pins through each gate's function, so the combinational
figure is computed and not simulated. The results are given in the following table.

=====================  ==============  ===============  ===========  ===========
Group (mW)             Tile, virus     Tile, random     Top, virus   Top, random
=====================  ==============  ===============  ===========  ===========
Sequential             3.20            0.94             2.89         2.34
Combinational          15.76           1.76             1.74         2.33
Clock                  1.26            0.59             3.82         3.22
SRAM macros            --              --               70.58        70.59
Total                  **20.23**       **3.29**         **79.02**    **78.48**
Window (ns)            549 to 820      67 to 9431       549 to 820   67 to 9431
=====================  ==============  ===============  ===========  ===========

The tile figures are for lane 0. The top figures include the sixteen SRAMs (estimates) and
leave out the eight tiles, whose typical view carries no power. On this method the random
run takes 16% of the virus power at the tile. The top's own cells take 7.9 mW against
8.4 mW, because most of that power is in the clock tree and in logic that never stops. The
SRAM estimate barely moves between the runs because the Liberty views put the macros'
internal energy on the clock pin and not on the accesses, so the access counts above do not
reach it. The random figure is only a measurement and is not a target.

Comparison with sign-off
------------------------

Sign-off gives the tile 10.51 mW on the same virus window. It annotates every pin from a
zero-delay simulation of the final netlist. The comparison by group is given in the
following table.

=====================  ==================  ==================
Tile, virus (mW)       This method         Sign-off, run 19
=====================  ==================  ==================
Sequential             3.20                3.12
Combinational          15.76               6.13
Clock                  1.26                1.26
Total                  20.23               10.51
=====================  ==================  ==================

The flops and the clock tree agree to within 3%, so the translation of the RTL dump and
the window are sound. Nearly all of the gap (9.6 of 9.7 mW) is in combinational logic. OpenSTA
propagates activity as if the inputs of every gate toggled independently, which overstates
switching in the reconverging arithmetic of the insertion and blend units. At the top the
same propagation gives 0.8 mW less than sign-off (1.74 against 2.55 mW), and the flops and
clock agree (2.89 against 2.91, 3.82 against 3.82). Sign-off's 195 mW for the top also adds
8 x 10.51 mW for the tiles and its allowance of 3.0 and 0.8 mW per node bank and head table,
neither of which appears here. Figures from this method are fit for comparing workloads with
each other and not for comparison with the limits.

Checks and what was not run
---------------------------

The script stops with a message and a non-zero exit code when an input is missing or when
fewer than 90% of the flop outputs are annotated. It was made to fail by pointing it at lane
1's tile, whose insides the dump does not carry. The driver refused the RTL dump and
OpenSTA refused the translated one::

   ANNOTATED pins 0 of 88214 (0.0%), flop outputs 0 of 2975 (0.0%), ports 0 of 129
   POWER total_mw 49.7664 internal_mw 29.8287 switching_mw 19.8650 leakage_mw 0.0727
   POWER FAIL only 0.0% of flop outputs annotated from scope sram_probe/bench/dut/g_lane[1]/u_tile (at least 90% needed)

With nothing annotated OpenSTA's default activity gives 49.8 mW, which is why the check
exists. The case is kept as ``tests/cases/power_workload_wrong_scope.sh``.

Glitch power was not counted, as in sign-off. No load was set on the output ports. The tile
was measured for lane 0 only, and for the random run the lanes differ by up to 8% in node
bank accesses. The two top flops that were left unannotated were not identified. The random
run's window is one choice of several, and one pass alone would give a higher figure.

The figures are repeated by these commands, run from the working tree::

   python3 scripts/sram_accesses.py --plusargs "+test=virus"
   python3 scripts/sram_accesses.py --plusargs "+test=random +seed=1"
   python3 scripts/power_workload.py --level tile --plusargs "+test=virus"
   python3 scripts/power_workload.py --level tile --plusargs "+test=random +seed=1"
   python3 scripts/power_workload.py --level top --plusargs "+test=virus"
   python3 scripts/power_workload.py --level top --plusargs "+test=random +seed=1"
   sh tests/cases/power_workload_wrong_scope.sh
