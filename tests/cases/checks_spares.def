VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 16 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9720 8100 ) N ;
    - u_in BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - u_high TIEHIx1_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 9450 ) FS ;
    - u_out INVx2_ASAP7_75t_R + PLACED ( 18900 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 0 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
    - spare_00_inv INVx1_ASAP7_75t_R + PLACED ( 4482 5400 ) N ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 4644 5400 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 5670 ) FS ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + PLACED ( 14310 5400 ) N ;
    - spare_01_inv INVx1_ASAP7_75t_R + PLACED ( 14472 5400 ) N ;
    - spare_01_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 14634 5400 ) N ;
    - spare_01_flop SDFHx1_ASAP7_75t_R + PLACED ( 14310 5670 ) FS ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 0 1215 ) E ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 0 8235 ) E ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 20000 9585 ) W ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 20000 1215 ) W ;
END PINS
NETS 10 ;
    - a ( PIN a ) ( u_in A ) + USE SIGNAL ;
    - a_buf ( u_in Y ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 1296 1215 ) ( 9774 * )
      NEW M1 ( 9774 1215 ) ( * 2295 ) ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_reg CLK ) ( spare_00_flop CLK )
      ( spare_01_flop CLK ) + USE CLOCK ;
    - high ( u_high H ) ( u_nand B ) + USE SIGNAL ;
    - n1 ( u_nand Y ) ( u_reg D ) ( u_out A ) + USE SIGNAL ;
    - q ( u_reg QN ) ( PIN q ) + USE SIGNAL ;
    - spare_00_tie_lo ( spare_00_tie L ) ( spare_00_inv A ) ( spare_00_nand2 A ) ( spare_00_nand2 B )
      ( spare_00_flop D ) ( spare_00_flop SE ) ( spare_00_flop SI ) + USE SIGNAL ;
    - spare_01_tie_lo ( spare_01_tie L ) ( spare_01_inv A ) ( spare_01_nand2 A ) ( spare_01_nand2 B )
      ( spare_01_flop D ) ( spare_01_flop SE ) ( spare_01_flop SI ) + USE SIGNAL ;
    - y ( u_out Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
