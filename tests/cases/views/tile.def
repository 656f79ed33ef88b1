VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8100 ) ;
COMPONENTS 2 ;
    - q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
    - u1 NAND2xp33_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4050 ) ( 800 4050 )
        + FIXED ( 1800 4050 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -4050 ) ( 800 4050 )
        + FIXED ( 7200 4050 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5412 42 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2172 ) N ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3252 ) N ;
    - din[2] + NET din[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4332 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 2172 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6492 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 3240 ) ( 10800 3240 )
      NEW M9 1600 + SHAPE STRIPE ( 1800 0 ) ( 1800 8100 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 4320 ) ( 10800 4320 )
      NEW M9 1600 + SHAPE STRIPE ( 7200 0 ) ( 7200 8100 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( q_reg CLK ) + USE CLOCK
      + ROUTED M5 ( 5412 42 ) ( * 3600 ) VIA45_1_2_58_58
      NEW M4 ( 5412 3600 ) ( 4536 * ) VIA34_1_2_58_52
      NEW M3 ( 4536 3600 ) ( * 3456 ) VIA23_1_3_36_36
      NEW M2 ( 4536 3456 ) ( 4500 * ) ;
    - din[0] ( PIN din[0] ) ( u1 A ) + USE SIGNAL
      + ROUTED M4 ( 42 2172 ) ( 2376 * ) VIA34_1_2_58_52
      NEW M3 ( 2376 2172 ) ( * 3456 ) ;
    - din[1] ( PIN din[1] ) + USE SIGNAL ;
    - din[2] ( PIN din[2] ) + USE SIGNAL ;
    - dout ( PIN dout ) ( q_reg QN ) + USE SIGNAL
      + ROUTED M4 ( 10758 2172 ) ( 5076 * ) VIA34_1_2_58_52
      NEW M3 ( 5076 2172 ) ( * 3456 ) ;
    - n1 ( u1 Y ) ( q_reg D ) + USE SIGNAL
      + ROUTED M1 ( 2592 3456 ) ( * 3528 ) VIA12
      NEW M2 ( 2592 3528 ) ( 4644 * ) ;
END NETS
END DESIGN
