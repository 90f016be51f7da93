VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ginan_vs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100440 ) ( 120528 100440 ) ( 120528 50220 ) ( 200880 50220 ) ( 200880 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 99090 FS DO 2170 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - lane_gen[0].u_lane.input_gen[0].u_input.u_macro fakeregfile_128x64 + FIXED ( 20000 1104 ) FN ;
    - lane_gen[0].u_lane.input_gen[1].u_input.u_macro fakeregfile_128x64 + FIXED ( 42000 1104 ) N ;
    - lane_gen[0].u_lane.output_gen[0].u_output.u_macro fakeregfile_128x64 + FIXED ( 52520 1104 ) FN ;
    - lane_gen[0].u_lane.output_gen[1].u_output.u_macro fakeregfile_128x64 + FIXED ( 74500 1104 ) N ;
    - u_west INVx2_ASAP7_75t_R + PLACED ( 36000 20250 ) N ;
    - u_east INVx2_ASAP7_75t_R + PLACED ( 67500 20250 ) N ;
    - spare_0_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 34000 17280 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 34162 17280 ) N ;
    - spare_1_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 34000 70200 ) N ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 34162 70200 ) N ;
    - spare_2_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 100000 20250 ) N ;
    - spare_2_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 100162 20250 ) N ;
    - spare_3_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 160000 20250 ) N ;
    - spare_3_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 160162 20250 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_low ( spare_0_tie_lo L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ;
    - spare_1_low ( spare_1_tie_lo L ) ( spare_1_nand2 A ) ( spare_1_nand2 B ) ;
    - spare_2_low ( spare_2_tie_lo L ) ( spare_2_nand2 A ) ( spare_2_nand2 B ) ;
    - spare_3_low ( spare_3_tie_lo L ) ( spare_3_nand2 A ) ( spare_3_nand2 B ) ;
END NETS
END DESIGN
