# ============================================================================
# hold.def : one extra hold buffer takes 12.7% of cell area
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_bank ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 10000 10000 ) ;

ROW ROW_0 tiny_site 0 0 N DO 20 BY 1 STEP 500 0 ;
ROW ROW_1 tiny_site 0 1000 FS DO 20 BY 1 STEP 500 0 ;
ROW ROW_2 tiny_site 0 2000 N DO 20 BY 1 STEP 500 0 ;
ROW ROW_3 tiny_site 0 3000 FS DO 20 BY 1 STEP 500 0 ;
ROW ROW_4 tiny_site 0 4000 N DO 20 BY 1 STEP 500 0 ;
ROW ROW_5 tiny_site 0 5000 FS DO 20 BY 1 STEP 500 0 ;
ROW ROW_6 tiny_site 0 6000 N DO 20 BY 1 STEP 500 0 ;
ROW ROW_7 tiny_site 0 7000 FS DO 20 BY 1 STEP 500 0 ;
ROW ROW_8 tiny_site 0 8000 N DO 20 BY 1 STEP 500 0 ;
ROW ROW_9 tiny_site 0 9000 FS DO 20 BY 1 STEP 500 0 ;

COMPONENTS 44 ;
    - ram0 ram_tiny + SOURCE DIST + FIXED ( 6000 5000 ) N ;
    - TAP_0 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 1000 ) FS ;
    - TAP_2 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 2000 ) N ;
    - TAP_3 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 3000 ) FS ;
    - TAP_4 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 4000 ) N ;
    - TAP_5 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 5000 ) FS ;
    - TAP_6 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 6000 ) N ;
    - TAP_7 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 7000 ) FS ;
    - TAP_8 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 8000 ) N ;
    - TAP_9 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 9000 ) FS ;
    - u_core/state_reg\[0\] SDFx1_TINY_R + PLACED ( 1000 0 ) N ;
    - u_core/state_reg\[1\] SDFx1_TINY_R + PLACED ( 3000 1000 ) N ;
    - u_core/state_reg\[2\] SDFx1_TINY_R + PLACED ( 1000 2000 ) N ;
    - u_core/state_reg\[3\] SDFx1_TINY_R + PLACED ( 3000 3000 ) N ;
    - u_core/state_reg\[4\] SDFx1_TINY_R + PLACED ( 1000 4000 ) N ;
    - u_core/inv_0 INVx1_TINY_R + PLACED ( 500 6000 ) N ;
    - u_core/inv_1 INVx1_TINY_R + PLACED ( 1000 7000 ) N ;
    - u_core/inv_2 INVx1_TINY_R + PLACED ( 1500 8000 ) N ;
    - u_core/inv_3 INVx1_TINY_R + PLACED ( 2000 6000 ) N ;
    - u_core/inv_4 INVx1_TINY_R + PLACED ( 2500 7000 ) N ;
    - u_core/inv_5 INVx1_TINY_R + PLACED ( 3000 8000 ) N ;
    - u_core/inv_6 INVx1_TINY_R ;
    - u_core/inv_7 INVx1_TINY_R ;
    - u_core/inv_8 INVx1_TINY_R ;
    - u_core/inv_9 INVx1_TINY_R ;
    - u_core/inv_10 INVx1_TINY_R ;
    - u_core/fast_0 INVx1_TINY_SL ;
    - u_core/fast_1 INVx1_TINY_SL ;
    - u_core/fast_2 INVx1_TINY_SL ;
    - u_core/fast_3 INVx1_TINY_SL ;
    - u_core/fast_4 INVx1_TINY_SL ;
    - u_core/tie_0 TIELO_TINY_R ;
    - hold1 HB1x1_TINY_R + SOURCE TIMING + PLACED ( 3500 0 ) N ;
    - hold2 HB1x1_TINY_R + SOURCE TIMING + PLACED ( 3500 1000 ) N ;
    - hold3 HB1x1_TINY_R + SOURCE TIMING + PLACED ( 3500 2000 ) N ;
    - hold_pin_0 BUFx2_TINY_SL + SOURCE TIMING + PLACED ( 4500 3000 ) N ;
    - input1 HB1x1_TINY_R + SOURCE TIMING + PLACED ( 5000 0 ) N ;
    - FILLER_0 FILLER_TINY_R + SOURCE DIST + PLACED ( 5500 0 ) N ;
    - FILLER_1 FILLER_TINY_R + SOURCE DIST + PLACED ( 5500 1000 ) N ;
    - FILLER_2 FILLER_TINY_R + SOURCE DIST + PLACED ( 5500 2000 ) N ;
    - FILLER_3 FILLER_TINY_R + SOURCE DIST + PLACED ( 5500 3000 ) N ;
    - DECAP_0 DECAPx1_TINY_SL + SOURCE DIST + PLACED ( 4500 5000 ) N ;
    - DECAP_1 DECAPx1_TINY_SL + SOURCE DIST + PLACED ( 4500 6000 ) N ;
END COMPONENTS

END DESIGN
