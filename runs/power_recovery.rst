..
   ============================================================================
   power_recovery.rst
   Virus-window power by unit and group
   ============================================================================

============================
Run Record: Power Recovery
============================

Release 1.1.1 draws 10.51 mW in one ``oit_tile`` and 195.02 mW in the
patched ``oit_top`` over the resolve window of the virus run (549 to 820 ns
of the top bench ``+test=virus``, 271 ns, TT). This record takes those
figures apart by unit and by kind of load, as the baseline against which
power is to be recovered. Every figure below is from run 19 (release 1.1.1,
commit 52d0966), read from its sign-off power folders of both levels, at the
typical corner that sign-off uses. Figures that involve the SRAMs rest on
their typical-only Liberty views and on the specification's per-macro
estimates, so they are estimates.

1 Baseline (Run 19)
===================

Sign-off's power figures of run 19 are given below, from the ``report.json``
of each level.

+-------------------------------------+--------------+-----------------+
| Figure (run 19, virus window, TT)   | ``oit_tile`` | ``oit_top_eco`` |
+=====================================+==============+=================+
| total (mW)                          | 10.51        | 195.02          |
+-------------------------------------+--------------+-----------------+
| clock network (mW)                  | 1.26         | 3.82            |
+-------------------------------------+--------------+-----------------+
| sequential (mW)                     | 3.12         | 2.91            |
+-------------------------------------+--------------+-----------------+
| combinational (mW)                  | 6.13         | 2.55            |
+-------------------------------------+--------------+-----------------+
| macros and tiles (mW)               | 0.00         | 185.75          |
+-------------------------------------+--------------+-----------------+
| leakage, part of the above (mW)     | 0.08         | 2.16            |
+-------------------------------------+--------------+-----------------+
| energy in the window (nJ)           | 2.85         | 52.85           |
+-------------------------------------+--------------+-----------------+

The top's total is made of four parts, shown below. The top's own cells and
the SRAMs' Liberty power are summed from sign-off's ``instances.tsv``, where
each tile instance reads 0. Sign-off then adds the tile's own run for each
tile (its note reads "each oit_tile counts with the 10.51 mW of its own
run") and the ``power.macro_mw`` estimates of the limits file (3.0 mW per
node bank, 0.8 mW per head table) on top of the SRAM views, as its
``macro_mw`` setting is documented ("added to each instance of this
macro").

+----------------------------------------------------------+------------+
| Part of the top's total (run 19)                         | Power (mW) |
+==========================================================+============+
| top's own cells (3.82 clock network, 2.91 sequential,    | 9.27       |
| 2.55 combinational)                                      |            |
+----------------------------------------------------------+------------+
| 8 tiles at 10.51 mW, the tile's own run                  | 84.09      |
+----------------------------------------------------------+------------+
| 16 SRAMs from their Liberty views, 8 node banks at 3.05  | 71.25      |
| and 8 head tables at 5.86 mW (estimate)                  |            |
+----------------------------------------------------------+------------+
| ``power.macro_mw``, 8 x 3.0 + 8 x 0.8 mW (estimate)      | 30.40      |
+----------------------------------------------------------+------------+
| total, equal to sign-off's ``power_mw``                  | 195.02     |
+----------------------------------------------------------+------------+

The three last parts add to 185.74 mW, which is sign-off's
``macro_power_mw`` (185.75) to rounding. The 71.3 mW quoted for the SRAMs in
the specification and the README is 8 x 3.05 + 8 x 5.86 = 71.28 mW from the
rounded per-instance figures; the unrounded sum is 71.25 mW. The top without
its SRAMs therefore draws 9.27 + 84.09 = 93.37 mW. Subtracting only the
SRAMs' Liberty power from the total leaves 123.77 mW, which books the
30.40 mW of estimates onto the tiles and would read as 14.31 mW per tile
instead of 10.51.

