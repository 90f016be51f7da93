VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN figures_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 5400 ) ( 6480 5400 ) ( 6480 2700 ) ( 10800 2700 ) ( 10800 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_west TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - tap_east TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9450 1080 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
    - u_input_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1296 1350 ) N ;
    - u_output_buffer BUFx2_ASAP7_75t_SL + PLACED ( 4320 1350 ) N ;
    - u_inverter INVx1_ASAP7_75t_SL + PLACED ( 1296 1620 ) FS ;
    - u_logic NAND2xp5_ASAP7_75t_R + PLACED ( 1296 1890 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input_buffer A ) + USE SIGNAL ;
    - scan_in_buffered ( u_input_buffer Y ) ( u_flop SI ) + USE SIGNAL ;
    - chain_end ( u_flop QN ) ( u_output_buffer A ) ( u_logic A ) + USE SIGNAL ;
    - scan_out[0] ( u_output_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
