VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fle_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) FS ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - cell_1 INVx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - cell_2 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
    - cell_3 BUFx2_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - cell_4 NOR2xp33_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - cell_5 INVx2_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
    - cell_6 INVx1_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - cell_7 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 540 ) FS ;
    - cell_8 BUFx2_ASAP7_75t_SL + PLACED ( 2160 540 ) FS ;
    - cell_9 INVx1_ASAP7_75t_SL + PLACED ( 2700 540 ) FS ;
END COMPONENTS
END DESIGN
