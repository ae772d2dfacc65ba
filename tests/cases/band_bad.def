# ==============================================================================
# band_bad.def
# Core logic and core net buffers in the bus band
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chonburi_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 336474 137430 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 6154 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t 2160 135000 N DO 6154 BY 1 STEP 54 0 ;
REGIONS 3 ;
    - bus_west ( 2160 103410 ) ( 22160 135270 ) + TYPE FENCE ;
    - bus_east ( 314476 103410 ) ( 334476 135270 ) + TYPE FENCE ;
    - bus_band ( 22160 103410 ) ( 314476 135270 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 19 ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 120150 ) N ;
    - u_fabric_pipe.first_stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 120150 ) N ;
    - bus_repeater1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 160000 120150 ) N ;
    - clkbuf_0_clk_fabric BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 200000 125010 ) N ;
    - input2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 60000 134730 ) N ;
    - input3 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 150000 134730 ) N ;
    - TAP_100 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 100008 120150 ) N ;
    - _000300_ NOR2x1_ASAP7_75t_R + PLACED ( 320000 120150 ) N ;
    - u_fabric_pipe.out_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 324000 120150 ) N ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 330000 120150 ) N ;
    - _000400_ NAND2x1_ASAP7_75t_R + PLACED ( 60000 10260 ) N ;
    - _000500_ NAND2x1_ASAP7_75t_R + PLACED ( 300000 10260 ) N ;
    - u_intake.head_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 62000 10260 ) N ;
    - _000101_ AND2x2_ASAP7_75t_R + PLACED ( 120000 120150 ) N ;
    - _000102_ NAND2x1_ASAP7_75t_R + PLACED ( 22000 125010 ) N ;
    - rebuffer10 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 240000 125010 ) N ;
    - rebuffer20 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 151000 134730 ) N ;
    - u_intake.head_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 180000 120150 ) N ;
    - tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 250000 120150 ) N ;
END COMPONENTS
PINS 6 ;
    - fab_in_data[0] + NET fab_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 130000 ) N ;
    - fab_out_data[0] + NET fab_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 336432 130000 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 200000 137388 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 137388 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 137388 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 137388 ) N ;
END PINS
NETS 23 ;
    - fab_in_data[0] ( PIN fab_in_data[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_fabric_pipe.first_stage\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000010_ ( u_fabric_pipe.first_stage\[0\]$_DFF_P_ QN ) ( bus_repeater1 A ) + USE SIGNAL ;
    - net11 ( bus_repeater1 Y ) ( _000300_ A ) + USE SIGNAL ;
    - _000011_ ( _000500_ Y ) ( _000300_ B ) + USE SIGNAL ;
    - _000012_ ( _000300_ Y ) ( u_fabric_pipe.out_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000013_ ( u_fabric_pipe.out_data\[0\]$_DFF_P_ QN ) ( output1 A ) + USE SIGNAL ;
    - fab_out_data[0] ( PIN fab_out_data[0] ) ( output1 Y ) + USE SIGNAL ;
    - clk_fabric ( PIN clk_fabric ) ( clkbuf_0_clk_fabric A ) + USE CLOCK ;
    - clknet_0_clk_fabric ( clkbuf_0_clk_fabric Y ) ( u_fabric_pipe.first_stage\[0\]$_DFF_P_ CLK )
      ( u_fabric_pipe.out_data\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clk_core ( PIN clk_core ) ( u_intake.head_q\[0\]$_DFF_P_ CLK ) ( u_intake.head_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - apb_psel ( PIN apb_psel ) ( input2 A ) + USE SIGNAL ;
    - net2 ( input2 Y ) ( _000400_ A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input3 A ) + USE SIGNAL ;
    - net3 ( input3 Y ) ( rebuffer20 A ) + USE SIGNAL ;
    - net20 ( rebuffer20 Y ) ( u_intake.head_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _000001_ ( _000400_ Y ) ( _000101_ A ) ( _000500_ A ) ( u_intake.head_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000002_ ( _000102_ Y ) ( _000101_ B ) ( _000400_ B ) ( _000500_ B ) + USE SIGNAL ;
    - _000003_ ( _000101_ Y ) ( _000102_ A ) ( rebuffer10 A ) + USE SIGNAL ;
    - net10 ( rebuffer10 Y ) ( u_intake.head_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000004_ ( tie1 H ) ( _000102_ B ) + USE SIGNAL ;
    - _000005_ ( u_intake.head_q\[1\]$_DFF_P_ QN ) ( u_intake.head_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _000006_ ( u_intake.head_q\[0\]$_DFF_P_ QN ) ( u_fabric_pipe.first_stage\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
GROUPS 3 ;
    - bus_west input1 u_fabric_pipe.first_stage\[0\]$_DFF_P_ + REGION bus_west ;
    - bus_east _000300_ u_fabric_pipe.out_data\[0\]$_DFF_P_ output1 + REGION bus_east ;
    - bus_band bus_repeater1 input2 input3 _000101_ _000102_ rebuffer10 rebuffer20
         u_intake.head_q\[0\]$_DFF_P_ tie1 + REGION bus_band ;
END GROUPS
END DESIGN
