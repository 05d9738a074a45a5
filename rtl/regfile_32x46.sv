// Wrapper of one 32x46 register file macro, read and written on one clock.
module regfile_32x46
(
  input  logic        clk,

  input  logic        read,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,                             // from the edge that takes read

  input  logic        write,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data
);

  // Whole words are written, so every mask bit is held at 1.
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read),
    .wdata_in  (write_data),
    .waddr_in  (write_addr),
    .wen_in    (write),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
