# Small L abstract for the routed top, 20 x 16 um with a 6 x 7 um notch, pins on the top's tracks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rpe
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN clk_lnk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.024 8.712 15.048 8.904 ;
    END
  END clk_lnk
  PIN dram_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 0 2.04 0.192 ;
    END
  END dram_valid[0]
  PIN fab_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.192 2.04 ;
    END
  END fab_ready
  PIN lnk_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  13.712 10.992 13.904 11.016 ;
    END
  END lnk_sync
  PIN phy_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.032 8.712 16.056 8.904 ;
    END
  END phy_valid
  PIN tx_ack_nak
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.992 15.808 11.016 16 ;
    END
  END tx_ack_nak
  PIN tx_ack_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 15.808 10.008 16 ;
    END
  END tx_ack_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  4 1 4.544 15 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  8 1 8.544 15 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.5 0.5 19.5 8.5 ;
      RECT 0.5 8.5 13.5 15.5 ;
    LAYER M2 ;
      RECT 0.5 0.5 19.5 8.5 ;
      RECT 0.5 8.5 13.5 15.5 ;
    LAYER M3 ;
      RECT 0.5 0.5 19.5 8.5 ;
      RECT 0.5 8.5 13.5 15.5 ;
    LAYER M4 ;
      RECT 0.5 0.5 19.5 8.5 ;
      RECT 0.5 8.5 13.5 15.5 ;
    LAYER M5 ;
      RECT 0.5 0.5 19.5 8.5 ;
      RECT 0.5 8.5 13.5 15.5 ;
    LAYER M6 ;
      RECT 0.5 0.5 19.5 8.5 ;
      RECT 0.5 8.5 13.5 15.5 ;
    LAYER M7 ;
      RECT 0.5 0.5 19.5 8.5 ;
      RECT 0.5 8.5 13.5 15.5 ;
    LAYER OVERLAP ;
      POLYGON 0 0 0 16 14 16 14 9 20 9 20 0 ;
  END
END rpe

END LIBRARY
