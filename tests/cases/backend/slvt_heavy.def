VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - cell0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell1 INVx1_ASAP7_75t_SL + PLACED ( 1380 1080 ) N ;
    - cell2 INVx1_ASAP7_75t_SL + PLACED ( 1680 1080 ) N ;
    - cell3 INVx1_ASAP7_75t_SL + PLACED ( 1980 1080 ) N ;
    - cell4 INVx1_ASAP7_75t_SL + PLACED ( 2280 1080 ) N ;
    - cell5 INVx1_ASAP7_75t_SL + PLACED ( 2580 1080 ) N ;
    - cell6 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - cell7 INVx1_ASAP7_75t_L + PLACED ( 1380 1350 ) N ;
    - cell8 INVx1_ASAP7_75t_L + PLACED ( 1680 1350 ) N ;
    - cell9 INVx1_ASAP7_75t_L + PLACED ( 1980 1350 ) N ;
    - cell10 FILLER_ASAP7_75t_L + PLACED ( 3000 1620 ) N ;
END COMPONENTS
END DESIGN
