# ============================================================================
# partition.lef
# Small partition outline for the top utilization case
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bdc_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN bdc_channel 0 0 ;
  SIZE 20.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN fclk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.976 19.930 10.024 20.000 ;
    END
  END fclk
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 20.000 ;
  END
END bdc_channel

END LIBRARY
