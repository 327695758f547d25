VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fle_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 24 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 24 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) FS ;
    - cell_0 BUFx2_ASAP7_75t_L + PLACED ( 108 270 ) N ;
    - cell_1 BUFx2_ASAP7_75t_L + PLACED ( 432 270 ) N ;
    - cell_2 BUFx2_ASAP7_75t_L + PLACED ( 756 270 ) N ;
    - cell_3 INVx2_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 108 540 ) FS ;
    - cell_5 BUFx2_ASAP7_75t_L + PLACED ( 432 540 ) FS ;
    - cell_6 BUFx2_ASAP7_75t_L + PLACED ( 756 540 ) FS ;
    - cell_7 INVx2_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
END COMPONENTS
END DESIGN
