VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_start ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank0/u_ram fakeram_256x64 + FIXED ( 6048 2160 ) N ;
    - u_bank1/u_ram fakeram_256x64 + FIXED ( 26784 2160 ) N ;
    - u_ack/count_next OAI21xp5_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30024 49952 ) S ;
    - rp0_valid + NET rp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10008 48 ) N ;
END PINS
END DESIGN
