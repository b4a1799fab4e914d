VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO geneva_tile
  FOREIGN geneva_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 48 ;
  PIN advance
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 3.9 0.2 4.1 ;
    END
  END advance
  PIN out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.8 3.9 60 4.1 ;
    END
  END out_i[0]
  PIN strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 19.9 0.2 20.1 ;
    END
  END strobe
END geneva_tile

END LIBRARY
