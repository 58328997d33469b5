VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bcr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 60000 ) ;
COMPONENTS 32 ;
    - u_lane_rx.write_gray\[0\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_lane_deskew.u_write_sync.stage1\[0\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 13000 10000 ) N ;
    - u_lane_rx.write_gray\[1\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 12000 12700 ) N ;
    - u_lane_deskew.u_write_sync.stage1\[1\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 15000 12700 ) N ;
    - u_lane_rx.write_gray\[2\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 14000 15400 ) N ;
    - u_lane_deskew.u_write_sync.stage1\[2\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 17000 15400 ) N ;
    - u_lane_rx.write_gray\[3\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 16000 18100 ) N ;
    - u_lane_deskew.u_write_sync.stage1\[3\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 540000 18100 ) N ;
    - u_lane_rx.write_gray\[4\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 18000 20800 ) N ;
    - u_lane_deskew.u_write_sync.stage1\[4\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 21000 20800 ) N ;
    - u_lane_rx.write_gray\[5\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 20000 23500 ) N ;
    - u_lane_deskew.u_write_sync.stage1\[5\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 23000 23500 ) N ;
    - u_lane_deskew.read_gray\[0\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 10000 26200 ) N ;
    - u_lane_rx.u_read_sync.stage1\[0\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 13000 26200 ) N ;
    - u_lane_deskew.read_gray\[1\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 12000 28900 ) N ;
    - u_lane_rx.u_read_sync.stage1\[1\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 15000 28900 ) N ;
    - u_lane_deskew.read_gray\[2\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 14000 31600 ) N ;
    - u_lane_rx.u_read_sync.stage1\[2\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 17000 31600 ) N ;
    - u_lane_deskew.read_gray\[3\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 16000 34300 ) N ;
    - u_lane_rx.u_read_sync.stage1\[3\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 19000 34300 ) N ;
    - u_lane_deskew.read_gray\[4\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 18000 37000 ) N ;
    - u_lane_rx.u_read_sync.stage1\[4\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 21000 37000 ) N ;
    - u_lane_deskew.read_gray\[5\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 20000 39700 ) N ;
    - u_lane_rx.u_read_sync.stage1\[5\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 23000 39700 ) N ;
    - u_lane_rx.overflow_gray\[0\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 10000 42400 ) N ;
    - u_lane_deskew.u_overflow_sync.stage1\[0\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 13000 42400 ) N ;
    - u_lane_rx.overflow_gray\[1\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 12000 45100 ) N ;
    - u_lane_deskew.u_overflow_sync.stage1\[1\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 15000 45100 ) N ;
    - u_lane_rx.overflow_gray\[2\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 14000 47800 ) N ;
    - u_lane_deskew.u_overflow_sync.stage1\[2\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 17000 47800 ) N ;
    - u_lane_rx.overflow_gray\[3\]$_DFFE_PP_ SDFHx4_ASAP7_75t_R + PLACED ( 16000 50500 ) N ;
    - u_lane_deskew.u_overflow_sync.stage1\[3\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 19000 50500 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -18 0 ) ( 18 72 )
      + PLACED ( 4000 0 ) N ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -18 0 ) ( 18 72 )
      + PLACED ( 8000 0 ) N ;
