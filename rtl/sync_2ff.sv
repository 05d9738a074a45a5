// Two-flop synchronizer for signals that enter a clock domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,               // from another clock domain
  output logic [WIDTH-1:0] q
);

  // Neither stage has a reset: every reset is held for two edges of each
  // clock, which flushes the chain from its reset source.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
