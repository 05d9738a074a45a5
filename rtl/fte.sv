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

  localparam int DRAIN_BITS = 3;                // edges a gate stays open after its enable falls

  // IMAGES
  typedef struct packed {
    logic                                rx_enable;
    logic                                search;
    logic                                track;
    logic [LEVEL_BITS-1:0]               level;
    logic [3:0]                          epoch_s;
    logic [7:0]                          thr_mult;
    logic [7:0]                          margin;
    logic [3:0]                          pshift;
    logic [TAPS-1:0]                     ltap_en;
    logic [TAPS-1:0][DELAY_BITS-1:0]     ltap_d;
    logic [TAPS-1:0][CFULL_BITS-1:0]     ltap_cfull;
    logic [7:0]                          bin_tag;
    logic [8:0]                          bin_number;
  } config_image_t;

  typedef struct packed {
    logic                                tx_enable;
    logic [TAPS-1:0]                     tap_en;
    logic [TAPS-1:0][DELAY_BITS-1:0]     tap_d;
    logic [TAPS-1:0][TX_COEF_BITS-1:0]   tap_t;
  } transmit_image_t;

  typedef struct packed {
    logic                                rx_enabled;
    logic                                rx_valid;
    logic [TAPS-1:0]                     lslot_en;
    logic [TAPS-1:0][DELAY_BITS-1:0]     lslot_d;
    logic [TAPS-1:0][CFULL_BITS-1:0]     lslot_cfull;
    logic [TAPS-1:0]                     pslot_en;
    logic [TAPS-1:0][DELAY_BITS-1:0]     pslot_d;
    logic [TAPS-1:0][TX_COEF_BITS-1:0]   pslot_t;
    logic [EPOCH_BITS-1:0]               epochs;
    logic [MEAN_BITS-1:0]                mean;
    logic [7:0]                          bin_tag;
    logic                                bin_toggle;
    logic [ACC_BITS-1:0]                 bin_dec;
    logic [ACC_BITS-1:0]                 bin_err;
    logic [EPOCH_BITS-1:0]               bin_epoch;
  } status_image_t;

  localparam config_image_t CONFIG_DEFAULT = '{
    level: LEVEL_BITS'(32), epoch_s: 4'd4, thr_mult: 8'd8, margin: 8'd2, pshift: 4'd3,
    default: '0
  };

  // SCAN
  // The chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // CLOCK ROOTS
  logic rclk_root;
  logic tclk_root;
  logic mclk_root;

  clock_mux u_rclk_mux (.clk(rclk), .scan_clk(sclk), .test_mode, .clk_out(rclk_root));
  clock_mux u_tclk_mux (.clk(tclk), .scan_clk(sclk), .test_mode, .clk_out(tclk_root));
  clock_mux u_mclk_mux (.clk(mclk), .scan_clk(sclk), .test_mode, .clk_out(mclk_root));

  // RESETS
  // Each domain has its own reset and a copy of every reset whose domain it
  // shares a handshake with.
  logic rrst_sync_n;
  logic rrst_in_mclk_n;
  logic trst_sync_n;
  logic trst_in_mclk_n;
  logic mrst_sync_n;
  logic mrst_in_rclk_n;
  logic mrst_in_tclk_n;

  reset_sync u_rrst_sync (.clk(rclk_root), .rst_n(rrst_n), .test_mode, .rst_sync_n(rrst_sync_n));
  reset_sync u_rrst_mclk_sync (.clk(mclk_root), .rst_n(rrst_n), .test_mode, .rst_sync_n(rrst_in_mclk_n));
  reset_sync u_trst_sync (.clk(tclk_root), .rst_n(trst_n), .test_mode, .rst_sync_n(trst_sync_n));
  reset_sync u_trst_mclk_sync (.clk(mclk_root), .rst_n(trst_n), .test_mode, .rst_sync_n(trst_in_mclk_n));
  reset_sync u_mrst_sync (.clk(mclk_root), .rst_n(mrst_n), .test_mode, .rst_sync_n(mrst_sync_n));
  reset_sync u_mrst_rclk_sync (.clk(rclk_root), .rst_n(mrst_n), .test_mode, .rst_sync_n(mrst_in_rclk_n));
  reset_sync u_mrst_tclk_sync (.clk(tclk_root), .rst_n(mrst_n), .test_mode, .rst_sync_n(mrst_in_tclk_n));

  logic rclk_rst;
  logic tclk_rst;
  logic mclk_rst;

  assign rclk_rst = !rrst_sync_n;
  assign tclk_rst = !trst_sync_n;
  assign mclk_rst = !mrst_sync_n;

  // CROSSINGS
  config_image_t   config_source;
  config_image_t   config_held;          // rclk
  transmit_image_t transmit_source;
  transmit_image_t transmit_held;        // tclk
  status_image_t   status_source;        // rclk
  status_image_t   status_held;          // mclk
  logic            config_send;
  logic            transmit_send;
  logic            status_load;
  logic            config_load;
  logic            transmit_load;
  logic            tx_enabled_mclk;

  cdc_handshake #(
    .WIDTH       ($bits(config_image_t)),
    .RESET_VALUE (CONFIG_DEFAULT)
  ) u_config_handshake (
    .src_clk      (mclk_root),
    .src_rst      (!(mrst_sync_n && rrst_in_mclk_n)),
    .src_send     (config_send),
    .src_data     (config_source),
    .dst_clk      (rclk_root),
    .dst_rst      (!(rrst_sync_n && mrst_in_rclk_n)),
    .dst_data_rst (rclk_rst),
    .dst_data     (config_held),
    .dst_load     (config_load),
    .scan_en
  );

  cdc_handshake #(
    .WIDTH ($bits(transmit_image_t))
  ) u_transmit_handshake (
    .src_clk      (mclk_root),
    .src_rst      (!(mrst_sync_n && trst_in_mclk_n)),
    .src_send     (transmit_send),
    .src_data     (transmit_source),
    .dst_clk      (tclk_root),
    .dst_rst      (!(trst_sync_n && mrst_in_tclk_n)),
    .dst_data_rst (tclk_rst),
    .dst_data     (transmit_held),
    .dst_load     (transmit_load),
    .scan_en
  );

  // The status image is sent again as soon as the last one is acknowledged.
  cdc_handshake #(
    .WIDTH ($bits(status_image_t))
  ) u_status_handshake (
    .src_clk      (rclk_root),
    .src_rst      (!(rrst_sync_n && mrst_in_rclk_n)),
    .src_send     (1'b1),
    .src_data     (status_source),
    .dst_clk      (mclk_root),
    .dst_rst      (!(mrst_sync_n && rrst_in_mclk_n)),
    .dst_data_rst (mclk_rst),
    .dst_data     (status_held),
    .dst_load     (status_load),
    .scan_en
  );

  sync_2ff u_tx_enabled_sync (.clk(mclk_root), .d(transmit_held.tx_enable), .q(tx_enabled_mclk));

  // PACKET PORT AND REGISTERS
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [30:0] reg_write_data;
  logic [30:0] reg_read_data;
  logic [15:0] read_dropped;
  logic        config_write;
  logic        transmit_write;
  logic        bin_request;

  pkt_port u_pkt_port (
    .clk                (mclk_root),
    .rst                (mclk_rst),
    .port_rst_n         (mrst_n),
    .pkt_in_data,
    .pkt_in_valid,
    .pkt_in_last,
    .pkt_in_ready,
    .pkt_out_data,
    .pkt_out_valid,
    .pkt_out_last,
    .pkt_out_ready,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_read_data,
    .rx_enable          (config_source.rx_enable),
    .bin_request,
    .bin_request_tag    (config_source.bin_tag),
    .bin_request_number (config_source.bin_number),
    .status_load,
    .bin_reply_tag      (status_held.bin_tag),
    .bin_reply_toggle   (status_held.bin_toggle),
    .bin_reply_dec      (status_held.bin_dec),
    .bin_reply_err      (status_held.bin_err),
    .bin_reply_epoch    (status_held.bin_epoch),
    .rx_valid           (status_held.rx_valid),
    .rx_enabled         (status_held.rx_enabled),
    .tx_enabled         (tx_enabled_mclk),
    .pslot_en           (status_held.pslot_en),
    .pslot_d            (status_held.pslot_d),
    .pslot_t            (status_held.pslot_t),
    .read_dropped
  );

  cfg_regs u_cfg_regs (
    .clk            (mclk_root),
    .rst            (mclk_rst),
    .write          (reg_write),
    .address        (reg_address),
    .write_data     (reg_write_data),
    .read_data      (reg_read_data),
    .dropped        (read_dropped),
    .rx_valid       (status_held.rx_valid),
    .rx_enabled     (status_held.rx_enabled),
    .tx_enabled     (tx_enabled_mclk),
    .epochs         (status_held.epochs),
    .mean           (status_held.mean),
    .lslot_en       (status_held.lslot_en),
    .lslot_d        (status_held.lslot_d),
    .lslot_cfull    (status_held.lslot_cfull),
    .pslot_en       (status_held.pslot_en),
    .pslot_d        (status_held.pslot_d),
    .pslot_t        (status_held.pslot_t),
    .rx_enable      (config_source.rx_enable),
    .tx_enable      (transmit_source.tx_enable),
    .search         (config_source.search),
    .track          (config_source.track),
    .level          (config_source.level),
    .epoch_s        (config_source.epoch_s),
    .thr_mult       (config_source.thr_mult),
    .margin         (config_source.margin),
    .pshift         (config_source.pshift),
    .ltap_en        (config_source.ltap_en),
    .ltap_d         (config_source.ltap_d),
    .ltap_cfull     (config_source.ltap_cfull),
    .txtap_en       (transmit_source.tap_en),
    .txtap_d        (transmit_source.tap_d),
    .txtap_t        (transmit_source.tap_t),
    .config_write,
    .transmit_write
  );

  assign config_send = config_write || bin_request;
  assign transmit_send = transmit_write;

  // RCLK TRUNK
  // The lane counts as enabled only once its gates are open, so the first
  // enabled edge is also the first gated one. The gates stay open for a few
  // edges after the enable falls, and during the reset every gate is open so
  // that the synchronous resets reach the gated registers.
  logic                  lane_enable;
  logic [DRAIN_BITS-1:0] lane_drain;
  logic                  lane_gates_on;
  logic                  loop_gate_enable;
  logic                  corr_west_gate_enable;
  logic                  corr_east_gate_enable;
  logic                  control_gate_enable;
  logic                  rclk_loop;
  logic                  rclk_corr_west;
  logic                  rclk_corr_east;
  logic                  rclk_control;

  assign lane_gates_on = config_held.rx_enable || lane_drain != '0;
  assign lane_enable = config_held.rx_enable && loop_gate_enable;

  always_ff @(posedge rclk_root) begin
    if (rclk_rst) begin
      lane_drain <= '0;
    end else begin
      lane_drain <= config_held.rx_enable ? '1 : lane_drain - DRAIN_BITS'(lane_drain != '0);
    end
  end

  always_ff @(posedge rclk_root) begin
    if (rclk_rst) begin
      loop_gate_enable <= 1'b1;
      corr_west_gate_enable <= 1'b1;
      corr_east_gate_enable <= 1'b1;
      control_gate_enable <= 1'b1;
    end else begin
      loop_gate_enable <= lane_gates_on;
      corr_west_gate_enable <= lane_gates_on;
      corr_east_gate_enable <= lane_gates_on;
      control_gate_enable <= lane_gates_on;
    end
  end

  clock_gate u_loop_gate (.clk(rclk_root), .enable(loop_gate_enable), .scan_en, .clk_gated(rclk_loop));
  clock_gate u_corr_west_gate (.clk(rclk_root), .enable(corr_west_gate_enable), .scan_en, .clk_gated(rclk_corr_west));
  clock_gate u_corr_east_gate (.clk(rclk_root), .enable(corr_east_gate_enable), .scan_en, .clk_gated(rclk_corr_east));
  clock_gate u_control_gate (.clk(rclk_root), .enable(control_gate_enable), .scan_en, .clk_gated(rclk_control));

  // LEVEL STROBE
  // An image can land while the loop gate is shut, so its load is held
  // until the loop gate passes an edge. The canceler's levels open on it.
  logic level_pending;
  logic level_load;

  always_ff @(posedge rclk_root) begin
    level_pending <= rclk_rst || ((config_load || level_pending) && !loop_gate_enable);
  end

  assign level_load = config_load || level_pending;

  // RECEIVE LOOP
  logic [SYMBOLS*SAMPLE_BITS-1:0]             sample;
  logic [TAPS-1:0][2*SYMBOLS-1:0]             rx_selected;
  logic [TAPS-1:0][DELAY_BITS-1:0]            select_delay;
  logic [2*SYMBOLS-1:0]                       decision;
  logic [SYMBOLS-1:0]                         error_sign;
  logic [ABS_WORD_BITS-1:0]                   abs_sum;
  logic [DEC_WORDS-1:0][2*SYMBOLS-1:0]        dec_history;
  logic [ERR_WORDS-1:0][SYMBOLS-1:0]          err_history;
  logic [TAPS-1:0][COEF_SUM_BITS-1:0]         coefficient_sum;
  logic                                       refill;
  logic                                       epoch_next;
  logic                                       sum_capture;
  logic                                       slot_apply;
  logic                                       pass_apply;
  logic [TAPS-1:0]                            lslot_en;
  logic [TAPS-1:0][DELAY_BITS-1:0]            lslot_d;
  logic [TAPS-1:0][CFULL_BITS-1:0]            lslot_cfull;
  logic [TAPS-1:0]                            lslot_load;
  logic                                       lslot_req;

  rx_front u_rx_front (
    .clk            (rclk_loop),
    .rst            (rclk_rst),
    .serdes_rx_data,
    .sample
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_rx_tap
    rx_tap_select u_rx_tap_select (
      .clk      (rclk_loop),
      .rst      (rclk_rst),
      .load     (slot_apply),
      .delay    (select_delay[k]),
      .history  (dec_history[SELECT_WORDS-1:0]),
      .selected (rx_selected[k]),
      .scan_en
    );
  end

  rx_canceler u_rx_canceler (
    .clk            (rclk_loop),
    .rst            (rclk_rst),
    .track          (config_held.track),
    .level          (config_held.level),
    .level_load,
    .refill,
    .epoch_next,
    .slot_apply,
    .lslot_en,
    .lslot_d,
    .lslot_cfull,
    .lslot_load,
    .sample,
    .selected       (rx_selected),
    .select_delay,
    .decision,
    .error_sign,
    .abs_sum,
    .tap_en         (status_source.lslot_en),
    .tap_d          (status_source.lslot_d),
    .tap_cfull      (status_source.lslot_cfull),
    .coefficient_sum,
    .scan_en
  );

  rx_history u_rx_history (
    .clk         (rclk_loop),
    .rst         (rclk_rst),
    .decision,
    .error_sign,
    .dec_history,
    .err_history,
    .pcs_rx_data
  );

  // SEQUENCER
  logic                  corr_read;
  logic [PHASE_BITS-1:0] corr_phase;
  logic                  corr_write;
  logic [PHASE_BITS-1:0] corr_write_phase;
  logic                  corr_clear;
  logic                  rank_start;
  logic                  rank_ok;
  logic [EPOCH_BITS-1:0] rank_epoch;
  logic [MEAN_BITS-1:0]  rank_mean;
  logic                  rank_valid;
  logic [PHASE_BITS-1:0] rank_phase;

  rx_seq u_rx_seq (
    .clk              (rclk_root),
    .rst              (rclk_rst),
    .rx_enable        (lane_enable),
    .search           (config_held.search),
    .epoch_shift      (config_held.epoch_s),
    .abs_sum,
    .lslot_req,
    .refill,
    .epoch_next,
    .sum_capture,
    .slot_apply,
    .pass_apply,
    .corr_read,
    .corr_phase,
    .corr_write,
    .corr_write_phase,
    .corr_clear,
    .rank_start,
    .rank_ok,
    .rank_epoch,
    .rank_mean,
    .rank_valid,
    .rank_phase,
    .pcs_rx_valid
  );

  // CORRELATOR
  // The shared shift sits under the west gate, with a copy of its window
  // registers under the east gate. Both correlator gates open and close on
  // the same edges.
  logic [1:0][2*WINDOW-1:0]          dec_window;
  logic [1:0][WINDOW-1:0]            err_window;
  logic [1:0][SYMBOLS-1:0]           err_word;
  logic [BANKS*2*ACC_BITS-1:0]       rank_bins;

  corr_shift u_corr_shift (
    .clk         (rclk_corr_west),
    .clk_east    (rclk_corr_east),
    .rst         (rclk_rst),
    .phase       (corr_phase),
    .dec_history (dec_history),
    .err_history (err_history),
    .dec_window,
    .err_window,
    .err_word
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    corr_bank #(
      .BANK (b)
    ) u_corr_bank (
      .clk         (b < BANKS / 2 ? rclk_corr_west : rclk_corr_east),
      .rst         (rclk_rst),
      .dec_window  (dec_window[b / (BANKS / 2)]),
      .err_window  (err_window[b / (BANKS / 2)]),
      .err_word    (err_word[b / (BANKS / 2)]),
      .read        (corr_read),
      .read_phase  (corr_phase),
      .write       (corr_write),
      .write_phase (corr_write_phase),
      .clear       (corr_clear),
      .bin_data    (rank_bins[2*ACC_BITS*b +: 2*ACC_BITS])
    );
  end

  // CONTROLLER
  place_ctrl u_place_ctrl (
    .clk            (rclk_control),
    .rst            (rclk_rst),
    .cfg_rx_enable  (lane_enable),
    .cfg_search     (config_held.search),
    .cfg_level      (config_held.level),
    .cfg_epoch_s    (config_held.epoch_s),
    .cfg_thr_mult   (config_held.thr_mult),
    .cfg_margin     (config_held.margin),
    .cfg_pshift     (config_held.pshift),
    .ltap_en        (config_held.ltap_en),
    .ltap_d         (config_held.ltap_d),
    .ltap_cfull     (config_held.ltap_cfull),
    .bin_req_tag    (config_held.bin_tag),
    .bin_req_num    (config_held.bin_number),
    .bin_rep_tag    (status_source.bin_tag),
    .bin_rep_dec    (status_source.bin_dec),
    .bin_rep_err    (status_source.bin_err),
    .bin_rep_epoch  (status_source.bin_epoch),
    .bin_rep_toggle (status_source.bin_toggle),
    .rank_start,
    .rank_ok,
    .rank_epoch,
    .rank_mean,
    .rank_valid,
    .rank_phase,
    .rank_bins,
    .sum_capture,
    .coefficient_sum,
    .slot_apply,
    .pass_apply,
    .lslot_en,
    .lslot_d,
    .lslot_cfull,
    .lslot_load,
    .lslot_req,
    .pslot_en       (status_source.pslot_en),
    .pslot_d        (status_source.pslot_d),
    .pslot_t        (status_source.pslot_t),
    .stat_epochs    (status_source.epochs),
    .stat_mean      (status_source.mean),
    .scan_en
  );

  assign status_source.rx_enabled = lane_enable;
  assign status_source.rx_valid = pcs_rx_valid;

  // TCLK TRUNK
  // One register loaded by the handshake feeds both gate enables and both
  // halves, so the two halves start and stop on the same word. The first
  // word is taken at the first edge that the opened gates pass.
  logic [DRAIN_BITS-1:0] tx_drain;
  logic                  tx_gates_on;
  logic                  tx_west_gate_enable;
  logic                  tx_east_gate_enable;
  logic                  tclk_west;
  logic                  tclk_east;

  assign tx_gates_on = transmit_held.tx_enable || tx_drain != '0;

  always_ff @(posedge tclk_root) begin
    if (tclk_rst) begin
      tx_drain <= '0;
    end else begin
      tx_drain <= transmit_held.tx_enable ? '1 : tx_drain - DRAIN_BITS'(tx_drain != '0);
    end
  end

  always_ff @(posedge tclk_root) begin
    if (tclk_rst) begin
      tx_west_gate_enable <= 1'b1;
      tx_east_gate_enable <= 1'b1;
    end else begin
      tx_west_gate_enable <= tx_gates_on;
      tx_east_gate_enable <= tx_gates_on;
    end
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
  logic [2*SYMBOLS-1:0]                        tx_word;
  logic [1:0]                                  tx_word_valid;
  logic [1:0][TAPS-1:0]                        tx_tap_active;
  logic [1:0][TAPS-1:0][3:0]                   tx_tap_quotient;
  logic [1:0][TAPS-1:0][5:0]                   tx_tap_remainder;
  logic [1:0][TAPS-1:0][TX_COEF_BITS-1:0]      tx_tap_coef;
  logic [1:0]                                  tx_tap_loaded;
  logic [TX_HISTORY_WORDS-1:0][2*SYMBOLS-1:0]  tx_history_words;
  logic [TAPS-1:0][2*SYMBOLS-1:0]              tx_selected;

  tx_front u_tx_front (
    .clk_west      (tclk_west),
    .clk_east      (tclk_east),
    .rst           (tclk_rst),
    .enable        (transmit_held.tx_enable),
    .pcs_tx_data,
    .tap_en        (transmit_held.tap_en),
    .tap_d         (transmit_held.tap_d),
    .tap_t         (transmit_held.tap_t),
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

  tx_history u_tx_history (
    .clk_west (tclk_west),
    .clk_east (tclk_east),
    .word     (tx_word),
    .history  (tx_history_words)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_tx_tap
    tx_tap_select u_tx_tap_select (
      .clk_west   (tclk_west),
      .clk_east   (tclk_east),
      .rst        (tclk_rst),
      .history    (tx_history_words),
      .quotient   ({tx_tap_quotient[1][k], tx_tap_quotient[0][k]}),
      .remainder  ({tx_tap_remainder[1][k], tx_tap_remainder[0][k]}),
      .tap_loaded (tx_tap_loaded),
      .selected   (tx_selected[k]),
      .scan_en
    );
  end

  // The word's own symbols are taken from the history, where they stand two
  // words deep when the correction is formed.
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
