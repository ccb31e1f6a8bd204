VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - core_flop SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - ring_flop SDFHx1_ASAP7_75t_L + PLACED ( 4080 1080 ) FS ;
    - lone_flop SDFHx1_ASAP7_75t_L + PLACED ( 8080 1080 ) FS ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ( lone_flop CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_flop SE ) ( ring_flop SE ) ( lone_flop SE ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( core_flop D ) ( ring_flop D ) ( lone_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - core_q ( core_flop QN ) ( ring_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( ring_flop QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( lone_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( lone_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
