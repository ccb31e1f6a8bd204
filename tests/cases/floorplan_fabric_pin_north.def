VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fabric_north ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 0 ) ( 20520 20520 ) ( 41040 20520 ) ( 41040 41040 ) ( 0 41040 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 340 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - cell_a INVx1_ASAP7_75t_L + PLACED ( 2080 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10000 41040 ) S ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 30000 ) E ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 20520 0 ) ( 41040 20520 ) ;
END BLOCKAGES
NETS 2 ;
    - rd_valid ( PIN rd_valid ) ( cell_a A ) + USE SIGNAL ;
    - wr_valid ( PIN wr_valid ) + USE SIGNAL ;
END NETS
END DESIGN
