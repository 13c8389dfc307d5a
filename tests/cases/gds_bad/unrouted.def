VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + PLACED ( 9 1215 ) N ;
END PINS
NETS 2 ;
    - din ( PIN din ) ( u_inv A )
      + ROUTED M2 ( 9 1215 ) ( 1107 * ) VIA12
      + USE SIGNAL ;
    - inv_out ( u_inv Y ) ( u_load A )
      + USE SIGNAL ;
END NETS
END DESIGN
