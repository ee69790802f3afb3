# Clamp check test, written by clamp_variants.py: the clamp of out_a 15 um further west, otherwise as clamp_good.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN suni_ibc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 5 ;
    - u_window0 ibc_window + FIXED ( 20000 20000 ) N ;
    - u_clamp0.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 2380 36865 ) N ;
    - u_clamp0.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 27338 42323 ) N ;
    - u_clamp0.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 52296 23865 ) N ;
    - u_drive0 BUFx2_ASAP7_75t_R + PLACED ( 20000 18000 ) N ;
END COMPONENTS
PINS 4 ;
    - iso_en + NET iso_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
    - u_window0_out_a_q + NET u_window0_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window0_out_b_q + NET u_window0_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window0_out_c_q + NET u_window0_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 80000 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 80000 0 ) ;
END SPECIALNETS
NETS 8 ;
    - u_clamp0.out_a_in ( u_window0 out_a ) ( u_clamp0.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window0_out_a_q ( u_clamp0.out_a_iso\[0\] Y ) ( PIN u_window0_out_a_q ) + USE SIGNAL ;
    - u_clamp0.out_b_in ( u_window0 out_b ) ( u_clamp0.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window0_out_b_q ( u_clamp0.out_b_iso\[0\] Y ) ( PIN u_window0_out_b_q ) + USE SIGNAL ;
    - u_clamp0.out_c_in ( u_window0 out_c ) ( u_clamp0.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window0_out_c_q ( u_clamp0.out_c_iso\[0\] Y ) ( PIN u_window0_out_c_q ) + USE SIGNAL ;
    - u_window0_in_a ( u_drive0 Y ) ( u_window0 in_a ) + USE SIGNAL ;
    - iso_en ( PIN iso_en )
      ( u_clamp0.out_a_iso\[0\] B ) ( u_clamp0.out_b_iso\[0\] B ) ( u_clamp0.out_c_iso\[0\] B ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 3000 * )
      NEW M3 ( 3000 5000 ) ( * 9000 )
      NEW M2 ( 3000 5000 ) VIA23 ;
END NETS
END DESIGN
