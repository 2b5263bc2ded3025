VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ire_slice ;
UNITS DISTANCE MICRONS 1000 ;
CELLSPACING 3 ;
DIEAREA ( 0 0 ) ( 150000 200000 ) ;
COMPONENTS 3 ;
    - u_bank fakeram_256x128 + FIXED ( 10000 10000 ) S ;
    - u_queue fakeram7_64x256 + FIXED ( 100000 60000 ) N + HALO 2000 2000 2000 2000 ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 12000 ) N ;
    BOGUS LINE
END COMPONENTS
PINS 3 ;
    - rec_data[0] + NET rec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -250 -16 ) ( 250 16 )
        + FIXED ( 250 70016 ) N ;
    - ftin_data[0] + NET ftin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 250 70144 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 75012 250 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
