VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - a INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - b NAND2x1_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - c BUFx2_ASAP7_75t_SL + PLACED ( 3080 1080 ) N ;
    - d INVx1_ASAP7_75t_L + PLACED ( 4080 1080 ) N ;
    - e NOR2x1_ASAP7_75t_R + PLACED ( 5080 1080 ) N ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 6080 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
