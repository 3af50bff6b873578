VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN syenite_brx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 26460 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 168 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_stream_in.data_q[0] sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 30240 26160 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 33120 300 ) N ;
END PINS
NETS 2 ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( u_stream_in.data_q[0] D ) + USE SIGNAL ;
    - s_axis_tready ( PIN s_axis_tready ) ( u_stream_in.data_q[0] Q ) + USE SIGNAL ;
END NETS
END DESIGN
