VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmp_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 19 ;
    - f0a SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f0b SDFHx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - f0c SDFHx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - lockup0 DLLx1_ASAP7_75t_R + PLACED ( 16000 10000 ) N ;
    - f1a SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - f1b SDFHx1_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
    - f1c SDFHx1_ASAP7_75t_R + PLACED ( 52000 20000 ) N ;
    - lockup1 DLLx1_ASAP7_75t_R + PLACED ( 54000 20000 ) N ;
    - f2a SDFHx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - f2b SDFHx1_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - u_x_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 30000 ) N ;
    - lockup2 DLLx1_ASAP7_75t_R + PLACED ( 16000 30000 ) N ;
    - f3a SDFHx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - f3b SDFHx1_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - spare_1_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 40000 ) N ;
    - f3d SDFHx1_ASAP7_75t_R + PLACED ( 16000 40000 ) N ;
    - spare_0_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - spare_0_sdfhx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 50000 ) N ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 50000 ) N ;
    - clk2 + NET clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 51000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 52000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 10000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 20000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 30000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 11000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 21000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 31000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 41000 ) N ;
END PINS
NETS 25 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0a SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( f0a CLK ) ( f1a CLK ) ( f1b CLK ) ( f1c CLK ) ( lockup1 CLK ) ( f2a CLK ) ( f2b CLK ) ( u_x_sync.stage1$_DFF_P_ CLK ) ( lockup2 CLK ) ( f3a CLK ) ( f3b CLK ) ( spare_1_sdfhx1_0 CLK ) ( f3d CLK ) ( spare_0_sdfhx1_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0a SE ) ( f0b SE ) ( f0c SE ) ( f1a SE ) ( f1b SE ) ( f1c SE ) ( f2a SE ) ( f2b SE ) ( u_x_sync.stage1$_DFF_P_ SE ) ( f3a SE ) ( f3b SE ) ( spare_1_sdfhx1_0 SE ) ( f3d SE ) + USE SIGNAL ;
    - f0a_qn ( f0a QN ) ( f0b SI ) + USE SIGNAL ;
    - clk2 ( PIN clk2 ) ( f0b CLK ) ( f0c CLK ) ( lockup0 CLK ) + USE SIGNAL ;
    - f0b_qn ( f0b QN ) ( f0c SI ) + USE SIGNAL ;
    - f0c_qn ( f0c QN ) ( lockup0 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( lockup0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1a SI ) + USE SIGNAL ;
    - f1a_qn ( f1a QN ) ( f1b SI ) + USE SIGNAL ;
    - f1b_qn ( f1b QN ) ( f1c SI ) + USE SIGNAL ;
    - f1c_qn ( f1c QN ) ( lockup1 D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( lockup1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2a SI ) + USE SIGNAL ;
    - f2a_qn ( f2a QN ) ( f2b SI ) + USE SIGNAL ;
    - f2b_qn ( f2b QN ) ( u_x_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - u_x_sync.stage1$_DFF_P__qn ( u_x_sync.stage1$_DFF_P_ QN ) ( lockup2 D ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( lockup2 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3a SI ) + USE SIGNAL ;
    - f3a_qn ( f3a QN ) ( f3b SI ) + USE SIGNAL ;
    - f3b_qn ( f3b QN ) ( spare_1_sdfhx1_0 SI ) + USE SIGNAL ;
    - spare_1_sdfhx1_0_qn ( spare_1_sdfhx1_0 QN ) ( f3d SI ) + USE SIGNAL ;
    - f3d_qn ( f3d QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - spare_0_tie_0 ( spare_0_tielo_0 L ) ( spare_0_sdfhx1_0 CLK ) ( spare_0_sdfhx1_0 D ) ( spare_0_sdfhx1_0 SE ) ( spare_0_sdfhx1_0 SI ) ( spare_0_sdfhx1_1 D ) ( spare_0_sdfhx1_1 SE ) ( spare_0_sdfhx1_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
