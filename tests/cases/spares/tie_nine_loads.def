VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 15120 ) ;
COMPONENTS 8 ;
    - valid\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1920 7560 ) FS ;
    - u_accum\.beat_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 60000 7560 ) FS ;
    - spare_control_0_sdfrbp_1_0 sg13g2_sdfrbp_1 + PLACED ( 20160 3780 ) N ;
    - spare_control_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 40320 3780 ) N ;
    - spare_control_0_nand2_1_1 sg13g2_nand2_1 + PLACED ( 42240 3780 ) FN ;
    - spare_control_0_tielo_0 sg13g2_tielo + PLACED ( 44160 3780 ) N ;
    - spare_control_0_tiehi_0 sg13g2_tiehi + FIXED ( 46080 3780 ) N ;
    - spare_control_0_inv_2_0 sg13g2_inv_2 + PLACED ( 48000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - ck_core + NET ck_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 30240 300 ) N ;
END PINS
NETS 4 ;
    - ck_core ( PIN ck_core ) ( valid\[0\]$_DFF_PN0_ CLK ) ( u_accum\.beat_q$_DFF_P_ CLK ) + USE SIGNAL ;
    - valid\[0\] ( valid\[0\]$_DFF_PN0_ Q ) ( u_accum\.beat_q$_DFF_P_ D ) + USE SIGNAL ;
    - spare_control_0_tielow_0 ( spare_control_0_tielo_0 L_LO ) ( spare_control_0_sdfrbp_1_0 CLK )
      ( spare_control_0_sdfrbp_1_0 D ) ( spare_control_0_sdfrbp_1_0 SCD ) ( spare_control_0_sdfrbp_1_0 SCE )
      ( spare_control_0_nand2_1_0 A ) ( spare_control_0_nand2_1_0 B ) ( spare_control_0_nand2_1_1 A )
      ( spare_control_0_nand2_1_1 B ) ( spare_control_0_inv_2_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 44640 5670 ) ( * 6090 )
      NEW Metal2 TAPER ( 21600 6090 ) RECT ( -100 45 100 565 )
      NEW Metal1 ( 44640 5670 ) Via1_XY ;
    - spare_control_0_tiehigh_0 ( spare_control_0_tiehi_0 L_HI ) ( spare_control_0_sdfrbp_1_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
