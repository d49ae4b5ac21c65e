VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN augite_cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 N DO 140 BY 1 STEP 54 0 ;
TRACKS X 16 DO 135 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 67 STEP 64 LAYER M7 ;
TRACKS X 60 DO 180 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 67 STEP 64 LAYER M6 ;
VIAS 1 ;
    - via7_8_32_214_3_1_48_48 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 48 48  + ENCLOSURE 0 11 11 4  + ROWCOL 3 1  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
COMPONENTS 18 ;
    - gen_lane\[0\].u_lane.gen_frame\[0\].u_frame.u_macro test_ram_16x8 + FIXED ( 540 2970 ) N ;
    - gen_lane\[0\].u_lane.gen_frame\[1\].u_frame.u_macro test_ram_16x8 + FIXED ( 2160 2970 ) N ;
    - gen_lane\[0\].u_lane.u_updater.u_phase.u_macro test_ram_16x8 + FIXED ( 540 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2700 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2700 810 ) N ;
    - u_ring_node.ring_out_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - gen_lane\[0\].u_lane.u_output.cp_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - _000101_ INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - _000102_ INVx1_ASAP7_75t_SL + PLACED ( 4536 540 ) N ;
    - _000103_ NAND2xp5_ASAP7_75t_L + PLACED ( 4752 540 ) N ;
    - _000104_ NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 810 ) N ;
    - _000105_ INVx1_ASAP7_75t_R + PLACED ( 4536 810 ) N ;
    - _000106_ NAND2xp5_ASAP7_75t_L + PLACED ( 4752 810 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 4482 540 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 4698 540 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 4482 810 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 4698 810 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + PLACED ( 5076 540 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2160 ) E ;
END PINS
BLOCKAGES 45 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 4320 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 4320 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 4320 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 4320 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 4320 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 4320 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 4320 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 4320 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 4320 ) ;
    - LAYER M7 RECT ( 1728 0 ) ( 1760 4320 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 4320 ) ;
    - LAYER M7 RECT ( 2112 0 ) ( 2144 4320 ) ;
    - LAYER M7 RECT ( 2304 0 ) ( 2336 4320 ) ;
    - LAYER M7 RECT ( 2496 0 ) ( 2528 4320 ) ;
    - LAYER M7 RECT ( 2688 0 ) ( 2720 4320 ) ;
    - LAYER M7 RECT ( 2880 0 ) ( 2912 4320 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3104 4320 ) ;
    - LAYER M7 RECT ( 3264 0 ) ( 3296 4320 ) ;
    - LAYER M7 RECT ( 3456 0 ) ( 3488 4320 ) ;
    - LAYER M7 RECT ( 3648 0 ) ( 3680 4320 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 3872 4320 ) ;
    - LAYER M7 RECT ( 4032 0 ) ( 4064 4320 ) ;
    - LAYER M7 RECT ( 4224 0 ) ( 4256 4320 ) ;
    - LAYER M7 RECT ( 4416 0 ) ( 4448 4320 ) ;
    - LAYER M7 RECT ( 4608 0 ) ( 4640 4320 ) ;
    - LAYER M7 RECT ( 4800 0 ) ( 4832 4320 ) ;
    - LAYER M7 RECT ( 4992 0 ) ( 5024 4320 ) ;
    - LAYER M7 RECT ( 5184 0 ) ( 5216 4320 ) ;
    - LAYER M7 RECT ( 5376 0 ) ( 5408 4320 ) ;
    - LAYER M7 RECT ( 5568 0 ) ( 5600 4320 ) ;
    - LAYER M7 RECT ( 5760 0 ) ( 5792 4320 ) ;
    - LAYER M7 RECT ( 5952 0 ) ( 5984 4320 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6176 4320 ) ;
    - LAYER M7 RECT ( 6336 0 ) ( 6368 4320 ) ;
    - LAYER M7 RECT ( 6528 0 ) ( 6560 4320 ) ;
    - LAYER M7 RECT ( 6720 0 ) ( 6752 4320 ) ;
    - LAYER M7 RECT ( 6912 0 ) ( 6944 4320 ) ;
    - LAYER M7 RECT ( 7104 0 ) ( 7136 4320 ) ;
    - LAYER M7 RECT ( 7296 0 ) ( 7328 4320 ) ;
    - LAYER M7 RECT ( 7488 0 ) ( 7520 4320 ) ;
    - LAYER M7 RECT ( 7680 0 ) ( 7712 4320 ) ;
    - LAYER M7 RECT ( 7872 0 ) ( 7904 4320 ) ;
    - LAYER M7 RECT ( 8064 0 ) ( 8096 4320 ) ;
    - LAYER M7 RECT ( 8256 0 ) ( 8288 4320 ) ;
    - LAYER M7 RECT ( 8448 0 ) ( 8480 4320 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 80 540 ) ( 80 3780 )
      NEW M7 0 + SHAPE STRIPE ( 80 1620 ) via7_8_32_214_3_1_48_48 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 5840 540 ) ( 5840 3780 )
      NEW M7 0 + SHAPE STRIPE ( 5840 1620 ) via7_8_32_214_3_1_48_48 ;
END SPECIALNETS
NETS 3 ;
    - _000201_ ( _000101_ Y ) ( _000103_ A ) + USE SIGNAL
      + ROUTED M5 ( 2004 1500 ) ( * 1700 )
      NEW M5 ( 2004 1700 ) VIA56
      NEW M6 ( 2000 1700 ) VIA67
      NEW M7 ( 2000 1700 ) ( * 2600 )
      NEW M7 ( 2000 2600 ) ( 2064 * )
      NEW M7 ( 2064 2600 ) ( * 3200 )
      NEW M6 ( 2064 3200 ) VIA67 ;
    - clk ( PIN clk ) ( u_ring_node.ring_out_valid$_DFF_P_ CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M7 ( 4112 600 ) ( * 3000 )
      NEW M7 ( 4112 3000 ) RECT ( -16 -40 16 0 )
      NEW M7 TAPER ( 4112 600 ) ( * 560 )
      NEW M6 ( 4112 560 ) VIA67 ;
    - _000203_ ( _000102_ Y ) ( _000104_ A ) + USE SIGNAL
      + ROUTED M2 ( 600 700 ) ( 900 * )
      NEW M1 ( 600 700 ) VIA12 ;
END NETS
END DESIGN
