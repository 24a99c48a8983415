VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tcd_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 700 BY 100 ;
END tcd_tile

END LIBRARY
