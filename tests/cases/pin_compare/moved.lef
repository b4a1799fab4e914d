VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO geneva16_top
  FOREIGN geneva16_top 0 0 ;
  CLASS BLOCK ;
  SIZE 2365.92 BY 1183.14 ;
  PIN adc_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 533.3 0.72 533.5 ;
    END
  END adc_i[0]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 590.0 0.72 590.2 ;
    END
  END clk_core
  PIN dac_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2365.2 538.34 2365.92 538.54 ;
    END
  END dac_i[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  642.1 7.56 644.3 1175.58 ;
        RECT  715.06 7.56 717.26 1175.58 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  678.58 7.56 680.78 1175.58 ;
        RECT  751.54 7.56 753.74 1175.58 ;
    END
  END VSS
END geneva16_top

END LIBRARY
