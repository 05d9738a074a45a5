// Integrated clock gate of one clock region.
module clock_gate (
  input  logic clk,
  input  logic enable,                    // from a register on the ungated trunk
  input  logic scan_en,
  output logic clk_gated
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (clk_gated)
  );

endmodule
