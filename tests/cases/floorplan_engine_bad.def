VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ire_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 456030 456030 ) ;
COMPONENTS 6 ;
- u_slice_nw ire_slice + FIXED ( 3000 231930 ) N ;
- u_slice_ne ire_slice + FIXED ( 281040 231930 ) N ;
- u_slice_sw ire_slice + FIXED ( 3000 0 ) N ;
- u_slice_se ire_slice + FIXED ( 281040 -12000 ) FS ;
- u_head_0 fakeram7_2048x39 + FIXED ( 179010 284580 ) N ;
- u_node_0 fakeram7_256x256 + FIXED ( 243756 284580 ) N ;
END COMPONENTS
PINS 3 ;
- req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 456000 300000 ) N ;
- rec_valid[0] + NET rec_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 456000 310000 ) N ;
- irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -12 -12 ) ( 12 12 ) + PLACED ( 228000 0 ) N ;
END PINS
NETS 3 ;
- req_valid[0] ( PIN req_valid[0] ) ;
- rec_valid[0] ( PIN rec_valid[0] ) ;
- irq ( PIN irq ) ;
END NETS
END DESIGN
