// The transmit tap set from the image's load to the FIR, under both half gates.
module tx_tap_set
  import fte_pkg::*;
#(
  parameter int SELECTS = TAPS  // tap selects, tap 0 first
) (
  // TRANSMIT IMAGE SOURCE
  input  logic                                       mclk,
  input  logic                                       transmit_source_rst,  // own or far reset of the source end
  input  logic                                       transmit_send,
  input  logic                                       tx_enable_source,
  input  logic [TAPS-1:0]                            tap_en_source,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]            tap_d_source,
  input  logic [TAPS-1:0][TX_COEF_BITS-1:0]          tap_t_source,

  // LANE
  input  logic                                       tclk_root,
  input  logic                                       tclk_rst,
  input  logic                                       mclk_rst_in_tclk,     // far reset of the destination end
  input  logic                                       tx_gates_on,
  input  logic [2*SYMBOLS-1:0]                       pcs_tx_data,
  input  logic [TX_HISTORY_WORDS-1:0][2*SYMBOLS-1:0] tx_history_words,
  input  logic [TAPS-1:0][2*SYMBOLS-1:0]             tx_selected,          // for the FIR
  output logic [2*SYMBOLS-1:0]                       tx_word,
  output logic [1:0]                                 tx_word_valid,
  output logic [1:0][TAPS-1:0][3:0]                  tx_tap_quotient,
  output logic [1:0][TAPS-1:0][5:0]                  tx_tap_remainder,
  output logic [SELECTS-1:0][2*SYMBOLS-1:0]          tap_selected,
  output logic [SAMPLE_BITS*SYMBOLS-1:0]             serdes_tx_data,

  input  logic                                       scan_en
);

  // IMAGE CROSSING
  logic                                tx_enable;
  logic [TAPS-1:0]                     tap_en;
  logic [TAPS-1:0][DELAY_BITS-1:0]     tap_d;
  logic [TAPS-1:0][TX_COEF_BITS-1:0]   tap_t;
  logic                                transmit_load;

  cdc_handshake #(
    .WIDTH (1 + TAPS + TAPS*DELAY_BITS + TAPS*TX_COEF_BITS)
  ) u_transmit_handshake (
    .src_clk      (mclk),
    .src_rst      (transmit_source_rst),
    .src_send     (transmit_send),
    .src_data     ({tx_enable_source, tap_en_source, tap_d_source, tap_t_source}),
    .dst_clk      (tclk_root),
    .dst_rst      (tclk_rst || mclk_rst_in_tclk),
    .dst_data_rst (tclk_rst),
    .dst_data     ({tx_enable, tap_en, tap_d, tap_t}),
    .dst_load     (transmit_load),
    .scan_en
  );

  // HALF GATES
  // Both enables follow any pattern of tx_gates_on, which covers the
  // image's enable and the drain.
  logic tx_west_gate_enable;
  logic tx_east_gate_enable;
  logic tclk_west;
  logic tclk_east;

  always_ff @(posedge tclk_root) begin
    tx_west_gate_enable <= tclk_rst || tx_gates_on;
    tx_east_gate_enable <= tclk_rst || tx_gates_on;
  end

  clock_gate u_tx_west_gate (.clk(tclk_root), .enable(tx_west_gate_enable), .scan_en, .clk_gated(tclk_west));
  clock_gate u_tx_east_gate (.clk(tclk_root), .enable(tx_east_gate_enable), .scan_en, .clk_gated(tclk_east));

  // TAP SET STROBE
  // As for the level, each half holds the image's load until its own gate
  // passes an edge.
  logic [1:0] tx_half_gate_enable;
  logic [1:0] transmit_pending;
  logic [1:0] tx_tap_load;

  assign tx_half_gate_enable = {tx_east_gate_enable, tx_west_gate_enable};

  always_ff @(posedge tclk_root) begin
    for (int h = 0; h < 2; h++) begin
      transmit_pending[h] <= tclk_rst || ((transmit_load || transmit_pending[h]) && !tx_half_gate_enable[h]);
    end
  end

  assign tx_tap_load = transmit_pending | {2{transmit_load}};

  // TRANSMIT PATH
  logic [1:0][TAPS-1:0]                        tx_tap_active;
  logic [1:0][TAPS-1:0][TX_COEF_BITS-1:0]      tx_tap_coef;
  logic [1:0]                                  tx_tap_loaded;

  tx_front u_tx_front (
    .clk_west      (tclk_west),
    .clk_east      (tclk_east),
    .rst           (tclk_rst),
    .enable        (tx_enable),
    .pcs_tx_data,
    .tap_en,
    .tap_d,
    .tap_t,
    .tap_load      (tx_tap_load),
    .word          (tx_word),
    .word_valid    (tx_word_valid),
    .tap_active    (tx_tap_active),
    .tap_quotient  (tx_tap_quotient),
    .tap_remainder (tx_tap_remainder),
    .tap_coef      (tx_tap_coef),
    .tap_loaded    (tx_tap_loaded),
    .scan_en
  );

  // The FIR takes any selected symbols.
  for (genvar k = 0; k < SELECTS; k++) begin : g_tx_tap
    tx_tap_select u_tx_tap_select (
      .clk_west   (tclk_west),
      .clk_east   (tclk_east),
      .rst        (tclk_rst),
      .history    (tx_history_words),
      .quotient   ({tx_tap_quotient[1][k], tx_tap_quotient[0][k]}),
      .remainder  ({tx_tap_remainder[1][k], tx_tap_remainder[0][k]}),
      .tap_loaded (tx_tap_loaded),
      .selected   (tap_selected[k]),
      .scan_en
    );
  end

  tx_fir u_tx_fir (
    .clk_west       (tclk_west),
    .clk_east       (tclk_east),
    .rst            (tclk_rst),
    .word_valid     (tx_word_valid),
    .tap_active     (tx_tap_active),
    .tap_coef       (tx_tap_coef),
    .tap_loaded     (tx_tap_loaded),
    .selected       (tx_selected),
    .current        (tx_history_words[2]),
    .serdes_tx_data,
    .scan_en
  );

endmodule
