VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1031 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_ram fakeram_256x64 + FIXED ( 5000 2160 ) S ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
END COMPONENTS
PINS 2 ;
- lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 20000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 0 ) + PLACED ( 30000 40000 ) N ;
END PINS
NETS 2 ;
- lane0_data[0] ( PIN lane0_data[0] ) ( u_flop D ) ;
- core_clk ( PIN core_clk ) ( u_flop CLK ) ;
END NETS
END DESIGN
