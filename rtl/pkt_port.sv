// Packet parser and builder of the management stream.
module pkt_port
  import fte_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 port_rst_n,       // raw mrst_n, asynchronous

  // PACKET STREAMS
  input  logic [31:0]                          pkt_in_data,
  input  logic                                 pkt_in_valid,
  input  logic                                 pkt_in_last,
  output logic                                 pkt_in_ready,
  output logic [31:0]                          pkt_out_data,
  output logic                                 pkt_out_valid,
  output logic                                 pkt_out_last,
  input  logic                                 pkt_out_ready,

  // REGISTERS
  output logic                                 reg_write,
  output logic [7:0]                           reg_address,
  output logic [30:0]                          reg_write_data,
  input  logic [30:0]                          reg_read_data,
  input  logic                                 rx_enable,        // CTRL.rx_enable

  // BIN READ
  output logic                                 bin_request,      // a new request
  output logic [7:0]                           bin_request_tag,
  output logic [8:0]                           bin_request_number,
  input  logic                                 status_load,      // a new status image
  input  logic [7:0]                           bin_reply_tag,
  input  logic                                 bin_reply_toggle,
  input  logic [ACC_BITS-1:0]                  bin_reply_dec,
  input  logic [ACC_BITS-1:0]                  bin_reply_err,
  input  logic [15:0]                          bin_reply_epoch,

  // STATUS AND PARTNER SLOTS
  input  logic                                 rx_valid,
  input  logic                                 rx_enabled,
  input  logic                                 tx_enabled,
  input  logic [TAPS-1:0]                      pslot_en,
  input  logic [TAPS-1:0][DELAY_BITS-1:0]      pslot_d,
  input  logic [TAPS-1:0][TX_COEF_BITS-1:0]    pslot_t,
  output logic [15:0]                          read_dropped      // dropped as a read in this cycle sees it
);

  // PACKET CODES
  localparam logic [6:0] START_CODE = 7'h5A;
  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ = 4'd2;
  localparam logic [3:0] READ_RESPONSE = 4'd3;
  localparam logic [3:0] TAP_IN = 4'd4;
  localparam logic [3:0] TAP_OUT = 4'd6;
  localparam logic [3:0] BIN_READ = 4'd7;
  localparam logic [3:0] BIN_RESPONSE = 4'd8;
  localparam logic [3:0] STATUS = 4'd9;
  localparam logic [7:0] TXTAP = 8'h28;
  localparam logic [7:0] BIN_DONE = 8'd0;
  localparam logic [7:0] BIN_DISABLED = 8'd1;
  localparam logic [7:0] BIN_TIMEOUT = 8'd2;
  localparam int TIMEOUT_BITS = 20;
  localparam int TAP_WORD_BITS = 1 + DELAY_BITS + TX_COEF_BITS;
  localparam int STATUS_BITS = 19;

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [3:0] length,
                                         input logic [7:0] tag, input logic [7:0] address);
    return {1'b1, START_CODE, kind, length, tag, address};
  endfunction

  // INPUT TRANSFER
  logic        take;
  logic        response_pending;
  logic        response_header;           // a response header not yet taken on pkt_out
  logic        bin_outstanding;
  logic        expecting;                 // header taken, payload word next
  logic [3:0]  held_kind;
  logic [7:0]  held_tag;
  logic [7:0]  held_address;

  assign pkt_in_ready = port_rst_n && !rst && !response_pending && !response_header
                        && !bin_outstanding;
  assign take = pkt_in_valid && pkt_in_ready;

  // PARSE
  logic       is_payload;
  logic       is_header;
  logic       length_ok;
  logic       payload_dropped;            // a payload word is missing its last or has bit 31
  logic       header_dropped;
  logic       execute;
  logic [3:0] kind;
  logic [7:0] tag;
  logic [7:0] address;

  assign is_payload = expecting && !pkt_in_data[31];
  assign is_header = pkt_in_data[31] && pkt_in_data[30:24] == START_CODE;

  always_comb begin
    case (pkt_in_data[23:20])
      WRITE, TAP_IN, BIN_READ: length_ok = pkt_in_data[19:16] == 4'd1;
      READ:                    length_ok = pkt_in_data[19:16] == 4'd0;
      default:                 length_ok = 1'b0;
    endcase
  end

  always_comb begin
    payload_dropped = 1'b0;
    header_dropped = 1'b0;
    execute = 1'b0;
    if (is_payload) begin
      payload_dropped = !pkt_in_last;
      execute = pkt_in_last;
    end else begin
      payload_dropped = expecting;
      if (is_header) begin
        if (!length_ok) begin
          header_dropped = 1'b1;
        end else if (pkt_in_data[19:16] == 4'd0) begin
          header_dropped = !pkt_in_last;
          execute = pkt_in_last;
        end else begin
          header_dropped = pkt_in_last;
        end
      end
    end
  end

  assign kind = is_payload ? held_kind : pkt_in_data[23:20];
  assign tag = is_payload ? held_tag : pkt_in_data[15:8];
  assign address = is_payload ? held_address : pkt_in_data[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      expecting <= 1'b0;
    end else if (take) begin
      expecting <= !is_payload && is_header && length_ok && pkt_in_data[19:16] != 4'd0
                   && !pkt_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !is_payload && is_header) begin
      held_kind <= pkt_in_data[23:20];
      held_tag <= pkt_in_data[15:8];
      held_address <= pkt_in_data[7:0];
    end
  end

  // DROP COUNT
  logic [15:0] dropped;
  logic [1:0]  drops;
  logic [16:0] dropped_sum;

  assign drops = take ? 2'(payload_dropped) + 2'(header_dropped) : 2'd0;
  assign dropped_sum = 17'(dropped) + 17'(drops);

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
    end else if (dropped_sum[16]) begin
      dropped <= '1;
    end else begin
      dropped <= dropped_sum[15:0];
    end
  end

  // A read takes the count one higher while a payload is expected, because
  // its header drops that packet at the same edge. No other drop can come
  // with a read, and the adder stays off the path from pkt_in_data.
  assign read_dropped = (expecting && dropped != '1) ? dropped + 1'b1 : dropped;

  // REGISTER ACCESS
  logic tap_slot_ok;

  assign tap_slot_ok = address < 8'(TAPS);
  assign reg_write = take && execute && (kind == WRITE || (kind == TAP_IN && tap_slot_ok));
  assign reg_address = (kind == TAP_IN) ? TXTAP + address : address;
  assign reg_write_data = pkt_in_data[30:0];

  // BIN READ
  logic                    bin_start;
  logic [7:0]              bin_packet_tag;
  logic [TIMEOUT_BITS-1:0] bin_timer;
  logic                    reply_toggle_seen;
  logic                    bin_reply;
  logic                    bin_timeout;

  assign bin_start = take && execute && kind == BIN_READ && rx_enable;
  assign bin_request = bin_start;

  // A reply counts only if its tag is the outstanding one and its toggle
  // moved, so a reply left in the status image from before is never taken.
  assign bin_reply = bin_outstanding && status_load && bin_reply_tag == bin_request_tag
                     && bin_reply_toggle != reply_toggle_seen;
  assign bin_timeout = bin_outstanding && !bin_reply && bin_timer == '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_outstanding <= 1'b0;
      bin_request_tag <= '0;
      bin_request_number <= '0;
      reply_toggle_seen <= 1'b0;
    end else begin
      if (bin_start) begin
        bin_outstanding <= 1'b1;
        bin_request_tag <= bin_request_tag + 1'b1;
        bin_request_number <= pkt_in_data[8:0];
      end else if (bin_reply || bin_timeout) begin
        bin_outstanding <= 1'b0;
      end
      if (status_load) begin
        reply_toggle_seen <= bin_reply_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_start) begin
      bin_timer <= '0;
      bin_packet_tag <= tag;
    end else if (bin_outstanding) begin
      bin_timer <= bin_timer + 1'b1;
    end
  end

  // RESPONSE
  logic        response_start;
  logic [3:0]  response_kind;
  logic [3:0]  response_length;
  logic [7:0]  response_tag;
  logic [7:0]  response_code;
  logic [2:0][30:0] response_payload;
  logic        read_done;
  logic        bin_disabled;

  assign read_done = take && execute && kind == READ;
  assign bin_disabled = take && execute && kind == BIN_READ && !rx_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
    end else if (read_done || bin_disabled || bin_reply || bin_timeout) begin
      response_pending <= 1'b1;
    end else if (response_start) begin
      response_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_header <= 1'b0;
    end else if (response_start) begin
      response_header <= 1'b1;
    end else if (pkt_out_ready) begin
      response_header <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      response_kind <= READ_RESPONSE;
      response_length <= 4'd1;
      response_tag <= tag;
      response_code <= address;
      response_payload <= {31'b0, 31'b0, reg_read_data};
    end else if (bin_disabled) begin
      response_kind <= BIN_RESPONSE;
      response_length <= 4'd3;
      response_tag <= tag;
      response_code <= BIN_DISABLED;
      response_payload <= '0;
    end else if (bin_timeout) begin
      response_kind <= BIN_RESPONSE;
      response_length <= 4'd3;
      response_tag <= bin_packet_tag;
      response_code <= BIN_TIMEOUT;
      response_payload <= '0;
    end else if (bin_reply) begin
      response_kind <= BIN_RESPONSE;
      response_length <= 4'd3;
      response_tag <= bin_packet_tag;
      response_code <= BIN_DONE;
      response_payload <= {31'(bin_reply_epoch),
                           31'($signed(bin_reply_err)),
                           31'($signed(bin_reply_dec))};
    end
  end

  // PARTNER REQUESTS AND STATUS
  logic [TAPS-1:0][TAP_WORD_BITS-1:0] partner_word;
  logic [TAPS-1:0][TAP_WORD_BITS-1:0] partner_sent;
  logic [TAPS-1:0]                    partner_differs;
  logic [TAPS-1:0]                    partner_first;
  logic [7:0]                         partner_slot;
  logic [TAP_WORD_BITS-1:0]           partner_next;
  logic [STATUS_BITS-1:0]             status_word;
  logic [STATUS_BITS-1:0]             status_sent;
  logic                               partner_start;
  logic                               status_start;

  for (genvar k = 0; k < TAPS; k++) begin : g_partner
    assign partner_word[k] = {pslot_en[k], pslot_d[k], pslot_t[k]};
    assign partner_differs[k] = partner_word[k] != partner_sent[k];
  end

  assign partner_first = partner_differs & (~partner_differs + 1'b1);

  always_comb begin
    partner_slot = '0;
    partner_next = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (partner_first[k]) begin
        partner_slot = 8'(k);
        partner_next = partner_word[k];
      end
    end
  end

  assign status_word = {tx_enabled, rx_enabled, rx_valid, dropped};

  // OUTPUT
  logic             out_idle;
  logic [2:0][30:0] out_rest;
  logic [1:0]       out_remaining;

  assign out_idle = !pkt_out_valid;
  assign response_start = out_idle && response_pending;
  assign partner_start = out_idle && !response_pending && |partner_differs;
  assign status_start = out_idle && !response_pending && !(|partner_differs)
                        && status_word != status_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      partner_sent <= '0;
      status_sent <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (partner_start && partner_first[k]) begin
          partner_sent[k] <= partner_word[k];
        end
      end
      if (status_start) begin
        status_sent <= status_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_out_valid <= 1'b0;
      pkt_out_last <= 1'b0;
      out_remaining <= '0;
    end else if (pkt_out_valid) begin
      if (pkt_out_ready) begin
        pkt_out_valid <= !pkt_out_last;
        pkt_out_last <= out_remaining == 2'd1;
        out_remaining <= out_remaining - 1'b1;
      end
    end else if (response_start) begin
      pkt_out_valid <= 1'b1;
      pkt_out_last <= 1'b0;
      out_remaining <= response_length[1:0];
    end else if (partner_start || status_start) begin
      pkt_out_valid <= 1'b1;
      pkt_out_last <= 1'b0;
      out_remaining <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_out_valid) begin
      if (pkt_out_ready) begin
        pkt_out_data <= {1'b0, out_rest[0]};
        out_rest <= {31'b0, out_rest[2:1]};
      end
    end else if (response_start) begin
      pkt_out_data <= header(response_kind, response_length, response_tag, response_code);
      out_rest <= response_payload;
    end else if (partner_start) begin
      pkt_out_data <= header(TAP_OUT, 4'd1, 8'd0, partner_slot);
      out_rest <= {31'b0, 31'b0, 31'(partner_next)};
    end else if (status_start) begin
      pkt_out_data <= header(STATUS, 4'd1, 8'd0, 8'd0);
      out_rest <= {31'b0, 31'b0, 31'(status_word)};
    end
  end

endmodule
