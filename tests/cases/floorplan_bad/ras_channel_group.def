VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ras_channel_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 127440 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3684 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 3684 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 540 54540 N DO 3684 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_channel\[0\].g_pc\[0\].u_slice.u_payload.u_macro fakeregfile_64x64 + FIXED ( 17128 49680 ) W ;
    - g_channel\[0\].g_pc\[1\].u_slice.u_payload.u_macro fakeregfile_64x64 + FIXED ( 25488 49680 ) N ;
    - cell_a SDFHx1_ASAP7_75t_L + PLACED ( 100000 540 ) N ;
    - cell_b DFFHQNx1_ASAP7_75t_L + PLACED ( 102000 540 ) N ;
END COMPONENTS
PINS 3 ;
    - noc_req_data[0] + NET noc_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 10000 250 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 10000 127190 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 20000 127190 ) N ;
END PINS
NETS 3 ;
    - noc_req_data[0] ( PIN noc_req_data[0] ) ( cell_b D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( cell_b D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( cell_a CLK ) ( cell_b CLK ) + USE CLOCK ;
END NETS
END DESIGN
