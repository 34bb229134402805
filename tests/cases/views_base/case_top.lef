VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_top
  FOREIGN case_top 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.984 0.07 5.016 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.992 0 2.016 0.084 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.184 0 2.208 0.084 ;
    END
  END in_data[1]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.996 5.916 7.02 6 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.188 5.916 7.212 6 ;
    END
  END out_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 1 2.6 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3 1 4.6 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 6 ;
     RECT  0 6 6 10 ;
    LAYER M4 ;
     RECT  0 0 10 6 ;
     RECT  0 6 6 10 ;
    LAYER M5 ;
     RECT  0.5 0.5 9.5 5.5 ;
     RECT  0.5 5.5 5.5 9.5 ;
    LAYER M6 ;
     RECT  0.5 0.5 9.5 5.5 ;
     RECT  0.5 5.5 5.5 9.5 ;
  END
END case_top

END LIBRARY
