VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - cell0 BUFx24_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - cell1 BUFx8_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - cell2 BUFx24_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - cell3 BUFx8_ASAP7_75t_L + PLACED ( 2700 1350 ) N ;
    - cell4 BUFx24_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - cell5 BUFx8_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - cell6 BUFx24_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - cell7 BUFx8_ASAP7_75t_L + PLACED ( 2700 1890 ) N ;
END COMPONENTS
END DESIGN
