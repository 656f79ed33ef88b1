VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lorikeet_cca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 18080 20000 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 18080 20270 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 18080 20540 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 18080 20810 FS DO 129 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_west.u_macro fakeregfile_32x46 + FIXED ( 10000 20000 ) FN ;
    - u_east.u_macro fakeregfile_32x46 + FIXED ( 27046 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 18080 20000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 18080 20270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 18080 20540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 18080 20810 ) FS ;
    - stage_0 SDFHx1_ASAP7_75t_L + PLACED ( 18188 20000 ) N ;
    - stage_1 SDFHx1_ASAP7_75t_L + PLACED ( 19538 20000 ) N ;
    - stage_2 SDFHx1_ASAP7_75t_L + PLACED ( 20888 20000 ) N ;
    - stage_3 SDFHx1_ASAP7_75t_L + PLACED ( 22238 20000 ) N ;
    - stage_4 SDFHx1_ASAP7_75t_L + PLACED ( 23588 20000 ) N ;
    - stage_5 SDFHx1_ASAP7_75t_L + PLACED ( 18188 20270 ) FS ;
    - stage_6 SDFHx1_ASAP7_75t_L + PLACED ( 19538 20270 ) FS ;
    - stage_7 SDFHx1_ASAP7_75t_L + PLACED ( 20888 20270 ) FS ;
    - stage_8 SDFHx1_ASAP7_75t_L + PLACED ( 22238 20270 ) FS ;
    - stage_9 SDFHx1_ASAP7_75t_L + PLACED ( 23588 20270 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 18188 20540 ) N ;
    - inv_a INVx1_ASAP7_75t_L + PLACED ( 19052 20540 ) N ;
    - inv_b INVx1_ASAP7_75t_L + PLACED ( 20024 20540 ) N ;
END COMPONENTS
PINS 24 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 59958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11000 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44000 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46000 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47000 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48000 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 49000 42 ) N ;
END PINS
NETS 27 ;
    - clk_core ( PIN clk_core ) ( stage_0 CLK ) ( stage_1 CLK ) ( stage_2 CLK ) ( stage_3 CLK ) ( stage_4 CLK ) ( stage_5 CLK ) ( stage_6 CLK ) ( stage_7 CLK ) + USE CLOCK ;
    - clk_smp ( PIN clk_smp ) ( stage_8 CLK ) + USE CLOCK ;
    - clk_reg ( PIN clk_reg ) ( stage_9 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( stage_0 SE ) ( stage_1 SE ) ( stage_2 SE ) ( stage_3 SE ) ( stage_4 SE ) ( stage_5 SE ) ( stage_6 SE ) ( stage_7 SE ) ( stage_8 SE ) ( stage_9 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( stage_0 SI ) + USE SIGNAL
      + ROUTED M5 ( 4000 42 ) ( * 5000 ) VIA56
      NEW M6 ( 4000 5000 ) VIA67
      NEW M7 ( 4000 5000 ) VIA78
      NEW M8 ( 4000 5000 ) ( 18800 * ) VIA78
      NEW M7 ( 18800 5000 ) ( * 20100 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold1 A ) + USE SIGNAL ;
    - scan_in_1_held ( hold1 Y ) ( stage_1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( stage_2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( stage_3 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( stage_4 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( stage_5 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( stage_6 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( stage_7 SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( stage_8 SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( stage_9 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( stage_0 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( stage_1 QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( stage_3 QN ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( stage_4 QN ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( stage_5 QN ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( stage_6 QN ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( stage_7 QN ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( stage_8 QN ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( stage_9 QN ) + USE SIGNAL ;
    - q_2 ( stage_2 QN ) ( inv_a A ) + USE SIGNAL ;
    - q_2_n ( inv_a Y ) ( inv_b A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( inv_b Y ) + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 60000 30000 )
      NEW M9 1600 + SHAPE STRIPE ( 30800 0 ) ( 30800 60000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 40800 ) ( 60000 40800 )
      NEW M9 1600 + SHAPE STRIPE ( 41600 0 ) ( 41600 60000 ) ;
END SPECIALNETS
END DESIGN
