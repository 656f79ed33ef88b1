VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tile
  CLASS BLOCK ;
  SIZE 10.8 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.4 0 5.424 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.48 0 6.504 0.084 ;
    END
  END rst_n
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.16 0.084 2.184 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.24 0.084 3.264 ;
    END
  END din[1]
  PIN din[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.32 0.084 4.344 ;
    END
  END din[2]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.716 2.16 10.8 2.184 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1.0 0 2.6 8.1 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.4 0 8.0 8.1 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 8.1 ;
    LAYER M2 ;
      RECT 0 0 10.8 8.1 ;
    LAYER M3 ;
      RECT 0 0 10.8 8.1 ;
    LAYER M4 ;
      RECT 0 0 10.8 8.1 ;
    LAYER M5 ;
      RECT 0 0 10.8 8.1 ;
    LAYER M9 ;
      RECT 0 0 10.8 8.1 ;
  END
END tile

END LIBRARY
