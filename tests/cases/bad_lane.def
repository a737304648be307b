VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hrw_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;

ROW ROW_0 asap7sc7p5t 810 810 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 810 1080 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 810 1350 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 810 1620 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 810 98920 N DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_byte_ram0.u_ram fakeram7_64x256 + FIXED ( 1000 2000 ) FN ;
- u_byte_ram1.u_ram fakeram7_64x256 + FIXED ( 86000 52000 ) N ;
- u_desc_ram.u_ram fakeram7_256x32 + FIXED ( 50000 30000 ) N ;
END COMPONENTS

PINS 2 ;
- in_hdr_tvalid + NET in_hdr_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 119958 20004 ) N ;
- out_tvalid + NET out_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 80004 ) N ;
END PINS

NETS 2 ;
- in_hdr_tvalid ( PIN in_hdr_tvalid ) ;
- out_tvalid ( PIN out_tvalid ) ;
END NETS

END DESIGN
