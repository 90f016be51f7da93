VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ginan_vs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 159840 ) ( 192024 159840 ) ( 192024 79920 ) ( 320004 79920 ) ( 320004 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 200016 100440 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 1080 ) FS ;
    - u_sequencer.u_bank_0.u_macro fakeregfile_128x64 + FIXED ( 250000 100000 ) E ;
    - lane_gen[0].u_lane.u_const.u_macro fakeram_256x128 + FIXED ( 150000 1104 ) N ;
END COMPONENTS
PINS 2 ;
    - attr_valid + NET attr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 319992 40000 ) N ;
    - exp_valid + NET exp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 250000 79920 ) N ;
END PINS
NETS 2 ;
    - attr_valid ( PIN attr_valid ) ( u_flop D ) ;
    - exp_valid ( PIN exp_valid ) ( u_flop QN ) ;
END NETS
END DESIGN
