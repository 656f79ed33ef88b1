VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lorikeet_cca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_reftab.g_bank[0].u_bank.u_macro fakeram_256x64 + FIXED ( 10000 20000 ) W ;
    - u_reftab.g_bank[1].u_bank.u_macro fakeram_256x64 + FIXED ( 60000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - u_regs.ctrl[0] SDFHx1_ASAP7_75t_L + PLACED ( 59000 30000 ) N ;
    - u_regs.ctrl[1] DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 1350 ) FS ;
    - u_rst_core.meta SDFHx1_ASAP7_75t_L + PLACED ( 40000 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 42 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_regs.ctrl[0] CLK ) ( u_regs.ctrl[1] CLK ) ( u_rst_core.meta CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.ctrl[0] SI ) + USE SIGNAL ;
    - chain_0 ( u_regs.ctrl[0] QN ) ( u_rst_core.meta SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_rst_core.meta QN ) + USE SIGNAL ;
    - wide ( PIN smp_valid ) ( u_regs.ctrl[0] D ) + USE SIGNAL
      + ROUTED M8 ( 99958 50000 ) ( 59000 * ) ;
END NETS
END DESIGN
