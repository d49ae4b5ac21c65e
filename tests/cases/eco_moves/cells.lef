VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO INVx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END INVx2_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO fakeram_16x8
  CLASS BLOCK ;
  SIZE 8.0 BY 4.0 ;
END fakeram_16x8
END LIBRARY