A tile does not draw more at the top than in its own run. The tile's activity
is counted over the same window (549 to 820 ns of the 1271.95 ns run, as the
notes of both levels state), each ``g_lane[i].u_tile`` reads 0 in the top's
``instances.tsv``, and the top counts exactly 8 x 10.51 = 84.09 mW for the
tiles. The clock buffers in front of the tiles' clock pins are top cells
and are shown in the row ``g_lane[*].u_tile`` of section 2.3 (0.09 mW for
the eight).

2 Where the Power Goes
======================

2.1 Method
----------

The tables of this section are printed by ``scripts/power_groups.py``,
unedited, with the commands below. ``RUN19`` is the folder that holds run
19's clone (``main``) and build (``build``).

::

    python3 scripts/power_groups.py --power $RUN19/build/signoff/oit_tile/power \
        --run "run 19" --insert u_insert --work build/power_groups/oit_tile
    python3 scripts/power_groups.py --power $RUN19/build/signoff/oit_top_eco/power \
        --run "run 19" --limits $RUN19/main/signoff/oit_top.limits.toml \
        --block oit_tile=$RUN19/build/signoff/oit_tile \
        --descend 'g_lane\[\d+\]\.u_lane' --work build/power_groups/oit_top_eco

The script runs OpenROAD (``scripts/power_groups.tcl``, four threads) on the
inputs of sign-off's power run: the ASAP7 TT libraries, the SRAM views of
the power folder, sign-off's exported database and TT parasitics, the port
loads of ``ports.sdc`` and the activity file of the virus window. It first
takes each instance's power as annotated, and stops unless every figure
equals sign-off's ``instances.tsv``. Both levels were reproduced exactly
(50,439 and 104,058 instances). It then sets the density of every pin of
every flop and SRAM to 0, except their clock pins, and takes their power
again. Each pin keeps its duty from the activity file, so state-dependent
power is taken in the states of the run. Every pin carries its own
annotation, so holding a flop's output still changes no other cell. What is
left of a flop's internal power is its clock-pin power, and the rest of its
internal and switching power (D, SI, QN and the QN net) is its data power.

Each instance falls in exactly one group of the table below.

+-----------------------+----------------------------------------------------------------+
| Group                 | Instances and power                                            |
+=======================+================================================================+
| clock tree            | buffers and inverters on a clock path, followed back from      |
|                       | each clock pin to its port or clock gate, internal and         |
|                       | switching power (clock wires and clock-pin load included)      |
+-----------------------+----------------------------------------------------------------+
| clock gates           | ``ICG*`` cells, internal and switching power                   |
+-----------------------+----------------------------------------------------------------+
| flop clock pins       | flops' internal power with every pin but CLK held still        |
+-----------------------+----------------------------------------------------------------+
| flop data             | the rest of the flops' internal and switching power            |
+-----------------------+----------------------------------------------------------------+
| combinational logic   | every other standard cell, data buffers, tie and spare cells   |
+-----------------------+----------------------------------------------------------------+
| SRAM clock pins       | SRAMs' internal power with every pin but the clock pins held   |
|                       | still (estimate)                                               |
+-----------------------+----------------------------------------------------------------+
| SRAM other pins       | the rest of the SRAMs' internal and switching power (estimate) |
+-----------------------+----------------------------------------------------------------+
| SRAM access estimates | ``power.macro_mw`` of each SRAM instance (estimate)            |
+-----------------------+----------------------------------------------------------------+
| hardened tiles        | each tile at the power of the tile's own run                   |
+-----------------------+----------------------------------------------------------------+
| leakage               | leakage of every cell and SRAM view                            |
+-----------------------+----------------------------------------------------------------+

A cell belongs to the first hierarchy level of its name, and at the top
the lanes are split one level deeper (``g_lane[i].u_lane/u_walker``).
Generate indices are folded, so a row such as ``g_slot[*].u_slot`` is the
sum of its instances. A clock buffer or inverter belongs to the unit of the
clock pins that it feeds, or to the top-level cells if it feeds more than
one unit. The rows ``u_append_gate`` and ``u_walker_gate`` of the top hold
each lane's clock gates and the buffers in front of them.

