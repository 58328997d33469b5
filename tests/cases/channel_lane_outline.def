VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bcr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50112 178200 ) ;
COMPONENTS 1 ;
    - u_track.trk_jump\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 25056 176580 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -60 0 ) ( 60 240 )
      + PLACED ( 25056 177960 ) S ;
END PINS
END DESIGN
