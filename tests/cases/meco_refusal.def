# Start layout of the metal-only ECO's refusal case: two XOR spares beside
# the register, a third 90 um away
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 7 ;
    - u_regs.write$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
    - spare_000_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 12006 10260 ) N ;
    - spare_000_xor2_1 XOR2x2_ASAP7_75t_R + PLACED ( 12600 10260 ) N ;
    - spare_000_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 13194 10260 ) N ;
    - spare_001_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 80028 70200 ) N ;
    - spare_001_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 80622 70200 ) N ;
    - spare_001_inv_0 INVx2_ASAP7_75t_R + PLACED ( 10044 10530 ) FS ;
END COMPONENTS
NETS 4 ;
    - write_n ( u_regs.write$_DFFE_PP_ QN ) ( u_regs.write$_DFFE_PP_ D ) ;
    - spare_000_tielo_0_low ( spare_000_tielo_0 L ) ( spare_000_xor2_0 A ) ( spare_000_xor2_0 B )
      ( spare_000_xor2_1 A ) ( spare_000_xor2_1 B ) ;
    - spare_001_tielo_0_low ( spare_001_tielo_0 L ) ( spare_001_xor2_0 A ) ( spare_001_xor2_0 B )
      ( spare_001_inv_0 A ) ;
    - clk ( u_regs.write$_DFFE_PP_ CLK ) ;
END NETS
END DESIGN
