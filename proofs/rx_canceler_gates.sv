// The canceler's product and level gates on one formal clock, with what each gated register must hold while its gate is shut.
module rx_canceler_gates
  import fte_pkg::*;
(
  // EDGES
  input  logic                                clock,
  input  logic                                mclk_tick,
  input  logic                                rclk_tick,

  // CONFIGURATION SOURCE
  input  logic                                config_source_rst,
  input  logic                                config_send,
  input  logic [LEVEL_BITS-1:0]               level_source,

  // LANE
  input  logic                                rclk_rst,
  input  logic                                mclk_rst_in_rclk,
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
  output logic [TAPS-1:0][COEF_SUM_BITS-1:0]  coefficient_sum
);

  localparam int RESET_EDGES = 4;
  localparam int PRODUCT_BITS = COEF_BITS + 2;
  localparam int OFFSET_BITS = LEVEL_BITS + 3;
  localparam int E_BITS = 13;
  localparam int GROUPS = SYMBOLS / 10;

  // CLOCKS
  // Each step of the formal clock is an edge of MCLK, of RCLK, of both or
  // of neither, so the two run at any ratio and phase.
  logic mclk;
  logic rclk_root;

  ICGx2_ASAP7_75t_R u_mclk (.CLK(clock), .ENA(mclk_tick), .SE(1'b0), .GCLK(mclk));
  ICGx2_ASAP7_75t_R u_rclk (.CLK(clock), .ENA(rclk_tick), .SE(1'b0), .GCLK(rclk_root));

  // RESET
  // Every reset is held for the first RESET_EDGES edges of both clocks and
  // is free afterwards.
  logic [2:0] mclk_edges = '0;
  logic [2:0] rclk_edges = '0;
  logic       started;

  always_ff @(posedge mclk) begin
    if (mclk_edges != 3'(RESET_EDGES)) begin
      mclk_edges <= mclk_edges + 1'b1;
    end
  end

  always_ff @(posedge rclk_root) begin
    if (rclk_edges != 3'(RESET_EDGES)) begin
      rclk_edges <= rclk_edges + 1'b1;
    end
  end

  assign started = mclk_edges == 3'(RESET_EDGES) && rclk_edges == 3'(RESET_EDGES);

  always_comb begin
    if (!started) begin
      assume (config_source_rst && rclk_rst && mclk_rst_in_rclk);
    end
  end

  // UNIT
  rx_canceler_level u_unit (
    .mclk, .config_source_rst, .config_send, .level_source,
    .rclk_root, .rclk_rst, .mclk_rst_in_rclk, .lane_gates_on,
    .track, .refill, .epoch_next, .slot_apply, .lslot_en, .lslot_d, .lslot_cfull, .lslot_load,
    .sample, .selected, .select_delay, .decision, .error_sign, .abs_sum,
    .tap_en, .tap_d, .tap_cfull, .coefficient_sum,
    .scan_en (1'b0)
  );

  // HELD REGISTERS
  // Each gated register equals what it would load whenever its gate is
  // shut. The loads are those of the canceler, written out again.
  logic                           rst;
  logic [LEVEL_BITS-1:0]          level;
  logic [LEVEL_BITS-1:0]          offset_level;
  logic signed [OFFSET_BITS-1:0]  single_level;
  logic                           offset_level_held;

  assign rst = u_unit.u_rx_canceler.rst;
  assign level = u_unit.u_rx_canceler.level;
  assign offset_level = u_unit.u_rx_canceler.offset_level;
  assign single_level = signed'(OFFSET_BITS'(offset_level));
  assign offset_level_held = offset_level == (rst ? '0 : level);

`ifdef HELD_CLAIMED
  always_comb assert (u_unit.u_rx_canceler.u_offset_level_gate.enable || offset_level_held);
`endif
`ifdef HELD_ASSUMED
  always_comb assume (u_unit.u_rx_canceler.u_offset_level_gate.enable || offset_level_held);
`endif

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic products_held;
    logic levels_held;

    always_comb begin
      products_held = 1'b1;
      for (int k = 0; k < TAPS; k++) begin
        logic signed [PRODUCT_BITS-1:0] coefficient;
        coefficient = PRODUCT_BITS'(signed'(tap_cfull[k][CFULL_BITS-1:COEF_FRAC]));
        if (rst || refill || !tap_en[k]) begin
          products_held &= u_unit.u_rx_canceler.g_group[g].single[k] == '0
                        && u_unit.u_rx_canceler.g_group[g].triple[k] == '0
                        && !u_unit.u_rx_canceler.g_group[g].active[k];
        end else begin
          products_held &= u_unit.u_rx_canceler.g_group[g].single[k] == coefficient
                        && u_unit.u_rx_canceler.g_group[g].triple[k] == coefficient + (coefficient <<< 1)
                        && u_unit.u_rx_canceler.g_group[g].active[k];
        end
      end
    end

    always_comb begin
      if (rst) begin
        levels_held = u_unit.u_rx_canceler.g_group[g].offset_triple_neg == '0
                   && u_unit.u_rx_canceler.g_group[g].offset_single_neg == '0
                   && u_unit.u_rx_canceler.g_group[g].offset_single_pos == '0
                   && u_unit.u_rx_canceler.g_group[g].offset_triple_pos == '0
                   && u_unit.u_rx_canceler.g_group[g].threshold_pos == '0
                   && u_unit.u_rx_canceler.g_group[g].threshold_neg == '0;
      end else begin
        levels_held = u_unit.u_rx_canceler.g_group[g].offset_triple_neg == -single_level - (single_level <<< 1)
                   && u_unit.u_rx_canceler.g_group[g].offset_single_neg == -single_level
                   && u_unit.u_rx_canceler.g_group[g].offset_single_pos == single_level
                   && u_unit.u_rx_canceler.g_group[g].offset_triple_pos == single_level + (single_level <<< 1)
                   && u_unit.u_rx_canceler.g_group[g].threshold_pos == E_BITS'({level, 1'b0})
                   && u_unit.u_rx_canceler.g_group[g].threshold_neg == -E_BITS'({level, 1'b0});
      end
    end

`ifdef HELD_CLAIMED
    always_comb assert (u_unit.u_rx_canceler.g_group[g].u_product_gate.enable || products_held);
    always_comb assert (u_unit.u_rx_canceler.g_group[g].u_level_gate.enable || levels_held);
`endif
`ifdef HELD_ASSUMED
    always_comb assume (u_unit.u_rx_canceler.g_group[g].u_product_gate.enable || products_held);
    always_comb assume (u_unit.u_rx_canceler.g_group[g].u_level_gate.enable || levels_held);
`endif
  end

  // SOURCES SEEN
  // Each gate is open at every edge at which a source of its registers
  // differs from what it was at the last edge that the gate passed.
`ifdef STROBES_CLAIMED
  logic [LEVEL_BITS:0] offset_level_sources;
  logic [LEVEL_BITS:0] offset_level_seen;

  assign offset_level_sources = {rst, level};

  always_ff @(posedge u_unit.u_rx_canceler.offset_level_clk) begin
    offset_level_seen <= offset_level_sources;
  end

  always_comb begin
    if (rclk_edges == 3'(RESET_EDGES)) begin
      assert (u_unit.u_rx_canceler.u_offset_level_gate.enable || offset_level_sources == offset_level_seen);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_seen
    logic [2+TAPS+TAPS*COEF_BITS-1:0] product_sources;
    logic [2+TAPS+TAPS*COEF_BITS-1:0] product_seen;
    logic [2*LEVEL_BITS:0]            level_sources;
    logic [2*LEVEL_BITS:0]            level_seen;

    always_comb begin
      product_sources = {rst, refill, tap_en, {(TAPS*COEF_BITS){1'b0}}};
      for (int k = 0; k < TAPS; k++) begin
        product_sources[COEF_BITS*k +: COEF_BITS] = tap_cfull[k][CFULL_BITS-1:COEF_FRAC];
      end
    end

    assign level_sources = {rst, level, offset_level};

    always_ff @(posedge u_unit.u_rx_canceler.g_group[g].product_clk) begin
      product_seen <= product_sources;
    end

    always_ff @(posedge u_unit.u_rx_canceler.g_group[g].level_clk) begin
      level_seen <= level_sources;
    end

    always_comb begin
      if (rclk_edges == 3'(RESET_EDGES)) begin
        assert (u_unit.u_rx_canceler.g_group[g].u_product_gate.enable || product_sources == product_seen);
        assert (u_unit.u_rx_canceler.g_group[g].u_level_gate.enable || level_sources == level_seen);
      end
    end
  end
`endif

endmodule
