# Two flops on one clock, the second behind a chain of twelve buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - flop_near DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - flop_far DFFHQNx1_ASAP7_75t_R + PLACED ( 16038 1080 ) N ;
    - clock_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 3996 1350 ) FS ;
    - clock_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 4968 1350 ) FS ;
    - clock_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
    - clock_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 6912 1350 ) FS ;
    - clock_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 7884 1350 ) FS ;
    - clock_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 8856 1350 ) FS ;
    - clock_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 9828 1350 ) FS ;
    - clock_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - clock_buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 11772 1350 ) FS ;
    - clock_buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 12744 1350 ) FS ;
    - clock_buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 13716 1350 ) FS ;
    - clock_buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 14688 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 70 12 ) + FIXED ( 0 2500 ) E ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 70 12 ) + FIXED ( 0 1500 ) E ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( flop_near CLK ) ( clock_buffer_0 A ) + USE CLOCK ;
    - clock_1 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) + USE CLOCK ;
    - clock_2 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) + USE CLOCK ;
    - clock_3 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) + USE CLOCK ;
    - clock_4 ( clock_buffer_3 Y ) ( clock_buffer_4 A ) + USE CLOCK ;
    - clock_5 ( clock_buffer_4 Y ) ( clock_buffer_5 A ) + USE CLOCK ;
    - clock_6 ( clock_buffer_5 Y ) ( clock_buffer_6 A ) + USE CLOCK ;
    - clock_7 ( clock_buffer_6 Y ) ( clock_buffer_7 A ) + USE CLOCK ;
    - clock_8 ( clock_buffer_7 Y ) ( clock_buffer_8 A ) + USE CLOCK ;
    - clock_9 ( clock_buffer_8 Y ) ( clock_buffer_9 A ) + USE CLOCK ;
    - clock_10 ( clock_buffer_9 Y ) ( clock_buffer_10 A ) + USE CLOCK ;
    - clock_11 ( clock_buffer_10 Y ) ( clock_buffer_11 A ) + USE CLOCK ;
    - clock_12 ( clock_buffer_11 Y ) ( flop_far CLK ) + USE CLOCK ;
    - d ( PIN d ) ( flop_near D ) ( flop_far D ) ;
END NETS
END DESIGN
