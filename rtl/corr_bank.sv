// One correlator bank: the two correlations of one word and their bins in a macro.
module corr_bank
  import fte_pkg::*;
#(
  parameter int BANK = 0                                     // fine offset b, bins d = 100 + 16k + b
)
(
  input  logic                               clk,            // west or east correlator gate of rclk
  input  logic                               rst,

  // WINDOW
  // Each bank reads the 50 window symbols at its own offset and leaves the
  // other 15 unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*WINDOW-1:0]                dec_window,
  input  logic [WINDOW-1:0]                  err_window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SYMBOLS-1:0]                 err_word,

  // SEQUENCE
  input  logic                               read,           // corr_read
  input  logic [PHASE_BITS-1:0]              read_phase,
  input  logic                               write,
  input  logic [PHASE_BITS-1:0]              write_phase,
  input  logic                               clear,

  output logic [2*ACC_BITS-1:0]              bin_data            // macro word read, acc_err above acc_dec
);

  localparam int OFFSET = BANKS - 1 - BANK;                  // symbol j of the word meets window m = j + OFFSET
  localparam int DEC_BITS = 9;
  localparam int ERR_BITS = 7;
  localparam int WEIGHT_BITS = 8;                            // sum of 50 values of 0 to 3
  localparam int AGREE_BITS = 6;

  if (BANK < 0 || BANK >= BANKS) begin : g_bank_check
    $error("corr_bank: bank %0d out of range", BANK);
  end

  logic [2*SYMBOLS-1:0] decisions;
  logic [SYMBOLS-1:0]   delayed_signs;

  assign decisions = dec_window[2*OFFSET +: 2*SYMBOLS];
  assign delayed_signs = err_window[OFFSET +: SYMBOLS];

  // CORRELATIONS
  // With t = sign(a) xor sign(e) and m = (abs(a) = 3), sgn(e) a = 2q - 3 for
  // q = 2 !t + (t xor m). C_dec = 2 sum(q) - 150 and C_err = 2 agreements - 50.
  logic [WEIGHT_BITS-1:0] weight;
  logic [AGREE_BITS-1:0]  agreements;

  always_comb begin
    weight = '0;
    agreements = '0;
    for (int j = 0; j < SYMBOLS; j++) begin
      logic opposite;
      opposite = !decisions[2*j+1] ^ err_word[j];
      weight = weight + WEIGHT_BITS'({!opposite, opposite ^ !decisions[2*j]});
      agreements = agreements + AGREE_BITS'(!(delayed_signs[j] ^ err_word[j]));
    end
  end

  logic [WEIGHT_BITS-1:0]     weight_held;
  logic [AGREE_BITS-1:0]      agreements_held;
  logic signed [DEC_BITS-1:0] dec_correlation;
  logic signed [ERR_BITS-1:0] err_correlation;

  always_ff @(posedge clk) begin
    weight_held <= weight;
    agreements_held <= agreements;
  end

  assign dec_correlation = signed'({weight_held, 1'b0}) - DEC_BITS'(3 * SYMBOLS);
  assign err_correlation = signed'({agreements_held, 1'b0}) - ERR_BITS'(SYMBOLS);

  // ACCUMULATE
  // The clearing sweep writes the correlation alone. Word k is read two edges
  // before it is written and not again for 32 edges, so no bypass is needed.
  logic [2*ACC_BITS-1:0] read_data;
  logic [2*ACC_BITS-1:0] write_data;

  function automatic logic [ACC_BITS-1:0] accumulate(input logic [ACC_BITS-1:0] bin,
                                                      input logic [ACC_BITS-1:0] correlation,
                                                      input logic              restart);
    logic [ACC_BITS-1:0] sum;
    sum = bin + correlation;
    if (restart) begin
      return correlation;
    end else if (bin[ACC_BITS-1] == correlation[ACC_BITS-1] && sum[ACC_BITS-1] != bin[ACC_BITS-1]) begin
      return {bin[ACC_BITS-1], {(ACC_BITS-1){!bin[ACC_BITS-1]}}};
    end else begin
      return sum;
    end
  endfunction

  always_ff @(posedge clk) begin
    bin_data <= read_data;
  end

  assign write_data[ACC_BITS-1:0] = accumulate(bin_data[ACC_BITS-1:0], ACC_BITS'(dec_correlation), clear);
  assign write_data[2*ACC_BITS-1:ACC_BITS] = accumulate(bin_data[2*ACC_BITS-1:ACC_BITS], ACC_BITS'(err_correlation), clear);

  // MACRO
  // The enables are held low in reset, before the sequencer's own registers
  // are known.
  regfile_32x46 u_bins (
    .clk        (clk),
    .read       (read && !rst),
    .read_addr  (read_phase),
    .read_data  (read_data),
    .write      (write && !rst),
    .write_addr (write_phase),
    .write_data (write_data)
  );

endmodule
