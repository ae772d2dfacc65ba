VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chonburi_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 336474 137430 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 6154 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t 2160 135000 N DO 6154 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_leaf_rt_curve.u_ram fakeram_256x128 + FIXED ( 17172 2160 ) FN ;
    - u_leaf_rt_state.u_ram fakeram_256x128 + FIXED ( 57240 2160 ) FN ;
    - u_leaf_ls_curve.u_ram fakeram_256x128 + FIXED ( 107460 2160 ) FN ;
    - u_leaf_ls_state.u_ram fakeram_256x128 + FIXED ( 147528 2160 ) N ;
    - u_et_dl.u_ram fakeram7_64x256 + FIXED ( 174312 2160 ) FN ;
    - u_leaf_vt.u_ram fakeram7_64x256 + FIXED ( 280908 2160 ) N ;
    - u_agg.u_ram fakeram7_64x256 + FIXED ( 280908 53460 ) N ;
    - _000100_ NAND2x1_ASAP7_75t_R + PLACED ( 34560 10260 ) N ;
    - _000101_ AND2x2_ASAP7_75t_R + PLACED ( 120000 120150 ) N ;
    - u_intake.head_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 100170 ) N ;
    - u_intake.head_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 62000 100170 ) N ;
    - u_fabric_pipe.first_stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 150000 120150 ) N ;
    - u_fabric_pipe.out_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 120150 ) N ;
END COMPONENTS
PINS 4 ;
    - fab_in_data[0] + NET fab_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 336474 130000 ) N ;
    - evt_valid + NET evt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 137430 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 137430 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 152000 137430 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_intake.head_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _000001_ ( u_intake.head_q\[0\]$_DFF_P_ QN ) ( u_intake.head_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _000002_ ( u_intake.head_q\[1\]$_DFF_P_ QN ) ( _000100_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( _000101_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
