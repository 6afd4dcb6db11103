# IDCODE version 2 (32'h2D4D_0001): in Capture-DR with IR = IDCODE, u_tap.dr[29] loads 1 and
# u_tap.dr[28] loads 0. Synthesis folded IDCODE_VALUE into the gates ahead of each bit, so the
# two D pins are overridden there. _026554_ (NAND2 _065419_ of the IDCODE decode _018731_ and the
# Capture-DR decode _026168_) is low exactly in that state.
#
# The spares come from cluster 64, which is the nearest to the two registers (15 um from their
# midpoint) and holds an inverter, an OR2 and an AND2.

eco_expect {u_tap.dr\[28\]$_DFFE_PP_} D _041855_
eco_expect {u_tap.dr\[29\]$_DFFE_PP_} D _041858_
eco_expect _065419_ Y _026554_
eco_expect _065419_ A _018731_
eco_expect _065419_ B _026168_

# Capture-DR with IR = IDCODE
eco_net eco_idcode_capture
eco_connect spare_64_invx2_0 A _026554_
eco_connect spare_64_invx2_0 Y eco_idcode_capture

# version bit 29 set
eco_net eco_idcode_dr29
eco_connect spare_64_or2x2_0 A _041858_
eco_connect spare_64_or2x2_0 B eco_idcode_capture
eco_connect spare_64_or2x2_0 Y eco_idcode_dr29
eco_connect {u_tap.dr\[29\]$_DFFE_PP_} D eco_idcode_dr29

# version bit 28 cleared
eco_net eco_idcode_dr28
eco_connect spare_64_and2x2_0 A _041855_
eco_connect spare_64_and2x2_0 B _026554_
eco_connect spare_64_and2x2_0 Y eco_idcode_dr28
eco_connect {u_tap.dr\[28\]$_DFFE_PP_} D eco_idcode_dr28
