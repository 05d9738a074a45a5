// The canceler with its error outputs hidden until the reset has been released for a few edges.
module rx_canceler_seen
  import fte_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                track,
  input  logic [LEVEL_BITS-1:0]               level,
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

  // EDGES SINCE THE RELEASE
  logic [1:0] released;                                      // saturates at 3

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
    end else if (released != 2'd3) begin
      released <= released + 1'b1;
    end
  end

  // UNIT
  logic [SYMBOLS-1:0]       unit_error_sign;
  logic [ABS_WORD_BITS-1:0] unit_abs_sum;

  // level_load at 1 lets the levels load at every edge, as they did
  // before they had a gate, so that the cases keep their meaning.
  rx_canceler u_unit (
    .clk, .rst, .track, .level, .level_load (1'b1), .refill, .epoch_next, .slot_apply,
    .lslot_en, .lslot_d, .lslot_cfull, .lslot_load, .sample, .selected,
    .select_delay, .decision,
    .error_sign (unit_error_sign),
    .abs_sum    (unit_abs_sum),
    .tap_en, .tap_d, .tap_cfull, .coefficient_sum, .scan_en
  );

  // The error sign of the first edge after the release is still formed with
  // the offsets held in reset, and abs_sum follows it one edge later.
  assign error_sign = released >= 2'd2 ? unit_error_sign : '0;
  assign abs_sum = released == 2'd3 ? unit_abs_sum : '0;

endmodule
