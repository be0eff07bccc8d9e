VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO urchin_dca
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN rp0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.1 1.024 ;
    END
  END rp0_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1 0 2 5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4 0 6 5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 5 ;
    LAYER M9 ;
     RECT  0 0 10 5 ;
  END
END urchin_dca

END LIBRARY
