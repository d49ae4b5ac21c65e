VERSION 5.8 ;
# Hand-made frozen layout for the ECO move check: one memory, 40 cells in four rows, two fillers
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1810 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 43 ;
    - memory fakeram_16x8 + FIXED ( 10000 10000 ) N ;
    - gate_0 INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - gate_1 INVx1_ASAP7_75t_R + PLACED ( 1540 1000 ) N ;
    - gate_2 INVx1_ASAP7_75t_R + PLACED ( 2080 1000 ) N ;
    - gate_3 INVx1_ASAP7_75t_R + PLACED ( 2620 1000 ) N ;
    - gate_4 INVx1_ASAP7_75t_R + PLACED ( 3160 1000 ) N ;
    - gate_5 INVx1_ASAP7_75t_R + PLACED ( 3700 1000 ) N ;
    - gate_6 INVx1_ASAP7_75t_R + PLACED ( 4240 1000 ) N ;
    - gate_7 INVx1_ASAP7_75t_R + PLACED ( 4780 1000 ) N ;
    - gate_8 INVx1_ASAP7_75t_R + PLACED ( 5320 1000 ) N ;
    - gate_9 INVx1_ASAP7_75t_R + PLACED ( 5860 1000 ) N ;
    - gate_10 INVx1_ASAP7_75t_R + PLACED ( 1000 1270 ) FS ;
    - gate_11 INVx1_ASAP7_75t_R + PLACED ( 1540 1270 ) FS ;
    - gate_12 INVx1_ASAP7_75t_R + PLACED ( 2080 1270 ) FS ;
    - gate_13 INVx1_ASAP7_75t_R + PLACED ( 2620 1270 ) FS ;
    - gate_14 INVx1_ASAP7_75t_R + PLACED ( 3160 1270 ) FS ;
    - gate_15 INVx1_ASAP7_75t_R + PLACED ( 3700 1270 ) FS ;
    - gate_16 INVx1_ASAP7_75t_R + PLACED ( 4240 1270 ) FS ;
    - gate_17 INVx1_ASAP7_75t_R + PLACED ( 4780 1270 ) FS ;
    - gate_18 INVx1_ASAP7_75t_R + PLACED ( 5320 1270 ) FS ;
    - gate_19 INVx1_ASAP7_75t_R + PLACED ( 5860 1270 ) FS ;
    - gate_20 INVx1_ASAP7_75t_R + PLACED ( 1000 1540 ) N ;
    - gate_21 INVx1_ASAP7_75t_R + PLACED ( 1540 1540 ) N ;
    - gate_22 INVx1_ASAP7_75t_R + PLACED ( 2080 1540 ) N ;
    - gate_23 INVx1_ASAP7_75t_R + PLACED ( 2620 1540 ) N ;
    - gate_24 INVx1_ASAP7_75t_R + PLACED ( 3160 1540 ) N ;
    - gate_25 INVx1_ASAP7_75t_R + PLACED ( 3700 1540 ) N ;
    - gate_26 INVx1_ASAP7_75t_R + PLACED ( 4240 1540 ) N ;
    - gate_27 INVx1_ASAP7_75t_R + PLACED ( 4780 1540 ) N ;
    - gate_28 INVx1_ASAP7_75t_R + PLACED ( 5320 1540 ) N ;
    - gate_29 INVx1_ASAP7_75t_R + PLACED ( 5860 1540 ) N ;
    - gate_30 INVx1_ASAP7_75t_R + PLACED ( 1000 1810 ) FS ;
    - gate_31 INVx1_ASAP7_75t_R + PLACED ( 1540 1810 ) FS ;
    - gate_32 INVx1_ASAP7_75t_R + PLACED ( 2080 1810 ) FS ;
    - gate_33 INVx1_ASAP7_75t_R + PLACED ( 2620 1810 ) FS ;
    - gate_34 INVx1_ASAP7_75t_R + PLACED ( 3160 1810 ) FS ;
    - gate_35 INVx1_ASAP7_75t_R + PLACED ( 3700 1810 ) FS ;
    - gate_36 INVx1_ASAP7_75t_R + PLACED ( 4240 1810 ) FS ;
    - gate_37 INVx1_ASAP7_75t_R + PLACED ( 4780 1810 ) FS ;
    - gate_38 INVx1_ASAP7_75t_R + PLACED ( 5320 1810 ) FS ;
    - gate_39 INVx1_ASAP7_75t_R + PLACED ( 5860 1810 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 6400 1000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 6508 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 5000 ) E ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 5000 ) W ;
END PINS
END DESIGN