2.2 ``oit_tile``
----------------

oit_tile, run 19, virus window 271 ns, TT

Reproduced sign-off's instances.tsv: 50439 instances, every figure equal. Total 10.51 mW against sign-off's 10.51 mW.

The tile's power by group is given below.

+---------------------+------------+-----------+
| Group               | Power (mW) | Share (%) |
+=====================+============+===========+
| clock tree          | 1.23       | 11.7      |
+---------------------+------------+-----------+
| clock gates         | 0.01       | 0.1       |
+---------------------+------------+-----------+
| flop clock pins     | 1.62       | 15.5      |
+---------------------+------------+-----------+
| flop data           | 1.49       | 14.1      |
+---------------------+------------+-----------+
| combinational logic | 6.09       | 57.9      |
+---------------------+------------+-----------+
| leakage             | 0.08       | 0.8       |
+---------------------+------------+-----------+
| total               | 10.51      | 100.0     |
+---------------------+------------+-----------+

The tile's power by unit and group is given below (mW).

+------------------+------------+-------+------------+-----------+-------+---------+-------+
| Unit             | Clock tree | Gates | Flop clock | Flop data | Logic | Leakage | Total |
+==================+============+=======+============+===========+=======+=========+=======+
| g_slot[*].u_slot | 0.04       | 0.00  | 0.06       | 0.39      | 0.59  | 0.01    | 1.09  |
+------------------+------------+-------+------------+-----------+-------+---------+-------+
| u_blend          | 0.23       | 0.00  | 0.25       | 0.13      | 1.08  | 0.02    | 1.71  |
+------------------+------------+-------+------------+-----------+-------+---------+-------+
| u_fifo           | 0.06       | 0.00  | 0.22       | 0.02      | 0.02  | 0.00    | 0.32  |
+------------------+------------+-------+------------+-----------+-------+---------+-------+
| u_insert         | 0.62       | 0.00  | 1.02       | 0.89      | 3.98  | 0.04    | 6.55  |
+------------------+------------+-------+------------+-----------+-------+---------+-------+
| top-level cells  | 0.28       | 0.00  | 0.09       | 0.06      | 0.41  | 0.00    | 0.84  |
+------------------+------------+-------+------------+-----------+-------+---------+-------+
| total            | 1.23       | 0.01  | 1.62       | 1.49      | 6.09  | 0.08    | 10.51 |
+------------------+------------+-------+------------+-----------+-------+---------+-------+

The four slots draw alike, as given below.

+-----------+------------+
| Instance  | Power (mW) |
+===========+============+
| g_slot[0] | 0.27       |
+-----------+------------+
| g_slot[1] | 0.27       |
+-----------+------------+
| g_slot[2] | 0.27       |
+-----------+------------+
| g_slot[3] | 0.27       |
+-----------+------------+

The insertion unit draws 6.55 mW, 62% of the tile. Its parts are given
below. The working array holds the twelve sorted entries on the gated clock.
By the names that synthesis kept, ``g_shift[i].behind_color`` and
``behind_depth`` for i of 1 to 11 are entry i-1, ``work_color`` and
``work_depth`` are entry 11, and ``g_shift[0].behind_*`` is the insertion
register's token on the ungated clock, so the latter is counted with the
insertion register. The two merge datapaths (``g_merge[*].u_over_front``
and ``u_over_behind``) are combinational.

u_insert by part (mW)

