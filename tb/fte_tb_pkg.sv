package fte_tb_pkg;

  // TIMING OF THE LANE
  localparam int SYMBOLS = 50;
  localparam int RX_LATENCY = 4;          // serdes_rx_data edge to pcs_rx_data edge
  localparam int TX_LATENCY = 4;          // pcs_tx_data edge to serdes_tx_data edge
  localparam int REFILL = 13;             // words after an enable with every tap masked

  // CASE FILES
  localparam int RX_WORDS_MAX = 13312;
  localparam int TX_WORDS_MAX = 4096;
  localparam int BIN_EPOCHS_MAX = 16;
  localparam int PKT_WORDS_MAX = 1024;
  localparam int SLOTS_MAX = 5;
  localparam int BIN_COUNT = 512;
  localparam int RX_TAIL = 200;           // case words kept beyond the last check
  localparam int ROUNDS_MAX = 64;         // enables of a sweep case

  localparam logic [31:0] RX_MAGIC = 32'hF7E0_0001;
  localparam logic [31:0] TX_MAGIC = 32'hF7E0_0002;
  localparam logic [31:0] PKT_MAGIC = 32'hF7E0_0003;

  // receive case configuration words
  localparam int RC_TAPS = 1;
  localparam int RC_WORDS = 2;
  localparam int RC_START = 3;
  localparam int RC_LEVEL = 4;
  localparam int RC_EPOCH = 5;
  localparam int RC_CTRL = 6;
  localparam int RC_LTAP = 7;
  localparam int RC_EPOCHS = 12;
  localparam int RC_EPOCH_WORDS = 13;
  localparam int RC_BIN_COUNT = 14;
  localparam int RC_BINS = 15;
  localparam int RC_ROUNDS = 30;
  localparam int RC_STATE = 31;

  // transmit case configuration words
  localparam int TC_TAPS = 1;
  localparam int TC_WORDS = 2;
  localparam int TC_START = 3;
  localparam int TC_SET_A = 4;
  localparam int TC_SET_B = 9;
  localparam int TC_HAS_B = 14;
  localparam int TC_ROUNDS = 15;

  // packet case configuration words
  localparam int PC_TAPS = 1;
  localparam int PC_IN = 2;
  localparam int PC_OUT = 3;
  localparam int PC_DROPPED = 4;

  // per-word state rows: local slots, partner slots, EPOCHS, MEAN
  localparam int ST_LSLOT = 0;
  localparam int ST_PSLOT = 5;
  localparam int ST_EPOCHS = 10;
  localparam int ST_MEAN = 11;

  // PACKET FORMAT
  localparam logic [6:0] START_CODE = 7'h5A;
  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd2;
  localparam logic [3:0] TYPE_READ_RESPONSE = 4'd3;
  localparam logic [3:0] TYPE_TAP_IN = 4'd4;
  localparam logic [3:0] TYPE_TAP_OUT = 4'd6;
  localparam logic [3:0] TYPE_BIN_READ = 4'd7;
  localparam logic [3:0] TYPE_BIN_RESPONSE = 4'd8;
  localparam logic [3:0] TYPE_STATUS = 4'd9;

  localparam logic [7:0] BIN_DONE = 8'd0;
  localparam logic [7:0] BIN_DISABLED = 8'd1;
  localparam logic [7:0] BIN_TIMEOUT = 8'd2;
  localparam int BIN_TIMEOUT_CYCLES = 1 << 20;    // mclk cycles without a reply

  // REGISTERS
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_LEVEL = 8'h01;
  localparam logic [7:0] REG_EPOCH = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_EPOCHS = 8'h11;
  localparam logic [7:0] REG_MEAN = 8'h12;
  localparam logic [7:0] REG_LTAP = 8'h20;
  localparam logic [7:0] REG_TXTAP = 8'h28;
  localparam logic [7:0] REG_LSLOT = 8'h30;
  localparam logic [7:0] REG_PSLOT = 8'h38;

  localparam logic [30:0] LEVEL_DEFAULT = 31'd32;
  localparam logic [30:0] EPOCH_DEFAULT = 31'h0030_2084;

  localparam logic [30:0] CTRL_RX = 31'h1;
  localparam logic [30:0] CTRL_TX = 31'h2;
  localparam logic [30:0] CTRL_SEARCH = 31'h4;
  localparam logic [30:0] CTRL_TRACK = 31'h8;

  function automatic logic [31:0] header(logic [3:0] kind, logic [3:0] length, logic [7:0] tag,
                                         logic [7:0] addr);
    return {1'b1, START_CODE, kind, length, tag, addr};
  endfunction

  function automatic logic is_header(logic [31:0] word);
    return word[31] && word[30:24] == START_CODE;
  endfunction

  function automatic int out_length(logic [3:0] kind);
    case (kind)
      TYPE_READ_RESPONSE: return 1;
      TYPE_TAP_OUT: return 1;
      TYPE_BIN_RESPONSE: return 3;
      TYPE_STATUS: return 1;
      default: return -1;
    endcase
  endfunction

  function automatic logic [30:0] tap_word(logic en, int d, int t);
    return {14'd0, en, 10'(d), 6'(t)};
  endfunction

  // Level of a Gray-coded symbol.
  function automatic int level_of(logic [1:0] bits);
    case (bits)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

endpackage
