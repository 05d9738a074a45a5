// Word count, refill, correlator phase, sweep and epoch counters of the receive lane.
module rx_seq
  import fte_pkg::*;
(
  input  logic                               clk,            // rclk, ungated
  input  logic                               rst,

  // CONFIGURATION
  input  logic                               rx_enable,
  input  logic                               search,
  input  logic [3:0]                         epoch_shift,    // EPOCH.s as written

  // CANCELER AND CONTROLLER
  input  logic [ABS_WORD_BITS-1:0]           abs_sum,
  input  logic                               lslot_req,
  output logic                               refill,
  output logic                               epoch_next,     // the next word in the select stage starts an epoch
  output logic                               sum_capture,
  output logic                               slot_apply,
  output logic                               pass_apply,     // apply word of every pass, search or not

  // CORRELATOR
  output logic                               corr_read,
  output logic [PHASE_BITS-1:0]              corr_phase,
  output logic                               corr_write,
  output logic [PHASE_BITS-1:0]              corr_write_phase,
  output logic                               corr_clear,

  // RANKING PASS
  output logic                               rank_start,
  output logic                               rank_ok,
  output logic [EPOCH_BITS-1:0]              rank_epoch,
  output logic [MEAN_BITS-1:0]               rank_mean,
  output logic                               rank_valid,
  output logic [PHASE_BITS-1:0]              rank_phase,

  // PCS
  output logic                               pcs_rx_valid
);

  // Word w is captured at edge t_w. The word count follows the word in the
  // input register, and the correlator counters follow the word in the
  // corr_shift stage, CORR_DELAY words behind it.
  localparam int CORR_DELAY = 3 + CORR_LAG;
  localparam int VALID_START = REFILL_WORDS + RX_LATENCY;
  localparam int CORR_START = REFILL_WORDS + CORR_DELAY;
  localparam int WORD_LIMIT = VALID_START > CORR_START ? VALID_START : CORR_START;
  localparam int WORD_BITS = $clog2(WORD_LIMIT + 1);
  localparam int PHASES = 1 << PHASE_BITS;
  localparam int SWEEP_BITS = EPOCH_SHIFT_MAX;
  localparam int SHIFT_BITS = 4;

  // Strobes loaded one edge ahead of the word they serve, by phase of the
  // correlator word in the current state.
  localparam int CAPTURE_PHASE = PHASES - CORR_DELAY - 1;
  localparam int APPLY_PHASE = PHASES - CORR_DELAY - 2;
  localparam int APPLY_SWEEP = 2;

  if (PHASES != BINS || BINS * BANKS != DELAY_MAX - DELAY_MIN + 1
      || CAPTURE_PHASE < 1 || APPLY_PHASE < 0) begin : g_size_check
    $error("rx_seq: %0d phases do not cover the bins with this pipeline", PHASES);
  end

  // WORD COUNT
  logic                 running;
  logic [WORD_BITS-1:0] word;                                // saturates at WORD_LIMIT

  always_ff @(posedge clk) begin
    if (rst || !rx_enable) begin
      running <= 1'b0;
      word <= '0;
    end else begin
      running <= 1'b1;
      if (running && word != WORD_BITS'(WORD_LIMIT)) begin
        word <= word + 1'b1;
      end
    end
  end

  // Each flag describes the word captured at the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      refill <= 1'b1;
      pcs_rx_valid <= 1'b0;
    end else begin
      refill <= !(rx_enable && running && word >= WORD_BITS'(REFILL_WORDS - 1));
      pcs_rx_valid <= rx_enable && running && word >= WORD_BITS'(VALID_START - 1);
    end
  end

  // CORRELATOR COUNTERS
  // EPOCH.s is clamped and taken at the start of every epoch. The previous
  // epoch's value is kept for M, which is formed after the new epoch starts.
  logic [SHIFT_BITS-1:0] shift_clamped;
  logic [SHIFT_BITS-1:0] shift_now;
  logic [SHIFT_BITS-1:0] shift_last;
  logic [SWEEP_BITS-1:0] sweep_last_index;                   // S - 1 of this epoch
  logic [SWEEP_BITS-1:0] sweep;
  logic [EPOCH_BITS-1:0] epoch;
  logic                  corr_active;
  logic                  epoch_seen;                         // an epoch has ended since the start
  logic                  last_sweep;

  always_comb begin
    if (epoch_shift < SHIFT_BITS'(EPOCH_SHIFT_MIN)) begin
      shift_clamped = SHIFT_BITS'(EPOCH_SHIFT_MIN);
    end else if (epoch_shift > SHIFT_BITS'(EPOCH_SHIFT_MAX)) begin
      shift_clamped = SHIFT_BITS'(EPOCH_SHIFT_MAX);
    end else begin
      shift_clamped = epoch_shift;
    end
  end

  assign last_sweep = (sweep == sweep_last_index);

  always_ff @(posedge clk) begin
    if (rst || !rx_enable || !running) begin
      corr_active <= 1'b0;
      corr_phase <= '0;
      sweep <= '0;
      epoch <= '0;
      epoch_seen <= 1'b0;
      shift_now <= shift_clamped;
      shift_last <= shift_clamped;
      sweep_last_index <= ~(SWEEP_BITS'('1) << shift_clamped);
    end else if (!corr_active) begin
      corr_active <= (word >= WORD_BITS'(CORR_START - 1));
      shift_now <= shift_clamped;
      sweep_last_index <= ~(SWEEP_BITS'('1) << shift_clamped);
    end else begin
      corr_phase <= corr_phase + 1'b1;
      if (corr_phase == PHASE_BITS'(PHASES - 1)) begin
        if (last_sweep) begin
          sweep <= '0;
          epoch <= epoch + 1'b1;
          epoch_seen <= 1'b1;
          shift_now <= shift_clamped;
          shift_last <= shift_now;
          sweep_last_index <= ~(SWEEP_BITS'('1) << shift_clamped);
        end else begin
          sweep <= sweep + 1'b1;
        end
      end
    end
  end

  assign corr_read = corr_active;

  // ERROR MAGNITUDE
  // The word in the corr_shift stage has its abs(e) sum at the same time.
  logic [SUM_ABS_BITS-1:0] sum_abs;
  logic [SUM_ABS_BITS:0]   sum_next;
  logic [SUM_ABS_BITS-1:0] sum_scaled;
  logic [MEAN_BITS-1:0]    mean;
  logic                    epoch_first;

  assign epoch_first = corr_active && sweep == '0 && corr_phase == '0;
  assign sum_next = (SUM_ABS_BITS+1)'(sum_abs) + (SUM_ABS_BITS+1)'(abs_sum);
  assign sum_scaled = sum_abs >> shift_last;
  assign mean = (sum_scaled >= SUM_ABS_BITS'(1 << MEAN_BITS)) ? '1 : sum_scaled[MEAN_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst || !corr_active) begin
      sum_abs <= '0;
    end else if (epoch_first) begin
      sum_abs <= SUM_ABS_BITS'(abs_sum);
    end else if (sum_next[SUM_ABS_BITS]) begin
      sum_abs <= '1;
    end else begin
      sum_abs <= sum_next[SUM_ABS_BITS-1:0];
    end
  end

  // WRITE-BACK AND PASS
  // The macros are read at the end of the corr_shift stage, their data are
  // registered one edge later, and the sum goes back one edge after that.
  logic                  active_staged;
  logic                  clear_staged;
  logic [PHASE_BITS-1:0] phase_staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_staged <= 1'b0;
      clear_staged <= 1'b0;
      phase_staged <= '0;
      corr_write <= 1'b0;
      corr_clear <= 1'b0;
      corr_write_phase <= '0;
      rank_valid <= 1'b0;
      rank_start <= 1'b0;
      rank_ok <= 1'b0;
      rank_epoch <= '0;
      rank_mean <= '0;
    end else begin
      active_staged <= corr_active;
      clear_staged <= (sweep == '0);
      phase_staged <= corr_phase;
      corr_write <= active_staged;
      corr_clear <= clear_staged;
      corr_write_phase <= phase_staged;
      rank_valid <= active_staged && clear_staged;
      rank_start <= epoch_first;
      if (epoch_first) begin
        rank_ok <= epoch_seen;
        rank_epoch <= epoch - 1'b1;
        rank_mean <= mean;
      end
    end
  end

  assign rank_phase = corr_write_phase;

  // CAPTURE AND APPLY
  // The capture marks the first word of each epoch in the select stage, and
  // epoch_next the word before it. A pass's slots apply from the first word
  // of sweep 3, and a request of the controller is answered two edges after
  // it is seen, so that the delays reach the select codes first.
  logic request_seen;
  logic pass_due;

  assign pass_due = rx_enable && running && corr_active && sweep == SWEEP_BITS'(APPLY_SWEEP)
                    && corr_phase == PHASE_BITS'(APPLY_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_next <= 1'b0;
      sum_capture <= 1'b0;
      slot_apply <= 1'b0;
      pass_apply <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      epoch_next <= rx_enable && running
                    && ((!corr_active && word == WORD_BITS'(REFILL_WORDS - 2))
                        || (corr_active && last_sweep && corr_phase == PHASE_BITS'(CAPTURE_PHASE - 1)));
      sum_capture <= rx_enable && running
                     && ((!corr_active && word == WORD_BITS'(REFILL_WORDS - 1))
                         || (corr_active && last_sweep && corr_phase == PHASE_BITS'(CAPTURE_PHASE)));
      request_seen <= rx_enable && running && lslot_req && !request_seen && !slot_apply;
      slot_apply <= (rx_enable && running && request_seen) || (search && pass_due);
      pass_apply <= pass_due;
    end
  end

endmodule
