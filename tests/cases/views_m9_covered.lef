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
     RECT  0.064 0 0.160 1 ;
     RECT  0.256 0 0.352 1 ;
     RECT  0.448 0 0.544 1 ;
     RECT  0.640 0 0.736 1 ;
     RECT  0.832 0 0.928 1 ;
     RECT  1.024 0 1.120 1 ;
     RECT  1.216 0 1.312 1 ;
     RECT  1.408 0 1.504 1 ;
    LAYER M8 ;
     RECT  0 0 1.6 1 ;
    LAYER M9 ;
     RECT  0 0 1.6 1 ;
  END
END uoc
END LIBRARY
