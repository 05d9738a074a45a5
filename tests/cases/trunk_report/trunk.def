VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 373140 76140 ) ;
NONDEFAULTRULES 1 ;
    - trunk
      + LAYER M6 WIDTH 64 SPACING 64
      + LAYER M7 WIDTH 64 SPACING 64
    ;
END NONDEFAULTRULES
NETS 7 ;
    - rclk_riser ( PIN rclk ) ( u_rclk_mux.u_mux A1 ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED M7 ( 185868 0 ) ( * 36500 ) VIA67
      NEW M5 ( 185220 36500 ) ( 185868 * ) ;
    - rclk_mux_out ( u_rclk_mux.u_mux Y ) ( clkbuf_trunk_rclk A ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED M6 ( 185220 36500 ) ( 185868 * ) ;
    - rclk_trunk ( clkbuf_trunk_rclk Y ) ( u_loop_gate.u_icg CLK ) ( u_corr_west_gate.u_icg CLK )
      ( u_corr_east_gate.u_icg CLK ) ( u_control_gate.u_icg CLK ) ( clkbuf_tap_rclk A ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED M6 ( 95000 38070 ) ( 278000 * ) VIA56
      NEW M5 TAPER ( 95000 38070 ) ( * 38200 ) RECT ( -12 -12 12 12 ) ;
    - tclk_riser ( PIN tclk ) ( u_tclk_mux.u_mux A1 ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED M7 ( 187272 0 ) ( * 12000 ) ;
    - tclk_mux_out ( u_tclk_mux.u_mux Y ) ( clkbuf_trunk_tclk A ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED M7 ( 187000 12000 ) ( * 15390 ) ;
    - tclk_trunk ( clkbuf_trunk_tclk Y ) ( u_tx_west_gate.u_icg CLK ) ( u_tx_east_gate.u_icg CLK )
      ( clkbuf_tap_tclk A ) + USE CLOCK + NONDEFAULTRULE trunk
      + ROUTED M6 ( 96000 15390 ) ( 282000 * ) ;
    - other ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
END NETS
END DESIGN
