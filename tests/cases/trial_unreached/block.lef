VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO trial_block
  FOREIGN trial_block 0 0 ;
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.5 0 0.524 0.084 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.5 0 1.524 0.084 ;
    END
  END b
  OBS
    LAYER M1 ;
     RECT 0 0 2 2 ;
    LAYER M5 ;
     RECT 0 0 2 2 ;
  END
END trial_block
END LIBRARY
