Ordinary Workload and Virus Power
=================================

The figures below were measured on run 19's layouts (release 1.1.1): the tile's
``8_final`` database and SPEF, and the patched top's ``9_eco`` database and SPEF with the
tile's typical view. The locked bench drives the top at 0.943 ns under Verilator 5.046.
The tile's activity comes from a gate-level simulation of its final netlist and the top's
from the RTL. Power was computed by OpenSTA at TT. The SRAM figures rest on the
typical-only views of ``fakeram_256x64`` and ``fakeregfile_32x46`` and are estimates.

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

Tile power from a gate-level simulation
---------------------------------------

Every tile of the RTL top is replaced by the tile's final netlist (written from run 19's
``8_final`` database by OpenROAD) for this simulation. The cells are modelled without delay
by the kit's Verilog models and ``tb/gate/asap7_sequential_cells.sv``, as in the project's
other gate-level simulations. The rest of the top stays RTL. The bench passes on this
model. The nets of lane 0's tile are dumped as VCD, and each net's values are written
under the name of every port and cell pin on it before the dump is read with
``read_vcd -scope``. The window is cut from the dump, so glitches within one time step
are not counted, as in sign-off.

Of the tile's 87787 connected cell pins, 86993 (99.10%) take their activity from the dump,
including all 2975 flop outputs and 126 of 129 ports. Another 602 pins (0.69%) are in the
clock network, which OpenSTA gives the activity of ``clk_core`` whatever the dump says. The
remaining 192 pins (0.22%) are the inputs and outputs of the 96 clock buffers in the four
slots' gated clock trees, which OpenSTA does not take from the dump although their nets are
in it. Their activity is propagated from the clock gate outputs. The results are given in
the following table.

=====================  ==============  ===============
Group (mW)             Tile, virus     Tile, random
=====================  ==============  ===============
Sequential             3.12            0.92
Combinational          6.10            0.70
Clock                  1.26            0.59
Total                  **10.49**       **2.22**
Window (ns)            549 to 820      67 to 9431
=====================  ==============  ===============

The random run takes 21% of the virus power over its whole resolve span. Each pass was
also measured from its ``frag_last`` to its last pixel, as given in the following table.
These spans leave out the appends. Passes 4 and 7 last about three times as long as the
other busy passes and draw less power. The cause was not examined.

====  =====================  =========  ===========  ==========
Pass  Workload               Fragments  Window (ns)  Total (mW)
====  =====================  =========  ===========  ==========
0     empty tile             0          67-401       1.71
1     one per pixel          256        498-866      2.25
2     random                 1099       1674-2016    5.14
3     random                 1297       3027-3372    5.52
4     random                 1169       4306-5331    2.43
5     three full layers      768        5449-5778    4.43
6     random                 1311       6802-7132    6.83
7     merge storm            2016       8476-9431    3.14
====  =====================  =========  ===========  ==========

The random figure is only a measurement and is not a target.

Comparison with sign-off
------------------------

Sign-off gives the tile 10.51 mW on the same virus window. It also annotates every pin from
a zero-delay simulation of the final netlist. The comparison is given in the following
table.

=====================  ==================  ==================
Tile, virus (mW)       Gate-level dump     Sign-off, run 19
=====================  ==================  ==================
Sequential             3.12                3.12
Combinational          6.10                6.13
Clock                  1.26                1.26
Internal               6.614               6.614
Switching              3.795               3.818
Leakage                0.079               0.079
Total                  10.49               10.51
=====================  ==================  ==================

The difference is 0.023 mW (0.2%), and all of it is switching power. Sign-off puts a load
of 10 fF on every output port and a driving cell on every input, and this measurement sets
neither, which is the likely cause.

The earlier version of this measurement annotated only the RTL registers and ports (3.4% of
the pins) and let OpenSTA propagate the rest, which gave 20.23 mW for the virus window
because propagation treats reconverging inputs as independent, so it was dropped for the
tile.

