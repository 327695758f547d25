# Round 2: both buffers removed and u_c20 resized, 3 cells against round 1 and 4 over the rounds (4%)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_rounds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 6000 ) ;
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 3000 ) N ;
    - idle + NET idle + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 4000 ) N ;
END PINS
COMPONENTS 102 ;
    - u_c0 NAND2x1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_c1 INVx2_ASAP7_75t_L + PLACED ( 1540 1080 ) N ;
    - u_c2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2080 1080 ) N ;
    - u_c3 BUFx4_ASAP7_75t_L + PLACED ( 2620 1080 ) N ;
    - u_c4 NOR2x1_ASAP7_75t_L + PLACED ( 3160 1080 ) N ;
    - u_c5 AND2x2_ASAP7_75t_L + PLACED ( 3700 1080 ) N ;
    - u_c6 OR2x2_ASAP7_75t_L + PLACED ( 4240 1080 ) N ;
    - u_c7 XOR2x1_ASAP7_75t_L + PLACED ( 4780 1080 ) N ;
    - u_c8 INVx1_ASAP7_75t_L + PLACED ( 5320 1080 ) N ;
    - u_c9 BUFx2_ASAP7_75t_L + PLACED ( 5860 1080 ) N ;
    - u_c10 NAND2x2_ASAP7_75t_L + PLACED ( 6400 1080 ) N ;
    - u_c11 INVx2_ASAP7_75t_L + PLACED ( 6940 1080 ) N ;
    - u_c12 DFFHQNx1_ASAP7_75t_L + PLACED ( 7480 1080 ) N ;
    - u_c13 BUFx4_ASAP7_75t_L + PLACED ( 8020 1080 ) N ;
    - u_c14 NOR2x1_ASAP7_75t_L + PLACED ( 8560 1080 ) N ;
    - u_c15 AND2x2_ASAP7_75t_L + PLACED ( 9100 1080 ) N ;
    - u_c16 OR2x2_ASAP7_75t_L + PLACED ( 9640 1080 ) N ;
    - u_c17 XOR2x1_ASAP7_75t_L + PLACED ( 10180 1080 ) N ;
    - u_c18 INVx1_ASAP7_75t_L + PLACED ( 10720 1080 ) N ;
    - u_c19 BUFx2_ASAP7_75t_L + PLACED ( 11260 1080 ) N ;
    - u_c20 NAND2x2_ASAP7_75t_L + PLACED ( 11800 1080 ) N ;
    - u_c21 INVx2_ASAP7_75t_L + PLACED ( 12340 1080 ) N ;
    - u_c22 DFFHQNx1_ASAP7_75t_L + PLACED ( 12880 1080 ) N ;
    - u_c23 BUFx4_ASAP7_75t_L + PLACED ( 13420 1080 ) N ;
    - u_c24 NOR2x1_ASAP7_75t_L + PLACED ( 13960 1080 ) N ;
    - u_c25 AND2x2_ASAP7_75t_L + PLACED ( 14500 1080 ) N ;
    - u_c26 OR2x2_ASAP7_75t_L + PLACED ( 15040 1080 ) N ;
    - u_c27 XOR2x1_ASAP7_75t_L + PLACED ( 15580 1080 ) N ;
    - u_c28 INVx1_ASAP7_75t_L + PLACED ( 16120 1080 ) N ;
    - u_c29 BUFx2_ASAP7_75t_L + PLACED ( 16660 1080 ) N ;
    - u_c30 NAND2x1_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
    - u_c31 INVx2_ASAP7_75t_L + PLACED ( 1540 2160 ) N ;
    - u_c32 DFFHQNx1_ASAP7_75t_L + PLACED ( 2080 2160 ) N ;
    - u_c33 BUFx4_ASAP7_75t_L + PLACED ( 2620 2160 ) N ;
    - u_c34 NOR2x1_ASAP7_75t_L + PLACED ( 3160 2160 ) N ;
    - u_c35 AND2x2_ASAP7_75t_L + PLACED ( 3700 2160 ) N ;
    - u_c36 OR2x2_ASAP7_75t_L + PLACED ( 4240 2160 ) N ;
    - u_c37 XOR2x1_ASAP7_75t_L + PLACED ( 4780 2160 ) N ;
    - u_c38 INVx1_ASAP7_75t_L + PLACED ( 5320 2160 ) N ;
    - u_c39 BUFx2_ASAP7_75t_L + PLACED ( 5860 2160 ) N ;
    - u_c40 NAND2x1_ASAP7_75t_L + PLACED ( 6400 2160 ) N ;
    - u_c41 INVx2_ASAP7_75t_L + PLACED ( 6940 2160 ) N ;
    - u_c42 DFFHQNx1_ASAP7_75t_L + PLACED ( 7480 2160 ) N ;
    - u_c43 BUFx4_ASAP7_75t_L + PLACED ( 8020 2160 ) N ;
    - u_c44 NOR2x1_ASAP7_75t_L + PLACED ( 8560 2160 ) N ;
    - u_c45 AND2x2_ASAP7_75t_L + PLACED ( 9100 2160 ) N ;
    - u_c46 OR2x2_ASAP7_75t_L + PLACED ( 9640 2160 ) N ;
    - u_c47 XOR2x1_ASAP7_75t_L + PLACED ( 10180 2160 ) N ;
    - u_c48 INVx1_ASAP7_75t_L + PLACED ( 10720 2160 ) N ;
    - u_c49 BUFx2_ASAP7_75t_L + PLACED ( 11260 2160 ) N ;
    - u_c50 NAND2x1_ASAP7_75t_L + PLACED ( 11800 2160 ) N ;
    - u_c51 INVx2_ASAP7_75t_L + PLACED ( 12340 2160 ) N ;
    - u_c52 DFFHQNx1_ASAP7_75t_L + PLACED ( 12880 2160 ) N ;
    - u_c53 BUFx4_ASAP7_75t_L + PLACED ( 13420 2160 ) N ;
    - u_c54 NOR2x1_ASAP7_75t_L + PLACED ( 13960 2160 ) N ;
    - u_c55 AND2x2_ASAP7_75t_L + PLACED ( 14500 2160 ) N ;
    - u_c56 OR2x2_ASAP7_75t_L + PLACED ( 15040 2160 ) N ;
    - u_c57 XOR2x1_ASAP7_75t_L + PLACED ( 15580 2160 ) N ;
    - u_c58 INVx1_ASAP7_75t_L + PLACED ( 16120 2160 ) N ;
    - u_c59 BUFx2_ASAP7_75t_L + PLACED ( 16660 2160 ) N ;
    - u_c60 NAND2x1_ASAP7_75t_L + PLACED ( 1000 3240 ) N ;
    - u_c61 INVx2_ASAP7_75t_L + PLACED ( 1540 3240 ) N ;
    - u_c62 DFFHQNx1_ASAP7_75t_L + PLACED ( 2080 3240 ) N ;
    - u_c63 BUFx4_ASAP7_75t_L + PLACED ( 2620 3240 ) N ;
    - u_c64 NOR2x1_ASAP7_75t_L + PLACED ( 3160 3240 ) N ;
    - u_c65 AND2x2_ASAP7_75t_L + PLACED ( 3700 3240 ) N ;
    - u_c66 OR2x2_ASAP7_75t_L + PLACED ( 4240 3240 ) N ;
    - u_c67 XOR2x1_ASAP7_75t_L + PLACED ( 4780 3240 ) N ;
    - u_c68 INVx1_ASAP7_75t_L + PLACED ( 5320 3240 ) N ;
    - u_c69 BUFx2_ASAP7_75t_L + PLACED ( 5860 3240 ) N ;
    - u_c70 NAND2x1_ASAP7_75t_L + PLACED ( 6400 3240 ) N ;
    - u_c71 INVx2_ASAP7_75t_L + PLACED ( 6940 3240 ) N ;
    - u_c72 DFFHQNx1_ASAP7_75t_L + PLACED ( 7480 3240 ) N ;
    - u_c73 BUFx4_ASAP7_75t_L + PLACED ( 8020 3240 ) N ;
    - u_c74 NOR2x1_ASAP7_75t_L + PLACED ( 8560 3240 ) N ;
    - u_c75 AND2x2_ASAP7_75t_L + PLACED ( 9100 3240 ) N ;
    - u_c76 OR2x2_ASAP7_75t_L + PLACED ( 9640 3240 ) N ;
    - u_c77 XOR2x1_ASAP7_75t_L + PLACED ( 10180 3240 ) N ;
    - u_c78 INVx1_ASAP7_75t_L + PLACED ( 10720 3240 ) N ;
    - u_c79 BUFx2_ASAP7_75t_L + PLACED ( 11260 3240 ) N ;
    - u_c80 NAND2x1_ASAP7_75t_L + PLACED ( 11800 3240 ) N ;
    - u_c81 INVx2_ASAP7_75t_L + PLACED ( 12340 3240 ) N ;
    - u_c82 DFFHQNx1_ASAP7_75t_L + PLACED ( 12880 3240 ) N ;
    - u_c83 BUFx4_ASAP7_75t_L + PLACED ( 13420 3240 ) N ;
    - u_c84 NOR2x1_ASAP7_75t_L + PLACED ( 13960 3240 ) N ;
    - u_c85 AND2x2_ASAP7_75t_L + PLACED ( 14500 3240 ) N ;
    - u_c86 OR2x2_ASAP7_75t_L + PLACED ( 15040 3240 ) N ;
    - u_c87 XOR2x1_ASAP7_75t_L + PLACED ( 15580 3240 ) N ;
    - u_c88 INVx1_ASAP7_75t_L + PLACED ( 16120 3240 ) N ;
    - u_c89 BUFx2_ASAP7_75t_L + PLACED ( 16660 3240 ) N ;
    - u_c90 NAND2x1_ASAP7_75t_L + PLACED ( 1000 4320 ) N ;
    - u_c91 INVx2_ASAP7_75t_L + PLACED ( 1540 4320 ) N ;
    - u_c92 DFFHQNx1_ASAP7_75t_L + PLACED ( 2080 4320 ) N ;
    - u_c93 BUFx4_ASAP7_75t_L + PLACED ( 2620 4320 ) N ;
    - u_c94 NOR2x1_ASAP7_75t_L + PLACED ( 3160 4320 ) N ;
    - u_c95 AND2x2_ASAP7_75t_L + PLACED ( 3700 4320 ) N ;
    - u_c96 OR2x2_ASAP7_75t_L + PLACED ( 4240 4320 ) N ;
    - u_c97 XOR2x1_ASAP7_75t_L + PLACED ( 4780 4320 ) N ;
    - u_c98 INVx1_ASAP7_75t_L + PLACED ( 5320 4320 ) N ;
    - u_c99 BUFx2_ASAP7_75t_L + PLACED ( 5860 4320 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 19000 5400 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 100 1080 ) N ;
END COMPONENTS
END DESIGN
