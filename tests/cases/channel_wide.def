VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 288576 262440 ) ;
COMPONENTS 5 ;
    - u_lane0 bcr_lane + FIXED ( 12096 4050 ) N ;
    - u_lane1 bcr_lane + FIXED ( 70416 4050 ) N ;
    - u_lane2 bcr_lane + FIXED ( 140832 4050 ) N ;
    - u_lane3 bcr_lane + FIXED ( 199152 4050 ) N ;
    - u_fec_out.fec_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 140400 238140 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M7 ( -272 0 ) ( 272 544 )
      + PLACED ( 287304 262440 ) S ;
END PINS
END DESIGN
