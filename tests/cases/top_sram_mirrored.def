VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760000 400000 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 384300 FS DO 1500 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_tile0 tcd_tile + PLACED ( 20160 20000 ) N + HALO 10000 10000 10000 10000 ;
- u_ram0 RM_IHPSG13_1P_256x48_c2_bm_bist + PLACED ( 30240 199650 ) FS + HALO 10000 10000 10000 10000 ;
END COMPONENTS
NETS 2 ;
- clock ( u_ram0 A_CLK ) ;
- data ( u_ram0 A_DIN[0] ) ;
END NETS
END DESIGN
