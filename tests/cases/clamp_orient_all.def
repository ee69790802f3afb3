# Clamp check test, written by clamp_variants.py: eight partitions, one in each orientation, each clamp beside its pin as turned
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN suni_ibc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 130000 ) ;
COMPONENTS 40 ;
    - u_window0 ibc_window + FIXED ( 10000 10000 ) N ;
    - u_clamp0.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 7380 26865 ) N ;
    - u_clamp0.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 17338 32323 ) N ;
    - u_clamp0.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 42296 13865 ) N ;
    - u_drive0 BUFx2_ASAP7_75t_R + PLACED ( 10000 8000 ) N ;
    - u_window1 ibc_window + FIXED ( 55000 10000 ) S ;
    - u_clamp1.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 87296 12865 ) N ;
    - u_clamp1.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 77338 7407 ) N ;
    - u_clamp1.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 52380 25865 ) N ;
    - u_drive1 BUFx2_ASAP7_75t_R + PLACED ( 55000 8000 ) N ;
    - u_window2 ibc_window + FIXED ( 100000 10000 ) E ;
    - u_clamp2.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 116838 42323 ) N ;
    - u_clamp2.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 122296 32365 ) N ;
    - u_clamp2.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 103838 7407 ) N ;
    - u_drive2 BUFx2_ASAP7_75t_R + PLACED ( 100000 8000 ) N ;
    - u_window3 ibc_window + FIXED ( 145000 10000 ) W ;
    - u_clamp3.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 147838 7407 ) N ;
    - u_clamp3.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 142380 17365 ) N ;
    - u_clamp3.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 160838 42323 ) N ;
    - u_drive3 BUFx2_ASAP7_75t_R + PLACED ( 145000 8000 ) N ;
    - u_window4 ibc_window + FIXED ( 10000 70000 ) FN ;
    - u_clamp4.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 42296 86865 ) N ;
    - u_clamp4.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 32338 92323 ) N ;
    - u_clamp4.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 7380 73865 ) N ;
    - u_drive4 BUFx2_ASAP7_75t_R + PLACED ( 10000 68000 ) N ;
    - u_window5 ibc_window + FIXED ( 55000 70000 ) FS ;
    - u_clamp5.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 52380 72865 ) N ;
    - u_clamp5.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 62338 67407 ) N ;
    - u_clamp5.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 87296 85865 ) N ;
    - u_drive5 BUFx2_ASAP7_75t_R + PLACED ( 55000 68000 ) N ;
    - u_window6 ibc_window + FIXED ( 100000 70000 ) FE ;
    - u_clamp6.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 102838 102323 ) N ;
    - u_clamp6.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 97380 92365 ) N ;
    - u_clamp6.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 115838 67407 ) N ;
    - u_drive6 BUFx2_ASAP7_75t_R + PLACED ( 100000 68000 ) N ;
    - u_window7 ibc_window + FIXED ( 145000 70000 ) FW ;
    - u_clamp7.out_a_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 161838 67407 ) N ;
    - u_clamp7.out_b_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 167296 77365 ) N ;
    - u_clamp7.out_c_iso\[0\] AND2x2_ASAP7_75t_R + PLACED ( 148838 102323 ) N ;
    - u_drive7 BUFx2_ASAP7_75t_R + PLACED ( 145000 68000 ) N ;
END COMPONENTS
PINS 25 ;
    - iso_en + NET iso_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
    - u_window0_out_a_q + NET u_window0_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window0_out_b_q + NET u_window0_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window0_out_c_q + NET u_window0_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window1_out_a_q + NET u_window1_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window1_out_b_q + NET u_window1_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window1_out_c_q + NET u_window1_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window2_out_a_q + NET u_window2_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window2_out_b_q + NET u_window2_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window2_out_c_q + NET u_window2_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window3_out_a_q + NET u_window3_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window3_out_b_q + NET u_window3_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window3_out_c_q + NET u_window3_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window4_out_a_q + NET u_window4_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window4_out_b_q + NET u_window4_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window4_out_c_q + NET u_window4_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window5_out_a_q + NET u_window5_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window5_out_b_q + NET u_window5_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window5_out_c_q + NET u_window5_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window6_out_a_q + NET u_window6_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window6_out_b_q + NET u_window6_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window6_out_c_q + NET u_window6_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window7_out_a_q + NET u_window7_out_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window7_out_b_q + NET u_window7_out_b_q + DIRECTION OUTPUT + USE SIGNAL ;
    - u_window7_out_c_q + NET u_window7_out_c_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 80000 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 80000 0 ) ;
