VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN viu_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 407700 250560 ) ;
COMPONENTS 8 ;
- u_slice_0 viu_slice + FIXED ( 432 160920 ) N ;
- u_slice_1 viu_slice + FIXED ( 99072 160920 ) N ;
- u_slice_2 viu_slice + FIXED ( 197712 160920 ) N ;
- u_slice_3 viu_slice + FIXED ( 302400 160920 ) N ;
- u_slice_4 viu_slice + FIXED ( 432 540 ) FS ;
- u_slice_5 viu_slice + FIXED ( 99072 540 ) FS ;
- u_slice_6 viu_slice + FIXED ( 197712 540 ) FS ;
- u_slice_7 viu_slice + FIXED ( 296352 540 ) FS ;
END COMPONENTS
END DESIGN
