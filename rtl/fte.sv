// Floating-tap echo equalizer of one PAM4 lane.
module fte
  import fte_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         rclk,
  input  logic         tclk,
  input  logic         mclk,
  input  logic         sclk,
  input  logic         rrst_n,
  input  logic         trst_n,
  input  logic         mrst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // SERDES EDGE
  input  logic [399:0] serdes_rx_data,
  output logic [399:0] serdes_tx_data,

  // PCS EDGE
  output logic [99:0]  pcs_rx_data,
  output logic         pcs_rx_valid,
  input  logic [99:0]  pcs_tx_data,

  // PACKET PORT
  input  logic [31:0]  pkt_in_data,
  input  logic         pkt_in_valid,
  input  logic         pkt_in_last,
  output logic         pkt_in_ready,
  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_valid,
  output logic         pkt_out_last,
  input  logic         pkt_out_ready
);

  // BODY: units are instantiated here at integration

endmodule
