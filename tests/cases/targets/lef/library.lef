# Small library for the target check's tests: a site, M7, the vias up to M8 and a few cells

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_SPACING STRING ;
END PROPERTYDEFINITIONS

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.032 ;
END M7

LAYER V7
  TYPE CUT ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.080 ;
  WIDTH 0.040 ;
END M8

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.024 -0.016 0.024 0.016 ;
  LAYER V5 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
END VIA56

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
END VIA67

VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M8 ;
    RECT -0.027 -0.020 0.027 0.020 ;
END VIA78

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
END INVx1_ASAP7_75t_SL

MACRO NAND2xp5_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  SITE asap7sc7p5t ;
END NAND2xp5_ASAP7_75t_L

MACRO NAND2xp5_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  SITE asap7sc7p5t ;
END NAND2xp5_ASAP7_75t_SL

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.072 0.09 0.198 ;
    END
  END CLK
END DFFHQNx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  SITE asap7sc7p5t ;
END TAPCELL_ASAP7_75t_R

MACRO FILLERxp5_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
  SITE asap7sc7p5t ;
END FILLERxp5_ASAP7_75t_SL

MACRO DECAPx1_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
  SITE asap7sc7p5t ;
END DECAPx1_ASAP7_75t_SL

MACRO test_ram_16x8
  CLASS BLOCK ;
  SIZE 1.296 BY 0.810 ;
END test_ram_16x8

END LIBRARY
