VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58968 122580 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1092 BY 1 STEP 54 0 ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
