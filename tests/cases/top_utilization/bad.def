# ============================================================================
# bad.def
# Top whose strip an upright SRAM sets, far under 52%
# ============================================================================

# Four 20 x 20 um partitions with 2.16 um channels, and two upright SRAMs
# flush with the north edge of the core, which ends 1.08 um under the die

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86508 65610 ) ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 1602 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 1602 BY 1 STEP 54 0 ;
ROW ROW_238_1 asap7sc7p5t 0 64260 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_238_2 asap7sc7p5t 37260 64260 N DO 222 BY 1 STEP 54 0 ;
ROW ROW_238_3 asap7sc7p5t 67068 64260 N DO 360 BY 1 STEP 54 0 ;
TRACKS X 0 DO 1602 STEP 54 LAYER M1 ;
COMPONENTS 16 ;
    - u_ch0 bdc_channel + FIXED ( 0 0 ) N ;
    - u_ch1 bdc_channel + FIXED ( 22160 0 ) N ;
    - u_ch2 bdc_channel + FIXED ( 44320 0 ) FN ;
    - u_ch3 bdc_channel + FIXED ( 66480 0 ) FN ;
    - u_bank0.u_ram fakeram_256x64 + FIXED ( 20000 22530 ) FN ;
    - u_bank1.u_ram fakeram_256x64 + FIXED ( 49788 22530 ) N ;
    - u_ctrl.u_inv INVx1_ASAP7_75t_R + PLACED ( 5400 21060 ) N ;
    - u_ctrl.u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 5940 21060 ) N ;
    - u_ctrl.state_q SDFHx1_ASAP7_75t_L
      + SOURCE NETLIST + PLACED ( 6480 21330 ) FS ;
    - u_ctrl.u_buf BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8100 21330 ) FS ;
    - u_reset.stage1_q DFFHQNx1_ASAP7_75t_R + UNPLACED ;
    - PHY_EDGE_ROW_78_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 21060 ) N ;
    - PHY_EDGE_ROW_78_Right_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 86400 21060 ) FN ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 43200 21060 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5292 21060 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 21060 ) N ;
END COMPONENTS
PINS 2 ;
    - fclk + NET fclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 70 )
        + PLACED ( 43254 65610 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 20000 0 ) ( 22160 20000 ) ;
    - PLACEMENT RECT ( 42160 0 ) ( 44320 20000 ) ;
    - PLACEMENT RECT ( 64320 0 ) ( 66480 20000 ) ;
END BLOCKAGES
NETS 1 ;
    - fclk ( PIN fclk ) ( u_ctrl.state_q CLK ) ( u_ch0 fclk ) + USE CLOCK ;
END NETS
END DESIGN
