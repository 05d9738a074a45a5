// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,                     // raw reset port, asynchronous
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // The kit flop has only QN, so the first stage is cleared and the second
  // preset by the reset, which leaves both outputs at the right level.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_n)
  );

  // BYPASS IN TEST MODE
  assign rst_sync_n = test_mode ? rst_n : stage2_n;

endmodule
