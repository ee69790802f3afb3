# Top floorplan test, written by top_floorplan_variants.py: every supply wire and rectangle that touches the monitor keep-out moved 1 nm into it,
# and otherwise as top_floorplan_good.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN suni_ibc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 450532 375510 ) ;
VIAS 3 ;
    - ko_rule_via + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34
      + ENCLOSURE 19 0 0 0 + ROWCOL 1 2 + ORIGIN -10 0 + OFFSET -6 0 0 0 ;
    - ko_rect_via + RECT M2 ( -40 -10 ) ( 40 10 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -10 -40 ) ( 10 40 ) ;
    - ko_rule_via_column + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 24 + LAYERS M5 V5 M6 + CUTSPACING 34 34
      + ENCLOSURE 0 5 0 7 + ROWCOL 2 1 + ORIGIN 0 -10 + OFFSET 0 -6 0 0 ;
END VIAS
COMPONENTS 13 ;
    - u_window0 ibc_window + FIXED ( 20064 184992 ) N ;
    - u_window1 ibc_window + FIXED ( 20064 76434 ) FS ;
    - u_window2 ibc_window + FIXED ( 230304 76434 ) S ;
    - u_window3 ibc_window + FIXED ( 230304 184992 ) FN ;
    - u_outbound.u_sram_high.u_macro fakeram_256x128 + FIXED ( 413778 287520 ) N ;
    - u_outbound.u_sram_low.u_macro fakeram_256x128 + FIXED ( 20034 287520 ) FN ;
    - u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 10044 200070 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 240030 30240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 25110 ) FS ;
    - u_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 237766 10260 ) N ;
    - u_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 222012 76164 ) N ;
    - u_buffer4 BUFx2_ASAP7_75t_R + PLACED ( 0 200610 ) N ;
    - u_buffer5 BUFx2_ASAP7_75t_R + PLACED ( 450262 200610 ) N ;
END COMPONENTS
PINS 17 ;
    - eng0_wr_valid + NET eng0_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 303516 ) N ;
    - eng1_rd_valid + NET eng1_rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 56412 ) N ;
    - eng2_rd_valid + NET eng2_rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 450382 56412 ) N ;
    - eng3_wr_ready + NET eng3_wr_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 450382 303516 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 192156 375360 ) N ;
    - axi_wdata[0] + NET axi_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 240156 375360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 188124 375360 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 186012 375360 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 262188 375360 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 262956 375360 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 272940 375360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 30012 375360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 30012 150 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 420492 150 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 420492 375360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 212754 150 ) N ;
    - VDD_IBC + NET VDD_IBC + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 120000 200000 ) N ;
END PINS
SPECIALNETS 14 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 25110 ) ( 212712 25110 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 237816 25110 ) ( 449452 25110 )
      NEW M7 544 + SHAPE STRIPE ( 240000 1080 ) ( 240000 374220 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 12000 ) ( 449452 12000 )
      NEW M8 0 + SHAPE STRIPE ( 240000 12000 ) VIA78
      NEW M9 1600 + SHAPE STRIPE ( 225266 1080 ) ( 225266 374220 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 220000 1080 ) ( 220000 374220 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 20000 ) ( 449452 20000 )
      NEW M8 0 + SHAPE STRIPE ( 220000 20000 ) VIA89 ;
    - KO_CAP_WEST ( * KO_CAP_WEST ) + USE POWER
      + ROUTED M2 18 + SHAPE STRIPE ( 200000 12000 ) ( 212758 12000 ) ;
    - KO_CAP_EAST ( * KO_CAP_EAST ) + USE POWER
      + ROUTED M2 18 + SHAPE STRIPE ( 237774 13000 ) ( 250000 13000 ) ;
    - KO_DEFAULT_WIDTH ( * KO_DEFAULT_WIDTH ) + USE POWER
      + ROUTED M3 0 + SHAPE STRIPE ( 220000 25008 ) ( 230000 25008 ) ;
    - KO_LEF_VIA ( * KO_LEF_VIA ) + USE POWER
      + ROUTED M7 0 + SHAPE STRIPE ( 225000 25027 ) VIA78 ;
    - KO_RULE_VIA ( * KO_RULE_VIA ) + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 237842 12000 ) ko_rule_via ;
    - KO_VIA_ROW ( * KO_VIA_ROW ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 212023 14000 ) VIA45 DO 3 BY 1 STEP 360 0 ;
    - KO_VIA_COLUMN ( * KO_VIA_COLUMN ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 226000 25343 ) VIA45 DO 1 BY 3 STEP 0 -160 ;
    - KO_RECT ( * KO_RECT ) + USE POWER
      + RECT M2 ( 200000 10000 ) ( 212767 11000 ) ;
    - KO_POLYGON ( * KO_POLYGON ) + USE POWER
      + POLYGON M3 ( 240000 10000 ) ( 237765 10000 ) ( 237765 11000 ) ( 240000 11000 ) ;
    - KO_RECT_VIA ( * KO_RECT_VIA ) + USE POWER
      + ROUTED M2 0 + SHAPE STRIPE ( 212726 15000 ) ko_rect_via ;
    - KO_RULE_VIA_WEST ( * KO_RULE_VIA_WEST ) + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 212722 16000 ) ko_rule_via ;
    - KO_RULE_VIA_COLUMN ( * KO_RULE_VIA_COLUMN ) + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 230000 25062 ) ko_rule_via_column ;
END SPECIALNETS
NETS 6 ;
    - eng0_wr_valid ( PIN eng0_wr_valid ) ( u_buffer0 A ) + USE SIGNAL
      + ROUTED M4 ( 150 303516 ) ( 10152 * )
      NEW M3 ( 10152 303516 ) ( * 200205 )
      NEW M3 ( 10152 303516 ) VIA34
      NEW M2 ( 10152 200205 ) RECT ( -9 -9 9 9 )
      NEW M2 ( 10152 200205 ) VIA23
      NEW M1 ( 10152 200205 ) VIA12 ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_buffer1 Y ) + USE SIGNAL
      + ROUTED M5 ( 420492 150 ) ( * 30375 )
      NEW M4 ( 240210 30375 ) ( 420492 * )
      NEW M4 ( 420492 30375 ) VIA45
      NEW M3 ( 240210 30375 ) VIA34
      NEW M2 ( 240210 30375 ) VIA23
      NEW M1 ( 240210 30375 ) VIA12 ;
    - ko_patch + USE SIGNAL
      + ROUTED M2 ( 212700 12000 ) RECT ( 0 -9 66 9 ) ;
    - ko_virtual + USE SIGNAL
      + ROUTED M3 ( 250000 16000 ) ( 240000 * ) VIRTUAL ( 237775 * ) ( 240000 * ) ;
    - ko_taper + USE SIGNAL
      + ROUTED M3 TAPER ( 212700 20000 ) ( 212757 * ) ;
    - ko_patch_east + USE SIGNAL
      + ROUTED M2 ( 237756 18000 ) RECT ( 10 -9 60 9 ) ;
END NETS
END DESIGN
