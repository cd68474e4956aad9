VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 75000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 73650 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_level_buf.u_macro fakeregfile_128x64 + FIXED ( 2080 1080 ) S ;
    - u_index_buf.u_macro fakeregfile_128x64 + FIXED ( 20440 1080 ) N ;
    - u_in_stream.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 29000 10000 ) N ;
    - spare_0_0_TIELOx1 TIELOx1_ASAP7_75t_L + PLACED ( 150012 1350 ) N ;
    - spare_0_0_INVx2 INVx2_ASAP7_75t_L + PLACED ( 150174 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 75000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
