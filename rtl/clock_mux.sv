// Scan clock multiplexer at a clock root.
module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,                 // static in each mode
  output logic clk_out
);

  logic test_mode_n;

  // The kit has no multiplexer cell, so an AND-OR with an inverted select is
  // used. test_mode never changes while either clock runs.
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
