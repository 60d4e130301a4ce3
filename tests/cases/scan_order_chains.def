VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_order_chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
- a0 SDFHx1_ASAP7_75t_L ;
- a1 SDFHx1_ASAP7_75t_L ;
- a2 SDFHx1_ASAP7_75t_L ;
- b0 SDFHx1_ASAP7_75t_L ;
- b1 SDFHx1_ASAP7_75t_L ;
- sync DFFHQNx1_ASAP7_75t_L ;
- spare DFFHQNx1_ASAP7_75t_L ;
- input0 BUFx2_ASAP7_75t_L ;
- hold0 HB1xp67_ASAP7_75t_L ;
- output1 BUFx2_ASAP7_75t_L ;
- shunt BUFx2_ASAP7_75t_L ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- rst + NET rst + DIRECTION INPUT + USE SIGNAL ;
- scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
- clk ( PIN clk ) ( a0 CLK ) ( a1 CLK ) ( a2 CLK ) ( b0 CLK ) ( b1 CLK ) ( sync CLK ) ( spare CLK ) ;
- rst ( PIN rst ) ( sync D ) ;
- scan_enable ( PIN scan_enable ) ( a0 SE ) ( a1 SE ) ( a2 SE ) ( b0 SE ) ( b1 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( input0 A ) ;
- chain0_in ( input0 Y ) ( a0 SI ) ;
- sync_q ( sync QN ) ( a0 D ) ( spare D ) ;
- a0_q ( a0 QN ) ( a1 SI ) ( a1 D ) ;
- a1_q ( a1 QN ) ( a2 SI ) ( a2 D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( a2 QN ) ( b0 D ) ;
- scan_in[1] ( PIN scan_in[1] ) ( b0 SI ) ;
- b0_q ( b0 QN ) ( hold0 A ) ( b1 D ) ;
- b0_held ( hold0 Y ) ( b1 SI ) ;
- b1_q ( b1 QN ) ( output1 A ) ;
- scan_out[1] ( PIN scan_out[1] ) ( output1 Y ) ;
END NETS
END DESIGN
