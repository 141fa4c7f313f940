VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
