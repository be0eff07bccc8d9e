VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_one ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 6 ;
    - u_ack/count_zero NOR2xp67_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_ack/count_next OAI21xp5_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - u_ack/count_hold OAI21xp33_ASAP7_75t_SL
      + PLACED ( 1620 270 ) N ;
    - u_ack/carry AO222x2_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
    - u_ack/parity XNOR2xp5_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
    - u_ack/slow_path HB1xp67_ASAP7_75t_R + PLACED ( 2700 540 ) FS ;
END COMPONENTS
END DESIGN
