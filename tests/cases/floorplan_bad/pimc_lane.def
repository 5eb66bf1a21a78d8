VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 76680 207360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1380 BY 1 STEP 54 0 ;
ROW ROW_759 asap7sc7p5t 1080 206010 FS DO 1380 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_matrix0 fakeram_256x128 + FIXED ( 1296 17280 ) N ;
    - u_matrix1 fakeram_256x128 + FIXED ( 1296 103440 ) N ;
    - u_matrix2 fakeram_256x128 + FIXED ( 58752 17280 ) FN ;
    - u_weight fakeram_256x128 + FIXED ( 58752 103440 ) N ;
    - in_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - in_q_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 2160 ) N ;
    - u_sync_sync_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 34000 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 36000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 38340 207264 ) N ;
    - ul_out_data[0] + NET ul_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 60000 96 ) N ;
    - ul_in_data[0] + NET ul_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + PLACED ( 70000 96 ) N ;
    - cfg_p0[0] + NET cfg_p0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 76584 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 50000 207264 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 52000 207264 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_q_0 SI ) + USE SIGNAL ;
    - chain_0 ( in_q_0 QN ) ( u_sync_sync_stage1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
