# Tile-sized stand-in with registers only
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49920 20160 ) ;
ROW ROW_0 CoreSite 5280 4410 N DO 82 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 8190 FS DO 82 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5280 11970 N DO 82 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- stage_0 sg13g2_dfrbpq_1 + PLACED ( 5280 4410 ) N ;
- stage_1 sg13g2_dfrbpq_1 + PLACED ( 18240 4410 ) N ;
- stage_2 sg13g2_dfrbpq_1 + PLACED ( 5280 8190 ) FS ;
- stage_3 sg13g2_dfrbpq_1 + PLACED ( 18240 8190 ) FS ;
- stage_4 sg13g2_dfrbpq_1 + PLACED ( 5280 11970 ) N ;
- filler_0 sg13g2_fill_8 + PLACED ( 18240 11970 ) N ;
END COMPONENTS

END DESIGN
