VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 3 ;
    - u_mpt.u_sram.u_macro fakeram7_64x28 + PLACED ( 5000 5000 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_SL + PLACED ( 30024 10260 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 35010 10260 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 30000 0 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 59900 15000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 40000 30000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( scan_flop CLK ) ;
    - hdr_valid ( PIN hdr_valid ) ( scan_flop D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop SI ) ;
    - flop_q ( scan_flop QN ) ( scan_out_buffer_0 A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) ;
END NETS
END DESIGN
