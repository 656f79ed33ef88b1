VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lorikeet_cca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 46000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 44280 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_reftab.g_bank[0].u_bank.u_macro fakeram_256x64 + FIXED ( 60000 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - u_regs.ctrl[0] DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - _000101_ INVx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - _000102_ NAND2x1_ASAP7_75t_SL + PLACED ( 7500 1350 ) FS ;
END COMPONENTS
END DESIGN
