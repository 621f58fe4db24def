VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 200000 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2160 N DO 5846 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2430 FS DO 5846 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - spare_g001_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 139698 14850 ) FS ;
    - spare_g001_buf2_1 BUFx2_ASAP7_75t_L + FIXED ( 139860 14850 ) FS ;
    - spare_g001_nand2_1 NAND2xp5_ASAP7_75t_L + FIXED ( 140130 14850 ) FS ;
    - spare_g002_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 179226 14850 ) FS ;
    - spare_g002_dff_1 SDFHx1_ASAP7_75t_L + FIXED ( 179388 14850 ) FS ;
    - spare_g003_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 134730 189810 ) FS ;
    - spare_g003_buf4_1 BUFx4_ASAP7_75t_L + FIXED ( 134892 189810 ) FS ;
    - spare_g004_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 164592 189810 ) FS ;
    - spare_g004_aoi21_1 AOI21x1_ASAP7_75t_L + FIXED ( 164754 189810 ) FS ;
    - spare_g004_buf2_1 BUFx2_ASAP7_75t_L + FIXED ( 165186 189810 ) FS ;
    - spare_g005_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 39798 19980 ) N ;
    - spare_g005_buf2_1 BUFx2_ASAP7_75t_L + FIXED ( 39960 19980 ) N ;
    - spare_g006_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 107676 109890 ) FS ;
    - spare_g006_buf6_1 BUFx6f_ASAP7_75t_L + FIXED ( 107838 109890 ) FS ;
    - spare_g007_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 289764 19980 ) N ;
    - spare_g007_buf2_1 BUFx2_ASAP7_75t_L + FIXED ( 289926 19980 ) N ;
    - u_regs.u_metal_rev.gen_bit\[0\].u_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 124956 7830 ) FS ;
    - u_regs.u_metal_rev.gen_bit\[0\].u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 125118 7830 ) FS ;
    - u_regs.u_metal_rev.gen_bit\[1\].u_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 125280 7830 ) FS ;
    - u_regs.u_metal_rev.gen_bit\[1\].u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 125442 7830 ) FS ;
    - u_regs.u_metal_rev.gen_bit\[2\].u_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 125604 7830 ) FS ;
    - u_regs.u_metal_rev.gen_bit\[2\].u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 125766 7830 ) FS ;
    - u_regs.u_metal_rev.gen_bit\[3\].u_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 125928 7830 ) FS ;
    - u_regs.u_metal_rev.gen_bit\[3\].u_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 126090 7830 ) FS ;
    - u_trk0.u_meta_ram.u_macro fakeram_256x64 + FIXED ( 40000 60480 ) N ;
    - u_regs.state_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 125010 9990 ) FS ;
    - _010001_ NOR2xp33_ASAP7_75t_R + PLACED ( 133002 9990 ) FS ;
    - _010002_ INVx1_ASAP7_75t_R + PLACED ( 148986 9990 ) FS ;
    - _010003_ NAND2xp5_ASAP7_75t_R + PLACED ( 125010 10260 ) N ;
    - _010004_ AO21x1_ASAP7_75t_R + PLACED ( 133002 10260 ) N ;
    - _010005_ BUFx2_ASAP7_75t_R + PLACED ( 148986 10260 ) N ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 139968 12690 ) N ;
END COMPONENTS
END DESIGN
