// Controller slots around every apply that answers a request, for mutant 109.
module apply_window
  import fte_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   slot_apply,
  input  logic                                   request_seen,
  input  logic                                   lslot_req,
  input  logic [TAPS-1:0]                        lslot_en,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]        lslot_d,
  input  logic [TAPS-1:0][CFULL_BITS-1:0]        lslot_cfull,
  input  logic [TAPS-1:0]                        lslot_load,
  input  logic [2*TAPS-1:0]                      work_en,
  input  logic [2*TAPS-1:0][DELAY_BITS-1:0]      work_d,
  input  logic [TAPS-1:0][TX_COEF_BITS-1:0]      work_t
);

  localparam int SLOT_BITS = TAPS * (1 + DELAY_BITS + CFULL_BITS) + TAPS * (1 + DELAY_BITS + TX_COEF_BITS);

  logic [SLOT_BITS-1:0] slots;
  logic [SLOT_BITS-1:0] slots_past [4];                     // 1 to 4 cycles ago
  logic                 seen_past;
  logic [1:0]           requested;                          // a requested apply 1 and 2 cycles ago
  logic [1:0]           load_past;
  int                   applies = 0;
  int                   moved = 0;
  int                   swallowed = 0;

  assign slots = {lslot_en, lslot_d, lslot_cfull, work_en[2*TAPS-1:TAPS], work_d[2*TAPS-1:TAPS], work_t};

  always_ff @(posedge clk) begin
    slots_past[0] <= slots;
    for (int k = 1; k < 4; k++) begin
      slots_past[k] <= slots_past[k-1];
    end
    seen_past <= request_seen;
    load_past <= {load_past[0], |lslot_load};
    requested <= {requested[0], !rst && slot_apply && seen_past};

    // The mutant repeats the apply two cycles on, which changes nothing
    // only if the slots held from two cycles before the apply.
    if (!rst && requested[1]) begin
      applies++;
      if (slots != slots_past[0] || slots != slots_past[1] || slots != slots_past[2]
          || slots != slots_past[3] || |lslot_load || load_past[0]) begin
        moved++;
        $error("APPLY WINDOW: the slots changed around the requested apply two cycles ago");
      end
    end

    // A pass's apply that meets a request not yet seen, which the mutant answers again
    if (!rst && slot_apply && lslot_req && !seen_past && !request_seen) begin
      swallowed++;
    end
  end

  final begin
    $display("APPLY WINDOW: %0d requested applies, %0d with a slot change around them, %0d pass applies that met a request",
             applies, moved, swallowed);
  end

endmodule

bind fte apply_window u_apply_window (
  .clk          (rclk_root),
  .rst          (rclk_rst),
  .slot_apply   (slot_apply),
  .request_seen (u_rx_seq.request_seen),
  .lslot_req    (lslot_req),
  .lslot_en     (lslot_en),
  .lslot_d      (lslot_d),
  .lslot_cfull  (lslot_cfull),
  .lslot_load   (lslot_load),
  .work_en      (u_place_ctrl.work_en),
  .work_d       (u_place_ctrl.work_d),
  .work_t       (u_place_ctrl.work_t)
);
