VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hrw_rules ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1134 540 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 21 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 21 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
- u_hold_0 BUFx2_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
- u_hold_1 BUFx2_ASAP7_75t_SL + PLACED ( 378 0 ) N ;
- u_drive_0 INVx1_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
- u_drive_1 INVx1_ASAP7_75t_L + PLACED ( 810 0 ) N ;
- u_hold_2 BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
END COMPONENTS

END DESIGN
