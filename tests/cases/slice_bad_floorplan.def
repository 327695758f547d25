VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fle_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130788 145800 ) ;

ROW ROW_0 asap7sc7p5t 540 540 FS DO 2402 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 2402 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 2402 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
    - u_probe.gen_slot\[0\].u_key.u_ram fakeram_256x128 + FIXED ( 0 61020 ) N ;
    - u_issue.valid BUFx2_ASAP7_75t_L + PLACED ( 17280 61020 ) N ;
END COMPONENTS

PINS 2 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 60012 145800 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -16 ) ( 84 16 )
        + PLACED ( 0 40016 ) N ;
END PINS

NETS 2 ;
    - req_valid ( PIN req_valid ) ( u_issue.valid A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS

END DESIGN
