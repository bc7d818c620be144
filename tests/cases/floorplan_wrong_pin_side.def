# Floorplan with a pair stream pin on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t2_comb_demap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2276640 1145340 ) ;
PINS 7 ;
    - cin_valid + NET cin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -105 ) ( 130 105 )
        + PLACED ( 2276510 300300 ) W ;
    - ein_valid + NET ein_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -105 ) ( 130 105 )
        + PLACED ( 130 310380 ) E ;
    - ret_valid + NET ret_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -105 ) ( 130 105 )
        + PLACED ( 130 800100 ) E ;
    - cmb_valid + NET cmb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -105 ) ( 130 105 )
        + PLACED ( 2276510 300300 ) W ;
    - llr_valid + NET llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -105 ) ( 130 105 )
        + PLACED ( 2276510 900060 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -105 -130 ) ( 105 130 )
        + PLACED ( 1138080 1145210 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -130 ) ( 105 130 )
        + PLACED ( 170880 1145210 ) S ;
END PINS
END DESIGN
