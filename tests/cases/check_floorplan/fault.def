# ============================================================================
# fault.def
# Faulty partition layout for the floorplan check
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bdc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1890 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - data_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - u_clock_mux.u_or OR2x2_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - u_stray INVx1_ASAP7_75t_SL + PLACED ( 200 1080 ) N ;
    - u_turned_sram fakeram_256x64 + FIXED ( 4000 4000 ) E ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -60 -1000 ) ( 60 1000 )
        + FIXED ( 10000 10000 ) N ;
    - cmd_data[0] + NET cmd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 0 ) ( 12 70 )
        + PLACED ( 6000 20000 ) S ;
    - dfi_rddata[0] + NET dfi_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 70 )
        + PLACED ( 9000 20000 ) S ;
    - dfi_wrdata[0] + NET dfi_wrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 70 )
        + PLACED ( 15000 0 ) N ;
    - fclk + NET fclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 70 )
        + PLACED ( 1000 20000 ) S ;
END PINS
NETS 2 ;
    - cmd_data[0] ( PIN cmd_data[0] ) ( data_q D ) + USE SIGNAL ;
    - fclk ( PIN fclk ) ( data_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
