VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - u_rbuf BUFx4_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
    - u_rgate ICGx2_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - u_rflop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 10260 ) N ;
    - u_rflop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 10260 ) N ;
    - u_rflop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 10260 ) N ;
    - u_tbuf BUFx4_ASAP7_75t_R + PLACED ( 20000 4860 ) N ;
    - u_tflop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 4860 ) N ;
    - u_tflop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 4860 ) N ;
END COMPONENTS
PINS 5 ;
    - rclk + NET rclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 20016 0 ) N ;
    - tclk + NET tclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 21024 0 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 10008 20000 ) S ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 12024 20000 ) S ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 288 )
        + PLACED ( 14040 20000 ) S ;
END PINS
NETS 10 ;
    - rclk ( PIN rclk ) ( u_rbuf A ) + USE CLOCK ;
    - rclk_root ( u_rbuf Y ) ( u_rgate CLK ) ( u_rflop2 CLK ) + USE CLOCK ;
    - rclk_gated ( u_rgate GCLK ) ( u_rflop0 CLK ) ( u_rflop1 CLK ) + USE CLOCK ;
    - tclk ( PIN tclk ) ( u_tbuf A ) + USE CLOCK ;
    - tclk_root ( u_tbuf Y ) ( u_tflop0 CLK ) ( u_tflop1 CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_rgate ENA ) + USE SIGNAL ;
    - d ( PIN d ) ( u_rflop0 D ) ( u_rflop1 D ) ( u_rflop2 D ) ( u_tflop0 D ) + USE SIGNAL ;
    - n0 ( u_rflop0 QN ) ( u_tflop1 D ) + USE SIGNAL ;
    - q ( PIN q ) ( u_tflop1 QN ) + USE SIGNAL ;
    - scan_en ( u_rgate SE ) + USE SIGNAL ;
END NETS
END DESIGN
