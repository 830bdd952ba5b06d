# Abstract with an M5 obstruction over q[0]
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rpe
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk_lnk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.008 9.808 5.032 10 ;
    END
  END clk_lnk
  PIN phy_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.004 0.192 5.028 ;
    END
  END phy_valid
  PIN q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.008 0 3.032 0.192 ;
    END
  END q[0]
  PIN q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.016 0 4.040 0.192 ;
    END
  END q[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2 1 2.544 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 7 1 7.544 5.9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.5 0.5 9.5 5.9 ;
      RECT 0.5 5.9 5.9 9.5 ;
    LAYER M5 ;
      RECT 2.5 0 3.5 1 ;
    LAYER OVERLAP ;
      POLYGON 0 0 0 10 6 10 6 6 10 6 10 0 ;
  END
END rpe

END LIBRARY
