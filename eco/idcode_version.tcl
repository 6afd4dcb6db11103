# IDCODE version 2 (32'h2D4D_0001): in Capture-DR with IR = IDCODE, u_tap.dr[29] loads 1 and
# u_tap.dr[28] loads 0. Synthesis folded IDCODE_VALUE into the gates ahead of each bit, so the
# two D pins are overridden there. _012592_ (NAND2 _051481_ of the Capture-DR decode _012414_ and
# the IDCODE decode _012580_) is low exactly in that state.
#
# The spares come from cluster 31, which is the nearest to the two registers that holds an
# inverter, an OR2 and an AND2, and which lies 28 um from the NAND2.

eco_expect {u_tap.dr\[28\]$_DFFE_PP_} D _028936_
eco_expect {u_tap.dr\[29\]$_DFFE_PP_} D _028939_
eco_expect _051481_ Y _012592_
eco_expect _051481_ A _012580_
eco_expect _051481_ B _012414_

# Capture-DR with IR = IDCODE
eco_net eco_idcode_capture
eco_connect spare_31_invx2_0 A _012592_
eco_connect spare_31_invx2_0 Y eco_idcode_capture

# version bit 29 set
eco_net eco_idcode_dr29
eco_connect spare_31_or2x2_0 A _028939_
eco_connect spare_31_or2x2_0 B eco_idcode_capture
eco_connect spare_31_or2x2_0 Y eco_idcode_dr29
eco_connect {u_tap.dr\[29\]$_DFFE_PP_} D eco_idcode_dr29

# version bit 28 cleared
eco_net eco_idcode_dr28
eco_connect spare_31_and2x2_0 A _028936_
eco_connect spare_31_and2x2_0 B _012592_
eco_connect spare_31_and2x2_0 Y eco_idcode_dr28
eco_connect {u_tap.dr\[28\]$_DFFE_PP_} D eco_idcode_dr28
