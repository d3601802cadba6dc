# Test input of make eco-count-fault: the placement of u_c lacks its y coordinate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 20000 8640 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_a NAND2xp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_b INVx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 3000 ) N ;
    - u_d AND2x2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_e OR2x2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u_f INVx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_g
      DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 2160 ) FS ;
    - u_h XOR2x1_ASAP7_75t_R + PLACED ( 9000 2160 ) FS ;
    - u_i NOR2x1_ASAP7_75t_R + PLACED ( 11000 2160 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 12000 2160 ) FS ;
    - u_ram fakeram7_64x28 + FIXED ( 14000 0 ) N ;
END COMPONENTS
END DESIGN
