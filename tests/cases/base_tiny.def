# ----------------------------------------------------------------------------
# base_tiny.def
# Seven placed instances for the base-layer digest
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 40500 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - PHY_EDGE_ROW_1_Left_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - u_reg\[0\].q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 2160 ) N ;
    - _042_ NAND2xp5_ASAP7_75t_R + PLACED ( 3348 2430 ) FS ;
    - FILLER_0_22 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3348 2160 ) N ;
    - u_ram.u_macro fakeregfile_128x64 + FIXED ( 10800 4320 ) N + HALO 1080 1080 1080 1080 ;
    - spare_0 NAND2xp5_ASAP7_75t_L
      + SOURCE USER + COVER ( 3564 2430 ) FS ;
END COMPONENTS
END DESIGN
