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