+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| Part                            | Cells | Flop clock pins | Flop data | Clock gate | Clock tree | Logic | Leakage | Total |
+=================================+=======+=================+===========+============+============+=======+=========+=======+
| compare, select and shift logic | 5777  | 0.000           | 0.000     | 0.000      | 0.000      | 2.185 | 0.013   | 2.198 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| working array entries           | 672   | 0.729           | 0.723     | 0.000      | 0.000      | 0.000 | 0.002   | 1.454 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| g_merge[*].u_over_front         | 2351  | 0.000           | 0.000     | 0.000      | 0.000      | 0.904 | 0.011   | 0.915 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| g_merge[*].u_over_behind        | 2432  | 0.000           | 0.000     | 0.000      | 0.000      | 0.896 | 0.011   | 0.907 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| clock tree of the gated clock   | 47    | 0.000           | 0.000     | 0.000      | 0.617      | 0.000 | 0.000   | 0.617 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| insertion register              | 211   | 0.260           | 0.165     | 0.000      | 0.000      | 0.000 | 0.001   | 0.425 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| working array valid and index   | 20    | 0.023           | 0.004     | 0.000      | 0.000      | 0.000 | 0.000   | 0.027 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| hand-off flops                  | 4     | 0.005           | 0.001     | 0.000      | 0.000      | 0.000 | 0.000   | 0.006 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| clock gate                      | 2     | 0.000           | 0.000     | 0.002      | 0.000      | 0.000 | 0.000   | 0.002 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+
| total                           | 11516 | 1.017           | 0.893     | 0.002      | 0.617      | 3.985 | 0.039   | 6.552 |
+---------------------------------+-------+-----------------+-----------+------------+------------+-------+---------+-------+

The twelve entries draw alike, as given below. Each entry's clock pins draw
0.061 mW, about half of its 0.12 mW. The select and shift logic in front of
each entry has no names of its own after synthesis and is left in the
compare, select and shift row above.

u_insert working array by entry (mW)

+-------+------------------------+-------+------------+-------+---------+-------+
| Entry | Flops named            | Flops | Clock pins | Data  | Leakage | Total |
+=======+========================+=======+============+=======+=========+=======+
| 0     | g_shift[1].behind_*    | 56    | 0.061      | 0.056 | 0.000   | 0.117 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 1     | g_shift[2].behind_*    | 56    | 0.061      | 0.062 | 0.000   | 0.122 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 2     | g_shift[3].behind_*    | 56    | 0.061      | 0.060 | 0.000   | 0.121 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 3     | g_shift[4].behind_*    | 56    | 0.061      | 0.061 | 0.000   | 0.122 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 4     | g_shift[5].behind_*    | 56    | 0.061      | 0.059 | 0.000   | 0.120 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 5     | g_shift[6].behind_*    | 56    | 0.061      | 0.060 | 0.000   | 0.121 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 6     | g_shift[7].behind_*    | 56    | 0.061      | 0.062 | 0.000   | 0.123 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 7     | g_shift[8].behind_*    | 56    | 0.061      | 0.066 | 0.000   | 0.127 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 8     | g_shift[9].behind_*    | 56    | 0.061      | 0.063 | 0.000   | 0.124 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 9     | g_shift[10].behind_*   | 56    | 0.061      | 0.059 | 0.000   | 0.120 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 10    | g_shift[11].behind_*   | 56    | 0.061      | 0.061 | 0.000   | 0.122 |
+-------+------------------------+-------+------------+-------+---------+-------+
| 11    | work_color, work_depth | 56    | 0.061      | 0.053 | 0.000   | 0.114 |
+-------+------------------------+-------+------------+-------+---------+-------+

Combinational logic is 58% of the tile, and 3.98 mW of its 6.09 mW is in
the insertion unit: 2.19 mW of compare, select and shift logic and 1.80 mW
in the two merge datapaths. The clock draws 2.86 mW, 27% of the tile, in its
tree (1.23 mW), gates (0.01 mW) and flop clock pins (1.62 mW). The insertion
unit's gated clock tree alone draws 0.62 mW.

2.3 ``oit_top``
---------------

oit_top_eco, run 19, virus window 271 ns, TT

Reproduced sign-off's instances.tsv: 104058 instances, every figure equal. Total 195.02 mW against sign-off's 195.02 mW.
Sign-off total = 9.27 (own cells) + 8 x 10.51 (oit_tile) + 71.25 (SRAM views) + 30.40 (power.macro_mw) = 195.02 mW.

The top's power by group is given below. The SRAM groups are estimates.

