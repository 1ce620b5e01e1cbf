VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rex_slice
  FOREIGN rex_slice 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M2 ;
        RECT  -0.012 5.388 0.012 5.412 ;
    END
  END clk
  PIN evt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  19.988 2.148 20.012 2.172 ;
    END
  END evt_valid
  OBS
    LAYER M1 ;
     RECT  -0.012 0 20.012 10.8 ;
    LAYER M2 ;
     RECT  -0.012 0 20.012 10.8 ;
  END
END rex_slice
END LIBRARY
