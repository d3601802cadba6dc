VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 30 ;
    - u_sram fakeram7_64x28 + FIXED ( 5000 5000 ) N ;
    - u_a.q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 30024 10260 ) N ;
    - u_a.q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 31374 10260 ) N ;
    - u_a.q\[2\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 32724 10260 ) N ;
    - u_a.gate$_ICG_ ICGx1_ASAP7_75t_R + PLACED ( 34074 10260 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 35046 10260 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30024 10530 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30294 10530 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30564 10530 ) FS ;
    - hold4 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30834 10530 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 31212 10530 ) FS ;
    - hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 31482 10530 ) FS ;
    - _020_ HB1xp67_ASAP7_75t_R + PLACED ( 31752 10530 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32022 10530 ) FS ;
    - split2 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32292 10530 ) FS ;
    - remap3 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32454 10530 ) FS ;
    - remap4 AND2x2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32616 10530 ) FS ;
    - clone5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32940 10530 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 33210 10530 ) FS ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 33480 10530 ) FS ;
    - scan_enable_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 33750 10530 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 34020 10530 ) FS ;
    - _010_ AND2x2_ASAP7_75t_R + PLACED ( 34290 10530 ) FS ;
    - _011_ INVx1_ASAP7_75t_R + PLACED ( 34614 10530 ) FS ;
    - _012_ AND2x2_ASAP7_75t_R + PLACED ( 34776 10530 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 29916 10260 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 29808 10260 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 35424 10260 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 35532 10260 ) N ;
    - FILLER_0_3 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 35748 10260 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 59958 15000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 59958 16000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 29958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 29808 10260 ) ( 36000 10260 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 29808 10800 ) ( 36000 10800 ) ;
END SPECIALNETS
NETS 23 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 30000 42 ) ( * 10300 )
      NEW M4 ( 30000 10300 ) ( 35100 * ) ;
    - clk_leaf ( clkbuf_0_clk Y ) ( u_a.q\[0\]$_SDFF_PP0_ CLK ) ( u_a.q\[1\]$_SDFF_PP0_ CLK )
      ( u_a.gate$_ICG_ CLK ) ( u_sram clk ) + USE CLOCK ;
    - clk_gated ( u_a.gate$_ICG_ GCLK ) ( u_a.q\[2\]$_SDFFE_PP0P_ CLK ) + USE CLOCK ;
    - hdr_valid ( PIN hdr_valid ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_a.q\[0\]$_SDFF_PP0_ D ) ( _010_ A ) + USE SIGNAL ;
    - q0 ( u_a.q\[0\]$_SDFF_PP0_ QN ) ( hold1 A ) ( _010_ B ) ( hold5 A ) + USE SIGNAL
      + ROUTED M2 ( 30100 10300 ) ( 30400 * )
      NEW M2 ( 30400 10300 ) ( 31300 * ) ;
    - net2 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( u_a.q\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - net4 ( _010_ Y ) ( hold3 A ) ( rebuffer1 A ) + USE SIGNAL ;
    - net5 ( hold3 Y ) ( u_sram addr_in[0] ) + USE SIGNAL ;
    - q1 ( u_a.q\[1\]$_SDFF_PP0_ QN ) ( hold4 A ) ( _011_ A ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - net6 ( hold4 Y ) ( output2 A ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( output2 Y ) + USE SIGNAL ;
    - net7 ( hold5 Y ) ( hold6 A ) ( _012_ A ) + USE SIGNAL ;
    - net8 ( hold6 Y ) ( u_a.q\[2\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - net9 ( _011_ Y ) ( _020_ A ) ( split2 A ) + USE SIGNAL ;
    - net10 ( _020_ Y ) ( u_a.gate$_ICG_ ENA ) + USE SIGNAL ;
    - net11 ( rebuffer1 Y ) ( remap4 A ) ( clone5 A ) + USE SIGNAL ;
    - net12 ( split2 Y ) ( remap3 A ) + USE SIGNAL ;
    - net13 ( remap3 Y ) ( remap4 B ) ( _012_ B ) + USE SIGNAL ;
    - scan_enable ( clone5 Y ) ( scan_enable_buffer_0 A ) + USE SIGNAL ;
    - net14 ( scan_enable_buffer_0 Y ) ( u_a.q\[0\]$_SDFF_PP0_ SE ) ( u_a.q\[1\]$_SDFF_PP0_ SE ) ( u_a.q\[2\]$_SDFFE_PP0P_ SE ) ( u_a.gate$_ICG_ SE ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
