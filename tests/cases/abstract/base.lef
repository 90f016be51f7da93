VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 2.0 0.069 2.032 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.931 5.0 20.0 5.032 ;
    END
  END y
  OBS
    LAYER M1 ;
      RECT  0.0 0.0 20.0 10.0 ;
  END
END small_block
END LIBRARY
