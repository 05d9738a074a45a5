// The kit's integrated clock gate cell as a latch and an AND, for the property checker.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule
