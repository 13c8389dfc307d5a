# Partition whose component list ends early
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ras_channel_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3240 ) ;
ROW ROW_0 coresite 540 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 540 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 540 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 coresite 540 1350 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) N ;
    - logic_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) FS ;
