VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210000 140000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 3814 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 N DO 3814 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 2052 137160 N DO 3814 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_capture.u_obs_memory\[0\].u_macro fakeram_256x64 + FIXED ( 2052 2160 ) FN ;
    - u_capture.u_obs_memory\[1\].u_macro fakeram_256x64 + FIXED ( 25772 2160 ) N ;
    - u_capture.u_obs_memory\[2\].u_macro fakeram_256x64 + FIXED ( 44492 2160 ) FN ;
    - u_capture.u_obs_memory\[3\].u_macro fakeram_256x64 + FIXED ( 68212 2160 ) N ;
    - u_capture.u_tx_memory\[0\].u_macro fakeram_256x64 + FIXED ( 125120 2160 ) FN ;
    - u_capture.u_tx_memory\[1\].u_macro fakeram_256x64 + FIXED ( 148840 2160 ) N ;
    - u_capture.u_tx_memory\[2\].u_macro fakeram_256x64 + FIXED ( 167560 2160 ) FN ;
    - u_capture.u_tx_memory\[3\].u_macro fakeram_256x64 + FIXED ( 191280 2160 ) N ;
    - u_store.u_memory\[0\].u_macro fakeram7_64x256 + FIXED ( 59750 90624 ) FN ;
    - u_store.u_memory\[1\].u_macro fakeram7_64x256 + FIXED ( 117000 104160 ) W ;
    - u_core_reset_sync.stage\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 120000 ) N ;
    - u_axi_reset_sync.stage\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 120000 ) N ;
    - u_regs.enable SDFHx1_ASAP7_75t_R + PLACED ( 190008 120000 ) N ;
    - u_axi.ready SDFHx1_ASAP7_75t_R + PLACED ( 20034 120000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 70 ) + FIXED ( 105012 139930 ) S ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 70 ) + FIXED ( 30012 139930 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 70 ) + FIXED ( 106020 139930 ) S ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 70 ) + FIXED ( 31020 139930 ) S ;
    - tx_in_valid + NET tx_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 70 12 ) + FIXED ( 0 70020 ) E ;
    - tx_out_valid + NET tx_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 70 12 ) + FIXED ( 210000 70020 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -800 -68000 ) ( 800 68000 ) + FIXED ( 100000 70000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M9 ( -800 -68000 ) ( 800 68000 ) + FIXED ( 110000 70000 ) N ;
END PINS
REGIONS 1 ;
    - array ( 40000 46000 ) ( 170000 90000 ) ;
END REGIONS
NETS 4 ;
    - clk ( PIN clk ) ( u_core_reset_sync.stage\[0\] CLK ) ( u_regs.enable CLK ) + USE SIGNAL ;
    - axi_clk ( PIN axi_clk ) ( u_axi_reset_sync.stage\[0\] CLK ) ( u_axi.ready CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core_reset_sync.stage\[0\] D ) + USE SIGNAL ;
    - axi_rst_n ( PIN axi_rst_n ) ( u_axi_reset_sync.stage\[0\] D ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - array + REGION array ;
END GROUPS
END DESIGN
