// Receive sample input register and its stage towards the canceler.
module rx_front
  import fte_pkg::*;
(
  input  logic                               clk,            // loop gate of rclk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               rst,            // no state here outlives the refill
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [SYMBOLS*SAMPLE_BITS-1:0]     serdes_rx_data,
  output logic [SYMBOLS*SAMPLE_BITS-1:0]     sample          // word w from edge t_w + 1
);

  logic [SYMBOLS*SAMPLE_BITS-1:0] captured;

  // The input register sits at the SerDes edge and the stage beside the
  // canceler, so the word crosses the strip in a cycle of its own.
  always_ff @(posedge clk) begin
    captured <= serdes_rx_data;
    sample <= captured;
  end

endmodule