END SPECIALNETS
NETS 57 ;
    - u_clamp0.out_a_in ( u_window0 out_a ) ( u_clamp0.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window0_out_a_q ( u_clamp0.out_a_iso\[0\] Y ) ( PIN u_window0_out_a_q ) + USE SIGNAL ;
    - u_clamp0.out_b_in ( u_window0 out_b ) ( u_clamp0.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window0_out_b_q ( u_clamp0.out_b_iso\[0\] Y ) ( PIN u_window0_out_b_q ) + USE SIGNAL ;
    - u_clamp0.out_c_in ( u_window0 out_c ) ( u_clamp0.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window0_out_c_q ( u_clamp0.out_c_iso\[0\] Y ) ( PIN u_window0_out_c_q ) + USE SIGNAL ;
    - u_window0_in_a ( u_drive0 Y ) ( u_window0 in_a ) + USE SIGNAL ;
    - u_clamp1.out_a_in ( u_window1 out_a ) ( u_clamp1.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window1_out_a_q ( u_clamp1.out_a_iso\[0\] Y ) ( PIN u_window1_out_a_q ) + USE SIGNAL ;
    - u_clamp1.out_b_in ( u_window1 out_b ) ( u_clamp1.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window1_out_b_q ( u_clamp1.out_b_iso\[0\] Y ) ( PIN u_window1_out_b_q ) + USE SIGNAL ;
    - u_clamp1.out_c_in ( u_window1 out_c ) ( u_clamp1.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window1_out_c_q ( u_clamp1.out_c_iso\[0\] Y ) ( PIN u_window1_out_c_q ) + USE SIGNAL ;
    - u_window1_in_a ( u_drive1 Y ) ( u_window1 in_a ) + USE SIGNAL ;
    - u_clamp2.out_a_in ( u_window2 out_a ) ( u_clamp2.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window2_out_a_q ( u_clamp2.out_a_iso\[0\] Y ) ( PIN u_window2_out_a_q ) + USE SIGNAL ;
    - u_clamp2.out_b_in ( u_window2 out_b ) ( u_clamp2.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window2_out_b_q ( u_clamp2.out_b_iso\[0\] Y ) ( PIN u_window2_out_b_q ) + USE SIGNAL ;
    - u_clamp2.out_c_in ( u_window2 out_c ) ( u_clamp2.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window2_out_c_q ( u_clamp2.out_c_iso\[0\] Y ) ( PIN u_window2_out_c_q ) + USE SIGNAL ;
    - u_window2_in_a ( u_drive2 Y ) ( u_window2 in_a ) + USE SIGNAL ;
    - u_clamp3.out_a_in ( u_window3 out_a ) ( u_clamp3.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window3_out_a_q ( u_clamp3.out_a_iso\[0\] Y ) ( PIN u_window3_out_a_q ) + USE SIGNAL ;
    - u_clamp3.out_b_in ( u_window3 out_b ) ( u_clamp3.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window3_out_b_q ( u_clamp3.out_b_iso\[0\] Y ) ( PIN u_window3_out_b_q ) + USE SIGNAL ;
    - u_clamp3.out_c_in ( u_window3 out_c ) ( u_clamp3.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window3_out_c_q ( u_clamp3.out_c_iso\[0\] Y ) ( PIN u_window3_out_c_q ) + USE SIGNAL ;
    - u_window3_in_a ( u_drive3 Y ) ( u_window3 in_a ) + USE SIGNAL ;
    - u_clamp4.out_a_in ( u_window4 out_a ) ( u_clamp4.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window4_out_a_q ( u_clamp4.out_a_iso\[0\] Y ) ( PIN u_window4_out_a_q ) + USE SIGNAL ;
    - u_clamp4.out_b_in ( u_window4 out_b ) ( u_clamp4.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window4_out_b_q ( u_clamp4.out_b_iso\[0\] Y ) ( PIN u_window4_out_b_q ) + USE SIGNAL ;
    - u_clamp4.out_c_in ( u_window4 out_c ) ( u_clamp4.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window4_out_c_q ( u_clamp4.out_c_iso\[0\] Y ) ( PIN u_window4_out_c_q ) + USE SIGNAL ;
    - u_window4_in_a ( u_drive4 Y ) ( u_window4 in_a ) + USE SIGNAL ;
    - u_clamp5.out_a_in ( u_window5 out_a ) ( u_clamp5.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window5_out_a_q ( u_clamp5.out_a_iso\[0\] Y ) ( PIN u_window5_out_a_q ) + USE SIGNAL ;
    - u_clamp5.out_b_in ( u_window5 out_b ) ( u_clamp5.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window5_out_b_q ( u_clamp5.out_b_iso\[0\] Y ) ( PIN u_window5_out_b_q ) + USE SIGNAL ;
    - u_clamp5.out_c_in ( u_window5 out_c ) ( u_clamp5.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window5_out_c_q ( u_clamp5.out_c_iso\[0\] Y ) ( PIN u_window5_out_c_q ) + USE SIGNAL ;
    - u_window5_in_a ( u_drive5 Y ) ( u_window5 in_a ) + USE SIGNAL ;
    - u_clamp6.out_a_in ( u_window6 out_a ) ( u_clamp6.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window6_out_a_q ( u_clamp6.out_a_iso\[0\] Y ) ( PIN u_window6_out_a_q ) + USE SIGNAL ;
    - u_clamp6.out_b_in ( u_window6 out_b ) ( u_clamp6.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window6_out_b_q ( u_clamp6.out_b_iso\[0\] Y ) ( PIN u_window6_out_b_q ) + USE SIGNAL ;
    - u_clamp6.out_c_in ( u_window6 out_c ) ( u_clamp6.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window6_out_c_q ( u_clamp6.out_c_iso\[0\] Y ) ( PIN u_window6_out_c_q ) + USE SIGNAL ;
    - u_window6_in_a ( u_drive6 Y ) ( u_window6 in_a ) + USE SIGNAL ;
    - u_clamp7.out_a_in ( u_window7 out_a ) ( u_clamp7.out_a_iso\[0\] A ) + USE SIGNAL ;
    - u_window7_out_a_q ( u_clamp7.out_a_iso\[0\] Y ) ( PIN u_window7_out_a_q ) + USE SIGNAL ;
    - u_clamp7.out_b_in ( u_window7 out_b ) ( u_clamp7.out_b_iso\[0\] A ) + USE SIGNAL ;
    - u_window7_out_b_q ( u_clamp7.out_b_iso\[0\] Y ) ( PIN u_window7_out_b_q ) + USE SIGNAL ;
    - u_clamp7.out_c_in ( u_window7 out_c ) ( u_clamp7.out_c_iso\[0\] A ) + USE SIGNAL ;
    - u_window7_out_c_q ( u_clamp7.out_c_iso\[0\] Y ) ( PIN u_window7_out_c_q ) + USE SIGNAL ;
    - u_window7_in_a ( u_drive7 Y ) ( u_window7 in_a ) + USE SIGNAL ;
    - iso_en ( PIN iso_en )
      ( u_clamp0.out_a_iso\[0\] B ) ( u_clamp0.out_b_iso\[0\] B ) ( u_clamp0.out_c_iso\[0\] B )
      ( u_clamp1.out_a_iso\[0\] B ) ( u_clamp1.out_b_iso\[0\] B ) ( u_clamp1.out_c_iso\[0\] B )
      ( u_clamp2.out_a_iso\[0\] B ) ( u_clamp2.out_b_iso\[0\] B ) ( u_clamp2.out_c_iso\[0\] B )
      ( u_clamp3.out_a_iso\[0\] B ) ( u_clamp3.out_b_iso\[0\] B ) ( u_clamp3.out_c_iso\[0\] B )
      ( u_clamp4.out_a_iso\[0\] B ) ( u_clamp4.out_b_iso\[0\] B ) ( u_clamp4.out_c_iso\[0\] B )
      ( u_clamp5.out_a_iso\[0\] B ) ( u_clamp5.out_b_iso\[0\] B ) ( u_clamp5.out_c_iso\[0\] B )
      ( u_clamp6.out_a_iso\[0\] B ) ( u_clamp6.out_b_iso\[0\] B ) ( u_clamp6.out_c_iso\[0\] B )
      ( u_clamp7.out_a_iso\[0\] B ) ( u_clamp7.out_b_iso\[0\] B ) ( u_clamp7.out_c_iso\[0\] B ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 3000 * )
      NEW M3 ( 3000 5000 ) ( * 9000 )
      NEW M2 ( 3000 5000 ) VIA23 ;
END NETS
END DESIGN
