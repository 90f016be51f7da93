VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ginan_vs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 159840 ) ( 192024 159840 ) ( 192024 79920 ) ( 320004 79920 ) ( 320004 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - attr_valid + NET attr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 40000 ) N ;
    - exp_valid + NET exp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 159828 ) N ;
    - exp_ready + NET exp_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 319992 40000 ) N ;
END PINS
NETS 3 ;
    - attr_valid ( PIN attr_valid ) ( u_flop D ) ;
    - exp_valid ( PIN exp_valid ) ( u_flop QN ) ;
    - exp_ready ( PIN exp_ready ) ( u_flop CLK ) ;
END NETS
END DESIGN