END PINS
NETS 18 ;
    - core_clk ( PIN core_clk ) ( u_lane_deskew.u_write_sync.stage1\[0\]$_DFF_PP0_ CLK ) ( u_lane_deskew.u_write_sync.stage1\[1\]$_DFF_PP0_ CLK ) ( u_lane_deskew.u_write_sync.stage1\[2\]$_DFF_PP0_ CLK ) ( u_lane_deskew.u_write_sync.stage1\[3\]$_DFF_PP0_ CLK ) ( u_lane_deskew.u_write_sync.stage1\[4\]$_DFF_PP0_ CLK ) ( u_lane_deskew.u_write_sync.stage1\[5\]$_DFF_PP0_ CLK ) ( u_lane_deskew.read_gray\[0\]$_DFFE_PP_ CLK ) ( u_lane_deskew.read_gray\[1\]$_DFFE_PP_ CLK ) ( u_lane_deskew.read_gray\[2\]$_DFFE_PP_ CLK ) ( u_lane_deskew.read_gray\[3\]$_DFFE_PP_ CLK ) ( u_lane_deskew.read_gray\[4\]$_DFFE_PP_ CLK ) ( u_lane_deskew.read_gray\[5\]$_DFFE_PP_ CLK ) ( u_lane_deskew.u_overflow_sync.stage1\[0\]$_DFF_PP0_ CLK ) ( u_lane_deskew.u_overflow_sync.stage1\[1\]$_DFF_PP0_ CLK ) ( u_lane_deskew.u_overflow_sync.stage1\[2\]$_DFF_PP0_ CLK ) ( u_lane_deskew.u_overflow_sync.stage1\[3\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - lane_clk ( PIN lane_clk ) ( u_lane_rx.write_gray\[0\]$_DFFE_PP_ CLK ) ( u_lane_rx.write_gray\[1\]$_DFFE_PP_ CLK ) ( u_lane_rx.write_gray\[2\]$_DFFE_PP_ CLK ) ( u_lane_rx.write_gray\[3\]$_DFFE_PP_ CLK ) ( u_lane_rx.write_gray\[4\]$_DFFE_PP_ CLK ) ( u_lane_rx.write_gray\[5\]$_DFFE_PP_ CLK ) ( u_lane_rx.u_read_sync.stage1\[0\]$_DFF_PP0_ CLK ) ( u_lane_rx.u_read_sync.stage1\[1\]$_DFF_PP0_ CLK ) ( u_lane_rx.u_read_sync.stage1\[2\]$_DFF_PP0_ CLK ) ( u_lane_rx.u_read_sync.stage1\[3\]$_DFF_PP0_ CLK ) ( u_lane_rx.u_read_sync.stage1\[4\]$_DFF_PP0_ CLK ) ( u_lane_rx.u_read_sync.stage1\[5\]$_DFF_PP0_ CLK ) ( u_lane_rx.overflow_gray\[0\]$_DFFE_PP_ CLK ) ( u_lane_rx.overflow_gray\[1\]$_DFFE_PP_ CLK ) ( u_lane_rx.overflow_gray\[2\]$_DFFE_PP_ CLK ) ( u_lane_rx.overflow_gray\[3\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - gray_0 ( u_lane_rx.write_gray\[0\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_write_sync.stage1\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_1 ( u_lane_rx.write_gray\[1\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_write_sync.stage1\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_2 ( u_lane_rx.write_gray\[2\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_write_sync.stage1\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_3 ( u_lane_rx.write_gray\[3\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_write_sync.stage1\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_4 ( u_lane_rx.write_gray\[4\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_write_sync.stage1\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_5 ( u_lane_rx.write_gray\[5\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_write_sync.stage1\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_6 ( u_lane_deskew.read_gray\[0\]$_DFFE_PP_ QN ) ( u_lane_rx.u_read_sync.stage1\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_7 ( u_lane_deskew.read_gray\[1\]$_DFFE_PP_ QN ) ( u_lane_rx.u_read_sync.stage1\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_8 ( u_lane_deskew.read_gray\[2\]$_DFFE_PP_ QN ) ( u_lane_rx.u_read_sync.stage1\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_9 ( u_lane_deskew.read_gray\[3\]$_DFFE_PP_ QN ) ( u_lane_rx.u_read_sync.stage1\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_10 ( u_lane_deskew.read_gray\[4\]$_DFFE_PP_ QN ) ( u_lane_rx.u_read_sync.stage1\[4\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_11 ( u_lane_deskew.read_gray\[5\]$_DFFE_PP_ QN ) ( u_lane_rx.u_read_sync.stage1\[5\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_12 ( u_lane_rx.overflow_gray\[0\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_overflow_sync.stage1\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_13 ( u_lane_rx.overflow_gray\[1\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_overflow_sync.stage1\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_14 ( u_lane_rx.overflow_gray\[2\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_overflow_sync.stage1\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - gray_15 ( u_lane_rx.overflow_gray\[3\]$_DFFE_PP_ QN ) ( u_lane_deskew.u_overflow_sync.stage1\[3\]$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
