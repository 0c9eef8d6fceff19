VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_shares_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 8 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1944 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 0 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2484 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2916 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 3024 0 ) N ;
END COMPONENTS
END DESIGN
