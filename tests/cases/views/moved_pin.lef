VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO prbx
  FOREIGN prbx 0 0 ;
  CLASS BLOCK ;
  SIZE 330.804 BY 208.44 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.792 0 156.816 0.084 ;
    END
  END core_clk
  PIN fh_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.64 0.084 104.664 ;
    END
  END fh_tvalid
  PIN iq_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  330.72 104.4 330.804 104.424 ;
    END
  END iq_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  48.176 2.151 48.72 206.289 ;
        RECT  58.976 2.151 59.52 206.289 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  53.576 2.151 54.12 206.289 ;
    END
  END VSS
  OBS
      LAYER M1 ;
        RECT  2.16 2.16 328.644 206.28 ;
      LAYER M2 ;
        RECT  2.16 2.16 328.644 206.28 ;
      LAYER M3 ;
        RECT  2.16 2.16 328.644 206.28 ;
      LAYER M4 ;
        RECT  2.16 2.16 328.644 206.28 ;
      LAYER M5 ;
        RECT  2.16 2.16 328.644 206.28 ;
      LAYER M6 ;
        RECT  2.16 2.16 328.644 206.28 ;
      LAYER M7 ;
        RECT  60 2.16 328.644 206.28 ;
  END
END prbx

END LIBRARY
