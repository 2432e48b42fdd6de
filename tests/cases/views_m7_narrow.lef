VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO uoc
  FOREIGN uoc 0 0 ;
  CLASS BLOCK ;
  SIZE 1.6 BY 1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.5 0.192 0.524 ;
    END
  END clk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  1 0.1 1.4 0.9 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.2 0.1 0.6 0.9 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 1.6 1 ;
    LAYER M2 ;
     RECT  0 0 1.6 1 ;
    LAYER M3 ;
     RECT  0 0 1.6 1 ;
    LAYER M4 ;
     RECT  0 0 1.6 1 ;
    LAYER M5 ;
     RECT  0 0 1.6 1 ;
    LAYER M6 ;
     RECT  0 0 1.6 1 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.056 0 0.168 1 ;
     RECT  0.248 0 0.360 1 ;
     RECT  0.440 0 0.552 1 ;
     RECT  0.632 0 0.744 1 ;
     RECT  0.824 0 0.936 1 ;
     RECT  1.016 0 1.128 1 ;
     RECT  1.208 0 1.320 1 ;
     RECT  1.400 0 1.512 1 ;
    LAYER M8 ;
     RECT  0 0 1.6 1 ;
  END
END uoc
END LIBRARY
