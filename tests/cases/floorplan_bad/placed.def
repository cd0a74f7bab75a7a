# ============================================================================
# placed.def : small layout with nine faults for the floorplan check
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52000 32000 ) ;
COMPONENTS 25 ;
    - u_bank_0 mini_bank + FIXED ( 6000 17000 ) N ;
    - u_bank_1 mini_bank + FIXED ( 28000 17000 ) N ;
    - u_bank_2 mini_bank + FIXED ( 6000 0 ) FS ;
    - u_bank_3 mini_bank + FIXED ( 28000 0 ) N ;
    - u_sram_0 mini_sram + FIXED ( 0 26000 ) FN ;
    - u_sram_1 mini_sram + FIXED ( 0 0 ) N ;
    - lg0 mini_logic + PLACED ( 500 6480 ) N ;
    - lg1 mini_logic + PLACED ( 324 9180 ) N ;
    - lg2 mini_logic + PLACED ( 324 11880 ) N ;
    - lg3 mini_logic + PLACED ( 324 14580 ) N ;
    - lg4 mini_logic + PLACED ( 324 17280 ) N ;
    - lg5 mini_logic + PLACED ( 324 19980 ) N ;
    - lg6 mini_logic + PLACED ( 324 22680 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 48600 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 48600 3780 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 10000 5130 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 48600 9180 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 48600 11880 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 48600 14580 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 48600 17280 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 48600 19980 ) N ;
    - icg ICGx1_ASAP7_75t_R + PLACED ( 48600 24840 ) N ;
    - b0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 48600 27540 ) N ;
    - b1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 49950 27540 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 5400 6480 ) N ;
END COMPONENTS
PINS 20 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 10000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 11000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 12000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 13000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 13500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 14000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 14500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 15000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 15500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 16000 ) N ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 9000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 52000 13000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 52000 13500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 52000 14000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 52000 14500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 52000 15000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 52000 15500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + PLACED ( 52000 16000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -42 -12 ) ( 42 12 )
        + PLACED ( 27000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -16000 ) ( 800 16000 )
        + FIXED ( 20000 16000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 32000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 52000 20000 ) ;
END SPECIALNETS
NETS 34 ;
    - clk ( PIN clk ) ( u_bank_0 clk ) ( u_bank_1 clk ) ( u_bank_2 clk ) ( u_bank_3 clk ) ( u_sram_0 clk ) ( u_sram_1 clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f4 CLK ) ( f5 CLK ) ( icg CLK ) + USE SIGNAL ;
    - gclk ( icg GCLK ) ( f3 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( r0 CLK ) ( r1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( f5 SE ) ( r0 SE ) ( r1 SE ) ( icg SE ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( lg0 A ) + USE SIGNAL ;
    - l0 ( lg0 Y ) ( lg1 A ) + USE SIGNAL
      + ROUTED M8 ( 1000 8000 ) ( 3000 8000 ) ;
    - l1 ( lg1 Y ) ( lg2 A ) + USE SIGNAL ;
    - l2 ( lg2 Y ) ( lg3 A ) + USE SIGNAL ;
    - l3 ( lg3 Y ) ( lg4 A ) + USE SIGNAL ;
    - l4 ( lg4 Y ) ( lg5 A ) + USE SIGNAL ;
    - l5 ( lg5 Y ) ( lg6 A ) + USE SIGNAL ;
    - l6 ( lg6 Y ) ( f0 D ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( f1 SI ) ( f1 D ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
    - q2 ( f2 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( f3 SI ) + USE SIGNAL ;
    - q3 ( f3 QN ) ( b0 A ) + USE SIGNAL ;
    - q3b ( b0 Y ) ( f4 SI ) + USE SIGNAL ;
    - q4 ( f4 QN ) ( f5 SI ) + USE SIGNAL ;
    - q5 ( f5 QN ) ( PIN out_a ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( r0 SI ) + USE SIGNAL ;
    - qr0 ( r0 QN ) ( r1 SI ) + USE SIGNAL ;
    - qr1 ( r1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank_0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_bank_0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( b1 A ) + USE SIGNAL ;
    - scan_in_b1 ( b1 Y ) ( u_bank_1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_bank_1 scan_out[0] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_bank_2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_bank_2 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_bank_3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[3] ( u_bank_3 scan_out[0] ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
