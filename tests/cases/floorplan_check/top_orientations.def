# Top floorplan with all four slices in R0, the placement that the plan's review turned down: both box buses
# of a column then lie over the same half of the lower slice. The floorplan check must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN paterna_rtu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 586980 0 ) ( 586980 150120 ) ( 383022 150120 ) ( 383022 295920 ) ( 0 295920 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - g_slice[0].u_slice rtu_slice + FIXED ( 7200 7200 ) N ;
    - g_slice[1].u_slice rtu_slice + FIXED ( 173088 7200 ) N ;
    - g_slice[2].u_slice rtu_slice + FIXED ( 7200 170460 ) N ;
    - g_slice[3].u_slice rtu_slice + FIXED ( 173088 170460 ) N ;
    - g_page[0].u_page fakeram_256x64 + FIXED ( 400860 80730 ) FN ;
    - g_page[1].u_page fakeram_256x64 + FIXED ( 429580 80730 ) N ;
    - g_page[2].u_page fakeram_256x64 + FIXED ( 466300 80730 ) FN ;
    - g_page[3].u_page fakeram_256x64 + FIXED ( 495020 80730 ) N ;
END COMPONENTS
PINS 6 ;
    - box0_req_valid + NET box0_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 40016 200 ) N ;
    - box1_req_valid + NET box1_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 200000 200 ) N ;
    - box2_req_valid + NET box2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 45008 200 ) N ;
    - box3_req_valid + NET box3_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 210000 200 ) N ;
    - l1_req_valid + NET l1_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 385017 149920 ) N ;
    - ray_valid + NET ray_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 150012 ) N ;
END PINS
END DESIGN
