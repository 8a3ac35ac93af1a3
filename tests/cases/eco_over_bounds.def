# ECO of eco_start.def that moves a pin, changes 20% of the cells and leaves a banned cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 11 ;
    - u_capture.u_obs_memory\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2052 2160 ) MY ;
    - u_array._0_ INVx2_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_array._1_ NAND2xp5_ASAP7_75t_R + PLACED ( 20500 2160 ) N ;
    - u_array._2_ INVx1_ASAP7_75t_R + PLACED ( 21000 2160 ) N ;
    - u_array._3_ INVx1_ASAP7_75t_R + PLACED ( 21500 2160 ) N ;
    - u_array._4_ INVx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - u_array._5_ INVx1_ASAP7_75t_R + PLACED ( 22500 2160 ) N ;
    - u_array._6_ INVx1_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - u_array._7_ INVx1_ASAP7_75t_R + PLACED ( 23500 2160 ) N ;
    - u_array._8_ INVx1_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
    - u_array._9_ INVx1_ASAP7_75t_R + PLACED ( 24500 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 49958 ) S ;
    - tx_in_valid + NET tx_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 26000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2052 2160 ) ( 37948 2160 ) ;
END SPECIALNETS
END DESIGN
