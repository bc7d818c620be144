# Rows filled over the utilisation ceiling
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilisation_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44000 35120 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 50 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - reg_0 sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - reg_1 sg13g2_sdfrbpq_1 + PLACED ( 10000 13780 ) FS ;
    - reg_2 sg13g2_sdfrbpq_1 + PLACED ( 10000 17560 ) N ;
    - reg_3 sg13g2_sdfrbpq_1 + PLACED ( 10000 21340 ) FS ;
    - reg_4 sg13g2_dfrbpq_1 + PLACED ( 26800 10000 ) N ;
    - fill_0 sg13g2_fill_8 + PLACED ( 26800 13780 ) FS ;
END COMPONENTS
END DESIGN
