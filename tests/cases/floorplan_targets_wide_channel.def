VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN viu_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 383500 234360 ) ;
COMPONENTS 8 ;
- u_slice_0 viu_slice + FIXED ( 432 144720 ) N ;
- u_slice_1 viu_slice + FIXED ( 93024 144720 ) N ;
- u_slice_2 viu_slice + FIXED ( 185616 144720 ) N ;
- u_slice_3 viu_slice + FIXED ( 284256 144720 ) N ;
- u_slice_4 viu_slice + FIXED ( 432 540 ) FS ;
- u_slice_5 viu_slice + FIXED ( 93024 540 ) FS ;
- u_slice_6 viu_slice + FIXED ( 185616 540 ) FS ;
- u_slice_7 viu_slice + FIXED ( 278208 540 ) FS ;
END COMPONENTS
END DESIGN
