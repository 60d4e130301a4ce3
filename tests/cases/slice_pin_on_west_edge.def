VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN viu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 94608 89100 ) ;
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M3 ( -9 0 ) ( 9 200 )
  + FIXED ( 47313 0 ) N ;
- rst + NET rst + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 200 12 )
  + FIXED ( 0 40020 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ;
- rst ( PIN rst ) ;
END NETS
END DESIGN
