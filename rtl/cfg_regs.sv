// Configuration and status registers of the packet port.
module cfg_regs
  import fte_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // ACCESS
  input  logic                                 write,
  input  logic [7:0]                           address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [30:0]                          write_data,      // bits 29 to 26 hold no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [30:0]                          read_data,

  // STATUS
  input  logic [15:0]                          dropped,
  input  logic                                 rx_valid,
  input  logic                                 rx_enabled,
  input  logic                                 tx_enabled,
  input  logic [15:0]                          epochs,
  input  logic [15:0]                          mean,
  input  logic [TAPS-1:0]                      lslot_en,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]      lslot_d,
  input  logic [TAPS-1:0][11:0]                lslot_cfull,
  input  logic [TAPS-1:0]                      pslot_en,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]      pslot_d,
  input  logic [TAPS-1:0][TX_COEF_BITS-1:0]    pslot_t,

  // FIELDS
  output logic                                 rx_enable,
  output logic                                 tx_enable,
  output logic                                 search,
  output logic                                 track,
  output logic [7:0]                           level,
  output logic [3:0]                           epoch_s,
  output logic [7:0]                           thr_mult,
  output logic [7:0]                           margin,
  output logic [3:0]                           pshift,
  output logic [TAPS-1:0]                      ltap_en,
  output logic [TAPS-1:0][DELAY_BITS-1:0]      ltap_d,
  output logic [TAPS-1:0][11:0]                ltap_cfull,
  output logic [TAPS-1:0]                      txtap_en,
  output logic [TAPS-1:0][DELAY_BITS-1:0]      txtap_d,
  output logic [TAPS-1:0][TX_COEF_BITS-1:0]    txtap_t,

  // IMAGE CHANGES
  output logic                                 config_write,    // CTRL, LEVEL, EPOCH or LTAP
  output logic                                 transmit_write   // CTRL or TXTAP
);

  // ADDRESSES
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] LEVEL = 8'h01;
  localparam logic [7:0] EPOCH = 8'h02;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] EPOCHS = 8'h11;
  localparam logic [7:0] MEAN = 8'h12;
  localparam logic [7:0] LTAP = 8'h20;
  localparam logic [7:0] TXTAP = 8'h28;
  localparam logic [7:0] LSLOT = 8'h30;
  localparam logic [7:0] PSLOT = 8'h38;

  logic [TAPS-1:0] ltap_hit;
  logic [TAPS-1:0] txtap_hit;

  for (genvar k = 0; k < TAPS; k++) begin : g_decode
    assign ltap_hit[k] = (address == LTAP + 8'(k));
    assign txtap_hit[k] = (address == TXTAP + 8'(k));
  end

  assign config_write = write && (address == CTRL || address == LEVEL || address == EPOCH
                                  || |ltap_hit);
  assign transmit_write = write && (address == CTRL || |txtap_hit);

  // WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_enable <= 1'b0;
      tx_enable <= 1'b0;
      search <= 1'b0;
      track <= 1'b0;
      level <= 8'd32;
      epoch_s <= 4'd4;
      thr_mult <= 8'd8;
      margin <= 8'd2;
      pshift <= 4'd3;
      ltap_en <= '0;
      ltap_d <= '0;
      ltap_cfull <= '0;
      txtap_en <= '0;
      txtap_d <= '0;
      txtap_t <= '0;
    end else if (write) begin
      if (address == CTRL) begin
        {track, search, tx_enable, rx_enable} <= write_data[3:0];
      end
      if (address == LEVEL) begin
        level <= write_data[7:0];
      end
      if (address == EPOCH) begin
        {pshift, margin, thr_mult, epoch_s} <= write_data[23:0];
      end
      for (int k = 0; k < TAPS; k++) begin
        if (ltap_hit[k]) begin
          ltap_en[k] <= write_data[30];
          ltap_d[k] <= write_data[25:16];
          ltap_cfull[k] <= write_data[11:0];
        end
        if (txtap_hit[k]) begin
          txtap_en[k] <= write_data[16];
          txtap_d[k] <= write_data[15:6];
          txtap_t[k] <= write_data[5:0];
        end
      end
    end
  end

  // READS
  always_comb begin
    read_data = '0;
    case (address)
      CTRL:    read_data = 31'({track, search, tx_enable, rx_enable});
      LEVEL:   read_data = 31'(level);
      EPOCH:   read_data = 31'({pshift, margin, thr_mult, epoch_s});
      STATUS:  read_data = 31'({tx_enabled, rx_enabled, rx_valid, dropped});
      EPOCHS:  read_data = 31'(epochs);
      MEAN:    read_data = 31'(mean);
      default: read_data = '0;
    endcase
    for (int k = 0; k < TAPS; k++) begin
      if (ltap_hit[k]) begin
        read_data = {ltap_en[k], 4'b0, ltap_d[k], 4'b0, ltap_cfull[k]};
      end
      if (txtap_hit[k]) begin
        read_data = 31'({txtap_en[k], txtap_d[k], txtap_t[k]});
      end
      // An empty slot reads 0. The slot in force keeps a clamped delay for
      // it, which the canceler compares at every apply.
      if (address == LSLOT + 8'(k)) begin
        read_data = lslot_en[k] ? {1'b1, 4'b0, lslot_d[k], 4'b0, lslot_cfull[k]} : '0;
      end
      if (address == PSLOT + 8'(k)) begin
        read_data = 31'({pslot_en[k], pslot_d[k], pslot_t[k]});
      end
    end
  end

endmodule
