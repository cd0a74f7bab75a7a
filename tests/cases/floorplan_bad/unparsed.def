# ============================================================================
# unparsed.def : small bank layout with a component that does not parse
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 15000 ) ;
COMPONENTS 15 ;
    - s0 mini_sram + FIXED ( 0 9000 ) FN ;
    - s1 mini_sram + FIXED ( 6000 9000 ) N ;
    - s2 mini_sram + FIXED ( 10000 2880 ) FN ;
    - s3 mini_sram + FIXED ( 16000 2880 ) N ;
    - lg0 mini_logic + PLACED ( 324 0 ) N ;
    - lg1 mini_logic + PLACED ( 324 2700 ) N ;
    - lg2 mini_logic + PLACED ( 324 5400 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 11620 0 ) N ;
    - u_sync_meta SDFHx1_ASAP7_75t_R + PLACED ( 13240 0 ) N ;
    - u_sync_last SDFHx1_ASAP7_75t_R + PLACED ( 14860 0 ) N ;
    - bi0 BUFx2_ASAP7_75t_R + PLACED ( 16500 0 ) N ;
    - bo0 BUFx2_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
    - b2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 17500 0 ) N ;
    + PLACED ( 0 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 8100 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10500 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11500 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12500 42 ) N ;
    - rd_a + NET rd_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13000 42 ) N ;
    - rd_b + NET rd_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13500 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -7500 ) ( 60 7500 )
        + FIXED ( 9000 7500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 9000 0 ) ( 9000 15000 ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( s0 clk ) ( s1 clk ) ( s2 clk ) ( s3 clk ) ( f0 CLK ) ( f1 CLK ) ( u_sync_meta CLK ) ( u_sync_last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( u_sync_meta SE ) ( u_sync_last SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( bi0 A ) + USE SIGNAL ;
    - scan_in_0 ( bi0 Y ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( f1 SI ) ( lg0 A ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( bo0 A ) + USE SIGNAL ;
    - scan_out_0 ( bo0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync_meta SI ) + USE SIGNAL ;
    - qm ( u_sync_meta QN ) ( u_sync_last SI ) ( u_sync_last D ) + USE SIGNAL ;
    - ql ( u_sync_last QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - l0 ( lg0 Y ) ( lg1 A ) + USE SIGNAL ;
    - l1 ( lg1 Y ) ( lg2 A ) + USE SIGNAL ;
    - l2 ( lg2 Y ) ( b2 A ) + USE SIGNAL ;
    - rd_a ( b2 Y ) ( PIN rd_a ) + USE SIGNAL ;
    - rd_b ( PIN rd_b ) + USE SIGNAL ;
END NETS
END DESIGN
