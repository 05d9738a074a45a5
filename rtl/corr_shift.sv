// Coarse shift of both histories by 16k, shared by the correlator banks.
module corr_shift
  import fte_pkg::*;
(
  input  logic                                 clk,          // west correlator gate of rclk
  input  logic                                 clk_east,     // east correlator gate of rclk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 rst,          // the window registers are refilled every word
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [PHASE_BITS-1:0]                phase,        // corr_phase of rx_seq, k
  input  logic [DEC_WORDS-1:0][2*SYMBOLS-1:0]  dec_history,
  input  logic [ERR_WORDS-1:0][SYMBOLS-1:0]    err_history,
  // Copy 0 serves the west banks and copy 1 the east banks.
  output logic [1:0][2*WINDOW-1:0]             dec_window,   // a(50w - 115 - 16k + m) at [2m +: 2]
  output logic [1:0][WINDOW-1:0]               err_window,   // error signs of the same symbols
  output logic [1:0][SYMBOLS-1:0]              err_word      // error signs of word w
);

  // In this stage the decision history starts at word w + 1 + CORR_LAG and
  // the error-sign history at word w + CORR_LAG. The line holds the symbols
  // 50w - 611 to 50w - 51 in time order, and the window for phase k starts
  // 16 (31 - k) symbols into it.
  localparam int SPAN = DELAY_MAX - DELAY_MIN + SYMBOLS;
  localparam int DEC_OLDEST = DELAY_MAX + SYMBOLS - 1 + SYMBOLS * (1 + CORR_LAG);
  localparam int ERR_OLDEST = DELAY_MAX + SYMBOLS - 1 + SYMBOLS * CORR_LAG;
  localparam int STEP = BANKS;
  localparam int PHASES = 1 << PHASE_BITS;

  // DEPTH CHECK
  if (DEC_OLDEST >= DEC_WORDS * SYMBOLS) begin : g_dec_depth_check
    $error("decision history of %0d words cannot reach age %0d", DEC_WORDS, DEC_OLDEST);
  end
  if (ERR_OLDEST >= ERR_WORDS * SYMBOLS) begin : g_err_depth_check
    $error("error-sign history of %0d words cannot reach age %0d", ERR_WORDS, ERR_OLDEST);
  end
  if (SPAN != STEP * (PHASES - 1) + WINDOW) begin : g_span_check
    $error("shift of %0d by %0d does not cover the delays", PHASES, STEP);
  end

  // LINES
  logic [2*SPAN-1:0] dec_line;
  logic [SPAN-1:0]   err_line;

  for (genvar n = 0; n < SPAN; n++) begin : g_line
    localparam int DEC_AGE = DEC_OLDEST - n;
    localparam int ERR_AGE = ERR_OLDEST - n;
    assign dec_line[2*n +: 2] = dec_history[DEC_AGE / SYMBOLS][2*(SYMBOLS - 1 - DEC_AGE % SYMBOLS) +: 2];
    assign err_line[n] = err_history[ERR_AGE / SYMBOLS][SYMBOLS - 1 - ERR_AGE % SYMBOLS];
  end

  // SHIFT
  // One level for each bit of 31 - k, the widest step first, and each level
  // keeps only the symbols that the later levels can still reach.
  logic [PHASE_BITS-1:0] amount;

  assign amount = ~phase;

  logic [3*SPAN-1:0] line;

  always_comb begin
    for (int n = 0; n < SPAN; n++) begin
      line[3*n +: 3] = {err_line[n], dec_line[2*n +: 2]};
    end
    for (int b = PHASE_BITS - 1; b >= 0; b--) begin
      for (int n = 0; n < WINDOW + STEP * ((1 << b) - 1); n++) begin
        if (amount[b]) begin
          line[3*n +: 3] = line[3*(n + (STEP << b)) +: 3];
        end
      end
    end
  end

  // WINDOW REGISTERS
  // Each half of the strip reads its own copy under its own gate, so that
  // no register drives all 16 banks.
  always_ff @(posedge clk) begin
    for (int m = 0; m < WINDOW; m++) begin
      dec_window[0][2*m +: 2] <= line[3*m +: 2];
      err_window[0][m] <= line[3*m + 2];
    end
    err_word[0] <= err_history[CORR_LAG];
  end

  always_ff @(posedge clk_east) begin
    for (int m = 0; m < WINDOW; m++) begin
      dec_window[1][2*m +: 2] <= line[3*m +: 2];
      err_window[1][m] <= line[3*m + 2];
    end
    err_word[1] <= err_history[CORR_LAG];
  end

endmodule
