# L-shaped block with one pin placed away from every edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 150000 ) ( 120000 150000 ) ( 120000 85000 ) ( 175000 85000 ) ( 175000 0 ) ;
PINS 2 ;
    - clk_lnk + NET clk_lnk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 121020 84808 ) N ;
    - tx_ack_valid + NET tx_ack_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 60012 75000 ) N ;
END PINS
END DESIGN
