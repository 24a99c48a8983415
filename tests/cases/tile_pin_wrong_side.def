VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 578880 616140 ) ;
PINS 2 ;
    - adc_in[0] + NET adc_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 578380 14280 ) N ;
    - adc_out[0] + NET adc_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 578380 14280 ) N ;
END PINS
NETS 2 ;
    - adc_in[0] ( PIN adc_in[0] ) + USE SIGNAL ;
    - adc_out[0] ( PIN adc_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
