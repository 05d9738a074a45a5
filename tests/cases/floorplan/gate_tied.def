VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 390960 80460 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 7220 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
    - u_scan_en_buffer BUFx2_ASAP7_75t_R + PLACED ( 200016 540 ) N ;
    - u_scan_en_hold HB1xp67_ASAP7_75t_R + PLACED ( 200232 540 ) N ;
    - u_gate_held ICGx2_ASAP7_75t_R + PLACED ( 200448 540 ) N ;
    - u_gate_tied ICGx2_ASAP7_75t_R + PLACED ( 201528 540 ) N ;
    - u_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 202608 540 ) N ;
    - u_gate_inverted ICGx2_ASAP7_75t_R + PLACED ( 202824 540 ) N ;
    - u_scan_en_inverter INVx1_ASAP7_75t_R + PLACED ( 203904 540 ) N ;
END COMPONENTS

PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 200016 80340 ) N ;
END PINS

NETS 5 ;
    - scan_en ( PIN scan_en ) ( u_scan_en_buffer A ) ( u_scan_en_inverter A ) + USE SIGNAL ;
    - scan_en_buffered ( u_scan_en_buffer Y ) ( u_scan_en_hold A ) + USE SIGNAL ;
    - scan_en_held ( u_scan_en_hold Y ) ( u_gate_held SE ) + USE SIGNAL ;
    - tied_low ( u_tie_low L ) ( u_gate_tied SE ) + USE SIGNAL ;
    - scan_en_inverted ( u_scan_en_inverter Y ) ( u_gate_inverted SE ) + USE SIGNAL ;
END NETS

END DESIGN
