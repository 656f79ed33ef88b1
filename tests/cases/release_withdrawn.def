VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN release_withdrawn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_pair.u_wide fakeram_256x128 + FIXED ( 20000 10000 ) N ;
    - u_bank fakeram_256x64 + FIXED ( 20000 60000 ) N ;
END COMPONENTS
END DESIGN
