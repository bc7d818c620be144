# Port registers far from their pins or behind two buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_flops_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 4 ;
    - near_in_reg sg13g2_dfrbpq_1 + PLACED ( 10080 37800 ) N ;
    - far_in_reg sg13g2_dfrbpq_1 + PLACED ( 120000 37800 ) N ;
    - out_first sg13g2_buf_1 + PLACED ( 180000 37800 ) N ;
    - out_second sg13g2_buf_1 + PLACED ( 190080 37800 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 100000 100000 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 110000 100000 ) S ;
    - cin_near + NET cin_near + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 40000 ) E ;
    - cin_far + NET cin_far + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 50000 ) E ;
    - cmb_near + NET cmb_near + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 30000 ) E ;
    - cmb_twice + NET cmb_twice + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 200000 40000 ) W ;
END PINS
END DESIGN
