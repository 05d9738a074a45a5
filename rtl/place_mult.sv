// Signed multiplier of the placement controller, three register stages deep.
module place_mult #(
  parameter int X_BITS = 24,
  parameter int Y_BITS = 17,
  parameter int PARTS  = 3                      // slices of y, each a partial product
) (
  input  logic                             clk,
  input  logic signed [X_BITS-1:0]         x,
  input  logic signed [Y_BITS-1:0]         y,
  output logic signed [X_BITS+Y_BITS-1:0]  product
);

  localparam int P_BITS    = X_BITS + Y_BITS;
  localparam int PART      = (Y_BITS + PARTS - 1) / PARTS;
  localparam int TOP       = Y_BITS - (PARTS - 1) * PART;   // signed top slice
  localparam int PART_BITS = X_BITS + PART + 1;

  // OPERANDS
  logic signed [X_BITS-1:0] x_q;
  logic signed [Y_BITS-1:0] y_q;

  always_ff @(posedge clk) begin
    x_q <= x;
    y_q <= y;
  end

  // PARTIAL PRODUCTS
  // The lower slices of y are unsigned, the top slice carries the sign.
  logic signed [PARTS-1:0][PART_BITS-1:0] partial, partial_q;

  always_comb begin
    for (int p = 0; p < PARTS - 1; p++)
      partial[p] = PART_BITS'(x_q) * PART_BITS'($signed({1'b0, y_q[p*PART +: PART]}));
    partial[PARTS-1] = PART_BITS'(x_q) * PART_BITS'($signed(y_q[Y_BITS-1 -: TOP]));
  end

  always_ff @(posedge clk)
    partial_q <= partial;

  // SUM
  always_ff @(posedge clk) begin
    logic [P_BITS-1:0] total;
    total = '0;
    for (int p = 0; p < PARTS; p++)
      total = total + (P_BITS'($signed(partial_q[p])) << (p * PART));
    product <= total;
  end

endmodule