+----------------------------+------------+-----------+
| Group                      | Power (mW) | Share (%) |
+============================+============+===========+
| clock tree                 | 3.65       | 1.9       |
+----------------------------+------------+-----------+
| clock gates                | 0.02       | 0.0       |
+----------------------------+------------+-----------+
| flop clock pins            | 2.32       | 1.2       |
+----------------------------+------------+-----------+
| flop data                  | 0.58       | 0.3       |
+----------------------------+------------+-----------+
| combinational logic        | 2.61       | 1.3       |
+----------------------------+------------+-----------+
| SRAM clock pins (estimate) | 68.49      | 35.1      |
+----------------------------+------------+-----------+
| SRAM other pins (estimate) | 0.70       | 0.4       |
+----------------------------+------------+-----------+
| SRAM access estimates      | 30.40      | 15.6      |
+----------------------------+------------+-----------+
| hardened tiles (own runs)  | 84.09      | 43.1      |
+----------------------------+------------+-----------+
| leakage                    | 2.16       | 1.1       |
+----------------------------+------------+-----------+
| total                      | 195.02     | 100.0     |
+----------------------------+------------+-----------+

The top's power by unit and group is given below (mW). The SRAM columns are
estimates.

+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| Unit                           | Clock tree | Gates | Flop clock | Flop data | Logic | SRAM clock | SRAM other | SRAM access | Tiles | Leakage | Total  |
+================================+============+=======+============+===========+=======+============+============+=============+=======+=========+========+
| g_lane[*].u_lane               | 0.00       | 0.00  | 0.02       | 0.00      | 0.25  | 0.00       | 0.00       | 0.00        | 0.00  | 0.01    | 0.28   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| g_lane[*].u_lane/u_append      | 0.03       | 0.00  | 0.03       | 0.01      | 0.16  | 0.00       | 0.00       | 0.00        | 0.00  | 0.03    | 0.27   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| g_lane[*].u_lane/u_append_gate | 0.07       | 0.00  | 0.00       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 0.00  | 0.00    | 0.07   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| g_lane[*].u_lane/u_head_table  | 0.34       | 0.00  | 0.00       | 0.00      | 0.00  | 45.66      | 0.21       | 6.40        | 0.00  | 1.03    | 53.64  |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| g_lane[*].u_lane/u_node_bank   | 0.23       | 0.00  | 0.00       | 0.00      | 0.00  | 22.83      | 0.49       | 24.00       | 0.00  | 1.03    | 48.58  |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| g_lane[*].u_lane/u_walker      | 1.54       | 0.00  | 1.39       | 0.53      | 0.96  | 0.00       | 0.00       | 0.00        | 0.00  | 0.02    | 4.43   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| g_lane[*].u_lane/u_walker_gate | 0.07       | 0.01  | 0.00       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 0.00  | 0.00    | 0.09   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| g_lane[*].u_tile               | 0.09       | 0.00  | 0.00       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 84.09 | 0.00    | 84.18  |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| u_bist                         | 0.00       | 0.00  | 0.04       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 0.00  | 0.00    | 0.04   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| u_control                      | 0.00       | 0.00  | 0.02       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 0.00  | 0.00    | 0.02   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| u_core_reset_sync              | 0.01       | 0.00  | 0.00       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 0.00  | 0.00    | 0.01   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| u_pixel_arbiter                | 0.06       | 0.00  | 0.11       | 0.04      | 0.32  | 0.00       | 0.00       | 0.00        | 0.00  | 0.00    | 0.54   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| u_port_register                | 0.10       | 0.00  | 0.44       | 0.00      | 0.03  | 0.00       | 0.00       | 0.00        | 0.00  | 0.01    | 0.60   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| u_reg_reset_sync               | 0.00       | 0.00  | 0.00       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 0.00  | 0.00    | 0.00   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| u_register_port                | 0.04       | 0.00  | 0.04       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 0.00  | 0.00    | 0.08   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| u_registers                    | 0.01       | 0.00  | 0.23       | 0.00      | 0.00  | 0.00       | 0.00       | 0.00        | 0.00  | 0.01    | 0.25   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| top-level cells                | 1.06       | 0.00  | 0.00       | 0.00      | 0.87  | 0.00       | 0.00       | 0.00        | 0.00  | 0.01    | 1.95   |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+
| total                          | 3.65       | 0.02  | 2.32       | 0.58      | 2.61  | 68.49      | 0.70       | 30.40       | 84.09 | 2.16    | 195.02 |
+--------------------------------+------------+-------+------------+-----------+-------+------------+------------+-------------+-------+---------+--------+

