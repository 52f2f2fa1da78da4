VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - spare_c07_nand2_0 NAND2x1_ASAP7_75t_L + SOURCE USER + PLACED ( 2160 1080 ) N ;
    - spare_c07_inv_0 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 2646 1080 ) N ;
    - spare_c07_sdf_0 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 2916 1080 ) N ;
    - spare_c07_aoi21_0 AOI21x1_ASAP7_75t_L + SOURCE USER + PLACED ( 4320 1080 ) N ;
    - spare_c07_nor2_0 NOR2x1_ASAP7_75t_L + SOURCE USER + PLACED ( 4860 1080 ) N ;
    - spare_c07_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 5346 1080 ) N ;
    - spare_c07_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + PLACED ( 5562 1080 ) N ;
    - spare_s12_nand2_0 NAND2x1_ASAP7_75t_L + SOURCE USER + PLACED ( 12960 1350 ) FS ;
    - spare_s12_inv_0 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 13446 1350 ) FS ;
    - spare_s12_sdf_0 SDFHx1_ASAP7_75t_R + SOURCE USER
      + PLACED ( 13716 1350 ) FS ;
    - spare_s12_aoi21_0 AOI21x1_ASAP7_75t_L + SOURCE USER + PLACED ( 15120 1350 ) FS ;
    - spare_s12_nor2_0 NOR2x1_ASAP7_75t_L + SOURCE USER + PLACED ( 15660 1350 ) FS ;
    - spare_s12_tielo TIELOx1_ASAP7_75t_L + SOURCE USER + PLACED ( 16146 1350 ) FS ;
    - spare_s12_tiehi TIEHIx1_ASAP7_75t_SL + SOURCE USER + PLACED ( 16362 1350 ) FS ;
    - u_core_inv INVx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - u_core_buf BUFx2_ASAP7_75t_R + PLACED ( 8316 1080 ) N ;
    - u_core_nand NAND2x1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5400 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21588 5400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 20520 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 20520 1620 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 20520 1350 ) ;
END SPECIALNETS
NETS 10 ;
    - in_a ( PIN in_a ) ( u_core_inv A ) ( spare_s12_inv_0 A ) + USE SIGNAL
      + ROUTED M4 ( 12 5400 ) ( 8145 * ) via4
      NEW M3 ( 8145 5400 ) ( * 1215 ) via3
      NEW M2 ( 8145 1215 ) ( 8163 * ) VIA12 ;
    - n_core ( u_core_inv Y ) ( u_core_buf A ) ( spare_c07_inv_0 Y ) + USE SIGNAL
      + ROUTED M1 ( 8199 1206 ) ( 8361 * ) ;
    - out_y ( PIN out_y ) ( u_core_buf Y ) + USE SIGNAL
      + ROUTED M4 ( 8505 5400 ) ( 21588 * )
      NEW M3 ( 8505 1215 ) ( * 5400 ) via4 ;
    - spare_c07_lo ( spare_c07_tielo L ) ( spare_c07_nand2_0 A )
      ( spare_c07_sdf_0 CLK ) ( spare_c07_sdf_0 D ) ( spare_c07_sdf_0 SE ) ( spare_c07_sdf_0 SI )
      ( spare_c07_nor2_0 A ) ( spare_c07_nor2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 2205 1161 ) ( 5481 * )
      NEW M2 ( 2682 1161 ) VIA12
      NEW M2 ( 2970 1161 ) VIA12 ;
    - spare_c07_hi ( spare_c07_tiehi H ) ( spare_c07_nand2_0 B ) ( spare_c07_aoi21_0 A2 )
      ( spare_c07_aoi21_0 B ) + USE SIGNAL
      + ROUTED M2 ( 2277 1242 ) ( 5661 * ) ;
    - spare_c07_sdf_0_qn ( spare_c07_sdf_0 QN ) + USE SIGNAL ;
    - fix_hit ( spare_c07_inv_0 A ) ( u_core_nand A ) + USE SIGNAL ;
    - spare_s12_lo ( spare_s12_tielo L ) ( spare_s12_nand2_0 A ) ( spare_s12_sdf_0 CLK )
      ( spare_s12_sdf_0 D ) ( spare_s12_sdf_0 SE ) ( spare_s12_sdf_0 SI ) ( spare_s12_aoi21_0 B )
      ( spare_s12_nor2_0 A ) ( spare_s12_nor2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 13005 1431 ) ( 16281 * ) ;
    - spare_s12_hi ( spare_s12_tiehi H ) ( spare_s12_nand2_0 B ) ( spare_s12_aoi21_0 A1 )
      ( spare_s12_aoi21_0 A2 ) + USE SIGNAL
      + ROUTED M2 ( 13077 1593 ) ( 16461 * ) ;
    - spare_s12_inv_0_y ( spare_s12_inv_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
