VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 148000 ) ( 118000 148000 ) ( 118000 83000 ) ( 173000 83000 ) ( 173000 0 ) ;
PINS 3 ;
    - tx_ack_valid + NET tx_ack_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 106044 147904 ) N ;
    - tx_ack_nak + NET tx_ack_nak + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 107004 147904 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 1596 ) N ;
END PINS
END DESIGN
