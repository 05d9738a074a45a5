// Decisions at one tap's delay for the word entering the canceler.
module rx_tap_select
  import fte_pkg::*;
(
  input  logic                                    clk,       // loop gate of rclk
  input  logic                                    rst,

  input  logic                                    load,      // slot_apply: the next word uses delay
  input  logic [DELAY_BITS-1:0]                   delay,     // clamped, stable two edges before load
  input  logic [SELECT_WORDS-1:0][2*SYMBOLS-1:0]  history,   // word h holds a(w - 2 - h)
  output logic [2*SYMBOLS-1:0]                    selected,  // a(50w + j - d) at [2j +: 2]

  input  logic                                    scan_en
);

  // The rotation by r = d mod 50 is split into a coarse step of 5c on the
  // lengthwise bus and a fine step of f below 5 inside neighbouring slices.
  localparam int FINE = 5;
  localparam int COARSE = SYMBOLS / FINE;
  localparam int REACH = FINE - 1;                           // coarse outputs below symbol 0
  localparam int WORD_CHOICES = SELECT_WORDS - 1;            // q - 2 for q = 2 to 12

  if (COARSE * FINE != SYMBOLS || DELAY_MIN != 2 * SYMBOLS
      || DELAY_MAX / SYMBOLS != SELECT_WORDS) begin : g_size_check
    $error("rx_tap_select is laid out for 50 symbols and delays of 100 to 611");
  end

  // DELAY DIVISION
  // q = d div 50 is taken as (41 d) >> 11, which is exact for d up to 611.
  logic [3:0] quotient_next;
  logic [5:0] remainder_next;
  logic [3:0] quotient;
  logic [5:0] remainder;

  assign quotient_next = 4'((16'(delay) * 16'd41) >> 11);
  assign remainder_next = 6'(delay - 10'(quotient_next) * 10'd50);

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient <= 4'(DELAY_MIN / SYMBOLS);
      remainder <= '0;
    end else begin
      quotient <= quotient_next;
      remainder <= remainder_next;
    end
  end

  // SELECT CODES
  // r div 5 is taken as (13 r) >> 6, exact for r up to 49.
  logic [3:0]              coarse_step;
  logic [2:0]              fine_step;
  logic [WORD_CHOICES-1:0] word_code_next;
  logic [SYMBOLS-1:0]      wrap_code_next;
  logic [COARSE-1:0]       coarse_code_next;
  logic [FINE-1:0]         fine_code_next;

  assign coarse_step = 4'((10'(remainder) * 10'd13) >> 6);
  assign fine_step = 3'(remainder - 6'(coarse_step) * 6'd5);

  always_comb begin
    for (int h = 0; h < WORD_CHOICES; h++) begin
      word_code_next[h] = (quotient == 4'(h + 2));
    end
    for (int p = 0; p < SYMBOLS; p++) begin
      wrap_code_next[p] = (remainder > 6'(SYMBOLS - 1 - p));
    end
    for (int c = 0; c < COARSE; c++) begin
      coarse_code_next[c] = (coarse_step == 4'(c));
    end
    for (int f = 0; f < FINE; f++) begin
      fine_code_next[f] = (fine_step == 3'(f));
    end
  end

  logic [WORD_CHOICES-1:0] word_code;                        // one-hot q - 2
  logic [SYMBOLS-1:0]      wrap_code;                        // slice p takes word q - 1
  logic [COARSE-1:0]       coarse_code;
  logic [FINE-1:0]         fine_code;

  // The codes are clocked only at a reset or a load.
  logic code_clk;

  clock_gate u_code_gate (
    .clk       (clk),
    .enable    (rst || load),
    .scan_en,
    .clk_gated (code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (rst) begin
      word_code <= WORD_CHOICES'(1);
      wrap_code <= '0;
      coarse_code <= COARSE'(1);
      fine_code <= FINE'(1);
    end else begin
      word_code <= word_code_next;
      wrap_code <= wrap_code_next;
      coarse_code <= coarse_code_next;
      fine_code <= fine_code_next;
    end
  end

  // WORD CHOICE
  // Slice p holds symbol p of every word. It passes word q - 2, or word q - 1
  // when p + r runs past symbol 49.
  logic [2*SYMBOLS-1:0] picked;

  for (genvar p = 0; p < SYMBOLS; p++) begin : g_slice
    logic [SELECT_WORDS-1:0] choose;

    assign choose = wrap_code[p] ? {word_code, 1'b0} : {1'b0, word_code};

    always_comb begin
      picked[2*p +: 2] = '0;
      for (int h = 0; h < SELECT_WORDS; h++) begin
        picked[2*p +: 2] = picked[2*p +: 2] | (history[h][2*p +: 2] & {2{choose[h]}});
      end
    end
  end

  // COARSE ROTATION
  // Output u of the bus serves position u - REACH, so the fine step never
  // wraps around the strip.
  logic [2*(SYMBOLS+REACH)-1:0] coarse;

  for (genvar u = 0; u < SYMBOLS + REACH; u++) begin : g_coarse
    always_comb begin
      coarse[2*u +: 2] = '0;
      for (int c = 0; c < COARSE; c++) begin
        coarse[2*u +: 2] = coarse[2*u +: 2]
                           | (picked[2*((u - REACH - FINE*c + 2*SYMBOLS) % SYMBOLS) +: 2]
                              & {2{coarse_code[c]}});
      end
    end
  end

  // FINE ROTATION
  logic [2*SYMBOLS-1:0] rotated;

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_fine
    always_comb begin
      rotated[2*j +: 2] = '0;
      for (int f = 0; f < FINE; f++) begin
        rotated[2*j +: 2] = rotated[2*j +: 2] | (coarse[2*(j + REACH - f) +: 2] & {2{fine_code[f]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    selected <= rotated;
  end

endmodule
