# ============================================================================
# slice_banks.def : slice case with one bank missing
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_slice ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 23000 13000 ) ;

ROW ROW_0 tiny_site 0 0 N DO 46 BY 1 STEP 500 0 ;
ROW ROW_1 tiny_site 0 1000 FS DO 46 BY 1 STEP 500 0 ;
ROW ROW_2 tiny_site 0 2000 N DO 46 BY 1 STEP 500 0 ;
ROW ROW_3 tiny_site 0 3000 FS DO 46 BY 1 STEP 500 0 ;
ROW ROW_4 tiny_site 0 4000 N DO 46 BY 1 STEP 500 0 ;
ROW ROW_5 tiny_site 0 5000 FS DO 46 BY 1 STEP 500 0 ;
ROW ROW_6 tiny_site 0 6000 N DO 46 BY 1 STEP 500 0 ;
ROW ROW_7 tiny_site 0 7000 FS DO 46 BY 1 STEP 500 0 ;
ROW ROW_8 tiny_site 0 8000 N DO 46 BY 1 STEP 500 0 ;
ROW ROW_9 tiny_site 0 9000 FS DO 46 BY 1 STEP 500 0 ;
ROW ROW_10 tiny_site 0 10000 N DO 46 BY 1 STEP 500 0 ;
ROW ROW_11 tiny_site 0 11000 FS DO 46 BY 1 STEP 500 0 ;
ROW ROW_12 tiny_site 0 12000 N DO 46 BY 1 STEP 500 0 ;

COMPONENTS 33 ;
    - u_bank_0 bank_tiny + SOURCE NETLIST + FIXED ( 4000 7000 ) N ;
    - u_bank_1 bank_tiny + SOURCE NETLIST + FIXED ( 13000 7000 ) N ;
    - u_bank_2 bank_tiny + SOURCE NETLIST + FIXED ( 4000 0 ) FS ;
    - u_tag/ram0 ram_tiny + SOURCE NETLIST + FIXED ( 0 0 ) N ;
    - TAP_WEST_5 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 5000 ) FS ;
    - TAP_WEST_6 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 6000 ) N ;
    - TAP_WEST_7 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 7000 ) FS ;
    - TAP_WEST_8 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 8000 ) N ;
    - TAP_WEST_9 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 9000 ) FS ;
    - TAP_WEST_10 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 10000 ) N ;
    - TAP_WEST_11 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 11000 ) FS ;
    - TAP_WEST_12 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 0 12000 ) N ;
    - TAP_EAST_0 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 0 ) N ;
    - TAP_EAST_1 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 1000 ) FS ;
    - TAP_EAST_2 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 2000 ) N ;
    - TAP_EAST_3 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 3000 ) FS ;
    - TAP_EAST_4 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 4000 ) N ;
    - TAP_EAST_5 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 5000 ) FS ;
    - TAP_EAST_6 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 6000 ) N ;
    - TAP_EAST_7 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 7000 ) FS ;
    - TAP_EAST_8 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 8000 ) N ;
    - TAP_EAST_9 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 9000 ) FS ;
    - TAP_EAST_10 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 10000 ) N ;
    - TAP_EAST_11 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 11000 ) FS ;
    - TAP_EAST_12 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 21000 12000 ) N ;
    - TAP_VERTICAL_6 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 12000 6000 ) N ;
    - TAP_HORIZONTAL_6 TAPCELL_TINY_R + SOURCE DIST + FIXED ( 5000 6000 ) N ;
    - u_egress/q_reg\[0\] SDFx1_TINY_R + PLACED ( 1000 5000 ) N ;
    - u_egress/q_reg\[1\] SDFx1_TINY_R + PLACED ( 1000 6000 ) N ;
    - u_egress/q_reg\[2\] SDFx1_TINY_R + PLACED ( 1000 7000 ) N ;
    - u_egress/q_reg\[3\] SDFx1_TINY_R ;
    - u_egress/q_reg\[4\] SDFx1_TINY_R ;
    - rebuffer1 BUFx2_TINY_SL + SOURCE TIMING + PLACED ( 8000 6000 ) N ;
END COMPONENTS

END DESIGN
