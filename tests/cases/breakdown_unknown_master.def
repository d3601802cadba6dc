VERSION 5.8 ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 2 ;
    - u_a.q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 30024 10260 ) N ;
    - hold1 BUFx7_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30024 10530 ) FS ;
END COMPONENTS
NETS 1 ;
    - q0 ( u_a.q\[0\]$_SDFF_PP0_ QN ) ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN
