// The canceler under the loop gate, with its level from the configuration image as the lane loads it.
module rx_canceler_level
  import fte_pkg::*;
(
  // CONFIGURATION SOURCE
  input  logic                                mclk,
  input  logic                                config_source_rst,   // own or far reset of the source end
  input  logic                                config_send,
  input  logic [LEVEL_BITS-1:0]               level_source,

  // LANE
  input  logic                                rclk_root,
  input  logic                                rclk_rst,
  input  logic                                mclk_rst_in_rclk,    // far reset of the destination end
  input  logic                                lane_gates_on,

  // CANCELER
  input  logic                                track,
  input  logic                                refill,
  input  logic                                epoch_next,
  input  logic                                slot_apply,
  input  logic [TAPS-1:0]                     lslot_en,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]     lslot_d,
  input  logic [TAPS-1:0][CFULL_BITS-1:0]     lslot_cfull,
  input  logic [TAPS-1:0]                     lslot_load,
  input  logic [SYMBOLS*SAMPLE_BITS-1:0]      sample,
  input  logic [TAPS-1:0][2*SYMBOLS-1:0]      selected,
  output logic [TAPS-1:0][DELAY_BITS-1:0]     select_delay,
  output logic [2*SYMBOLS-1:0]                decision,
  output logic [SYMBOLS-1:0]                  error_sign,
  output logic [ABS_WORD_BITS-1:0]            abs_sum,
  output logic [TAPS-1:0]                     tap_en,
  output logic [TAPS-1:0][DELAY_BITS-1:0]     tap_d,
  output logic [TAPS-1:0][CFULL_BITS-1:0]     tap_cfull,
  output logic [TAPS-1:0][COEF_SUM_BITS-1:0]  coefficient_sum,

  input  logic                                scan_en
);

  // LEVEL CROSSING
  logic [LEVEL_BITS-1:0] level;
  logic                  config_load;

  cdc_handshake #(
    .WIDTH       (LEVEL_BITS),
    .RESET_VALUE (LEVEL_BITS'(32))
  ) u_config_handshake (
    .src_clk      (mclk),
    .src_rst      (config_source_rst),
    .src_send     (config_send),
    .src_data     (level_source),
    .dst_clk      (rclk_root),
    .dst_rst      (rclk_rst || mclk_rst_in_rclk),
    .dst_data_rst (rclk_rst),
    .dst_data     (level),
    .dst_load     (config_load),
    .scan_en
  );

  // LOOP GATE
  // The enable follows any pattern of lane_gates_on, which covers the
  // lane's enable and drain.
  logic loop_gate_enable;
  logic rclk_loop;

  always_ff @(posedge rclk_root) begin
    loop_gate_enable <= rclk_rst || lane_gates_on;
  end

  clock_gate u_loop_gate (.clk(rclk_root), .enable(loop_gate_enable), .scan_en, .clk_gated(rclk_loop));

  // LEVEL STROBE
  // An image can land while the loop gate is shut, so its load is held
  // until the loop gate passes an edge. The canceler's levels open on it.
  logic level_pending;
  logic level_load;

  always_ff @(posedge rclk_root) begin
    level_pending <= rclk_rst || ((config_load || level_pending) && !loop_gate_enable);
  end

  assign level_load = config_load || level_pending;

  // CANCELER
  rx_canceler u_rx_canceler (
    .clk            (rclk_loop),
    .rst            (rclk_rst),
    .track,
    .level,
    .level_load,
    .refill,
    .epoch_next,
    .slot_apply,
    .lslot_en,
    .lslot_d,
    .lslot_cfull,
    .lslot_load,
    .sample,
    .selected,
    .select_delay,
    .decision,
    .error_sign,
    .abs_sum,
    .tap_en,
    .tap_d,
    .tap_cfull,
    .coefficient_sum,
    .scan_en
  );

endmodule
