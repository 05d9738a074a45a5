// Small stand-in for fte whose gated output registers are reset through gates forced on in reset.
module fte (
  input  logic         rclk,
  input  logic         tclk,
  input  logic         mclk,
  input  logic         sclk,
  input  logic         rrst_n,
  input  logic         trst_n,
  input  logic         mrst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [399:0] serdes_rx_data,
  output logic [399:0] serdes_tx_data,
  output logic [99:0]  pcs_rx_data,
  output logic         pcs_rx_valid,
  input  logic [99:0]  pcs_tx_data,
  input  logic [31:0]  pkt_in_data,
  input  logic         pkt_in_valid,
  input  logic         pkt_in_last,
  output logic         pkt_in_ready,
  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_valid,
  output logic         pkt_out_last,
  input  logic         pkt_out_ready
);

  logic rrst_sync_n;
  logic trst_sync_n;
  logic mrst_sync_n;
  logic rclk_gated;
  logic tclk_gated;
  logic rx_gate_enable;
  logic tx_gate_enable;
  logic mready;

  reset_sync u_rreset (.clk(rclk), .rst_n(rrst_n), .test_mode(test_mode), .rst_sync_n(rrst_sync_n));
  reset_sync u_treset (.clk(tclk), .rst_n(trst_n), .test_mode(test_mode), .rst_sync_n(trst_sync_n));
  reset_sync u_mreset (.clk(mclk), .rst_n(mrst_n), .test_mode(test_mode), .rst_sync_n(mrst_sync_n));

  // GATES, FORCED ON IN RESET
  always_ff @(posedge rclk) rx_gate_enable <= !rrst_sync_n;
  always_ff @(posedge tclk) tx_gate_enable <= !trst_sync_n;

  clock_gate u_rgate (.clk(rclk), .enable(rx_gate_enable), .scan_en(scan_en), .clk_gated(rclk_gated));
  clock_gate u_tgate (.clk(tclk), .enable(tx_gate_enable), .scan_en(scan_en), .clk_gated(tclk_gated));

  // OUTPUT REGISTERS
  // The lane is never enabled here, so the registers only take their reset.
  always_ff @(posedge rclk_gated) begin
    if (!rrst_sync_n) begin
      pcs_rx_valid <= 1'b0;
      pcs_rx_data <= '0;
    end
  end

  always_ff @(posedge tclk_gated) begin
    if (!trst_sync_n) serdes_tx_data <= '0;
  end

  always_ff @(posedge mclk) begin
    if (!mrst_sync_n) begin
      mready <= 1'b0;
      pkt_out_valid <= 1'b0;
      pkt_out_last <= 1'b0;
      pkt_out_data <= '0;
    end else begin
      mready <= 1'b1;
    end
  end

  assign pkt_in_ready = mready && mrst_n;
  assign scan_out = '0;

endmodule
