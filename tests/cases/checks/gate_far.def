VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 148000 ) ( 110500 148000 ) ( 110500 83000 ) ( 165500 83000 ) ( 165500 0 ) ;
COMPONENTS 5 ;
    - u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
    - bank_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - bank_1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - bank_2 SDFHx1_ASAP7_75t_R + PLACED ( 10000 21600 ) N ;
    - bank_3 SDFHx1_ASAP7_75t_R + PLACED ( 20000 21600 ) N ;
END COMPONENTS
NETS 1 ;
    - gated_clock ( u_gate.u_icg GCLK ) ( bank_0 CLK ) ( bank_1 CLK ) ( bank_2 CLK ) ( bank_3 CLK ) ;
END NETS
END DESIGN
