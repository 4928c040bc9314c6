# Change list of the metal-only ECO, written by eco/derive.py; do not edit.
# Gates of the patch, and the difference of each changed point.
# Base cones (fan-in cones of the routed base) sha256 707597f35ce264404f06cd5593ec43893dbbffd4531d8fd7946d2f39e6bea19b
# New cones (fan-in cones of the new synthesis) sha256 de818b52f7af3c59e0beb65bd2f5da604155c6df82bf04cecf37d7cfc3841717
# Mapped by Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
# onto AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND3x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
# Gates by file names: 27 under cones_base.v cones_new.v, 42 under base.v new.v, 27 under cones_base_a.v cones_new_a.v, 27 under cones_base_ab.v cones_new_ab.v; kept: cones_base.v cones_new.v
gate _25_ INVx1_ASAP7_75t_L A=u_register_port/address[1]$_SDFF_PN0_/QN Y=_00_
gate _26_ INVx1_ASAP7_75t_L A=u_registers/access_q$_SDFF_PN0_/QN Y=_01_
gate _27_ INVx1_ASAP7_75t_L A=test_mode Y=_02_
gate _28_ INVx1_ASAP7_75t_L A=rst_core_n Y=_03_
gate _29_ NAND2x1_ASAP7_75t_L A=u_core_reset_sync/stage_q[1]$_DFF_PN0_/QN B=_02_ Y=_04_
gate _30_ NAND2x1_ASAP7_75t_L A=u_register_port/address[2]$_SDFF_PN0_/QN B=u_register_port/address[0]$_SDFF_PN0_/QN Y=_05_
gate _31_ AOI21x1_ASAP7_75t_L A1=test_mode A2=_03_ B=_05_ Y=_06_
gate _32_ NAND2x1_ASAP7_75t_L A=u_register_port/address[7]$_SDFF_PN0_/QN B=u_register_port/address[4]$_SDFF_PN0_/QN Y=_07_
gate _33_ NAND2x1_ASAP7_75t_L A=u_register_port/address[6]$_SDFF_PN0_/QN B=u_register_port/address[5]$_SDFF_PN0_/QN Y=_08_
gate _34_ NAND3x1_ASAP7_75t_L A=u_register_port/write$_SDFF_PN0_/QN B=u_register_port/address[3]$_SDFF_PN0_/QN C=_01_ Y=_09_
gate _35_ NOR3x1_ASAP7_75t_L A=_07_ B=_08_ C=_09_ Y=_10_
gate _36_ NAND3x1_ASAP7_75t_L A=_04_ B=_06_ C=_10_ Y=_11_
gate _37_ NOR2x1_ASAP7_75t_L A=_00_ B=_11_ Y=difference/u_registers/read_data[8]$_SDFFE_PN0P_/D
gate _38_ NAND2x1_ASAP7_75t_L A=g_lane[6].u_lane/node_fail$_SDFFE_PP0P_/QN B=g_lane[7].u_lane/node_fail$_SDFFE_PP0P_/QN Y=_12_
gate _39_ NAND2x1_ASAP7_75t_L A=_00_ B=g_lane[4].u_lane/node_fail$_SDFFE_PP0P_/QN Y=_13_
gate _40_ NAND2x1_ASAP7_75t_L A=g_lane[0].u_lane/node_fail$_SDFFE_PP0P_/QN B=g_lane[2].u_lane/node_fail$_SDFFE_PP0P_/QN Y=_14_
gate _41_ NOR3x1_ASAP7_75t_L A=_12_ B=_13_ C=_14_ Y=_15_
gate _42_ NAND3x1_ASAP7_75t_L A=g_lane[1].u_lane/head_fail$_SDFFE_PP0P_/QN B=g_lane[3].u_lane/head_fail$_SDFFE_PP0P_/QN C=g_lane[7].u_lane/head_fail$_SDFFE_PP0P_/QN Y=_16_
gate _43_ NAND2x1_ASAP7_75t_L A=g_lane[0].u_lane/head_fail$_SDFFE_PP0P_/QN B=g_lane[4].u_lane/head_fail$_SDFFE_PP0P_/QN Y=_17_
gate _44_ NAND2x1_ASAP7_75t_L A=g_lane[3].u_lane/node_fail$_SDFFE_PP0P_/QN B=g_lane[1].u_lane/node_fail$_SDFFE_PP0P_/QN Y=_18_
gate _45_ NOR2x1_ASAP7_75t_L A=_17_ B=_18_ Y=_19_
gate _46_ NAND2x1_ASAP7_75t_L A=g_lane[5].u_lane/head_fail$_SDFFE_PP0P_/QN B=g_lane[2].u_lane/head_fail$_SDFFE_PP0P_/QN Y=_20_
gate _47_ NAND2x1_ASAP7_75t_L A=g_lane[6].u_lane/head_fail$_SDFFE_PP0P_/QN B=g_lane[5].u_lane/node_fail$_SDFFE_PP0P_/QN Y=_21_
gate _48_ NOR2x1_ASAP7_75t_L A=_20_ B=_21_ Y=_22_
gate _49_ NAND2x1_ASAP7_75t_L A=_19_ B=_22_ Y=_23_
gate _50_ NOR2x1_ASAP7_75t_L A=_16_ B=_23_ Y=_24_
gate _51_ AOI21x1_ASAP7_75t_L A1=_15_ A2=_24_ B=_11_ Y=difference/u_registers/read_data[9]$_SDFFE_PN0P_/D
point u_registers/read_data[8]$_SDFFE_PN0P_/D difference/u_registers/read_data[8]$_SDFFE_PN0P_/D
point u_registers/read_data[9]$_SDFFE_PN0P_/D difference/u_registers/read_data[9]$_SDFFE_PN0P_/D
