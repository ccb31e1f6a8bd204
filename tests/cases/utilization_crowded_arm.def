VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 0 ) ( 20520 20520 ) ( 41040 20520 ) ( 41040 41040 ) ( 0 41040 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 340 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 340 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - ram_a fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - ram_b fakeregfile_64x64 + FIXED ( 9450 1080 ) N ;
    - ram_c fakeregfile_64x64 + FIXED ( 17820 1080 ) FN ;
    - cell_a INVx1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
