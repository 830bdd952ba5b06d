VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 148000 ) ( 110500 148000 ) ( 110500 83000 ) ( 165500 83000 ) ( 165500 0 ) ;
COMPONENTS 8 ;
    - u_dataq.g_ram\[0\].u_ram.u_mem fakeregfile_128x64 + FIXED ( 1080 11904 ) FN ;
    - u_dataq.g_ram\[1\].u_ram.u_mem fakeregfile_128x64 + FIXED ( 21440 11904 ) N ;
    - u_hdrq.u_ram0.u_mem fakeregfile_64x64 + FIXED ( 1080 60000 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - cell_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - cell_1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - fill_0 DECAPx10_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN
