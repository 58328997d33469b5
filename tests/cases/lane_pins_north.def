# Lane partition with its lane port on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bcr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62208 221400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1112 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 21600 1080 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 38 ) + PLACED ( 31113 221362 ) N ;
    - lane_word[0] + NET lane_word[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 38 ) + PLACED ( 10017 221362 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 38 ) + PLACED ( 2025 221362 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 38 ) + PLACED ( 2097 221362 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) ;
    - lane_word[0] ( PIN lane_word[0] ) ( flop_a D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) ( flop_b D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) ;
END NETS
END DESIGN
