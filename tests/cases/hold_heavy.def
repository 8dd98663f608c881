VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_gate NAND2xp5_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1350 ) FS ;
    - hold2 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1350 ) FS ;
    - rebuffer1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
