VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tcd_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200 BY 100 ;
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 60.48 0.4 60.98 ;
    END
  END apb_psel
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 50.4 0.4 50.9 ;
    END
  END apb_clk
  PIN sym_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 8.4 0.4 8.9 ;
    END
  END sym_rst_n
  PIN adc_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 18.48 0.4 18.98 ;
    END
  END adc_in[0]
  PIN adc_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 27.72 0.4 28.22 ;
    END
  END adc_in[1]
  PIN adc_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  199.6 18.48 200 18.98 ;
    END
  END adc_out[0]
  PIN adc_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  199.6 27.72 200 28.22 ;
    END
  END adc_out[1]
  PIN sym_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  100.32 99.6 100.72 100 ;
    END
  END sym_clk
END tcd_top

END LIBRARY
