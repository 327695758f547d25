# The base with the output idle moved along the west edge: no cell changed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 5000 ) N ;
    - idle + NET idle + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 7000 ) N ;
END PINS
COMPONENTS 12 ;
    - u_a0 NAND2x1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_a1 INVx2_ASAP7_75t_L + PLACED ( 1540 1080 ) N ;
    - u_a2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2080 1080 ) N ;
    - u_a3 BUFx4_ASAP7_75t_L + PLACED ( 2620 1080 ) N ;
    - u_a4 NOR2x1_ASAP7_75t_L + PLACED ( 3160 1080 ) N ;
    - u_a5 AND2x2_ASAP7_75t_L + PLACED ( 3700 1080 ) N ;
    - u_a6 OR2x2_ASAP7_75t_L + PLACED ( 4240 1080 ) N ;
    - u_a7 XOR2x1_ASAP7_75t_L + PLACED ( 4780 1080 ) N ;
    - u_a8 INVx1_ASAP7_75t_L + PLACED ( 5320 1080 ) N ;
    - u_a9 BUFx2_ASAP7_75t_L + PLACED ( 5860 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 100 1080 ) N ;
END COMPONENTS
END DESIGN