The eight lanes draw alike, as given below. Each lane holds its tile
(10.51 mW) and its two SRAMs with their estimates.

+-----------+------------+
| Instance  | Power (mW) |
+===========+============+
| g_lane[0] | 23.95      |
+-----------+------------+
| g_lane[1] | 23.93      |
+-----------+------------+
| g_lane[2] | 23.94      |
+-----------+------------+
| g_lane[3] | 23.93      |
+-----------+------------+
| g_lane[4] | 23.95      |
+-----------+------------+
| g_lane[5] | 23.95      |
+-----------+------------+
| g_lane[6] | 23.96      |
+-----------+------------+
| g_lane[7] | 23.93      |
+-----------+------------+

The SRAMs draw 101.65 mW with the estimates, 52% of the top, of which
68.49 mW is their Liberty views' clock-pin power (estimate). The top's own
cells draw 9.27 mW, and 5.99 mW of it is clock (3.65 mW tree, 0.02 mW gates,
2.32 mW flop clock pins). The eight list walkers draw 4.43 mW, almost half
of the top's own cells, with 1.54 mW in their clock trees and 1.39 mW in
their flop clock pins.

2.4 Clock Gating
----------------

A flop is counted as gated when its clock pin is fed through buffers and
inverters from an ``ICGx1`` cell. The share of clock toggles that gating
removes is 1 minus the sum of the flops' clock-pin densities over the sum
of their root clocks' densities, from the activity of the virus window.
Spare flops, whose clock is tied off, are left out. The tile's figures are
given below.

Flops with a clock (spare flops with a tied clock left out: 26)

+------------------+-------+-------+-----------+---------------------------+
| Unit             | Flops | Gated | Gated (%) | Clock toggles removed (%) |
+==================+=======+=======+===========+===========================+
| g_slot[*].u_slot | 1616  | 1616  | 100.0     | 97.2                      |
+------------------+-------+-------+-----------+---------------------------+
| u_blend          | 214   | 150   | 70.1      | 7.4                       |
+------------------+-------+-------+-----------+---------------------------+
| u_fifo           | 167   | 0     | 0.0       | 0.0                       |
+------------------+-------+-------+-----------+---------------------------+
| u_insert         | 907   | 692   | 76.3      | 8.4                       |
+------------------+-------+-------+-----------+---------------------------+
| top-level cells  | 71    | 0     | 0.0       | 0.0                       |
+------------------+-------+-------+-----------+---------------------------+
| total            | 2975  | 2458  | 82.6      | 55.9                      |
+------------------+-------+-------+-----------+---------------------------+

Each clock gate of the tile, the flops behind it, the share of time that its
enable is high and the share of clock edges that it passes are given below.

+-------------------------------+-------+-----------------------------+------------------------+
| Clock gate                    | Flops | Enable high (share of time) | Clock edges passed (%) |
+===============================+=======+=============================+========================+
| g_slot[*].u_slot/u_gate/u_icg | 404   | 0.028                       | 2.8                    |
+-------------------------------+-------+-----------------------------+------------------------+
| u_blend/u_gate/u_icg          | 150   | 0.894                       | 89.4                   |
+-------------------------------+-------+-----------------------------+------------------------+
| u_insert/u_gate/u_icg         | 692   | 0.891                       | 89.0                   |
+-------------------------------+-------+-----------------------------+------------------------+

The top's figures are given below. The flops of ``u_registers`` and
``u_register_port`` are on ``clk_reg``, and their toggles are counted
against that clock.

