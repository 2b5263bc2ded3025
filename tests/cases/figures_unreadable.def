VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ire_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
- u_slice_nw ire_slice + FIXED ( 0 10000 ) N ;
- u_inverter INVx1_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
SCANCHAINS 1 ;
END SCANCHAINS
END DESIGN
