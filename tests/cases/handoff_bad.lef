VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ginan_vs
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ginan_vs 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 6.0 0.0 6.024 0.2 ;
    END
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 2.0 0.2 2.024 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.8 2.0 20.0 2.024 ;
    END
  END y
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 15.0 9.8 15.024 10.0 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.0 1.0 20.0 2.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0.0 4.0 12.0 5.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.0 0.0 20.0 10.0 ;
  END
END ginan_vs

END LIBRARY
