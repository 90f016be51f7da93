VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 8 ;
    - tap_west TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - clock_buffer BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 1620 ) FS ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - second_flop SDFHx1_ASAP7_75t_SL + PLACED ( 6480 1350 ) N ;
    - data_gate NAND2x1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
    - fill_one FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1350 ) N ;
    - fill_two DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 4320 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -48 -16 ) ( 48 16 )
        + PLACED ( 10800 1500 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clock_leaf ( clock_buffer Y ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 4320 1700 ) ( 6480 * ) ;
    - first_q ( first_flop QN ) ( data_gate A ) + USE SIGNAL ;
    - gate_out ( data_gate Y ) ( second_flop D ) ( first_flop D ) + USE SIGNAL ;
    - data_out ( second_flop QN ) ( output_buffer A ) ( data_gate B ) + USE SIGNAL ;
END NETS
END DESIGN
