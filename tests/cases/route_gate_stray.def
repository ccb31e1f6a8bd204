# bad case: the outline of the L-shaped die, for the route gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ameland_d2d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 217080 ) ( 217080 217080 ) ( 217080 108540 ) ( 108540 108540 ) ( 108540 0 ) ;
END DESIGN
