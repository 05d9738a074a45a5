// Echo cancellation, slicing, error and per-tap sign-sign LMS of the receive path.
module rx_canceler
  import fte_pkg::*;
(
  input  logic                                clk,            // loop gate of rclk
  input  logic                                rst,

  // CONFIGURATION
  input  logic                                track,
  input  logic [LEVEL_BITS-1:0]               level,          // A
  input  logic                                level_load,     // level or the reset may have changed since the last edge

  // SEQUENCER
  input  logic                                refill,         // word in the select stage is masked
  input  logic                                epoch_next,     // the next word in the select stage starts an epoch
  input  logic                                slot_apply,

  // CONTROLLER SLOTS
  input  logic [TAPS-1:0]                     lslot_en,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]     lslot_d,
  input  logic [TAPS-1:0][CFULL_BITS-1:0]     lslot_cfull,
  input  logic [TAPS-1:0]                     lslot_load,

  // DATAPATH
  input  logic [SYMBOLS*SAMPLE_BITS-1:0]      sample,
  input  logic [TAPS-1:0][2*SYMBOLS-1:0]      selected,
  output logic [TAPS-1:0][DELAY_BITS-1:0]     select_delay,   // clamped lslot_d for rx_tap_select
  output logic [2*SYMBOLS-1:0]                decision,       // word w from edge t_w + 2
  output logic [SYMBOLS-1:0]                  error_sign,     // word w from edge t_w + 3
  output logic [ABS_WORD_BITS-1:0]            abs_sum,        // word w from edge t_w + 4

  // SLOTS IN FORCE
  output logic [TAPS-1:0]                     tap_en,
  output logic [TAPS-1:0][DELAY_BITS-1:0]     tap_d,
  output logic [TAPS-1:0][CFULL_BITS-1:0]     tap_cfull,
  output logic [TAPS-1:0][COEF_SUM_BITS-1:0]  coefficient_sum,

  input  logic                                scan_en
);

  localparam int Y_BITS = 12;
  localparam int E_BITS = 13;
  localparam int PRODUCT_BITS = COEF_BITS + 2;               // 3c
  localparam int OFFSET_BITS = LEVEL_BITS + 3;               // 3A with its sign
  localparam int ROWS = TAPS + 1;
  localparam int ABS_BITS = 12;                              // abs(e) is at most 2048
  localparam int ERROR_GROUP = 5;
  localparam int ERROR_GROUPS = SYMBOLS / ERROR_GROUP;
  localparam int ERROR_GROUP_BITS = 15;
  localparam int GROUP = 10;
  localparam int GROUPS = SYMBOLS / GROUP;
  localparam int WEIGHT_BITS = 8;                            // sum of 50 values of 0 to 3
  localparam int PART_BITS = 5;                              // sum of 10 values of 0 to 3
  localparam int HOLD_BITS = 3;

  if (GROUPS * GROUP != SYMBOLS || ERROR_GROUPS * ERROR_GROUP != SYMBOLS
      || LMS_LAG != 5) begin : g_size_check
    $error("rx_canceler is laid out for 50 symbols and an LMS lag of 5 words");
  end

  // PENDING DELAYS
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (rst || lslot_d[k] < DELAY_BITS'(DELAY_MIN)) begin
        select_delay[k] <= DELAY_BITS'(DELAY_MIN);
      end else if (lslot_d[k] > DELAY_BITS'(DELAY_MAX)) begin
        select_delay[k] <= DELAY_BITS'(DELAY_MAX);
      end else begin
        select_delay[k] <= lslot_d[k];
      end
    end
  end

  // LMS WORD PIPELINE
  // Bit n is set when the word n stages past the select stage takes steps.
  logic [4:1] lms_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lms_valid <= '0;
    end else begin
      lms_valid <= {lms_valid[3:1], !refill && track};
    end
  end

  // OFFSET LEVEL
  // The offsets take A one edge after the thresholds, because the error
  // stage meets them with the decisions that the old thresholds sliced at
  // the thresholds' edge. One copy serves every group, so the offsets'
  // sums are formed once.
  logic [LEVEL_BITS-1:0] offset_level;
  logic                  offset_level_clk;

  clock_gate u_offset_level_gate (
    .clk       (clk),
    .enable    (rst || level_load),
    .scan_en,
    .clk_gated (offset_level_clk)
  );

  always_ff @(posedge offset_level_clk) begin
    offset_level <= rst ? '0 : level;
  end

  // TAP REGISTERS
  // A slot that slot_apply changes drops the steps still in flight, which
  // were taken at its old delay or before its coefficient was loaded: the one
  // due at the apply edge and the LMS_LAG - 1 after it.
  logic [TAPS-1:0]      step_up;
  logic [TAPS-1:0]      step_down;
  logic [TAPS-1:0]      changed;
  logic [HOLD_BITS-1:0] hold [TAPS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (rst) begin
        tap_en[k] <= 1'b0;
        tap_d[k] <= DELAY_BITS'(DELAY_MIN);
        tap_cfull[k] <= '0;
        hold[k] <= '0;
      end else if (slot_apply && changed[k]) begin
        tap_en[k] <= lslot_en[k];
        tap_d[k] <= select_delay[k];
        if (lslot_load[k]) begin
          tap_cfull[k] <= lslot_cfull[k];
        end
        hold[k] <= HOLD_BITS'(LMS_LAG - 1);
      end else begin
        if (hold[k] != '0) begin
          hold[k] <= hold[k] - 1'b1;
        end
        if (lms_valid[4] && tap_en[k] && hold[k] == '0) begin
          if (step_up[k] && tap_cfull[k] != {1'b0, {(CFULL_BITS-1){1'b1}}}) begin
            tap_cfull[k] <= tap_cfull[k] + 1'b1;
          end else if (step_down[k] && tap_cfull[k] != {1'b1, {(CFULL_BITS-1){1'b0}}}) begin
            tap_cfull[k] <= tap_cfull[k] - 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      changed[k] = lslot_load[k] || lslot_en[k] != tap_en[k] || select_delay[k] != tap_d[k];
    end
  end

  // A tap moves when an apply, or an LMS step that carries out of the
  // fraction, may change its enable or the integer part of its coefficient.
  logic [TAPS-1:0] tap_moved;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      logic carry;
      carry = (step_up[k] && tap_cfull[k][COEF_FRAC-1:0] == '1)
           || (step_down[k] && tap_cfull[k][COEF_FRAC-1:0] == '0);
      tap_moved[k] = rst || (slot_apply && changed[k])
                  || (lms_valid[4] && tap_en[k] && hold[k] == '0 && carry);
    end
  end

  // COEFFICIENT SUMS
  // Each slot adds the c it applies in the words that feed its own bin, one
  // word in each sweep, from the word at which it was last loaded. It starts
  // again at its word in the clearing sweep, so the sums of an epoch stand
  // until the controller takes them at the capture.
  logic [PHASE_BITS-1:0] select_phase;                       // correlator phase of the word in the select stage
  logic                  select_clearing;                    // the word is in a clearing sweep

  always_ff @(posedge clk) begin
    if (rst || refill) begin
      select_phase <= '0;
    end else begin
      select_phase <= select_phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_clearing <= 1'b0;
    end else begin
      select_clearing <= epoch_next || (select_clearing && select_phase != '1);
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_sum
    logic [PHASE_BITS-1:0]           phase;                  // correlator phase of the slot's bin
    logic                            due;                    // the word feeds the slot's bin
    logic                            clear;
    logic signed [COEF_SUM_BITS-1:0] sum;
    logic                            sum_clk;

    assign phase = PHASE_BITS'((tap_d[k] - DELAY_BITS'(DELAY_MIN)) >> $clog2(BANKS));
    assign due = !refill && tap_en[k] && phase == select_phase;
    assign clear = rst || (slot_apply && changed[k]);

    clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (clear || due),
      .scan_en,
      .clk_gated (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (clear) begin
        sum <= '0;
      end else if (due) begin
        sum <= (select_clearing ? '0 : sum) + COEF_SUM_BITS'(signed'(tap_cfull[k][CFULL_BITS-1:COEF_FRAC]));
      end
    end

    assign coefficient_sum[k] = sum;
  end

  // PRODUCT MAGNITUDES
  // Each tap subtracts c a: abs(a) picks c or 3c, and a > 0 takes the one's
  // complement with its +1 added in the carry-save chain. A masked tap holds
  // zeros and no sign, so an unknown decision cannot reach the sum.
  // Each group of ten symbols has its own copy, because one register for
  // all 50 symbols drives wires across half the strip in the decision cycle.
  // The offsets and thresholds have a copy in each group as well.
  logic signed [PRODUCT_BITS-1:0] group_single [GROUPS][TAPS];
  logic signed [PRODUCT_BITS-1:0] group_triple [GROUPS][TAPS];
  logic [TAPS-1:0]                group_active [GROUPS];
  logic signed [OFFSET_BITS-1:0]  group_offset_triple_neg [GROUPS];
  logic signed [OFFSET_BITS-1:0]  group_offset_single_neg [GROUPS];
  logic signed [OFFSET_BITS-1:0]  group_offset_single_pos [GROUPS];
  logic signed [OFFSET_BITS-1:0]  group_offset_triple_pos [GROUPS];
  logic [E_BITS-1:0]              group_threshold_pos [GROUPS];
  logic [E_BITS-1:0]              group_threshold_neg [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [PRODUCT_BITS-1:0] single [TAPS];
    logic signed [PRODUCT_BITS-1:0] triple [TAPS];
    logic [TAPS-1:0]                active;
    logic signed [OFFSET_BITS-1:0]  offset_triple_neg;
    logic signed [OFFSET_BITS-1:0]  offset_single_neg;
    logic signed [OFFSET_BITS-1:0]  offset_single_pos;
    logic signed [OFFSET_BITS-1:0]  offset_triple_pos;
    logic [E_BITS-1:0]              threshold_pos;           // 2A
    logic [E_BITS-1:0]              threshold_neg;           // -2A
    logic                           product_load;            // refill or a tap move at the last edge
    logic                           offset_load;             // the reset or a level load at the last edge
    logic                           product_clk;
    logic                           level_clk;

    // GATE ENABLES
    // The products open at the edge after a tap moves or the refill ends,
    // and the levels once more at the edge after the thresholds load.
    // level_load covers the first edge after each reset.
    always_ff @(posedge clk) begin
      product_load <= refill || tap_moved != '0;
      offset_load <= rst || level_load;
    end

    clock_gate u_product_gate (
      .clk       (clk),
      .enable    (rst || refill || product_load),
      .scan_en,
      .clk_gated (product_clk)
    );

    clock_gate u_level_gate (
      .clk       (clk),
      .enable    (rst || level_load || offset_load),
      .scan_en,
      .clk_gated (level_clk)
    );

    // PRODUCTS
    always_ff @(posedge product_clk) begin
      for (int k = 0; k < TAPS; k++) begin
        logic signed [PRODUCT_BITS-1:0] coefficient;
        coefficient = PRODUCT_BITS'(signed'(tap_cfull[k][CFULL_BITS-1:COEF_FRAC]));
        if (rst || refill || !tap_en[k]) begin
          single[k] <= '0;
          triple[k] <= '0;
          active[k] <= 1'b0;
        end else begin
          single[k] <= coefficient;
          triple[k] <= coefficient + (coefficient <<< 1);
          active[k] <= 1'b1;
        end
      end
    end

    // LEVELS
    // A a is subtracted from y, so the offsets are held negated: -3A for
    // a = +3 up to +3A for a = -3.
    always_ff @(posedge level_clk) begin
      logic signed [OFFSET_BITS-1:0] single_level;
      single_level = signed'(OFFSET_BITS'(offset_level));
      if (rst) begin
        offset_triple_neg <= '0;
        offset_single_neg <= '0;
        offset_single_pos <= '0;
        offset_triple_pos <= '0;
        threshold_pos <= '0;
        threshold_neg <= '0;
      end else begin
        offset_triple_neg <= -single_level - (single_level <<< 1);
        offset_single_neg <= -single_level;
        offset_single_pos <= single_level;
        offset_triple_pos <= single_level + (single_level <<< 1);
        threshold_pos <= E_BITS'({level, 1'b0});
        threshold_neg <= -E_BITS'({level, 1'b0});
      end
    end

    assign group_single[g] = single;
    assign group_triple[g] = triple;
    assign group_active[g] = active;
    assign group_offset_triple_neg[g] = offset_triple_neg;
    assign group_offset_single_neg[g] = offset_single_neg;
    assign group_offset_single_pos[g] = offset_single_pos;
    assign group_offset_triple_pos[g] = offset_triple_pos;
    assign group_threshold_pos[g] = threshold_pos;
    assign group_threshold_neg[g] = threshold_neg;
  end

  // CANCEL AND SLICE
  // The rows are reduced to a carry-save pair, so that y and the two
  // compares with +-2A resolve side by side instead of one after the other.
  // Bit 0 of every carry row is free and takes the +1 of one negated product.
  function automatic logic [1:0][E_BITS-1:0] compress(input logic [E_BITS-1:0] first,
                                                       input logic [E_BITS-1:0] second,
                                                       input logic [E_BITS-1:0] third,
                                                       input logic              carry_in);
    logic [1:0][E_BITS-1:0] pair;
    logic [E_BITS-2:0]      majority;
    majority = (first[E_BITS-2:0] & second[E_BITS-2:0]) | (first[E_BITS-2:0] & third[E_BITS-2:0])
             | (second[E_BITS-2:0] & third[E_BITS-2:0]);
    pair[0] = first ^ second ^ third;
    pair[1] = {majority, carry_in};
    return pair;
  endfunction

  logic signed [Y_BITS-1:0] y_held [SYMBOLS];

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_cancel
    localparam int G = j / GROUP;

    logic [E_BITS-1:0]      rows [ROWS];
    logic [TAPS-1:0]        negate;
    logic [1:0][E_BITS-1:0] pair;
    logic [1:0][E_BITS-1:0] upper_pair;
    logic [1:0][E_BITS-1:0] lower_pair;
    logic [E_BITS-1:0]      y;
    logic [E_BITS-1:0]      above_upper;
    logic [E_BITS-1:0]      above_lower;

    always_comb begin
      rows[0] = E_BITS'(signed'(sample[SAMPLE_BITS*j +: SAMPLE_BITS]));
      for (int k = 0; k < TAPS; k++) begin
        logic [PRODUCT_BITS-1:0] magnitude;
        magnitude = selected[k][2*j] ? group_single[G][k] : group_triple[G][k];
        negate[k] = selected[k][2*j+1] && group_active[G][k];
        rows[k+1] = E_BITS'(signed'(magnitude)) ^ {E_BITS{negate[k]}};
      end
    end

    always_comb begin
      pair = compress(rows[0], rows[1], rows[2], negate[0]);
      for (int r = 3; r < ROWS; r++) begin
        pair = compress(pair[0], pair[1], rows[r], negate[r-2]);
      end
    end

    assign upper_pair = compress(pair[0], pair[1], group_threshold_neg[G], negate[TAPS-1]);
    assign lower_pair = compress(pair[0], pair[1], group_threshold_pos[G], negate[TAPS-1]);
    assign y = pair[0] + pair[1] + E_BITS'(negate[TAPS-1]);
    assign above_upper = upper_pair[0] + upper_pair[1];
    assign above_lower = lower_pair[0] + lower_pair[1];

    // Gray code: 10 at or above 2A, 11 from 0, 01 from -2A, 00 below.
    always_ff @(posedge clk) begin
      decision[2*j+1] <= !y[Y_BITS-1];
      decision[2*j] <= y[Y_BITS-1] ? !above_lower[E_BITS-1] : above_upper[E_BITS-1];
      y_held[j] <= signed'(y[Y_BITS-1:0]);
    end
  end

  // ERROR
  logic [ABS_BITS-1:0] error_flipped [SYMBOLS];
  logic [SYMBOLS-1:0]  error_negative;

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_error
    localparam int G = j / GROUP;

    logic [1:0]                    symbol;
    logic [OFFSET_BITS-1:0]        offset;
    logic signed [E_BITS-1:0]      error;

    assign symbol = decision[2*j +: 2];
    assign offset = ({OFFSET_BITS{symbol == 2'b10}} & group_offset_triple_neg[G])
                  | ({OFFSET_BITS{symbol == 2'b11}} & group_offset_single_neg[G])
                  | ({OFFSET_BITS{symbol == 2'b01}} & group_offset_single_pos[G])
                  | ({OFFSET_BITS{symbol == 2'b00}} & group_offset_triple_pos[G]);
    assign error = E_BITS'(y_held[j]) + E_BITS'(signed'(offset));
    assign error_negative[j] = error[E_BITS-1];
    assign error_flipped[j] = error[ABS_BITS-1:0] ^ {ABS_BITS{error[E_BITS-1]}};
  end

  // abs(e) is the flipped error plus its sign bit. Each group of five
  // flipped errors is registered as a carry-save pair, and the next cycle
  // adds the pairs and counts the sign bits, which are registered anyway.
  logic [ERROR_GROUP_BITS-1:0] group_sum [ERROR_GROUPS];
  logic [ERROR_GROUP_BITS-1:0] group_carry [ERROR_GROUPS];

  always_ff @(posedge clk) begin
    error_sign <= error_negative;
    for (int g = 0; g < ERROR_GROUPS; g++) begin
      logic [ERROR_GROUP_BITS-1:0] sum;
      logic [ERROR_GROUP_BITS-1:0] carry;
      sum = ERROR_GROUP_BITS'(error_flipped[ERROR_GROUP*g]);
      carry = ERROR_GROUP_BITS'(error_flipped[ERROR_GROUP*g + 1]);
      for (int j = ERROR_GROUP * g + 2; j < ERROR_GROUP * (g + 1); j++) begin
        logic [ERROR_GROUP_BITS-1:0] third;
        logic [ERROR_GROUP_BITS-1:0] majority;
        third = ERROR_GROUP_BITS'(error_flipped[j]);
        majority = (sum & carry) | (sum & third) | (carry & third);
        sum = sum ^ carry ^ third;
        carry = majority << 1;
      end
      group_sum[g] <= sum;
      group_carry[g] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    logic [ABS_WORD_BITS-1:0] sum;
    sum = '0;
    for (int g = 0; g < ERROR_GROUPS; g++) begin
      sum = sum + ABS_WORD_BITS'(group_sum[g]) + ABS_WORD_BITS'(group_carry[g]);
    end
    for (int j = 0; j < SYMBOLS; j++) begin
      sum = sum + ABS_WORD_BITS'(error_sign[j]);
    end
    abs_sum <= sum;
  end

  // LMS STEPS
  // With t = sign(a) xor sign(e) and m = (abs(a) = 3), sgn(e) a = 2q - 3 for
  // q = 2 !t + (t xor m), so the sum over the word is positive exactly when
  // the sum of q exceeds 75. The sums of ten symbols are registered, and
  // their total decides the step in the cycle that applies it.
  // The middle stage holds the complement, so that both stages take the
  // inverted output of the register before them as it is.
  logic [TAPS-1:0][2*SYMBOLS-1:0] selected_staged_n;
  logic [TAPS-1:0][2*SYMBOLS-1:0] selected_aligned;

  always_ff @(posedge clk) begin
    selected_staged_n <= ~selected;
    selected_aligned <= ~selected_staged_n;
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_lms
    logic [PART_BITS-1:0]   part_weight [GROUPS];
    logic [WEIGHT_BITS-1:0] weight;

    always_ff @(posedge clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [PART_BITS-1:0] part;
        part = '0;
        for (int j = GROUP * g; j < GROUP * (g + 1); j++) begin
          logic opposite;
          opposite = !selected_aligned[k][2*j+1] ^ error_sign[j];
          part = part + PART_BITS'({!opposite, opposite ^ !selected_aligned[k][2*j]});
        end
        part_weight[g] <= part;
      end
    end

    always_comb begin
      weight = '0;
      for (int g = 0; g < GROUPS; g++) begin
        weight = weight + WEIGHT_BITS'(part_weight[g]);
      end
    end

    assign step_up[k] = weight > WEIGHT_BITS'(3 * SYMBOLS / 2);
    assign step_down[k] = weight < WEIGHT_BITS'(3 * SYMBOLS / 2);
  end

endmodule
