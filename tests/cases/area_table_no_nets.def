VERSION 5.8 ;
DESIGN lrb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58968 122580 ) ;
COMPONENTS 2 ;
    - u_map.map_q SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
