# Top whose spine channel has 5 of its 6 M4 tracks in use
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ras_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 6000 ) ;
ROW ROW_0 coresite 540 540 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 540 5190 FS DO 350 BY 1 STEP 54 0 ;
TRACKS X 50 DO 200 STEP 100 LAYER M3 M5 M7 ;
TRACKS Y 50 DO 60 STEP 100 LAYER M2 M4 M6 ;
COMPONENTS 3 ;
    - u_west spine_partition + FIXED ( 1080 1080 ) N ;
    - u_east spine_partition + FIXED ( 10800 1080 ) N ;
    - spine_0 BUFx2_ASAP7_75t_R + PLACED ( 9720 5190 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 200 + SHAPE STRIPE ( 10000 540 ) ( 10000 5460 ) ;
END SPECIALNETS
NETS 6 ;
    - spine_wire_0 ( u_west spine_evt_data[0] ) ( u_east spine_evt_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 0 4950 ) ( 20000 * ) ;
    - spine_wire_1 ( u_west spine_evt_data[1] ) ( u_east spine_evt_data[1] ) + USE SIGNAL
      + ROUTED M4 ( 0 5050 ) ( 20000 * ) ;
    - spine_wire_2 ( u_west spine_evt_data[2] ) ( u_east spine_evt_data[2] ) + USE SIGNAL
      + ROUTED M4 ( 0 5150 ) ( 20000 * ) ;
    - spine_wire_3 ( u_west spine_evt_data[3] ) ( u_east spine_evt_data[3] ) + USE SIGNAL
      + ROUTED M4 ( 0 5250 ) ( 20000 * ) ;
    - spine_wire_4 ( u_west spine_evt_data[4] ) ( u_east spine_evt_data[4] ) + USE SIGNAL
      + ROUTED M4 ( 0 5350 ) ( 20000 * ) ;
    - spine_wire_5 ( spine_0 A ) ( u_east spine_bcast_valid ) + USE SIGNAL
      + ROUTED M3 ( 9750 4860 ) ( * 5400 )
      NEW M3 ( 9750 5400 ) VIA34 ;
END NETS
END DESIGN
