# Top whose own cells are more than 7% hold buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ras_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 20000 ) ;
ROW ROW_0 coresite 540 15000 N DO 2500 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_group0 ras_channel_group + FIXED ( 1000 2000 ) N ;
    - u_group1 ras_channel_group + FIXED ( 25000 2000 ) N ;
    - u_stack ras_stack + FIXED ( 49000 2000 ) N ;
    - u_group2 ras_channel_group + FIXED ( 79000 2000 ) N ;
    - u_group3 ras_channel_group + FIXED ( 103000 2000 ) N ;
    - spine_0 BUFx2_ASAP7_75t_R + PLACED ( 60000 15000 ) N ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 61000 15000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 62000 15000 ) N ;
END COMPONENTS
END DESIGN
