VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_cut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 1296 1080 ) FS ;
    - u_first DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_second DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - u_ring DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - clk_cut ( u_clock_buffer A ) + USE CLOCK ;
    - clk_buffered ( u_clock_buffer Y ) ( u_first CLK ) ( u_second CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_ring CLK ) + USE CLOCK ;
    - first_out ( u_first QN ) ( u_second D ) + USE SIGNAL ;
    - second_out ( u_second QN ) ( u_first D ) + USE SIGNAL ;
    - ring_out ( u_ring QN ) ( u_ring D ) + USE SIGNAL ;
END NETS
END DESIGN
