VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN augite_cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - u_north\[0\].u_macro test_ram_16x8 + FIXED ( 2000 6000 ) FN ;
    - u_south.u_macro test_ram_16x8 + FIXED ( 12000 1000 ) FS ;
    - u_stray test_ram_16x8
      + SOURCE DIST + FIXED ( 3000 1000 ) S ;
    - _000101_ BUFx2_ASAP7_75t_R + PLACED ( 8000 4000 ) N ;
    - _000102_ DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 4270 ) FS ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -4000 ) ( 1000 4000 )
        + LAYER M9 ( 5000 -4000 ) ( 7000 4000 )
        + FIXED ( 4000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - data_in\[1\] + NET data_in\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6200 ) N ;
    - data_in\[0\] + NET data_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6104 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 5504 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 9012 0 ) S ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11004 9958 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 10000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 10000 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 10000 ) ;
    - LAYER M7 RECT ( 576 2000 ) ( 608 3000 ) ;
    - PLACEMENT RECT ( 15000 1000 ) ( 17000 2000 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