Flops with a clock (spare flops with a tied clock left out: 29)

+---------------------------+-------+-------+-----------+---------------------------+
| Unit                      | Flops | Gated | Gated (%) | Clock toggles removed (%) |
+===========================+=======+=======+===========+===========================+
| g_lane[*].u_lane          | 16    | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| g_lane[*].u_lane/u_append | 1240  | 1240  | 100.0     | 98.1                      |
+---------------------------+-------+-------+-----------+---------------------------+
| g_lane[*].u_lane/u_walker | 1215  | 1215  | 100.0     | 8.5                       |
+---------------------------+-------+-------+-----------+---------------------------+
| u_bist                    | 27    | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| u_control                 | 15    | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| u_core_reset_sync         | 2     | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| u_pixel_arbiter           | 85    | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| u_port_register           | 334   | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| u_reg_reset_sync          | 2     | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| u_register_port           | 119   | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| u_registers               | 173   | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| top-level cells           | 1     | 0     | 0.0       | 0.0                       |
+---------------------------+-------+-------+-----------+---------------------------+
| total                     | 3229  | 2455  | 76.0      | 42.1                      |
+---------------------------+-------+-------+-----------+---------------------------+

The top's clock gates are given below.

+--------------------------------------+------------+-----------------------------+------------------------+
| Clock gate                           | Flops      | Enable high (share of time) | Clock edges passed (%) |
+======================================+============+=============================+========================+
| g_lane[*].u_lane/u_append_gate/u_icg | 155        | 0.015 to 0.018              | 1.7 to 2.1             |
+--------------------------------------+------------+-----------------------------+------------------------+
| g_lane[*].u_lane/u_walker_gate/u_icg | 151 to 152 | 0.915                       | 91.5                   |
+--------------------------------------+------------+-----------------------------+------------------------+

In the tile 82.6% of the flops are behind a clock gate, but gating removes
only 55.9% of the flop clock toggles, because the gates of the working array
and the blender are open 89% of the window. The slot registers' gates pass
2.8% of the edges. At the top 76.0% of the flops are gated and 42.1% of the
toggles are removed. The append units' gates pass about 2% of the edges in
the resolve window, while the walkers' gates pass 91.5%.

2.5 Leakage at TT and SS
------------------------

The TT libraries that sign-off uses are characterized at 25 C and 0.7 V,
and the kit's SS libraries at 100 C and 0.63 V, as their operating
conditions state (every library of a corner alike). The SS figures are
therefore at 100 C with the slow corner's lower supply, and not at 0.7 V.
The SRAM views exist only at 25 C and 0.7 V, so their leakage is the same
figure at both corners and is an estimate. Leakage is taken with the
activity of the virus window, since the cells' leakage depends on their
state. The tile's leakage by unit is given below.

Leakage: TT libraries at 25 C and 0.7 V, SS libraries at 100 C and 0.63 V.

+------------------+-----------------+-----------------+
| Unit             | Leakage TT (mW) | Leakage SS (mW) |
+==================+=================+=================+
| g_slot[*].u_slot | 0.011           | 0.096           |
+------------------+-----------------+-----------------+
| u_blend          | 0.021           | 0.139           |
+------------------+-----------------+-----------------+
| u_fifo           | 0.005           | 0.033           |
+------------------+-----------------+-----------------+
| u_insert         | 0.039           | 0.265           |
+------------------+-----------------+-----------------+
| top-level cells  | 0.004           | 0.033           |
+------------------+-----------------+-----------------+
| total            | 0.079           | 0.565           |
+------------------+-----------------+-----------------+

The top's leakage by unit is given below. The tile rows hold the tiles' own
leakage, which the group table of section 2.3 counts inside the tiles.

Leakage: TT libraries at 25 C and 0.7 V, SS libraries at 100 C and 0.63 V. Each hardened tile adds the leakage of its own level at the same corner. SRAM views at 25 C and 0.7 V only, used at both corners.

