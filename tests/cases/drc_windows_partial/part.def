VERSION 5.8 ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - u_half half + FIXED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
