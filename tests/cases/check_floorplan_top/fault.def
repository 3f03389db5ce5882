# ============================================================================
# fault.def
# Top pin plan with one scan output on the east edge
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN woodstock_bdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 413100 191430 ) ;
PINS 20 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -8000 -8000 ) ( 8000 8000 )
        + FIXED ( 25000 8215 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 120000 ) E ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 140000 ) E ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 141000 ) E ;
    - dfi0_cmd_valid + NET dfi0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10860 42 ) N ;
    - dfi3_rddata[0] + NET dfi3_rddata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 401820 42 ) N ;
    - f_rst_n + NET f_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 204560 191388 ) S ;
    - fclk + NET fclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 205200 191388 ) S ;
    - l2_req_valid + NET l2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11630 191388 ) S ;
    - l2_rsp_data[511] + NET l2_rsp_data[511] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 360490 191388 ) S ;
    - m_rst_n + NET m_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205450 42 ) N ;
    - mclk_hi + NET mclk_hi + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 206500 42 ) N ;
    - mclk_lo + NET mclk_lo + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 207630 42 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 150000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 151000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 160000 ) E ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 161000 ) E ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 152000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 170000 ) E ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 413100 105000 ) W ;
END PINS
END DESIGN
