VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ire_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
- u_slice_nw ire_slice + FIXED ( 5000 10000 ) N ;
- input1 BUFx3_ASAP7_75t_SL + PLACED ( 1000 12000 ) N ;
END COMPONENTS
PINS 1 ;
- req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
- req_valid[0] ( PIN req_valid[0] ) ( input1 A ) + USE SIGNAL ;
- net1 ( input1 Y ) ( u_slice_nw rqin_valid[0] + USE SIGNAL ;
END NETS
END DESIGN
