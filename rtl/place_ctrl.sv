// Placement controller: ranks each epoch's bins and decides the local and partner slots.
module place_ctrl
  import fte_pkg::*;
(
  input  logic                          clk,            // controller gate of rclk
  input  logic                          rst,            // synchronous, active high

  // CONFIGURATION
  input  logic                          cfg_rx_enable,  // CTRL.rx_enable as held in rclk
  input  logic                          cfg_search,
  input  logic [7:0]                    cfg_level,      // A
  input  logic [3:0]                    cfg_epoch_s,    // EPOCH.s as written, clamped here
  input  logic [7:0]                    cfg_thr_mult,
  input  logic [7:0]                    cfg_margin,
  input  logic [3:0]                    cfg_pshift,
  input  logic [TAPS-1:0]               ltap_en,
  input  logic [TAPS-1:0][DELAY_BITS-1:0] ltap_d,       // as written, clamped here
  input  logic [TAPS-1:0][CFULL_BITS-1:0] ltap_cfull,

  // BIN READ
  input  logic [7:0]                    bin_req_tag,    // a change of tag is a new request
  input  logic [8:0]                    bin_req_num,
  output logic [7:0]                    bin_rep_tag,
  output logic [ACC_BITS-1:0]           bin_rep_dec,
  output logic [ACC_BITS-1:0]           bin_rep_err,
  output logic [EPOCH_BITS-1:0]         bin_rep_epoch,
  output logic                          bin_rep_toggle, // flips once per reply

  // RANKING PASS
  input  logic                          rank_start,
  input  logic                          rank_ok,
  input  logic [EPOCH_BITS-1:0]         rank_epoch,
  input  logic [MEAN_BITS-1:0]          rank_mean,
  input  logic                          rank_valid,
  input  logic [PHASE_BITS-1:0]         rank_phase,
  input  logic [BANKS*2*ACC_BITS-1:0]   rank_bins,
  input  logic                          sum_capture,
  input  logic [TAPS-1:0][COEF_SUM_BITS-1:0] coefficient_sum,
  input  logic                          slot_apply,
  input  logic                          pass_apply,

  // LOCAL SLOTS
  output logic [TAPS-1:0]               lslot_en,
  output logic [TAPS-1:0][DELAY_BITS-1:0] lslot_d,
  output logic [TAPS-1:0][CFULL_BITS-1:0] lslot_cfull,
  output logic [TAPS-1:0]               lslot_load,
  output logic                          lslot_req,      // slots changed outside a pass, apply wanted

  // STATUS
  output logic [TAPS-1:0]               pslot_en,
  output logic [TAPS-1:0][DELAY_BITS-1:0] pslot_d,
  output logic [TAPS-1:0][TX_COEF_BITS-1:0] pslot_t,
  output logic [EPOCH_BITS-1:0]         stat_epochs,
  output logic [MEAN_BITS-1:0]          stat_mean,

  input  logic                          scan_en
);

  // Outside a pass the slots change when the lane is enabled, when search
  // rises or falls, and with search at 0 when an LTAP entry changes. The new
  // set is presented with lslot_load on every slot that changed (on all slots
  // at an enable or a search edge) and lslot_req is raised until the next
  // slot_apply. rx_seq must answer it within 32 cycles, before the free step
  // of a pass that started meanwhile rewrites the slots.
  //
  // While the lane is disabled every slot reads (0, 0, 0), and EPOCHS and MEAN
  // read 0. A freed slot becomes (0, 0, 0) too.

  localparam int SLOTS      = 2 * TAPS;         // local 0 to TAPS-1, then partner
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int TAP_BITS   = $clog2(TAPS);
  localparam int BIN_BITS   = 9;
  localparam int MAG_BITS   = ACC_BITS;          // abs of a bin, unsigned
  localparam int EST_BITS   = 42;                // V_k signed, then U_k
  localparam int X_BITS     = 24;
  localparam int Y_BITS     = 17;
  localparam int PROD_BITS  = X_BITS + Y_BITS;
  localparam int TH_BITS    = 35;
  localparam int NOISE_BITS = 11;
  localparam int T_BITS     = TX_COEF_BITS;

  // SEQUENCE
  // Counts run from the first bin of a pass. Products are issued on a fixed
  // schedule and come back MUL_LAT cycles later.
  localparam int MUL_LAT   = 3;
  localparam int PRE_THRN  = 0;
  localparam int PRE_MGN   = 1;
  localparam int PRE_A7958 = 2;
  localparam int PRE_LCOEF = 3;
  localparam int PRE_TH    = PRE_LCOEF + TAPS;
  localparam int PRE_MG    = PRE_TH + 1;
  localparam int PRE_PCOEF = PRE_MG + 1;
  localparam int OWN_AT    = BINS;
  localparam int NB_AT     = OWN_AT + SLOTS;
  localparam int CAND_AT   = NB_AT + 2 * SLOTS;
  localparam int FREE_AT   = OWN_AT + SLOTS + MUL_LAT + 1;
  localparam int MOVE_AT   = CAND_AT + MUL_LAT;
  localparam int PLACE_AT  = MOVE_AT + SLOTS;
  localparam int TRACK_AT  = PLACE_AT + 2;
  localparam int SEQ_BITS  = $clog2(TRACK_AT + 1);

  localparam logic [13:0] LOCAL_SCALE   = 14'd15916;
  localparam logic [12:0] PARTNER_SCALE = 13'd7958;

  typedef enum logic [3:0] {
    OP_NONE, OP_THRN, OP_MGN, OP_A7958, OP_TH, OP_MG, OP_COEF, OP_OWN, OP_NB, OP_CAND
  } op_t;

  function automatic logic [NOISE_BITS-1:0] noise_of(input logic [3:0] s);
    case (s)
      4'd2:    noise_of = 11'd32;
      4'd3:    noise_of = 11'd45;
      4'd4:    noise_of = 11'd63;
      4'd5:    noise_of = 11'd89;
      4'd6:    noise_of = 11'd126;
      4'd7:    noise_of = 11'd179;
      4'd8:    noise_of = 11'd253;
      4'd9:    noise_of = 11'd358;
      4'd10:   noise_of = 11'd506;
      4'd11:   noise_of = 11'd716;
      4'd12:   noise_of = 11'd1012;
      4'd13:   noise_of = 11'd1431;
      default: noise_of = 11'd2024;
    endcase
  endfunction

  function automatic logic [DELAY_BITS-1:0] clamp_delay(input logic [DELAY_BITS-1:0] d);
    if (d < DELAY_BITS'(DELAY_MIN))      clamp_delay = DELAY_BITS'(DELAY_MIN);
    else if (d > DELAY_BITS'(DELAY_MAX)) clamp_delay = DELAY_BITS'(DELAY_MAX);
    else                                 clamp_delay = d;
  endfunction

  // MODE AND SEQUENCER
  logic                 enable_q;
  logic                 search_q;
  logic                 search_edge;
  logic                 start_rank;
  logic                 ranking;
  logic [SEQ_BITS-1:0]  seq;

  assign search_edge = cfg_search != search_q;
  assign start_rank  = rank_start && rank_ok && cfg_rx_enable && enable_q && cfg_search && search_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      search_q <= 1'b0;
      ranking  <= 1'b0;
      seq      <= '0;
    end else begin
      enable_q <= cfg_rx_enable;
      search_q <= cfg_search;
      if (start_rank) begin
        ranking <= 1'b1;
        seq     <= '0;
      end else if (ranking) begin
        seq <= seq + 1'b1;
        if (!cfg_rx_enable || !cfg_search || seq == SEQ_BITS'(TRACK_AT))
          ranking <= 1'b0;
      end
    end
  end

  // PASS SETTINGS
  logic [3:0]            epoch_s;
  logic [7:0]            level_q;
  logic [7:0]            thr_mult_q;
  logic [7:0]            margin_q;
  logic [3:0]            pshift_q;
  logic [MEAN_BITS-1:0]  mean_q;
  logic [EPOCH_BITS-1:0] epoch_q;
  logic [NOISE_BITS-1:0] noise;

  always_ff @(posedge clk) begin
    if (rank_start) begin
      if (cfg_epoch_s < 4'(EPOCH_SHIFT_MIN))      epoch_s <= 4'(EPOCH_SHIFT_MIN);
      else if (cfg_epoch_s > 4'(EPOCH_SHIFT_MAX)) epoch_s <= 4'(EPOCH_SHIFT_MAX);
      else                                        epoch_s <= cfg_epoch_s;
      level_q    <= cfg_level;
      thr_mult_q <= cfg_thr_mult;
      margin_q   <= cfg_margin;
      pshift_q   <= cfg_pshift;
      mean_q     <= rank_mean;
      epoch_q    <= rank_epoch;
    end
  end

  assign noise = noise_of(epoch_s);

  // SLOTS
  // work_* are the slots presented to the canceler (the local half) and the
  // slots being computed. They stay as they were during the pass until the
  // free step, so the pass reads them directly.
  logic [SLOTS-1:0]                   work_en;
  logic [SLOTS-1:0][DELAY_BITS-1:0]   work_d;
  logic [TAPS-1:0][T_BITS-1:0]        work_t;
  logic [SLOTS-1:0][BIN_BITS-1:0]     work_bin;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      work_bin[s] = BIN_BITS'(work_d[s] - DELAY_BITS'(DELAY_MIN));

  // BIN ROW
  logic [BANKS-1:0][ACC_BITS-1:0] row_dec;
  logic [BANKS-1:0][ACC_BITS-1:0] row_err;
  logic [BANKS-1:0]               row_neg;
  logic [BANKS-1:0][MAG_BITS-1:0] row_mag;
  logic [PHASE_BITS-1:0]          row;

  assign row = rank_phase;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      row_dec[b] = rank_bins[2*ACC_BITS*b +: ACC_BITS];
      row_err[b] = rank_bins[2*ACC_BITS*b + ACC_BITS +: ACC_BITS];
      row_neg[b] = row_dec[b][ACC_BITS-1];
      row_mag[b] = row_neg[b] ? MAG_BITS'(-row_dec[b]) : row_dec[b];
    end

  // SLOT BIN CAPTURE
  // Each slot takes a window of three bins around its own from one shifter.
  // A neighbour across a row edge comes from the edge bank of the row before
  // or after.
  logic [BANKS+1:0][MAG_BITS-1:0]      row_padded;
  logic [SLOTS-1:0][MAG_BITS-1:0]      own_mag;
  logic [SLOTS-1:0]                    own_neg;
  logic [SLOTS-1:0][1:0][MAG_BITS-1:0] side_mag;     // 0: d - 1, 1: d + 1

  assign row_padded = {row_mag[0], row_mag, row_mag[BANKS-1]};

  // The magnitudes around each slot change only on the rows of a ranking.
  logic window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (ranking && rank_valid),
    .scan_en,
    .clk_gated (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [2:0][MAG_BITS-1:0] window;
      logic [3:0]               bank;
      logic [PHASE_BITS-1:0]    slot_row;
      bank     = work_bin[s][3:0];
      slot_row = work_bin[s][BIN_BITS-1:4];
      window   = row_padded[bank +: 3];
      if (row == slot_row) begin
        own_mag[s] <= window[1];
        own_neg[s] <= row_neg[bank];
        if (bank != 4'd0)
          side_mag[s][0] <= window[0];
        if (bank != 4'd15)
          side_mag[s][1] <= window[2];
      end
      if (bank == 4'd0 && row + 1'b1 == slot_row)
        side_mag[s][0] <= row_mag[BANKS-1];
      if (bank == 4'd15 && row == slot_row + 1'b1)
        side_mag[s][1] <= row_mag[0];
    end
  end

  // CANDIDATE EXCLUSION
  // rank_bins may come straight from the macros, so only the abs, this mask
  // and one compare stand before the first register.
  logic [BANKS-1:0]               excluded;
  logic [BANKS-1:0][MAG_BITS-1:0] open_mag;

  always_comb begin
    excluded = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic [BANKS+1:0]      near;
      logic [PHASE_BITS-1:0] slot_row;
      slot_row = work_bin[s][BIN_BITS-1:4];
      near     = (BANKS+2)'(7) << work_bin[s][3:0];
      if (work_en[s] && row == slot_row)
        excluded = excluded | near[BANKS:1];
      if (work_en[s] && near[BANKS+1] && row == slot_row + 1'b1)
        excluded[0] = 1'b1;
      if (work_en[s] && near[0] && row + 1'b1 == slot_row)
        excluded[BANKS-1] = 1'b1;
    end
    for (int b = 0; b < BANKS; b++)
      open_mag[b] = excluded[b] ? '0 : row_mag[b];
  end

  // CANDIDATE TREE
  // An excluded bin counts as 0, which can never pass the threshold. Ties keep
  // the lower bank and the earlier row, so the lowest delay wins.
  logic [7:0][MAG_BITS-1:0]   pair_mag;
  logic [7:0][ACC_BITS-1:0]   pair_err;
  logic [7:0]                 pair_upper;
  logic [PHASE_BITS-1:0]      pair_row;
  logic                       pair_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      pair_upper[i] <= open_mag[2*i+1] > open_mag[2*i];
      if (open_mag[2*i+1] > open_mag[2*i]) begin
        pair_mag[i] <= open_mag[2*i+1];
        pair_err[i] <= row_err[2*i+1];
      end else begin
        pair_mag[i] <= open_mag[2*i];
        pair_err[i] <= row_err[2*i];
      end
    end
    pair_row   <= row;
    pair_valid <= ranking && rank_valid;
  end

  logic [1:0][MAG_BITS-1:0]   half_mag;
  logic [1:0][ACC_BITS-1:0]   half_err;
  logic [1:0][2:0]            half_bank;
  logic [PHASE_BITS-1:0]      half_row;
  logic                       half_valid;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [MAG_BITS-1:0] mag_a, mag_b;
      logic [ACC_BITS-1:0] err_a, err_b;
      logic [1:0]          bank_a, bank_b;
      if (pair_mag[4*h+1] > pair_mag[4*h]) begin
        mag_a = pair_mag[4*h+1]; err_a = pair_err[4*h+1]; bank_a = {1'b1, pair_upper[4*h+1]};
      end else begin
        mag_a = pair_mag[4*h];   err_a = pair_err[4*h];   bank_a = {1'b0, pair_upper[4*h]};
      end
      if (pair_mag[4*h+3] > pair_mag[4*h+2]) begin
        mag_b = pair_mag[4*h+3]; err_b = pair_err[4*h+3]; bank_b = {1'b1, pair_upper[4*h+3]};
      end else begin
        mag_b = pair_mag[4*h+2]; err_b = pair_err[4*h+2]; bank_b = {1'b0, pair_upper[4*h+2]};
      end
      if (mag_b > mag_a) begin
        half_mag[h]  <= mag_b;
        half_err[h]  <= err_b;
        half_bank[h] <= {1'b1, bank_b};
      end else begin
        half_mag[h]  <= mag_a;
        half_err[h]  <= err_a;
        half_bank[h] <= {1'b0, bank_a};
      end
    end
    half_row   <= pair_row;
    half_valid <= pair_valid;
  end

  logic [MAG_BITS-1:0]  best_mag;
  logic [ACC_BITS-1:0]  best_err;
  logic [BIN_BITS-1:0]  best_bin;
  logic [MAG_BITS-1:0]  row_best_mag;
  logic [ACC_BITS-1:0]  row_best_err;
  logic [BIN_BITS-1:0]  row_best_bin;

  always_comb begin
    if (half_mag[1] > half_mag[0]) begin
      row_best_mag = half_mag[1];
      row_best_err = half_err[1];
      row_best_bin = {half_row, 1'b1, half_bank[1]};
    end else begin
      row_best_mag = half_mag[0];
      row_best_err = half_err[0];
      row_best_bin = {half_row, 1'b0, half_bank[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (start_rank) begin
      best_mag <= '0;
      best_err <= '0;
      best_bin <= '0;
    end else if (half_valid && row_best_mag > best_mag) begin
      best_mag <= row_best_mag;
      best_err <= row_best_err;
      best_bin <= row_best_bin;
    end
  end

  // CANDIDATE SIDE
  logic [MAG_BITS-1:0]   best_err_mag;
  logic [MAG_BITS+1:0]   local_residual;       // 5 abs(C_err), at most 5 x 2^22
  logic [MAG_BITS-1:0]   partner_residual;     // abs(C_dec) >> pshift
  logic                  side_partner;

  assign best_err_mag = best_err[ACC_BITS-1] ? MAG_BITS'(-best_err) : best_err;

  always_ff @(posedge clk) begin
    local_residual   <= (MAG_BITS+2)'({best_err_mag, 2'b00}) + (MAG_BITS+2)'(best_err_mag);
    partner_residual <= best_mag >> pshift_q;
    side_partner     <= (MAG_BITS+2)'(partner_residual) < local_residual;
  end

  // PRODUCT ISSUE
  op_t                         issue_op;
  logic [SLOT_BITS-1:0]        issue_slot;
  logic                        issue_side;
  logic signed [X_BITS-1:0]    mul_x;
  logic signed [Y_BITS-1:0]    mul_y;

  logic [EST_BITS-1:0]         est [SLOTS];
  logic [18:0]                 thr_noise;
  logic [18:0]                 margin_noise;
  logic [20:0]                 level_scale;    // A x 7958
  logic [TH_BITS-1:0]          threshold;
  logic [TH_BITS-1:0]          margin;

  always_comb begin
    logic [SEQ_BITS-1:0] k;
    issue_op   = OP_NONE;
    issue_slot = '0;
    issue_side = 1'b0;
    mul_x      = '0;
    mul_y      = '0;
    k          = '0;
    if (ranking) begin
      if (seq == SEQ_BITS'(PRE_THRN)) begin
        issue_op = OP_THRN;
        mul_x    = X_BITS'(noise);
        mul_y    = Y_BITS'(thr_mult_q);
      end else if (seq == SEQ_BITS'(PRE_MGN)) begin
        issue_op = OP_MGN;
        mul_x    = X_BITS'(noise);
        mul_y    = Y_BITS'(margin_q);
      end else if (seq == SEQ_BITS'(PRE_A7958)) begin
        issue_op = OP_A7958;
        mul_x    = X_BITS'(PARTNER_SCALE);
        mul_y    = Y_BITS'(level_q);
      end else if (seq >= SEQ_BITS'(PRE_LCOEF) && seq < SEQ_BITS'(PRE_LCOEF + TAPS)) begin
        k          = seq - SEQ_BITS'(PRE_LCOEF);
        issue_op   = OP_COEF;
        issue_slot = SLOT_BITS'(k);
        for (int j = 0; j < TAPS; j++)
          if (k == SEQ_BITS'(j)) mul_x = X_BITS'($signed(est[j][COEF_SUM_BITS-1:0]));
        mul_y      = Y_BITS'(LOCAL_SCALE);
      end else if (seq == SEQ_BITS'(PRE_TH)) begin
        issue_op = OP_TH;
        mul_x    = X_BITS'(thr_noise);
        mul_y    = Y_BITS'(mean_q);
      end else if (seq == SEQ_BITS'(PRE_MG)) begin
        issue_op = OP_MG;
        mul_x    = X_BITS'(margin_noise);
        mul_y    = Y_BITS'(mean_q);
      end else if (seq >= SEQ_BITS'(PRE_PCOEF) && seq < SEQ_BITS'(PRE_PCOEF + TAPS)) begin
        k          = seq - SEQ_BITS'(PRE_PCOEF);
        issue_op   = OP_COEF;
        issue_slot = SLOT_BITS'(TAPS) + SLOT_BITS'(k);
        mul_x      = X_BITS'(level_scale);
        for (int j = 0; j < TAPS; j++)
          if (k == SEQ_BITS'(j)) mul_y = -Y_BITS'($signed(work_t[j]));
      end else if (seq >= SEQ_BITS'(OWN_AT) && seq < SEQ_BITS'(NB_AT)) begin
        k          = seq - SEQ_BITS'(OWN_AT);
        issue_op   = OP_OWN;
        issue_slot = SLOT_BITS'(k);
        for (int j = 0; j < SLOTS; j++)
          if (k == SEQ_BITS'(j)) mul_x = X_BITS'(own_mag[j]);
        mul_y      = Y_BITS'(mean_q);
      end else if (seq >= SEQ_BITS'(NB_AT) && seq < SEQ_BITS'(CAND_AT)) begin
        k          = seq - SEQ_BITS'(NB_AT);
        issue_op   = OP_NB;
        issue_slot = SLOT_BITS'(k >> 1);
        issue_side = k[0];
        for (int j = 0; j < SLOTS; j++)
          if (k >> 1 == SEQ_BITS'(j)) mul_x = X_BITS'(side_mag[j][k[0]]);
        mul_y      = Y_BITS'(mean_q);
      end else if (seq == SEQ_BITS'(CAND_AT)) begin
        issue_op = OP_CAND;
        mul_x    = X_BITS'(best_mag);
        mul_y    = Y_BITS'(mean_q);
      end
    end
  end

  // MULTIPLIER
  logic signed [PROD_BITS-1:0]       product;
  op_t                               op_q [MUL_LAT];
  logic [MUL_LAT-1:0][SLOT_BITS-1:0] slot_q;
  logic [MUL_LAT-1:0]                side_q;

  place_mult #(
    .X_BITS (X_BITS),
    .Y_BITS (Y_BITS)
  ) u_mult (
    .clk     (clk),
    .x       (mul_x),
    .y       (mul_y),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < MUL_LAT; i++)
        op_q[i] <= OP_NONE;
    end else begin
      op_q[0] <= ranking ? issue_op : OP_NONE;
      for (int i = 1; i < MUL_LAT; i++)
        op_q[i] <= ranking ? op_q[i-1] : OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    slot_q[0] <= issue_slot;
    side_q[0] <= issue_side;
    for (int i = 1; i < MUL_LAT; i++) begin
      slot_q[i] <= slot_q[i-1];
      side_q[i] <= side_q[i-1];
    end
  end

  // ESTIMATES
  // est[k] holds the coefficient sum of a local slot from the capture, then
  // the scaled coefficient, then V_k and last U_k = abs(V_k). A sum counts
  // whole LSB where cfull counts sixteenths, so a local product is shifted
  // by COEF_FRAC and a partner product by s.
  op_t                          result_op;
  logic [SLOT_BITS-1:0]         result_slot;
  logic                         result_side;
  logic [EST_BITS-1:0]          scaled;
  logic signed [EST_BITS-1:0]   sum;
  logic                         sum_valid;
  logic [SLOT_BITS-1:0]         sum_slot;
  logic                         sum_partner;
  logic [EST_BITS-1:0]          estimate;
  logic [SLOTS-1:0]             below;              // U_k < TH
  logic [1:0][EST_BITS-1:0]     weakest;            // smallest U_k, local then partner
  logic [1:0][SLOT_BITS-1:0]    weakest_slot;
  logic [EST_BITS:0]            reach;              // U_k + MG
  logic [PROD_BITS-1:0]         last_product;
  logic [SLOTS-1:0][1:0]        wins;               // abs(C_dec[d -+ 1]) M > U_k + MG
  logic [SLOTS-1:0]             lower_first;        // abs(C_dec[d - 1]) >= abs(C_dec[d + 1])
  logic [SLOTS-1:0]             over_noise;         // abs(C_dec[d]) > N
  logic [PROD_BITS-1:0]         cand_estimate;
  logic [EST_BITS-1:0]          result_est;
  logic [EST_BITS-1:0]          reach_est;
  logic                         result_neg;

  assign result_op   = op_q[MUL_LAT-1];
  assign result_slot = slot_q[MUL_LAT-1];
  assign result_side = side_q[MUL_LAT-1];
  assign scaled      = result_slot < SLOT_BITS'(TAPS) ? EST_BITS'(product) << COEF_FRAC
                                                   : EST_BITS'(product) << epoch_s;
  assign estimate    = sum[EST_BITS-1] ? EST_BITS'(-sum) : EST_BITS'(sum);
  assign sum_partner = sum_slot >= SLOT_BITS'(TAPS);

  always_comb begin
    result_est = '0;
    reach_est  = '0;
    result_neg = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (result_slot == SLOT_BITS'(j)) begin
        result_est = est[j];
        result_neg = own_neg[j];
      end
      if (slot_q[MUL_LAT-2] == SLOT_BITS'(j))
        reach_est = est[j];
    end
  end

  // The estimates and the figures of a pass change only while it ranks,
  // in the cycle after its last sum, and at the capture.
  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk       (clk),
    .enable    (sum_capture || ranking || sum_valid || issue_op == OP_OWN || result_op != OP_NONE),
    .scan_en,
    .clk_gated (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (sum_capture)
      for (int k = 0; k < TAPS; k++)
        est[k] <= EST_BITS'($signed(coefficient_sum[k]));

    if (issue_op == OP_OWN)
      over_noise[issue_slot] <= mul_x > X_BITS'(noise);

    case (result_op)
      OP_THRN:  thr_noise     <= product[18:0];
      OP_MGN:   margin_noise  <= product[18:0];
      OP_A7958: level_scale   <= product[20:0];
      OP_TH:    threshold     <= product[TH_BITS-1:0];
      OP_MG:    margin        <= product[TH_BITS-1:0];
      OP_COEF:  est[result_slot] <= scaled;
      OP_CAND:  cand_estimate <= product;
      OP_NB: begin
        wins[result_slot][result_side] <= (EST_BITS+1)'(product) > reach;
        if (result_side)
          lower_first[result_slot] <= last_product >= product;
      end
      default: ;
    endcase

    if (sum_valid) begin
      est[sum_slot]   <= estimate;
      below[sum_slot] <= estimate < EST_BITS'(threshold);
      if (sum_slot == '0 || sum_slot == SLOT_BITS'(TAPS) || estimate < weakest[sum_partner]) begin
        weakest[sum_partner]      <= estimate;
        weakest_slot[sum_partner] <= sum_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_product <= product;
    reach        <= (EST_BITS+1)'(reach_est) + (EST_BITS+1)'(margin);

    sum_valid <= ranking && result_op == OP_OWN;
    sum_slot  <= result_slot;
    if (result_neg)
      sum <= $signed(result_est) - EST_BITS'(product);
    else
      sum <= $signed(result_est) + EST_BITS'(product);
  end

  // MOVE DECISION
  // One slot a cycle, against the slots as the earlier steps left them.
  logic [SLOT_BITS-1:0]  move_slot;
  logic [DELAY_BITS-1:0] move_d;
  logic                  move_now;

  always_ff @(posedge clk)
    move_slot <= seq == SEQ_BITS'(MOVE_AT - 1) ? '0 : move_slot + 1'b1;

  always_comb begin
    logic [DELAY_BITS-1:0] slot_d, lower_d, upper_d;
    logic [1:0]            slot_wins;
    logic                  slot_en, slot_lower_first, lower_ok, upper_ok, take_upper;
    slot_d           = '0;
    slot_en          = 1'b0;
    slot_wins        = '0;
    slot_lower_first = 1'b0;
    for (int j = 0; j < SLOTS; j++)
      if (move_slot == SLOT_BITS'(j)) begin
        slot_d           = work_d[j];
        slot_en          = work_en[j];
        slot_wins        = wins[j];
        slot_lower_first = lower_first[j];
      end
    lower_d  = slot_d - 1'b1;
    upper_d  = slot_d + 1'b1;
    lower_ok = slot_d != DELAY_BITS'(DELAY_MIN);
    upper_ok = slot_d != DELAY_BITS'(DELAY_MAX);
    for (int j = 0; j < SLOTS; j++) begin
      if (work_en[j] && work_d[j] == lower_d) lower_ok = 1'b0;
      if (work_en[j] && work_d[j] == upper_d) upper_ok = 1'b0;
    end
    take_upper = upper_ok && !(lower_ok && slot_lower_first);
    move_d     = take_upper ? upper_d : lower_d;
    move_now   = slot_en && (lower_ok || upper_ok) && slot_wins[take_upper];
  end

  // PLACE DECISION
  // Decided at PLACE_AT from the slots after the last move, written a cycle later.
  logic                 place_now, place_now_q;
  logic                 place_partner, place_partner_q;
  logic [TAP_BITS-1:0]  place_target, place_target_q;
  logic [SLOT_BITS-1:0] place_slot, place_slot_q;

  always_ff @(posedge clk) begin
    place_now_q     <= seq == SEQ_BITS'(PLACE_AT) && place_now;
    place_partner_q <= place_partner;
    place_target_q  <= place_target;
    place_slot_q    <= place_slot;
  end

  always_comb begin
    logic [TAPS-1:0] own_free, other_free;
    logic            found;
    own_free      = side_partner ? ~work_en[SLOTS-1:TAPS] : ~work_en[TAPS-1:0];
    other_free    = side_partner ? ~work_en[TAPS-1:0] : ~work_en[SLOTS-1:TAPS];
    found         = 1'b0;
    place_partner = side_partner;
    place_target  = '0;
    for (int k = TAPS - 1; k >= 0; k--)
      if (own_free[k]) begin
        found        = 1'b1;
        place_target = TAP_BITS'(k);
      end
    if (!found)
      for (int k = TAPS - 1; k >= 0; k--)
        if (other_free[k]) begin
          found         = 1'b1;
          place_partner = !side_partner;
          place_target  = TAP_BITS'(k);
        end
    if (!found && EST_BITS'(cand_estimate) > weakest[side_partner]) begin
      found        = 1'b1;
      place_target = TAP_BITS'(weakest_slot[side_partner] - (side_partner ? SLOT_BITS'(TAPS) : '0));
    end
    place_slot = place_partner ? SLOT_BITS'(TAPS) + SLOT_BITS'(place_target) : SLOT_BITS'(place_target);
    place_now  = found && cand_estimate > PROD_BITS'(threshold);
  end

  // STEPS
  logic [TAPS-1:0][DELAY_BITS-1:0]    seen_d;       // LTAP delay as written
  logic [SLOTS-1:0]                   work_en_next;
  logic [SLOTS-1:0][DELAY_BITS-1:0]   work_d_next;
  logic [TAPS-1:0][T_BITS-1:0]        work_t_next;
  logic [TAPS-1:0][CFULL_BITS-1:0]    cfull_next;
  logic [TAPS-1:0]                    load_next;
  logic                               req_next;
  logic [SLOTS-1:0]                   fresh, fresh_next;   // placed or moved in this pass

  always_comb begin
    work_en_next = work_en;
    work_d_next  = work_d;
    work_t_next  = work_t;
    cfull_next   = lslot_cfull;
    fresh_next   = fresh;
    load_next    = slot_apply ? '0 : lslot_load;
    req_next     = slot_apply ? 1'b0 : lslot_req;

    if (!cfg_rx_enable) begin
      work_en_next = '0;
      work_d_next  = '0;
      work_t_next  = '0;
      cfull_next   = '0;
      load_next    = '0;
      req_next     = 1'b0;

    end else if (search_edge) begin
      work_en_next = '0;
      work_d_next  = '0;
      work_t_next  = '0;
      cfull_next   = '0;
      load_next    = '1;
      req_next     = 1'b1;
      if (!cfg_search)
        for (int k = 0; k < TAPS; k++) begin
          work_en_next[k] = ltap_en[k];
          work_d_next[k]  = clamp_delay(ltap_d[k]);
          cfull_next[k]   = ltap_cfull[k];
        end

    end else begin
      // a new lane loads every slot, so the canceler holds exactly this set
      if (!enable_q) begin
        load_next = '1;
        req_next  = 1'b1;
      end

      if (!search_q) begin
        for (int k = 0; k < TAPS; k++)
          if (ltap_en[k] != work_en[k] || ltap_d[k] != seen_d[k] || ltap_cfull[k] != lslot_cfull[k]) begin
            work_en_next[k] = ltap_en[k];
            work_d_next[k]  = clamp_delay(ltap_d[k]);
            cfull_next[k]   = ltap_cfull[k];
            load_next[k]    = 1'b1;
            req_next        = 1'b1;
          end

      end else if (start_rank) begin
        load_next  = '0;
        fresh_next = '0;

      end else if (ranking) begin
        // free
        if (seq == SEQ_BITS'(FREE_AT))
          for (int s = 0; s < SLOTS; s++)
            if (work_en[s] && below[s]) begin
              work_en_next[s] = 1'b0;
              work_d_next[s]  = '0;
              if (s < TAPS) load_next[s] = 1'b1;
              else          work_t_next[s-TAPS] = '0;
            end

        // move
        if (seq >= SEQ_BITS'(MOVE_AT) && seq < SEQ_BITS'(PLACE_AT) && move_now) begin
          work_d_next[move_slot] = move_d;
          fresh_next[move_slot]  = 1'b1;
          for (int k = 0; k < TAPS; k++) begin
            if (move_slot == SLOT_BITS'(k))        load_next[k]   = 1'b1;
            if (move_slot == SLOT_BITS'(TAPS + k)) work_t_next[k] = '0;
          end
        end

        // place
        if (place_now_q) begin
          work_en_next[place_slot_q] = 1'b1;
          work_d_next[place_slot_q]  = DELAY_BITS'(best_bin) + DELAY_BITS'(DELAY_MIN);
          fresh_next[place_slot_q]   = 1'b1;
          if (place_partner_q) work_t_next[place_target_q] = '0;
          else                 load_next[place_target_q]   = 1'b1;
        end

        // track partner taps
        if (seq == SEQ_BITS'(TRACK_AT))
          for (int k = 0; k < TAPS; k++)
            if (work_en[TAPS+k] && !fresh[TAPS+k] && over_noise[TAPS+k]) begin
              if (own_neg[TAPS+k] && work_t[k] != T_BITS'(2**(T_BITS-1) - 1))
                work_t_next[k] = work_t[k] + 1'b1;
              else if (!own_neg[TAPS+k] && work_t[k] != T_BITS'(2**(T_BITS-1)))
                work_t_next[k] = work_t[k] - 1'b1;
            end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      work_en     <= '0;
      work_d      <= '0;
      work_t      <= '0;
      lslot_cfull <= '0;
      lslot_load  <= '0;
      lslot_req   <= 1'b0;
      fresh       <= '0;
      seen_d      <= '0;
    end else begin
      work_en     <= work_en_next;
      work_d      <= work_d_next;
      work_t      <= work_t_next;
      lslot_cfull <= cfull_next;
      lslot_load  <= load_next;
      lslot_req   <= req_next;
      fresh       <= fresh_next;
      seen_d      <= cfg_rx_enable ? ltap_d : '0;
    end
  end

  assign lslot_en = work_en[TAPS-1:0];
  assign lslot_d  = work_d[TAPS-1:0];

  // PUBLISHED SLOTS AND STATUS
  logic ranked;                                  // a pass waits for its apply

  always_ff @(posedge clk) begin
    if (rst || !cfg_rx_enable) begin
      pslot_en    <= '0;
      pslot_d     <= '0;
      pslot_t     <= '0;
      ranked      <= 1'b0;
      stat_epochs <= '0;
      stat_mean   <= '0;
    end else begin
      if (rank_start && rank_ok)
        ranked <= 1'b1;
      if (slot_apply) begin
        pslot_en <= work_en[SLOTS-1:TAPS];
        pslot_d  <= work_d[SLOTS-1:TAPS];
        pslot_t  <= work_t;
      end
      if (pass_apply && ranked) begin
        ranked      <= 1'b0;
        stat_epochs <= stat_epochs + 1'b1;
        stat_mean   <= mean_q;
      end
      if (search_edge) begin
        pslot_en <= '0;
        pslot_d  <= '0;
        pslot_t  <= '0;
      end
    end
  end

  // BIN READ
  // A request is a change of tag. It waits for the next pass of a ranked
  // epoch, and a newer request replaces one still waiting.
  logic                 bin_waiting;
  logic                 bin_active;
  logic [7:0]           bin_seen_tag;
  logic [BIN_BITS-1:0]  bin_num_q;
  logic [7:0]           bin_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_waiting    <= 1'b0;
      bin_active     <= 1'b0;
      bin_seen_tag   <= '0;
      bin_num_q      <= '0;
      bin_tag_q      <= '0;
      bin_rep_tag    <= '0;
      bin_rep_dec    <= '0;
      bin_rep_err    <= '0;
      bin_rep_epoch  <= '0;
      bin_rep_toggle <= 1'b0;
    end else begin
      bin_seen_tag <= bin_req_tag;
      if (bin_req_tag != bin_seen_tag)
        bin_waiting <= 1'b1;

      if (rank_start) begin
        bin_active <= rank_ok && (bin_waiting || bin_req_tag != bin_seen_tag);
        bin_num_q  <= bin_req_num;
        bin_tag_q  <= bin_req_tag;
        if (rank_ok)
          bin_waiting <= 1'b0;
      end else if (bin_active && rank_valid && row == bin_num_q[BIN_BITS-1:4]) begin
        bin_active     <= 1'b0;
        bin_rep_tag    <= bin_tag_q;
        bin_rep_dec    <= row_dec[bin_num_q[3:0]];
        bin_rep_err    <= row_err[bin_num_q[3:0]];
        bin_rep_epoch  <= epoch_q;
        bin_rep_toggle <= !bin_rep_toggle;
      end
    end
  end

endmodule
