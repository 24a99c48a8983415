# Tile-sized stand-in: six of its nine cells are delay cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49920 20160 ) ;
ROW ROW_0 CoreSite 5280 4410 N DO 82 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 8190 FS DO 82 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5280 11970 N DO 82 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
- stage_0 sg13g2_dfrbpq_1 + PLACED ( 5280 4410 ) N ;
- stage_1 sg13g2_dfrbpq_1 + PLACED ( 18240 4410 ) N ;
- stage_2 sg13g2_dfrbpq_1 + PLACED ( 5280 8190 ) FS ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 31200 4410 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 35520 4410 ) N ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 18240 8190 ) FS ;
- hold4 sg13g2_dlygate4sd3_1 + PLACED ( 22560 8190 ) FS ;
- input_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 5280 11970 ) N ;
- input_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 9600 11970 ) N ;
- filler_0 sg13g2_fill_8 + PLACED ( 13920 11970 ) N ;
END COMPONENTS

END DESIGN
