# Tile-sized stand-in at the floorplan stage: scan flops and logic over 54% of the core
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
- stage_0 sg13g2_sdfrbpq_1 ;
- stage_1 sg13g2_sdfrbpq_1 ;
- stage_2 sg13g2_sdfrbpq_1 ;
- select_0 sg13g2_mux2_1 ;
- select_1 sg13g2_mux2_1 ;
- parity sg13g2_xor2_1 ;
END COMPONENTS

END DESIGN
