# A floorplan whose one capture macro fills 55% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1026 2160 N DO 518 BY 168 STEP 54 270 ;
COMPONENTS 6 ;
    - u_capture.u_obs_memory\[0\].u_macro fakeram_256x64 + FIXED ( 1026 2160 ) N ;
    - u_array.product\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20034 2160 ) N ;
    - u_array.product\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 20034 2430 ) FS ;
    - u_array._001_ FAx1_ASAP7_75t_R + PLACED ( 20034 2700 ) N ;
    - u_array._002_ FAx1_ASAP7_75t_L + PLACED ( 20034 2970 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 28026 2160 ) N ;
END COMPONENTS
END DESIGN
