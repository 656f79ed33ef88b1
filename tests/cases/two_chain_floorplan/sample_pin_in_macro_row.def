# expect: port smp_data[5] lies at 150.012 um on the west edge, outside its span (lane 0) of 43.080 to 139.440 um
# absent: smp_data[6]
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lorikeet_cca_2ch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272646 182520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5009 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 5009 BY 1 STEP 54 0 ;
ROW ROW_667 asap7sc7p5t 1080 181170 FS DO 5009 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - g_lane[0].u_lane.u_ibuf.g_chain[0].g_bank[0].u_bank.u_macro fakeram_256x64 + FIXED ( 1088 139440 ) FN ;
    - g_lane[0].u_lane.u_ibuf.g_chain[1].g_bank[0].u_bank.u_macro fakeram_256x64 + FIXED ( 31320 139440 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 91260 ) N ;
    - smp_data[5] + NET smp_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 150012 ) N ;
    - smp_data[6] + NET smp_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60012 ) N ;
    - rpt_data[3] + NET rpt_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 272604 100044 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68988 182478 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133836 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 138828 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3084 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 263100 42 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
