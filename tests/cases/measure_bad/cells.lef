# Hand-made views for the measurement checks' bad cases
VERSION 5.8 ;

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_SL

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
END BUFx2_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.270 ;
END FILLER_ASAP7_75t_R

MACRO ras_channel_group
  CLASS BLOCK ;
  SIZE 20.000 BY 10.000 ;
END ras_channel_group

MACRO ras_stack
  CLASS BLOCK ;
  SIZE 10.000 BY 10.000 ;
END ras_stack

END LIBRARY