+--------------------------------+-----------------+-----------------+
| Unit                           | Leakage TT (mW) | Leakage SS (mW) |
+================================+=================+=================+
| g_lane[*].u_lane               | 0.008           | 0.055           |
+--------------------------------+-----------------+-----------------+
| g_lane[*].u_lane/u_append      | 0.032           | 0.220           |
+--------------------------------+-----------------+-----------------+
| g_lane[*].u_lane/u_append_gate | 0.000           | 0.003           |
+--------------------------------+-----------------+-----------------+
| g_lane[*].u_lane/u_head_table  | 1.031           | 1.032           |
+--------------------------------+-----------------+-----------------+
| g_lane[*].u_lane/u_node_bank   | 1.031           | 1.032           |
+--------------------------------+-----------------+-----------------+
| g_lane[*].u_lane/u_walker      | 0.017           | 0.129           |
+--------------------------------+-----------------+-----------------+
| g_lane[*].u_lane/u_walker_gate | 0.000           | 0.002           |
+--------------------------------+-----------------+-----------------+
| g_lane[*].u_tile               | 0.635           | 4.518           |
+--------------------------------+-----------------+-----------------+
| u_bist                         | 0.002           | 0.010           |
+--------------------------------+-----------------+-----------------+
| u_control                      | 0.000           | 0.002           |
+--------------------------------+-----------------+-----------------+
| u_core_reset_sync              | 0.000           | 0.000           |
+--------------------------------+-----------------+-----------------+
| u_pixel_arbiter                | 0.004           | 0.028           |
+--------------------------------+-----------------+-----------------+
| u_port_register                | 0.015           | 0.111           |
+--------------------------------+-----------------+-----------------+
| u_reg_reset_sync               | 0.000           | 0.000           |
+--------------------------------+-----------------+-----------------+
| u_register_port                | 0.002           | 0.015           |
+--------------------------------+-----------------+-----------------+
| u_registers                    | 0.005           | 0.037           |
+--------------------------------+-----------------+-----------------+
| top-level cells                | 0.012           | 0.088           |
+--------------------------------+-----------------+-----------------+
| total                          | 2.796           | 7.284           |
+--------------------------------+-----------------+-----------------+

The parts are summed below.

+-------------------------------------------+-------------------+----------------------+
| Part (run 19)                             | TT, 25 C (mW)     | SS, 100 C (mW)       |
+===========================================+===================+======================+
| one ``oit_tile``                          | 0.079             | 0.565                |
+-------------------------------------------+-------------------+----------------------+
| top's own cells                           | 0.099             | 0.704                |
+-------------------------------------------+-------------------+----------------------+
| 8 tiles                                   | 0.635             | 4.518                |
+-------------------------------------------+-------------------+----------------------+
| 16 SRAMs, typical-only views (estimate)   | 2.062             | 2.062 (TT view)      |
+-------------------------------------------+-------------------+----------------------+
| whole top                                 | 2.796             | 7.284                |
+-------------------------------------------+-------------------+----------------------+

The standard cells leak about 7.1 times as much at SS and 100 C as at TT and
25 C. The tile's leakage at SS, 0.565 mW, is 5.4% of its 10.51 mW at TT,
while at TT it is 0.8%. Dynamic power was not taken at SS.

2.6 Not Measured
----------------

The following were not measured, or rest on assumptions.

- The SRAM figures rest on typical-only views and on the specification's
  estimates. No SS view exists, so the SRAMs' leakage at SS is their
  typical figure.
- Glitch power is not counted, since the activity comes from a run without
  cell delays.
- All eight tiles count with the one tile run of sign-off. Differences of
  activity between the eight tiles were not measured.
- The select and shift logic of the working array is not split by entry,
  because synthesis kept no names for it.
- The groups of this record are the script's own and differ from sign-off's
  clock network, sequential and combinational figures (for example, leakage
  is a group of its own here). Both add up to the same total.
- The script stops when its first pass differs from ``instances.tsv``. That
  stop was not tried on a bad input.

3 Changes
=========

Changes and their measured figures follow in this section.
