# Stand-in for the small abstract, with clk_lnk half a track east of the block's pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO lane_adaptation
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6 BY 7 ;
  PIN lnk_sync
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.992 0.192 2.016 ;
    END
  END lnk_sync
  PIN clk_lnk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.048 0 1.072 0.192 ;
    END
  END clk_lnk
  PIN phy_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.032 0 2.056 0.192 ;
    END
  END phy_valid
  OBS
    LAYER M1 ;
      RECT 0 0 6 7 ;
    LAYER M2 ;
      RECT 0 0 6 7 ;
    LAYER M3 ;
      RECT 0 0 6 7 ;
    LAYER M4 ;
      RECT 0 0 0.192 1.896 ;
      RECT 0 2.112 0.192 7 ;
      RECT 0.192 0 6 7 ;
    LAYER M5 ;
      RECT 0 0 0.928 0.192 ;
      RECT 1.144 0 1.936 0.192 ;
      RECT 2.152 0 6 0.192 ;
      RECT 0 0.192 6 7 ;
    LAYER M6 ;
      RECT 0 0 6 7 ;
    LAYER M7 ;
      RECT 0 0 6 7 ;
  END
END lane_adaptation

END LIBRARY
