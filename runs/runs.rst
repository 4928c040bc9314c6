..
   ============================================================================
   runs.rst
   Table of flow runs
   ============================================================================

==========
Flow Runs
==========

The table lists every flow run that decided something, newest last. Slack is
at SS with 5% OCV and 28 ps setup uncertainty in the functional mode, with
ideal clocks until a clock tree is built. Overflow and DRC count stay empty
until a level is routed. Area is the standard-cell area without macros,
tiles and tap cells. Each run with a record has its own file beside this one.

+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| #  | Commit      | Level    | Stage     | WNS (ps)  | TNS     | Hold    | Overflow | DRC  | Area (um2) | Record               |
|    |             |          | reached   |           | (ns)    | (ps)    |          |      |            |                      |
+====+=============+==========+===========+===========+=========+=========+==========+======+============+======================+
| 1  | 836c646     | oit_tile | placement | +51.5     | 0       | +12.0   |          |      | 2,298.5    | tile_sort_depth.rst  |
|    |             | depth 8  |           |           |         |         |          |      | (synth)    |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 2  | 759bf0f     | oit_tile | placement | +58.2     | 0       |         |          |      | 2,823.5    | tile_sort_depth.rst, |
|    |             | depth 12 |           |           |         |         |          |      | (synth)    | tile_loop_timing.rst |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 3  | 9991a7a     | oit_top  | placement | -27.6     | -0.30   | +31.0   |          |      | 2,965      | top_placement.rst    |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 4  | c03c56d     | oit_tile | placement | +42.8     | 0       | +11.7   |          |      | 2,983.8    |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 5  | c03c56d     | oit_top  | placement | +42.3     | 0       | +30.8   |          |      | 2,948.0    | top_placement.rst    |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 6  | 23b3fb1     | oit_tile | GDS       | +24.5     | 0       | +21.8   | 0        | 0    | 3,178.2    | tile_route.rst       |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 7  | 453532e     | oit_tile | sign-off  | +24.3     | 0       | +6.7 FF | 0        | 0    | 3,178.2    | oit_tile_signoff.txt |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 8  | 6203015     | oit_top  | GDS,      | -1.4      | -0.001  | +5.4 FF | 0        | 0    | 3,175.2    | top_clock_tree.rst,  |
|    |             |          | sign-off  |           |         |         |          |      |            | top_route.rst,       |
|    |             |          |           |           |         |         |          |      |            | oit_top_signoff.txt  |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 9  | d967751     | oit_top  | detailed  | -126.4    |         |         | 0        | 0    |            | top_closure.rst,     |
|    |             |          | route     | (flow)    |         |         |          |      |            | top_flat_timing.rst, |
|    |             |          |           |           |         |         |          |      |            | top_ir_grid.rst      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 10 | d967751 to  | oit_tile | sign-off  | +24.3     | 0       | +6.7 FF | 0        | 0    | 3,178.2    | oit_tile_signoff.txt |
|    | 383b26f     |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 10 | d967751 to  | oit_top  | GDS,      | -2.6      | -0.005  | -8.1 FF | 0        | 0    | 3,220      | top_closure.rst,     |
|    | 383b26f     |          | sign-off  |           |         |         |          |      |            | top_ir_grid.rst,     |
|    |             |          |           |           |         |         |          |      |            | oit_top_signoff.txt  |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 11 | c3411c9 to  | oit_top  | GDS,      | +8.7      | 0       | +2.3    | 0        |      |            | top_closure.rst      |
|    | c0b0ffc     | (scratch)| slack     |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 12 | c0b0ffc     | oit_tile | sign-off, | +24.3     | 0       | +6.7 FF | 0        | 0    | 3,178.2    | oit_tile_signoff.txt |
|    |             |          | release   |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 12 | c0b0ffc     | oit_top  | GDS,      | +8.7      | 0       | +2.3 FF | 0        | 0    | 3,240.4    | top_closure.rst,     |
|    | (sign-off   |          | sign-off, |           |         |         |          |      |            | oit_top_signoff.txt  |
|    | again at    |          | release   |           |         |         |          |      |            |                      |
|    | 83ca0c8,    |          |           |           |         |         |          |      |            |                      |
|    | release at  |          |           |           |         |         |          |      |            |                      |
|    | 5194a13)    |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 13 | 7cfe4be     | oit_tile | sign-off, | +24.3     | 0       | +6.7 FF | 0        | 0    | 3,178.2    | oit_tile_signoff.txt |
|    | (release    |          | release   |           |         |         |          |      |            |                      |
|    | 1.0)        |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 13 | 7cfe4be     | oit_top  | GDS,      | +8.7      | 0       | +2.3 FF | 0        | 0    | 3,240.4    | top_closure.rst,     |
|    | (release    |          | sign-off, |           |         |         |          |      |            | oit_top_signoff.txt  |
|    | 1.0)        |          | release   |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 14 | cf57207     | oit_tile | GDS,      | +18.7     | 0       | +4.2 FF | 0        | 0    | 3,224.1    | release_1_1.rst      |
|    | (base of    | spares   | sign-off  |           |         |         |          |      |            |                      |
|    | 1.1)        |          | (1b215ed) |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 14 | cf57207     | oit_top  | GDS,      | +5.7      | 0       | +3.0 FF | 0        | 0    | 3,295.2    | release_1_1.rst      |
|    | (base of    | spares   | sign-off  |           |         |         |          |      |            |                      |
|    | 1.1)        |          | (1b215ed) |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 15 | cf57207     | oit_top  | ECO,      | +5.0      | 0       | +2.1 FF | 0        | 0    | 3,295.2    | release_1_1.rst,     |
|    | (patched,   | patched  | sign-off  |           |         |         |          |      |            | oit_top_signoff.txt  |
|    | release     |          | (c3c4ba6) |           |         |         |          |      |            |                      |
|    | 1.1 change) |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 16 | f01b1df,    | oit_tile | GDS,      | +18.7     | 0       | +4.2 FF | 0        | 0    | 3,224.1    | release_1_1.rst      |
|    | resumed at  | spares   | sign-off  |           |         |         |          |      |            |                      |
|    | 5c133b1     |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 16 | f01b1df,    | oit_top  | GDS, ECO, | +5.0      | 0       | +2.1 FF | 0        | 0    | 3,295.2    | release_1_1.rst      |
|    | resumed at  | patched  | sign-off  |           |         |         |          |      |            |                      |
|    | 5c133b1     |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 17 | 5c133b1     | oit_tile | GDS,      | +18.7     | 0       | +4.2 FF | 0        | 0    | 3,224.1    | release_1_1.rst,     |
|    | (release    | spares   | sign-off, |           |         |         |          |      |            | release_1_1_signoff. |
|    | 1.1)        |          | release   |           |         |         |          |      |            | txt                  |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 17 | 5c133b1     | oit_top  | GDS, ECO, | +5.0      | 0       | +2.1 FF | 0        | 0    | 3,295.2    | release_1_1.rst,     |
|    | (release    | patched  | sign-off, |           |         |         |          |      |            | release_1_1_signoff. |
|    | 1.1)        |          | release   |           |         |         |          |      |            | txt                  |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 18 | 91dec58     | oit_top  | ECO       |           |         |         |          |      |            | release_1_1_1.rst    |
|    | (trial)     | patched  | (second   |           |         |         |          |      |            |                      |
|    |             |          | folder)   |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 19 | 52d0966     | oit_tile | GDS,      | +18.7     | 0       | +4.2 FF | 0        | 0    | 3,224.1    | release_1_1_1.rst,   |
|    | (release    | spares   | sign-off, |           |         |         |          |      |            | release_1_1_1\_      |
|    | 1.1.1)      |          | release   |           |         |         |          |      |            | signoff.txt          |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 19 | 52d0966     | oit_top  | GDS, ECO, | +5.0      | 0       | +2.1 FF | 0        | 0    | 3,295.2    | release_1_1_1.rst,   |
|    | (release    | patched  | sign-off, |           |         |         |          |      |            | release_1_1_1\_      |
|    | 1.1.1)      |          | release   |           |         |         |          |      |            | signoff.txt          |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 20 | 52d0966     | oit_top  | ECO       |           |         |         |          |      |            | release_1_1_1.rst    |
|    | (second     | patched  | (second   |           |         |         |          |      |            |                      |
|    | folder)     |          | folder)   |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 21 | 74849c5     | oit_top  | change    |           |         |         |          |      |            | release_1_2_fold.rst |
|    |             | run 19's | list from |           |         |         |          |      |            |                      |
|    |             | cones    | equal     |           |         |         |          |      |            |                      |
|    |             |          | cones     |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 22 | 52d0966     | oit_tile,| lock      |           |         |         |          |      |            | release_1_2_fold.rst |
|    | (release    | patched  | check,    |           |         |         |          |      |            |                      |
|    | 1.1.1)      | oit_top  | two locks |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 23 | 5ee2e22     | oit_tile | GDS,      | +20.2     | 0       | +9.4 FF | 0        |      | 3,374      | release_1_2\_        |
|    | (trial)     | margins, | views     | (flow)    |         | (flow)  |          |      |            | margins.rst          |
|    |             | spares   |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 23 | 5ee2e22     | oit_top  | global    | +22.8     | 0       | +12.9   |          |      |            | release_1_2\_        |
|    | (trial,     | margins, | route     | (flow)    |         | (flow)  |          |      |            | margins.rst          |
|    | scratch)    | spares   |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 24 | 1a6a56c     | oit_tile | GDS,      | -7.4      |         | +9.3 FF | 0        |      |            | release_1_2.rst      |
|    | (first      |          | sign-off  | (sign-    |         |         |          |      |            |                      |
|    | 1.2 build)  |          | checks    | off)      |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 25 | 0ec64db     | oit_tile | GDS,      |           |         |         |          |      |            | power_recovery.rst   |
|    | (trial)     | new RTL  | power     |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 26 | 4839260     | oit_tile | stopped   |           |         |         |          |      |            | release_1_2.rst      |
|    |             |          | in repair |           |         |         |          |      |            |                      |
|    |             |          | round     |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 27 | 4839260,    | oit_tile | repair    | -3.6      |         | +9.9 FF | 0        |      |            | release_1_2.rst      |
|    | e60815e     | run 24's | round,    | (sign-    |         |         |          |      |            |                      |
|    | (trials)    | route    | RSZ-0074  | off)      |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 28 | e60815e     | oit_tile | stopped   |           |         |         |          |      |            | release_1_2.rst      |
|    |             |          | at global |           |         |         |          |      |            |                      |
|    |             |          | route     |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 29 | e648f72     | oit_tile | GDS,      | +22.2     | 0       | +11.4   | 0        | 0    | 3,369.5    | release_1_2.rst      |
|    | (release    |          | whole     | (sign-    |         | FF      |          |      |            |                      |
|    | build)      |          | run       | off)      |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 29 | e648f72     | oit_top  | first     | -12.1     | -0.04   | +9.0    |          |      |            | release_1_2.rst      |
|    |             |          | repair    | (flow)    |         | (flow)  |          |      |            |                      |
|    |             |          | round     |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 30 | 2d4c253     | oit_tile | GDS,      | +27.0     | 0       | +11.7   | 0        |      | 3,369.8    | release_1_2.rst      |
|    | (trial)     | frozen   | six       | (sign-    |         | FF      |          |      |            |                      |
|    |             | outline  | checks    | off)      |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 31 | b1c7004     | oit_tile | GDS,      | +20.8     | 0       | +12.3   | 0        | 0    | 3,367.4    | release_1_2.rst      |
|    | (release    |          | whole     | (sign-    |         | FF      |          |      |            |                      |
|    | build)      |          | run, sdc  | off)      |         |         |          |      |            |                      |
|    |             |          | failed    |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 31 | b1c7004     | oit_top  | second    | +19.2     |         | -6.7 FF | 0        |      |            | release_1_2.rst      |
|    |             |          | repair    | (sign-    |         | (sign-  |          |      |            |                      |
|    |             |          | round     | off)      |         | off)    |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 31 | 30cae7e     | oit_tile | whole     | +20.8     | 0       | +12.3   | 0        | 0    | 3,367.4    | release_1_2.rst      |
|    | (same       |          | run, PASS | (sign-    |         | FF      |          |      |            |                      |
|    | folder)     |          |           | off)      |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 31 | 30cae7e     | oit_top  | third     | +18.1     | 0       | +2.4    | 0        | 0    | 3,395.9    | release_1_2.rst      |
|    | (same       |          | repair    | (sign-    |         | FF      |          |      |            |                      |
|    | folder)     |          | round,    | off)      |         |         |          |      |            |                      |
|    |             |          | whole     |           |         |         |          |      |            |                      |
|    |             |          | run, PASS |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 32 | 7395e8e     | oit_top  | third     | +16.2     | 0       | +8.2 FF |          |      |            | release_1_2.rst      |
|    | (trial on   |          | repair    | (flow)    |         | (flow,  |          |      |            |                      |
|    | run 31's    |          | round,    |           |         | between |          |      |            |                      |
|    | second      |          | scratch   |           |         | regis-  |          |      |            |                      |
|    | round)      |          |           |           |         | ters)   |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 32 | 7395e8e     | oit_tile | whole     | +20.8     | 0       | +12.3   | 0        | 0    | 3,367.4    | release_1_2.rst      |
|    | (release    |          | run, PASS | (sign-    |         | FF      |          |      |            |                      |
|    | build)      |          |           | off)      |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 32 | 7395e8e     | oit_top  | third     | +13.0     | 0       | +8.6    | 0        | 0    | 3,396.2    | release_1_2.rst      |
|    | (release    |          | repair    | (sign-    |         | FF      |          |      |            |                      |
|    | build)      |          | round,    | off)      |         |         |          |      |            |                      |
|    |             |          | whole     |           |         |         |          |      |            |                      |
|    |             |          | run, PASS |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 33 | 8a3fe71     | oit_tile | detailed  | +10.9     | 0       | +12.3   | 0        | 0    | 3,390.6    | speed_grade.rst      |
|    | (870 ps)    |          | route     |           |         | FF      |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 33 | 3bbce1b     | oit_top  | detailed  | -2.4      | -0.014  | -0.8 FF | 0        | 0    | 3,405.2    | speed_grade.rst      |
|    | (870 ps,    |          | route     |           |         |         |          |      |            |                      |
|    | run 32's    |          |           |           |         |         |          |      |            |                      |
|    | tile views) |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 34 | 971320d     | oit_tile | GDS,      | +12.7     | 0       | +10.8   | 0        | 0    | 3,403.3    | speed_grade.rst      |
|    |             |          | scratch   | (sign-    |         | FF      |          |      |            |                      |
|    |             |          | sign-off  | off)      |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 34 | 971320d     | oit_top  | detailed  | -52.3     | -1.697  | +5.9 FF | 0        | 0    | 3,420.2    | speed_grade.rst      |
|    |             |          | route     |           |         |         |          |      |            |                      |
|    |             |          | (stopped) |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 34 | 971320d     | oit_top  | detailed  | -44.0     | -1.212  | +4.1 FF | 0        | 0    |            | speed_grade.rst      |
|    | (nets held  |          | route,    |           |         |         |          |      |            |                      |
|    | to 32       |          | scratch   |           |         |         |          |      |            |                      |
|    | loads)      |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 35 | 06f8d15     | oit_tile | GDS       | +13.9     | 0       | +11.3   | 0        | 0    | 3,403.3    | speed_grade.rst      |
|    |             |          |           | (flow)    |         | FF      |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 35 | 06f8d15     | oit_top  | first     | +15.3     | 0       | +8.8 FF | 0        |      | 3,426.9    | speed_grade.rst      |
|    |             |          | repair    | (flow)    |         | (flow)  |          |      |            |                      |
|    |             |          | round     |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 37 | 85f584f     | oit_tile | whole     | +12.7     | 0       | +10.8   | 0        | 0    | 3,403.3    | speed_grade.rst      |
|    |             |          | sign-off, |           |         | FF      |          |      |            |                      |
|    |             |          | release   |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 37 | 85f584f     | oit_top  | whole     | +6.6      | 0       | +7.3 FF | 0        | 0    | 3,424.2    | speed_grade.rst      |
|    |             |          | sign-off  |           |         |         |          |      |            |                      |
|    |             |          | (fail:    |           |         |         |          |      |            |                      |
|    |             |          | slew)     |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 37 | 963c897     | oit_top  | scratch   | +6.0      | 0       | +8.4 FF | 0        | 0    | 3,425.9    | speed_grade.rst      |
|    | (repair     |          | sign-off  |           |         |         |          |      |            |                      |
|    | trial)      |          |           |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 38 | 963c897     | oit_tile | whole     | +12.7     | 0       | +10.8   | 0        | 0    | 3,403.3    | speed_grade.rst      |
|    |             |          | sign-off, |           |         | FF      |          |      |            |                      |
|    |             |          | release   |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 38 | 963c897     | oit_top  | whole     | +6.5      | 0       | +8.4 FF | 0        | 0    | 3,426.1    | speed_grade.rst      |
|    |             |          | sign-off  |           |         |         |          |      |            |                      |
|    |             |          | (release  |           |         |         |          |      |            |                      |
|    |             |          | run fail: |           |         |         |          |      |            |                      |
|    |             |          | a fault)  |           |         |         |          |      |            |                      |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 39 | 1515188     | oit_tile | whole     | +12.7     | 0       | +10.8   | 0        | 0    | 3,403.3    | speed_grade.rst,     |
|    | (release    |          | sign-off, |           |         | FF      |          |      |            | release_1_3\_        |
|    | 1.3)        |          | release   |           |         |         |          |      |            | signoff.txt          |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 39 | 1515188     | oit_top  | whole     | +6.0      | 0       | +8.4 FF | 0        | 0    | 3,425.9    | speed_grade.rst,     |
|    | (release    |          | sign-off, |           |         |         |          |      |            | release_1_3\_        |
|    | 1.3)        |          | release   |           |         |         |          |      |            | signoff.txt          |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 40 | f1a5abb     | oit_tile | whole     | +12.7     | 0       | +10.8   | 0        | 0    | 3,403.3    | register_port\_      |
|    | (release    |          | sign-off, |           |         | FF      |          |      |            | reset.rst,           |
|    | 1.3.1)      |          | release   |           |         |         |          |      |            | release_1_3_1\_      |
|    |             |          |           |           |         |         |          |      |            | signoff.txt          |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+
| 40 | f1a5abb     | oit_top  | whole     | +12.2     | 0       | +8.2 FF | 0        | 0    | 3,414.6    | register_port\_      |
|    | (release    |          | sign-off, |           |         |         |          |      |            | reset.rst,           |
|    | 1.3.1)      |          | release   |           |         |         |          |      |            | release_1_3_1\_      |
|    |             |          |           |           |         |         |          |      |            | signoff.txt          |
+----+-------------+----------+-----------+-----------+---------+---------+----------+------+------------+----------------------+

The pictures ``oit_tile_units.png`` and ``oit_top_units.png`` show each
level's final layout with the standard cells coloured by unit, and
``oit_tile_drop.png`` and ``oit_top_drop.png`` the static drop that the last
whole sign-off run of each level read. ``make pictures`` and ``make
ir-report`` generate them (``scripts/unit_picture.py`` and
``scripts/ir_report.py``), with the run numbers given as ``TILE_RUN`` and
``TOP_RUN``. From run 7 on, slack, hold and DRC are sign-off's own figures on
the extracted layout, with the worst hold at any corner. Run 40 laid out
both levels at commit 1cb3201; its tile was signed off at 5e789a9 and its
top at f1a5abb, commits that change no input of the layout.
