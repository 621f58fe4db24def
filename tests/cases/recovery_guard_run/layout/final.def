VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 305856 236250 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 2532 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 2532 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 2160 2970 FS DO 2532 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 2160 3240 N DO 2532 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 2160 3510 FS DO 2532 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 2160 3780 N DO 2532 BY 1 STEP 54 0 ;
END DESIGN
