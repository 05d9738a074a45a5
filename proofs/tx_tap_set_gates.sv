// The transmit tap set's gates on one formal clock, with what each gated register must hold while its gate is shut.
module tx_tap_set_gates
  import fte_pkg::*;
(
  // EDGES
  input  logic                                       clock,
  input  logic                                       mclk_tick,
  input  logic                                       tclk_tick,

  // TRANSMIT IMAGE SOURCE
  input  logic                                       transmit_source_rst,
  input  logic                                       transmit_send,
  input  logic                                       tx_enable_source,
  input  logic [TAPS-1:0]                            tap_en_source,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]            tap_d_source,
  input  logic [TAPS-1:0][TX_COEF_BITS-1:0]          tap_t_source,

  // LANE
  input  logic                                       tclk_rst,
  input  logic                                       mclk_rst_in_tclk,
  input  logic                                       tx_gates_on,
  input  logic [2*SYMBOLS-1:0]                       pcs_tx_data,
  input  logic [TX_HISTORY_WORDS-1:0][2*SYMBOLS-1:0] tx_history_words,
  input  logic [TAPS-1:0][2*SYMBOLS-1:0]             tx_selected,
  output logic [2*SYMBOLS-1:0]                       tx_word,
  output logic [1:0]                                 tx_word_valid,
  output logic [1:0][TAPS-1:0][3:0]                  tx_tap_quotient,
  output logic [1:0][TAPS-1:0][5:0]                  tx_tap_remainder,
  output logic [TAPS-1:0][2*SYMBOLS-1:0]             tap_selected,
  output logic [SAMPLE_BITS*SYMBOLS-1:0]             serdes_tx_data
);

  localparam int RESET_EDGES = 4;
  localparam int HALF = SYMBOLS / 2;
  localparam int FINE = 5;
  localparam int COARSE = SYMBOLS / FINE;
  localparam int FIRST_AGE = DELAY_MIN / SYMBOLS;
  localparam int WORD_CHOICES = DELAY_MAX / SYMBOLS - FIRST_AGE + 1;
  localparam int PRODUCT_BITS = TX_COEF_BITS + 2;

  // CLOCKS
  // Each step of the formal clock is an edge of MCLK, of TCLK, of both or
  // of neither, so the two run at any ratio and phase.
  logic mclk;
  logic tclk_root;

  ICGx2_ASAP7_75t_R u_mclk (.CLK(clock), .ENA(mclk_tick), .SE(1'b0), .GCLK(mclk));
  ICGx2_ASAP7_75t_R u_tclk (.CLK(clock), .ENA(tclk_tick), .SE(1'b0), .GCLK(tclk_root));

  // RESET
  // Every reset is held for the first RESET_EDGES edges of both clocks and
  // is free afterwards.
  logic [2:0] mclk_edges = '0;
  logic [2:0] tclk_edges = '0;
  logic       started;

  always_ff @(posedge mclk) begin
    if (mclk_edges != 3'(RESET_EDGES)) begin
      mclk_edges <= mclk_edges + 1'b1;
    end
  end

  always_ff @(posedge tclk_root) begin
    if (tclk_edges != 3'(RESET_EDGES)) begin
      tclk_edges <= tclk_edges + 1'b1;
    end
  end

  assign started = mclk_edges == 3'(RESET_EDGES) && tclk_edges == 3'(RESET_EDGES);

  always_comb begin
    if (!started) begin
      assume (transmit_source_rst && tclk_rst && mclk_rst_in_tclk);
    end
  end

  // UNIT
  tx_tap_set u_unit (
    .mclk, .transmit_source_rst, .transmit_send, .tx_enable_source, .tap_en_source, .tap_d_source,
    .tap_t_source, .tclk_root, .tclk_rst, .mclk_rst_in_tclk, .tx_gates_on, .pcs_tx_data,
    .tx_history_words, .tx_selected, .tx_word, .tx_word_valid, .tx_tap_quotient, .tx_tap_remainder,
    .tap_selected, .serdes_tx_data,
    .scan_en (1'b0)
  );

  // HELD REGISTERS
  // Each gated register equals what it would load whenever its gate is
  // shut. The loads are those of the units, written out again where a
  // unit forms them inside its always block.

  for (genvar h = 0; h < 2; h++) begin : g_half

    // TAP SET
    logic front_open;
    logic front_loaded;

    assign front_open = u_unit.u_tx_front.g_half[h].u_tap_gate.enable;
    assign front_loaded = u_unit.u_tx_front.g_half[h].quotient_held == u_unit.u_tx_front.quotient
                       && u_unit.u_tx_front.g_half[h].remainder_held == u_unit.u_tx_front.remainder
                       && u_unit.u_tx_front.g_half[h].coef_held == u_unit.u_tx_front.tap_t;

    // FIR COEFFICIENTS AND MULTIPLES
    logic fir_open;
    logic coef_first_loaded;
    logic coef_second_loaded;
    logic multiples_loaded;

    assign fir_open = u_unit.u_tx_fir.g_half[h].u_tap_gate.enable;
    assign coef_first_loaded = u_unit.u_tx_fir.g_half[h].coef[1] == u_unit.u_tx_fir.tap_coef[h];
    assign coef_second_loaded = u_unit.u_tx_fir.g_half[h].coef[2] == u_unit.u_tx_fir.g_half[h].coef[1];

    always_comb begin
      multiples_loaded = 1'b1;
      for (int k = 0; k < TAPS; k++) begin
        if (u_unit.u_tx_fir.g_half[h].active[2][k]) begin
          multiples_loaded &= u_unit.u_tx_fir.g_half[h].single[k]
                              == PRODUCT_BITS'($signed(u_unit.u_tx_fir.g_half[h].coef[2][k]))
                           && u_unit.u_tx_fir.g_half[h].triple[k]
                              == PRODUCT_BITS'(3 * $signed(u_unit.u_tx_fir.g_half[h].coef[2][k]));
        end else begin
          multiples_loaded &= u_unit.u_tx_fir.g_half[h].single[k] == '0
                           && u_unit.u_tx_fir.g_half[h].triple[k] == '0;
        end
      end
    end

`ifdef HELD_ASSUMED
    always_comb assume (front_open || front_loaded);
    always_comb assume (fir_open || (coef_first_loaded && coef_second_loaded && multiples_loaded));
`endif
`ifdef HELD_CLAIMED
    always_comb assert (front_open || front_loaded);
    always_comb assert (fir_open || (coef_first_loaded && coef_second_loaded && multiples_loaded));
`endif

    // SELECT CODES OF EACH TAP
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      logic [1:0][3:0] quotient;
      logic [1:0][5:0] remainder;
      logic            code_open;
      logic            first_loaded;
      logic            second_loaded;

      assign quotient = u_unit.g_tx_tap[k].u_tx_tap_select.quotient;
      assign remainder = u_unit.g_tx_tap[k].u_tx_tap_select.remainder;
      assign code_open = u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].u_code_gate.enable;

      always_comb begin
        first_loaded = u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].remainder_held == remainder[h];
        for (int a = 0; a < WORD_CHOICES; a++) begin
          first_loaded &= u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].word_code_held[a]
                          == (quotient[h] == 4'(FIRST_AGE + a));
        end
        for (int s = 0; s < HALF; s++) begin
          first_loaded &= u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].wrap_code_held[s]
                          == (remainder[h] > 6'(SYMBOLS - 1 - (h * HALF + s)));
        end
        second_loaded = 1'b1;
        for (int c = 0; c < COARSE; c++) begin
          second_loaded &= u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].coarse_code_held[c]
                           == (u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].remainder_held / 6'(FINE) == 6'(c));
        end
        for (int f = 0; f < FINE; f++) begin
          second_loaded &= u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].fine_code_held[f]
                           == (u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].remainder_held % 6'(FINE) == 6'(f));
        end
      end

`ifdef HELD_ASSUMED
      always_comb assume (code_open || (first_loaded && second_loaded));
`endif
`ifdef HELD_CLAIMED
      always_comb assert (code_open || (first_loaded && second_loaded));
`endif
    end
  end

  // SOURCES SEEN
  // Each gate is open at every edge at which a source of its registers
  // differs from what it was at the last edge that the gate passed.
`ifdef STROBES_CLAIMED
  for (genvar h = 0; h < 2; h++) begin : g_seen
    logic [TAPS*(DELAY_BITS+TX_COEF_BITS)-1:0]                front_sources;
    logic [TAPS*(DELAY_BITS+TX_COEF_BITS)-1:0]                front_seen;
    logic [TAPS+3*TAPS*TX_COEF_BITS-1:0]                      fir_sources;
    logic [TAPS+3*TAPS*TX_COEF_BITS-1:0]                      fir_seen;

    assign front_sources = {u_unit.tap_d, u_unit.tap_t};
    assign fir_sources = {u_unit.u_tx_fir.g_half[h].active[2], u_unit.u_tx_fir.g_half[h].coef[2],
                          u_unit.u_tx_fir.g_half[h].coef[1], u_unit.u_tx_fir.tap_coef[h]};

    always_ff @(posedge u_unit.u_tx_front.g_half[h].tap_clk) begin
      front_seen <= front_sources;
    end

    always_ff @(posedge u_unit.u_tx_fir.g_half[h].tap_clk) begin
      fir_seen <= fir_sources;
    end

    always_comb begin
      if (tclk_edges == 3'(RESET_EDGES)) begin
        assert (u_unit.u_tx_front.g_half[h].u_tap_gate.enable || front_sources == front_seen);
        assert (u_unit.u_tx_fir.g_half[h].u_tap_gate.enable || fir_sources == fir_seen);
      end
    end

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      logic [4+6+6-1:0] code_sources;
      logic [4+6+6-1:0] code_seen;

      assign code_sources = {u_unit.g_tx_tap[k].u_tx_tap_select.quotient[h],
                             u_unit.g_tx_tap[k].u_tx_tap_select.remainder[h],
                             u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].remainder_held};

      always_ff @(posedge u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].code_clk) begin
        code_seen <= code_sources;
      end

      always_comb begin
        if (tclk_edges == 3'(RESET_EDGES)) begin
          assert (u_unit.g_tx_tap[k].u_tx_tap_select.g_half[h].u_code_gate.enable || code_sources == code_seen);
        end
      end
    end
  end
`endif

endmodule
