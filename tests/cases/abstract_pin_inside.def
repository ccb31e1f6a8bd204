# An L-shaped die with one fabric pin and one lane pin, for the abstract check
VERSION 5.8 ;
DESIGN ameland_d2d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 217080 ) ( 217080 217080 ) ( 217080 108540 ) ( 108540 108540 ) ( 108540 0 ) ;
PINS 2 ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 148572 ) N ;
    - rx0_data[0] + NET rx0_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 108498 106140 ) N ;
END PINS
END DESIGN
