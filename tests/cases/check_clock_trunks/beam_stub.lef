VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO beam_stub
  FOREIGN beam_stub 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 15.12 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  38.86 7.16 40.32 7.96 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
     RECT  0 0 40.32 15.12 ;
    LAYER Metal2 ;
     RECT  0 0 40.32 15.12 ;
    LAYER Metal3 ;
     RECT  0 0 40.32 15.12 ;
    LAYER Metal4 ;
     RECT  0 0 38.4 15.12 ;
    LAYER Metal5 ;
     RECT  0 0 38.4 15.12 ;
  END
END beam_stub

END LIBRARY
