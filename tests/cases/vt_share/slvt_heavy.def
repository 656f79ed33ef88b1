VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lorikeet_cca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 10080 1080 ) N ;
    - u_regs.ctrl[0] SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_regs.ctrl[1] SDFHx1_ASAP7_75t_L + PLACED ( 3500 1080 ) N ;
    - _000101_ INVx1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - _000102_ NAND2x1_ASAP7_75t_SL + PLACED ( 5500 1080 ) N ;
    - _000103_ BUFx2_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - _000104_ AND2x2_ASAP7_75t_L + PLACED ( 6800 1080 ) N ;
END COMPONENTS
END DESIGN