Top without its tiles
---------------------

The top is still measured from the RTL dump, because its own netlist has not been simulated
with this bench. Each flop is annotated through its register name (its ``QN`` pin takes the
inverted value), together with the ports, the clock gate outputs and the macro pins. This
covers 4777 of 89900 connected pins (5.3%), including 3227 of 3229 flop outputs and 440 of
484 ports, and 1205 more pins are in the clock network. OpenSTA propagates everything else
through each gate's function, so the top's combinational figure is an estimate of the kind
that overstated the tile by a factor of 2.6. The results are given in the following table.

=====================  ===========  ===========
Group (mW)             Top, virus   Top, random
=====================  ===========  ===========
Sequential             2.89         2.34
Combinational          1.74         2.33
Clock                  3.82         3.22
SRAM macros            70.58        70.59
Total                  **79.02**    **78.48**
=====================  ===========  ===========

These figures leave out the eight tiles, whose typical view carries no power, and include
the sixteen SRAMs (estimates). The SRAM estimate barely moves between the runs because the
Liberty views put the macros' internal energy on the clock pin and not on the accesses, so
the access counts above do not reach it. At sign-off the top's own combinational logic
takes 2.55 mW against 1.74 mW here, while the flops and clock agree (2.91 against 2.89 and
3.82 against 3.82). Sign-off's 195 mW for the top also adds 8 x 10.51 mW for the tiles and
its allowance of 3.0 and 0.8 mW per node bank and head table, neither of which appears here.

Checks and what was not run
---------------------------

The script stops with a message and a non-zero exit code when an input is missing, when the
bench fails on the gate-level model, when fewer than 90% of the flop outputs are annotated
or, at the tile, when fewer than 99% of the connected cell pins are annotated from the dump
or the clock network. It was made to fail by pointing it at lane 1's tile, whose nets the
dump does not carry. The driver refused the dump and OpenSTA refused the translated one::

   ANNOTATED pins 602 of 87787 (0.69%: 0 from the dump, 602 clock network), flop outputs 0 of 2975 (0.0%), ports 0 of 129
   POWER total_mw 49.7664 internal_mw 29.8287 switching_mw 19.8650 leakage_mw 0.0727
   POWER FAIL only 0.0% of flop outputs annotated from scope sram_probe/bench/dut/g_lane[1]/u_tile (at least 90% needed)

With nothing annotated OpenSTA's default activity gives 49.8 mW, which is why the check
exists. The pin check also failed on a real fault while the method was set up. Verilator
leaves nets with a leading underscore out of its dump by default, and the first gate-level
run stopped with 98.64% of the pins annotated until ``--trace-underscore`` was added. That
run gave 10.4884 mW against 10.4883 mW after the fix, so the missing nets carried little
power. The case is kept as ``tests/cases/power_workload_wrong_scope.sh``.

Glitch power was not counted, as in sign-off. No load was set on the output ports. The tile
was measured for lane 0 only, and for the random run the lanes differ by up to 8% in node
bank accesses. The two top flops that were left unannotated were not identified. The top's
netlist was not simulated with the bench, so its combinational figure remains propagated.

The figures are repeated by these commands, run from the working tree. The gate-level
model takes about 3 minutes to build, and each tile run then takes under a minute, plus
about 30 s for each pass::

   python3 scripts/sram_accesses.py --plusargs "+test=virus"
   python3 scripts/sram_accesses.py --plusargs "+test=random +seed=1"
   python3 scripts/power_workload.py --level tile --plusargs "+test=virus"
   python3 scripts/power_workload.py --level tile --plusargs "+test=random +seed=1" --per-pass
   python3 scripts/power_workload.py --level top --plusargs "+test=virus"
   python3 scripts/power_workload.py --level top --plusargs "+test=random +seed=1"
   sh tests/cases/power_workload_wrong_scope.sh
