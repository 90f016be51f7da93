VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 9 ;
    - clock_buffer BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 1620 ) FS ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - data_gate NAND2x1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 8640 2430 ) N ;
    - patch_gate INVx1_ASAP7_75t_R + PLACED ( 7560 2430 ) N ;
    - spare_0_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 9720 2430 ) N ;
    - fill_one FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1350 ) N ;
    - fill_two DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 4320 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clock_leaf ( clock_buffer Y ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 4320 1700 ) ( 6480 * ) ;
    - first_q ( first_flop QN ) ( data_gate A ) + USE SIGNAL
      + ROUTED M2 ( 2200 1400 ) ( 4300 * ) ;
    - gate_out ( data_gate Y ) ( second_flop D ) ( first_flop D ) + USE SIGNAL
      + ROUTED M6 ( 2200 2000 ) ( 6400 * ) ;
    - spare_0_low ( spare_0_tie_lo L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) + USE SIGNAL
      + ROUTED M2 ( 8700 2500 ) ( 9700 * ) ;
END NETS
END DESIGN
