// The sequencer and the canceler of the receive lane, with a claim that the
// sign-off's survivor 94 of release 1.7 changes no estimate that a ranking
// pass can read.
//
// The survivor is '!refill' stuck at 1 in the due term of a coefficient sum
// (g_sum[k].due of rx_canceler). A canceler with it adds the c of the refill
// words, in which select_phase stands at 0, to the sum of each enabled slot
// whose bin has phase 0. Below, mutant_sum is the canceler's sum logic with
// that fault, for every slot, beside the design's own sums, on the
// canceler's own clear, phases, clearing sweep and coefficients.
//
// The controller loads its estimates from the sums at sum_capture and reads
// them only while it ranks (place_ctrl, ESTIMATES), and the sums reach
// nothing else. It starts to rank only at rank_start with rank_ok, with the
// lane's enable at 1 at that edge and at the edge before it (enable_q), and
// stops when the enable falls. The window below is open from each such
// start until the enable falls, which holds every edge at which the
// controller ranks. The claim is that in the window the estimates loaded
// from the design's sums equal those loaded from the sums with the fault.
//
// In the chip the canceler and the controller take gated copies of the
// sequencer's clock, which the loop and control gates shut only after the
// lane's enable has fallen. With the enable low, the sequencer holds refill
// at 1 and sends no strobe, so the registers that the claim reads stand
// still after one edge whether the gate passes further edges or not. This
// top therefore clocks all of them with one clock. The clock gates are the
// open model of the miters, and scan_en is 0, as in functional mode.
module rx_sums_refill
  import fte_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rx_enable,
  input  logic                                search,
  input  logic [3:0]                          epoch_shift,
  input  logic                                lslot_req,
  input  logic                                track,
  input  logic [LEVEL_BITS-1:0]               level,
  input  logic                                level_load,
  input  logic [TAPS-1:0]                     lslot_en,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]     lslot_d,
  input  logic [TAPS-1:0][CFULL_BITS-1:0]     lslot_cfull,
  input  logic [TAPS-1:0]                     lslot_load,
  input  logic [SYMBOLS*SAMPLE_BITS-1:0]      sample,
  input  logic [TAPS-1:0][2*SYMBOLS-1:0]      selected
);

  // UNITS
  logic                                refill;
  logic                                epoch_next;
  logic                                sum_capture;
  logic                                slot_apply;
  logic                                rank_start;
  logic                                rank_ok;
  logic [ABS_WORD_BITS-1:0]            abs_sum;
  logic [TAPS-1:0][DELAY_BITS-1:0]     select_delay;
  logic [TAPS-1:0]                     tap_en;
  logic [TAPS-1:0][CFULL_BITS-1:0]     tap_cfull;
  logic [TAPS-1:0][COEF_SUM_BITS-1:0]  coefficient_sum;

  rx_seq u_rx_seq (
    .clk, .rst, .rx_enable, .search, .epoch_shift, .abs_sum, .lslot_req,
    .refill, .epoch_next, .sum_capture, .slot_apply,
    .pass_apply (),
    .corr_read (), .corr_phase (), .corr_write (), .corr_write_phase (), .corr_clear (),
    .rank_start, .rank_ok,
    .rank_epoch (), .rank_mean (), .rank_valid (), .rank_phase (),
    .pcs_rx_valid ()
  );

  rx_canceler u_rx_canceler (
    .clk, .rst, .track, .level, .level_load, .refill, .epoch_next, .slot_apply,
    .lslot_en, .lslot_d, .lslot_cfull, .lslot_load, .sample, .selected,
    .select_delay,
    .decision (), .error_sign (),
    .abs_sum,
    .tap_en,
    .tap_d (), .tap_cfull,
    .coefficient_sum,
    .scan_en (1'b0)
  );

  // THE SUMS WITH THE FAULT
  logic [TAPS-1:0]       clear;
  logic [PHASE_BITS-1:0] phase [TAPS];                       // correlator phase of the slot's bin
  logic signed [COEF_SUM_BITS-1:0] mutant_sum [TAPS];
  logic [TAPS-1:0]                 mutant_due;

  for (genvar k = 0; k < TAPS; k++) begin : g_mutant
    assign clear[k] = u_rx_canceler.g_sum[k].clear;
    assign phase[k] = u_rx_canceler.g_sum[k].phase;
    assign mutant_due[k] = 1'b1 && tap_en[k] && phase[k] == u_rx_canceler.select_phase;

    always_ff @(posedge clk) begin
      if (clear[k]) begin
        mutant_sum[k] <= '0;
      end else if (mutant_due[k]) begin
        mutant_sum[k] <= (u_rx_canceler.select_clearing ? '0 : mutant_sum[k])
                         + COEF_SUM_BITS'(signed'(tap_cfull[k][CFULL_BITS-1:COEF_FRAC]));
      end
    end
  end

  // FLAGGED SUMS
  // A slot is flagged from a word that the copy adds and the design does not
  // until both load the same value: a clear, or a due word of a clearing
  // sweep. A due word outside a clearing sweep adds the same c to both.
  logic [TAPS-1:0] tainted;
  logic [TAPS-1:0] extra;
  logic [TAPS-1:0] due;

  for (genvar k = 0; k < TAPS; k++) begin : g_slot
    assign due[k] = u_rx_canceler.g_sum[k].due;
    assign extra[k] = mutant_due[k] && !due[k];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (clear[k]) begin
        tainted[k] <= 1'b0;
      end else if (due[k]) begin
        tainted[k] <= tainted[k] && !u_rx_canceler.select_clearing;
      end else if (extra[k]) begin
        tainted[k] <= 1'b1;
      end
    end
  end

  // ESTIMATES AND PASSES
  logic estimate_flagged;                                    // an estimate was loaded from a flagged sum
  logic enable_q;                                            // the enable at the last edge, as in place_ctrl
  logic window;                                              // the controller may rank

  logic [TAPS-1:0][COEF_SUM_BITS-1:0] estimate;               // est of place_ctrl, as the capture loads it
  logic [TAPS-1:0][COEF_SUM_BITS-1:0] mutant_estimate;

  always_ff @(posedge clk) begin
    if (sum_capture) begin
      estimate_flagged <= tainted != '0;
      for (int k = 0; k < TAPS; k++) begin
        estimate[k] <= coefficient_sum[k];
        mutant_estimate[k] <= mutant_sum[k];
      end
    end
    enable_q <= !rst && rx_enable;
    if (rst || !rx_enable) begin
      window <= 1'b0;
    end else if (rank_start && rank_ok && enable_q) begin
      window <= 1'b1;
    end
  end

  // SUPPORTING ASSERTIONS
  // They are proved with the claim and make it inductive; a wrong one fails
  // the proof and cannot make it pass. A slot whose sums differ is flagged.
  // A flagged slot is enabled, and lies in the refill or ahead of the select
  // stage in the clearing sweep that follows it, which is the first sweep of
  // epoch 0. An estimate loaded from a flagged sum is loaded again at the
  // capture of epoch 0, before the first epoch ends, and the window opens
  // only after an epoch has ended.
  localparam int CORR_DELAY = 3 + CORR_LAG;                  // as in rx_seq
  localparam int CAPTURE_PHASE = (1 << PHASE_BITS) - CORR_DELAY - 1;

  logic            first_sweep;                              // the correlator has not left sweep 0 of epoch 0
  logic [TAPS-1:0] slot_holds;
  logic            estimates_hold;
  logic            sequence_holds;

  assign first_sweep = !u_rx_seq.epoch_seen && (!u_rx_seq.corr_active || u_rx_seq.sweep == '0);

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      slot_holds[k] = (tainted[k] || mutant_sum[k] == $signed(coefficient_sum[k]))
                      && (!tainted[k] || (tap_en[k] && !u_rx_seq.epoch_seen
                                          && (refill || (u_rx_canceler.select_clearing && first_sweep
                                                         && u_rx_canceler.select_phase <= phase[k]))));
    end
  end

  assign estimates_hold =
      (estimate_flagged || mutant_estimate == estimate)
      && (!estimate_flagged || (!u_rx_seq.epoch_seen
                                && !(u_rx_seq.corr_active && u_rx_seq.last_sweep
                                     && u_rx_seq.corr_phase > PHASE_BITS'(CAPTURE_PHASE + 1))))
      && (!window || u_rx_seq.epoch_seen);

  // The counters: the sweep stays within the epoch's sweeps, of which there
  // are at least four; the select stage starts at phase 0 with the first
  // word after the refill, in a clearing sweep, and runs CORR_DELAY words
  // ahead of the correlator; the capture of an epoch comes at the
  // correlator's phase CAPTURE_PHASE + 1 of its last sweep.
  assign sequence_holds =
      u_rx_seq.sweep <= u_rx_seq.sweep_last_index
      && u_rx_seq.sweep_last_index >= EPOCH_SHIFT_MAX'((1 << EPOCH_SHIFT_MIN) - 1)
      && (!u_rx_seq.corr_active
          || (!refill && u_rx_canceler.select_phase == u_rx_seq.corr_phase + PHASE_BITS'(CORR_DELAY)))
      && (u_rx_seq.corr_active || refill
          || (u_rx_canceler.select_clearing && u_rx_seq.word >= REFILL_WORDS
              && u_rx_canceler.select_phase == PHASE_BITS'(u_rx_seq.word - REFILL_WORDS)))
      && (!(u_rx_seq.corr_active && !u_rx_seq.epoch_seen && u_rx_seq.sweep == '0
            && u_rx_seq.corr_phase <= PHASE_BITS'(CAPTURE_PHASE))
          || u_rx_canceler.select_clearing)
      && (!(u_rx_seq.corr_active && u_rx_seq.last_sweep
            && u_rx_seq.corr_phase == PHASE_BITS'(CAPTURE_PHASE + 1))
          || sum_capture);

  // CLAIM
  // CLAIM_ONLY leaves the supports out, for a bounded run that looks for a
  // break of the claim itself.
  // The first edge takes the reset, and every register above is free before
  // it. The design and the copy with the fault start from the same sums and
  // estimates, which the reset's first edge loads or keeps (place_ctrl has
  // no reset for its estimates).
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
      assume (mutant_estimate == estimate && !estimate_flagged);
      for (int k = 0; k < TAPS; k++) begin
        assume (mutant_sum[k] == $signed(coefficient_sum[k]));
      end
    end else begin
      assert (!window || mutant_estimate == estimate);
`ifndef CLAIM_ONLY
      assert (slot_holds == '1 && estimates_hold && sequence_holds);
`endif
    end
  end

endmodule
