# L-shaped outline of the small block
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 10000 ) ( 6000 10000 ) ( 6000 6000 ) ( 10000 6000 ) ( 10000 0 ) ;
END DESIGN
