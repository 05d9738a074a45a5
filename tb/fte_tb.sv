module fte_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import fte_tb_pkg::*;

  localparam int TAPS = fte_pkg::TAPS;

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int busy_takes = 0;
  int bins_compared = 0;
  bit verbose = 0;
  int rx_compared = 0;
  int tx_compared = 0;
  realtime watchdog_ns = 20000.0;
  localparam realtime TIMEOUT_WATCHDOG_NS = 3.4e6;    // 2^20 mclk cycles are 3.36 ms
  bit finished = 0;

  // CLOCKS
  real rclk_period = 0.941;
  real tclk_ppm = 100.0;
  real rclk_phase;
  real tclk_phase;
  real mclk_phase;
  bit clocks_go = 0;
  bit clocks_held = 0;                    // functional clocks stopped low
  bit rclk_held = 0;                      // no receive clock, as before the partner sends
  real mclk_period = 3.2;
  real sclk_period = 5.0;
  bit sclk_on = 0;
  logic rclk = 1'b0;
  logic tclk = 1'b0;
  logic mclk = 1'b0;
  logic sclk = 1'b0;                      // scan shift only, held in func

  function automatic real tclk_period();
    return rclk_period * (1.0 - tclk_ppm * 1.0e-6);
  endfunction

  // DUT
  logic         rrst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         mrst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [399:0] serdes_rx_data = '0;
  logic [399:0] serdes_tx_data;
  logic [99:0]  pcs_rx_data;
  logic         pcs_rx_valid;
  logic [99:0]  pcs_tx_data = '0;
  logic [31:0]  pkt_in_data = '0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_last = 1'b0;
  logic         pkt_in_ready;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_valid;
  logic         pkt_out_last;
  logic         pkt_out_ready = 1'b0;

  fte dut (
    .rclk           (rclk),
    .tclk           (tclk),
    .mclk           (mclk),
    .sclk           (sclk),
    .rrst_n         (rrst_n),
    .trst_n         (trst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .serdes_rx_data (serdes_rx_data),
    .serdes_tx_data (serdes_tx_data),
    .pcs_rx_data    (pcs_rx_data),
    .pcs_rx_valid   (pcs_rx_valid),
    .pcs_tx_data    (pcs_tx_data),
    .pkt_in_data    (pkt_in_data),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_last    (pkt_in_last),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_out_data   (pkt_out_data),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_last   (pkt_out_last),
    .pkt_out_ready  (pkt_out_ready)
  );

  // REPORTING
  task automatic fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endtask

  task automatic note(string message);
    $display("NOTE %0.3f ns %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("SUMMARY %s: %0d errors; %0d receive words, %0d transmit words and %0d bins compared",
             test_name, errors, rx_compared, tx_compared, bins_compared);
    $display("SUMMARY %s: %0d responses, %0d tap requests and %0d status packets seen on pkt_out",
             test_name, responses_seen, tap_requests, status_packets);
    if (busy_takes > 0) begin
      $display("SUMMARY %s: pkt_in took %0d words while a response was awaited", test_name, busy_takes);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCK GENERATORS
  // Each clock starts at a random phase, and tclk reads its period every half
  // cycle, so a run can move the offset between rclk and tclk.
  initial begin
    wait (clocks_go);
    #(rclk_phase);
    forever begin
      #(rclk_period / 2.0);
      rclk = clocks_held || rclk_held ? 1'b0 : ~rclk;
    end
  end

  initial begin
    wait (clocks_go);
    #(tclk_phase);
    forever begin
      #(tclk_period() / 2.0);
      tclk = clocks_held ? 1'b0 : ~tclk;
    end
  end

  initial begin
    wait (clocks_go);
    #(mclk_phase);
    forever begin
      #(mclk_period / 2.0);
      mclk = clocks_held ? 1'b0 : ~mclk;
    end
  end

  initial begin
    forever begin
      wait (sclk_on);
      #(sclk_period / 2.0);
      sclk = sclk_on ? ~sclk : 1'b0;
    end
  end

  // CASE DATA
  logic [31:0]  rx_cfg [32];
  logic [399:0] rx_samples [RX_WORDS_MAX];
  logic [99:0]  rx_expect [RX_WORDS_MAX];
  logic [383:0] rx_state [RX_WORDS_MAX];
  logic [45:0]  rx_bins [BIN_EPOCHS_MAX * BIN_COUNT];
  logic [31:0]  tx_cfg [16];
  logic [99:0]  tx_symbols [TX_WORDS_MAX];
  logic [399:0] tx_out_a [TX_WORDS_MAX];
  logic [399:0] tx_out_b [TX_WORDS_MAX];
  logic [31:0]  pkt_cfg [8];
  logic [48:0]  pkt_in_words [PKT_WORDS_MAX];
  logic [32:0]  pkt_out_words [PKT_WORDS_MAX];

  string rx_case = "";
  int rx_words = 0;
  int rx_base = 0;                        // first word of the current round of a sweep case
  int rx_epoch_words = 128;
  bit rx_has_state = 0;
  int tx_words = 0;
  int tx_base = 0;

  task automatic load_rx(string name);
    string base = {"tests/cases/bench/", name};
    rx_cfg[0] = '0;
    $readmemh({base, ".cfg"}, rx_cfg);
    if (rx_cfg[0] !== RX_MAGIC || rx_cfg[RC_TAPS] != TAPS) begin
      fail($sformatf("case %s is missing or was generated for another TAPS; run tests/gen_cases.py", name));
      finish_run();
    end
    $readmemh({base, ".rx"}, rx_samples);
    $readmemh({base, ".dec"}, rx_expect);
    $readmemh({base, ".bins"}, rx_bins);
    rx_has_state = rx_cfg[RC_STATE][0];
    if (rx_has_state) begin
      $readmemh({base, ".state"}, rx_state);
    end
    rx_case = name;
    rx_words = rx_cfg[RC_WORDS];
    rx_base = 0;
    rx_epoch_words = rx_cfg[RC_EPOCH_WORDS];
  endtask

  task automatic load_tx(string name);
    string base = {"tests/cases/bench/", name};
    tx_cfg[0] = '0;
    $readmemh({base, ".cfg"}, tx_cfg);
    if (tx_cfg[0] !== TX_MAGIC || tx_cfg[TC_TAPS] != TAPS) begin
      fail($sformatf("case %s is missing or was generated for another TAPS; run tests/gen_cases.py", name));
      finish_run();
    end
    $readmemh({base, ".tx"}, tx_symbols);
    $readmemh({base, ".outa"}, tx_out_a);
    if (tx_cfg[TC_HAS_B][0]) begin
      $readmemh({base, ".outb"}, tx_out_b);
    end
    tx_words = tx_cfg[TC_WORDS];
    tx_base = 0;
  endtask

  // RECEIVE STREAM
  // The stream's first words are a constant prefix. Word 0 of an enable is
  // found from the first valid output, RX_LATENCY + REFILL edges after it, and the
  // varying part of the stream starts only after that.
  localparam int RX_OFF = 0;              // pcs_rx_valid must stay low
  localparam int RX_FREE = 1;             // valid words are counted, not compared
  localparam int RX_CHECK = 2;            // valid words are compared with the case

  int rx_mode = RX_OFF;
  bit rx_checking = 0;
  bit rx_junk = 0;
  logic [399:0] rx_junk_word = '0;
  bit rx_noise = 0;                       // random samples while the lane is down
  bit rx_aligned = 0;
  longint rclk_count = 0;
  longint rx_t0 = 0;
  int rx_word = -1;
  int rx_last_word = 0;                   // last word of the latest enable
  int rx_starts = 0;
  int rx_drops = 0;
  int rx_start_errors = 0;
  int rrst_edges = 0;
  bit rx_overrun = 0;
  bit rx_measure = 0;
  longint rx_measure_cycles = 0;
  longint rx_measure_words = 0;

  always @(posedge rclk) begin
    rclk_count <= rclk_count + 1;
  end

  function automatic logic [399:0] random_samples();
    logic [399:0] word;
    for (int k = 0; k < 25; k++) begin
      word[16*k +: 16] = 16'($urandom);
    end
    return word;
  endfunction

  task automatic rx_compare(int w);
    logic [99:0] expect_word = rx_expect[rx_base + w];
    int first_symbol = -1;
    int differ = 0;
    rx_compared++;
    if (pcs_rx_data === expect_word) begin
      return;
    end
    for (int j = 0; j < SYMBOLS; j++) begin
      if (pcs_rx_data[2*j +: 2] !== expect_word[2*j +: 2]) begin
        differ++;
        if (first_symbol < 0) begin
          first_symbol = j;
        end
      end
    end
    rx_start_errors++;
    if (rx_start_errors <= 4) begin
      fail($sformatf("pcs_rx_data word %0d of case %s (enable %0d): %0d symbols differ, first symbol %0d seen %0d expected %0d",
                     w, rx_case, rx_starts, differ, first_symbol,
                     level_of(pcs_rx_data[2*first_symbol +: 2]), level_of(expect_word[2*first_symbol +: 2])));
    end else begin
      errors++;
    end
  endtask

  initial begin : receive_stream
    longint p;
    int next;
    forever begin
      @(negedge rclk);
      p = rclk_count;
      if (rrst_n === 1'b0) begin
        rrst_edges++;
      end else begin
        rrst_edges = 0;
      end

      if (rx_checking) begin
        if (rrst_edges >= 3 && pcs_rx_valid !== 1'b0) begin
          fail("pcs_rx_valid is not 0 while rrst_n is asserted");
        end
        if (!rx_aligned) begin
          if (pcs_rx_valid === 1'b1) begin
            if (rx_mode == RX_OFF) begin
              fail("pcs_rx_valid rose with the receive path down");
            end
            rx_aligned = 1;
            rx_t0 = p - RX_LATENCY - REFILL;
            rx_starts++;
            rx_start_errors = 0;
          end else if (pcs_rx_valid !== 1'b0) begin
            fail("pcs_rx_valid is unknown");
          end
        end
        if (rx_aligned) begin
          if (pcs_rx_valid !== 1'b1) begin
            if (pcs_rx_valid !== 1'b0) begin
              fail("pcs_rx_valid is unknown");
            end
            rx_aligned = 0;
            rx_drops++;
          end else if (rx_mode == RX_CHECK) begin
            if (p - RX_LATENCY - rx_t0 < rx_words) begin
              rx_compare(int'(p - RX_LATENCY - rx_t0));
            end else if (!rx_overrun) begin
              rx_overrun = 1;
              fail($sformatf("receive case %s ran out of words", rx_case));
            end
          end
        end
        if (rx_measure) begin
          rx_measure_cycles++;
          if (pcs_rx_valid === 1'b1) begin
            rx_measure_words++;
          end
        end
      end
      rx_word = rx_aligned ? int'(p - rx_t0) : -1;
      if (rx_aligned) begin
        rx_last_word = rx_word;
      end

      next = int'(p + 1 - rx_t0);
      if (rx_aligned && rx_mode == RX_CHECK) begin
        serdes_rx_data <= rx_samples[rx_base + (next < rx_words ? next : rx_words - 1)];
      end else if (rx_noise) begin
        serdes_rx_data <= random_samples();
      end else if (rx_junk) begin
        serdes_rx_data <= rx_junk_word;
      end else begin
        serdes_rx_data <= rx_samples[rx_base];
      end
    end
  end

  // TRANSMIT STREAM
  // serdes_tx_data is zero while the path is down, so the first non-zero word
  // is word 0 of an enable, TX_LATENCY edges after it was captured.
  localparam int TX_OFF = 0;
  localparam int TX_SET_A = 1;
  localparam int TX_SET_B = 2;
  localparam int TX_A_TO_B = 3;
  localparam int TX_B_TO_A = 4;
  localparam int TX_FREE = 5;

  int tx_mode = TX_OFF;
  bit tx_checking = 0;
  bit tx_aligned = 0;
  longint tclk_count = 0;
  longint tx_t0 = 0;
  int tx_word = -1;
  int tx_starts = 0;
  int tx_drops = 0;
  int tx_switches = 0;
  int tx_start_errors = 0;
  int trst_edges = 0;
  bit tx_overrun = 0;
  bit tx_measure = 0;
  longint tx_measure_cycles = 0;
  longint tx_measure_words = 0;

  always @(posedge tclk) begin
    tclk_count <= tclk_count + 1;
  end

  function automatic string tx_halves(logic [399:0] seen, logic [399:0] expect_word);
    bit low = seen[199:0] === expect_word[199:0];
    bit high = seen[399:200] === expect_word[399:200];
    string text = $sformatf("symbols 0-24 %s, symbols 25-49 %s", low ? "match" : "differ",
                            high ? "match" : "differ");
    if (seen[199:0] === '0 || seen[399:200] === '0) begin
      text = {text, ", one half is all zero"};
    end
    return text;
  endfunction

  // The output word with every tap off, for diagnosis.
  function automatic logic [399:0] untapped(int v);
    logic [399:0] word;
    for (int j = 0; j < SYMBOLS; j++) begin
      word[8*j +: 8] = 8'(32 * level_of(tx_symbols[tx_base + v][2*j +: 2]));
    end
    return word;
  endfunction

  task automatic tx_compare(int v);
    logic [399:0] a = tx_out_a[tx_base + v];
    logic [399:0] b = tx_out_b[tx_base + v];
    logic [399:0] seen = serdes_tx_data;
    bit ok = 0;
    tx_compared++;
    case (tx_mode)
      TX_SET_A: ok = seen === a;
      TX_SET_B: ok = seen === b;
      TX_A_TO_B, TX_B_TO_A: begin
        if (seen === (tx_mode == TX_A_TO_B ? a : b)) begin
          ok = 1;
        end else if (seen === (tx_mode == TX_A_TO_B ? b : a)) begin
          ok = 1;
          tx_switches++;
          tx_mode = tx_mode == TX_A_TO_B ? TX_SET_B : TX_SET_A;
        end
      end
      default: ok = 1;
    endcase
    if (!ok) begin
      tx_start_errors++;
      if (tx_start_errors <= 4) begin
        fail($sformatf("serdes_tx_data word %0d (enable %0d, %s): %s%s",
                       v, tx_starts, tx_mode == TX_SET_B ? "set B" : "set A",
                       tx_halves(seen, tx_mode == TX_SET_B ? b : a),
                       seen === untapped(v) ? ", and it is the word with every tap off" : ""));
      end else begin
        errors++;
      end
    end
  endtask

  initial begin : transmit_stream
    longint p;
    int next;
    forever begin
      @(negedge tclk);
      p = tclk_count;
      if (trst_n === 1'b0) begin
        trst_edges++;
      end else begin
        trst_edges = 0;
      end

      if (tx_checking) begin
        if (trst_edges >= 3 && serdes_tx_data !== '0) begin
          fail("serdes_tx_data is not 0 while trst_n is asserted");
        end
        if ($isunknown(serdes_tx_data)) begin
          fail("serdes_tx_data is unknown");
        end
        if (!tx_aligned && serdes_tx_data !== '0) begin
          if (tx_mode == TX_OFF) begin
            fail("serdes_tx_data is not zero with the transmit path down");
          end
          tx_aligned = 1;
          tx_t0 = p - TX_LATENCY;
          tx_starts++;
          tx_start_errors = 0;
        end
        if (tx_aligned) begin
          if (serdes_tx_data === '0) begin
            tx_aligned = 0;
            tx_drops++;
          end else if (tx_mode != TX_OFF && tx_mode != TX_FREE) begin
            if (p - TX_LATENCY - tx_t0 < tx_words) begin
              tx_compare(int'(p - TX_LATENCY - tx_t0));
            end else if (!tx_overrun) begin
              tx_overrun = 1;
              fail("transmit case ran out of words");
            end
          end
        end
        if (tx_measure) begin
          tx_measure_cycles++;
          if (serdes_tx_data !== '0) begin
            tx_measure_words++;
          end
        end
      end
      tx_word = tx_aligned ? int'(p - tx_t0) : -1;

      next = int'(p + 1 - tx_t0);
      if (tx_aligned) begin
        pcs_tx_data <= tx_symbols[tx_base + (next < tx_words ? next : tx_words - 1)];
      end else begin
        pcs_tx_data <= tx_symbols[tx_base];
      end
    end
  end

  // PACKET PORT
  // One process handles both streams at the falling edge of mclk: it settles
  // the transfers of the last rising edge, then drives the next words.
  localparam int REQ_READ = 1;
  localparam int REQ_BIN = 2;
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_VALUE = 1;
  localparam int EXPECT_STATE = 2;        // a field of the receive case's per-word state
  localparam int STATE_LAG = 64;          // words by which the status image may trail

  typedef struct {
    bit          busy;
    bit          done;
    int          kind;
    logic [7:0]  addr;
    int          bin;
    int          expect_kind;
    logic [30:0] expect_value;
    int          field;
    int          word;
    int          starts;
    logic [7:0]  code;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] data2;
  } request_t;

  request_t requests [256];
  logic [32:0] in_queue [$];
  int in_tags [$];
  longint in_pushed = 0;
  longint in_taken = 0;
  int in_gap_pct = 0;
  int out_stall_pct = 30;
  int tag_counter = 0;
  int busy_tag = -1;                      // request whose response is still awaited
  bit in_pending = 0;
  bit out_pending = 0;
  logic [32:0] out_offer;
  realtime check_time = 0;
  realtime mclk_rise = 0;
  realtime mrst_fall = -1.0;
  logic [31:0] out_packet [$];
  bit out_hunt = 1;
  int expected_drops = 0;
  int status_packets = 0;
  logic [31:0] last_status = '0;
  logic [16:0] tap_sent [SLOTS_MAX];
  int tap_word_index [SLOTS_MAX];
  int tap_requests = 0;
  int tap_starts = 0;
  int responses_seen = 0;
  int bin_responses = 0;
  longint mclk_count = 0;
  longint taken_cycle [256];              // mclk edge that took a request's last word
  longint answer_cycle [256];             // mclk edge that took its response header
  bit packet_mode = 0;                    // responses come from the packet case's list
  int packet_expect_index = 0;

  always @(posedge mclk) begin
    mclk_rise = $realtime;
    mclk_count++;
  end

  function automatic int epoch_of(int w);
    return w < REFILL ? -1 : (w - REFILL) / rx_epoch_words;
  endfunction

  function automatic logic [31:0] state_field(int w, int field);
    return rx_state[w][32*field +: 32];
  endfunction

  // A disabled slot's other fields are not specified, so only its enable is compared.
  function automatic bit slot_match(int field, logic [31:0] seen, logic [31:0] expect_word);
    if (field >= ST_LSLOT && field < ST_LSLOT + SLOTS_MAX && !expect_word[30]) begin
      return !seen[30];
    end
    if (field >= ST_PSLOT && field < ST_PSLOT + SLOTS_MAX && !expect_word[16]) begin
      return !seen[16];
    end
    return seen == expect_word;
  endfunction

  function automatic bit state_seen(int field, logic [31:0] value, int first, int last);
    if (first < 0) begin
      first = 0;
    end
    if (last > rx_words - 1) begin
      last = rx_words - 1;
    end
    for (int w = first; w <= last; w++) begin
      if (slot_match(field, value, state_field(w, field))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [30:0] sext31(logic [22:0] value);
    return {{8{value[22]}}, value};
  endfunction

  task automatic check_read_response(int tag, logic [7:0] addr, logic [31:0] data);
    request_t r = requests[tag];
    if (!r.busy || r.kind != REQ_READ) begin
      fail($sformatf("read response with tag %0d that no read is waiting for", tag));
      return;
    end
    if (addr != r.addr) begin
      fail($sformatf("read response tag %0d names address 0x%02h, read was of 0x%02h", tag, addr, r.addr));
    end
    if (data[31]) begin
      fail("read response payload has bit 31 set");
    end
    case (r.expect_kind)
      EXPECT_VALUE: begin
        if (data[30:0] !== r.expect_value) begin
          fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", r.addr, data, r.expect_value));
        end
      end
      EXPECT_STATE: begin
        if (rx_starts != r.starts || !rx_aligned) begin
          // the lane restarted under the read, so no word range applies
        end else if (!state_seen(r.field, data, r.word - STATE_LAG, rx_word)) begin
          fail($sformatf("read of 0x%02h gave 0x%08h, not held by case %s between words %0d and %0d (0x%08h at the request)",
                         r.addr, data, rx_case, r.word - STATE_LAG, rx_word,
                         state_field(r.word < rx_words ? r.word : rx_words - 1, r.field)));
        end
      end
      default: ;
    endcase
    requests[tag].data0 = data;
    requests[tag].done = 1;
    requests[tag].busy = 0;
  endtask

  task automatic check_bin_response(int tag, logic [7:0] code, logic [31:0] dec, logic [31:0] err,
                                    logic [31:0] epoch_word);
    request_t r = requests[tag];
    int epoch_seen;
    int low;
    int high;
    logic [45:0] bin;
    if (!r.busy || r.kind != REQ_BIN) begin
      fail($sformatf("bin response with tag %0d that no bin read is waiting for", tag));
      return;
    end
    requests[tag].code = code;
    requests[tag].data0 = dec;
    requests[tag].data1 = err;
    requests[tag].data2 = epoch_word;
    requests[tag].done = 1;
    requests[tag].busy = 0;
    if (r.expect_kind == EXPECT_VALUE) begin
      if (code != r.expect_value[7:0] || dec != '0 || err != '0 || epoch_word != '0) begin
        fail($sformatf("bin read %0d answered with code %0d and payload %08h %08h %08h, expected code %0d and zeros",
                       r.bin, code, dec, err, epoch_word, r.expect_value[7:0]));
      end
      return;
    end
    if (r.expect_kind != EXPECT_STATE) begin
      return;
    end
    if (code != BIN_DONE) begin
      fail($sformatf("bin read %0d answered with code %0d with the lane up", r.bin, code));
      return;
    end
    if (epoch_word[31:16] != '0 || dec[31] || err[31]) begin
      fail($sformatf("bin response has bits set outside its fields: %08h %08h %08h", dec, err, epoch_word));
    end
    if (rx_starts != r.starts || !rx_aligned) begin
      return;
    end
    epoch_seen = epoch_word[15:0];
    low = epoch_of(r.word) - 1;
    high = epoch_of(rx_word) - 1;
    if (low < 0) begin
      low = 0;
    end
    if (epoch_seen < low || epoch_seen > high) begin
      fail($sformatf("bin read %0d answered from epoch %0d, expected an epoch from %0d to %0d",
                     r.bin, epoch_seen, low, high));
      return;
    end
    if (epoch_seen >= int'(rx_cfg[RC_EPOCHS])) begin
      fail($sformatf("bin read %0d answered from epoch %0d, which case %s does not reach", r.bin, epoch_seen, rx_case));
      return;
    end
    bin = rx_bins[epoch_seen * BIN_COUNT + r.bin];
    bins_compared++;
    if (dec[30:0] !== sext31(bin[22:0]) || err[30:0] !== sext31(bin[45:23])) begin
      fail($sformatf("bin %0d (d = %0d) of epoch %0d: acc_dec %0d acc_err %0d, expected %0d and %0d",
                     r.bin, 100 + r.bin, epoch_seen, $signed(dec[30:0]), $signed(err[30:0]),
                     $signed(sext31(bin[22:0])), $signed(sext31(bin[45:23]))));
    end
  endtask

  task automatic check_tap_request(logic [7:0] tag, logic [7:0] slot, logic [31:0] word);
    int found = -1;
    tap_requests++;
    if (tag != 0) begin
      fail($sformatf("tap request to the partner with tag %0d", tag));
    end
    if (slot >= TAPS || word[31:17] != '0) begin
      fail($sformatf("tap request to the partner for slot %0d with payload %08h", slot, word));
      return;
    end
    if (word[16:0] == tap_sent[slot]) begin
      fail($sformatf("tap request for partner slot %0d repeats the word last sent (%05h)", slot, word[16:0]));
    end
    tap_sent[slot] = word[16:0];
    if (!word[16]) begin
      return;
    end
    if (tap_starts != rx_starts) begin
      tap_starts = rx_starts;
      for (int k = 0; k < SLOTS_MAX; k++) begin
        tap_word_index[k] = 0;
      end
    end
    if (rx_has_state) begin
      // requests trail the lane, and may still come after it went down
      for (int w = tap_word_index[slot]; w <= rx_last_word && w < rx_words; w++) begin
        if (state_field(w, ST_PSLOT + slot) == {15'd0, word[16:0]}) begin
          found = w;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("tap request for partner slot %0d with word %05h, which case %s has not held since word %0d",
                     slot, word[16:0], rx_case, tap_word_index[slot]));
    end else begin
      tap_word_index[slot] = found;
    end
  endtask

  task automatic check_status(logic [7:0] tag, logic [7:0] addr, logic [31:0] word);
    status_packets++;
    if (tag != 0 || word[31:19] != '0) begin
      fail($sformatf("status packet with tag %0d and payload %08h", tag, word));
    end
    if (int'(word[15:0]) > expected_drops) begin
      fail($sformatf("status packet counts %0d dropped packets, at most %0d were dropped", word[15:0], expected_drops));
    end
    if (word[15:0] < last_status[15:0]) begin
      fail($sformatf("status packet drop count fell from %0d to %0d", last_status[15:0], word[15:0]));
    end
    last_status = word;
  endtask

  task automatic compare_packet_case();
    logic [32:0] expect_word;
    for (int k = 0; k < out_packet.size(); k++) begin
      if (packet_expect_index >= int'(pkt_cfg[PC_OUT])) begin
        fail($sformatf("pkt_out response word %08h beyond the expected responses", out_packet[k]));
        return;
      end
      expect_word = pkt_out_words[packet_expect_index];
      if (out_packet[k] !== expect_word[31:0]) begin
        fail($sformatf("pkt_out response word %0d is %08h, expected %08h", packet_expect_index, out_packet[k],
                       expect_word[31:0]));
      end
      packet_expect_index++;
    end
  endtask

  task automatic finish_packet();
    logic [31:0] head = out_packet[0];
    logic [3:0] kind = head[23:20];
    responses_seen++;
    if (kind == TYPE_BIN_RESPONSE) begin
      bin_responses++;
    end
    if (packet_mode && (kind == TYPE_READ_RESPONSE || kind == TYPE_BIN_RESPONSE)) begin
      compare_packet_case();
      out_packet.delete();
      return;
    end
    case (kind)
      TYPE_READ_RESPONSE: check_read_response(head[15:8], head[7:0], out_packet[1]);
      TYPE_BIN_RESPONSE: check_bin_response(head[15:8], head[7:0], out_packet[1], out_packet[2], out_packet[3]);
      TYPE_TAP_OUT: check_tap_request(head[15:8], head[7:0], out_packet[1]);
      TYPE_STATUS: check_status(head[15:8], head[7:0], out_packet[1]);
      default: ;
    endcase
    out_packet.delete();
  endtask

  task automatic take_out_word(logic [32:0] word);
    int length;
    if (verbose) begin
      $display("TRACE %0.3f ns pkt_out %09h", mclk_rise, word);
    end
    if (out_packet.size() == 0) begin
      if (!is_header(word[31:0])) begin
        if (!out_hunt) begin
          fail($sformatf("pkt_out word %09h where a header belongs", word));
        end
        return;
      end
      out_hunt = 0;
      length = out_length(word[23:20]);
      if (length < 0 || int'(word[19:16]) != length) begin
        fail($sformatf("pkt_out header %08h has type %0d and length %0d", word[31:0], word[23:20], word[19:16]));
        out_hunt = 1;
        return;
      end
      if (word[23:20] == TYPE_READ_RESPONSE || word[23:20] == TYPE_BIN_RESPONSE) begin
        busy_tag = -1;
        answer_cycle[word[15:8]] = mclk_count;
      end
      out_packet.push_back(word[31:0]);
      if (word[32]) begin
        fail("pkt_out_last on a header that has a payload");
        out_packet.delete();
      end
      return;
    end
    length = out_packet[0][19:16];
    if (word[31]) begin
      fail($sformatf("pkt_out payload word %08h has bit 31 set", word[31:0]));
    end
    out_packet.push_back(word[31:0]);
    if (out_packet.size() == length + 1) begin
      if (!word[32]) begin
        fail("pkt_out_last missing on the final word of a packet");
      end
      finish_packet();
    end else if (word[32]) begin
      fail("pkt_out_last before the final word of a packet");
      out_packet.delete();
    end
  endtask

  function automatic bit cut_by_reset();
    return mrst_fall > check_time && mrst_fall <= mclk_rise;
  endfunction

  initial begin : packet_port
    forever begin
      @(negedge mclk);

      // TRANSFERS OF THE LAST EDGE
      if (out_pending && !cut_by_reset() && mrst_n === 1'b1) begin
        take_out_word(out_offer);
      end
      if (in_pending && !cut_by_reset() && in_queue.size() > 0) begin
        if (busy_tag >= 0) begin
          busy_takes++;
          if (busy_takes <= 3) begin
            fail($sformatf("pkt_in took word %09h while the response to tag %0d was still awaited",
                           in_queue[0], busy_tag));
          end else begin
            errors++;
          end
        end
        if (verbose) begin
          $display("TRACE %0.3f ns pkt_in %09h", mclk_rise, in_queue[0]);
        end
        // a request taken just before mrst_n died with it
        if (in_tags[0] >= 0 && !(mrst_fall > mclk_rise)) begin
          busy_tag = in_tags[0];
          taken_cycle[in_tags[0]] = mclk_count;
          requests[in_tags[0]].word = rx_word;
          requests[in_tags[0]].starts = rx_starts;
        end
        void'(in_queue.pop_front());
        void'(in_tags.pop_front());
        in_taken++;
      end

      // NEXT WORDS
      if (in_queue.size() > 0 && $urandom_range(0, 99) >= in_gap_pct) begin
        pkt_in_valid <= 1'b1;
        pkt_in_data <= in_queue[0][31:0];
        pkt_in_last <= in_queue[0][32];
      end else begin
        pkt_in_valid <= 1'b0;
        pkt_in_data <= $urandom;
        pkt_in_last <= 1'b0;
      end
      pkt_out_ready <= $urandom_range(0, 99) >= out_stall_pct;
      #(1.0e-3);
      check_time = $realtime;
      if (mrst_n === 1'b0 && pkt_in_ready !== 1'b0) begin
        fail("pkt_in_ready is not 0 while mrst_n is asserted");
      end
      if (mrst_n === 1'b1 && ($isunknown(pkt_in_ready) || $isunknown(pkt_out_valid))) begin
        fail("pkt_in_ready or pkt_out_valid is unknown");
      end
      if (verbose && (pkt_in_valid || pkt_out_valid)) begin
        $display("TRACE %0.3f ns in valid %b ready %b, out valid %b ready %b data %08h", $realtime,
                 pkt_in_valid, pkt_in_ready, pkt_out_valid, pkt_out_ready, pkt_out_data);
      end
      in_pending = pkt_in_valid && pkt_in_ready === 1'b1;
      out_pending = pkt_out_valid === 1'b1 && pkt_out_ready;
      out_offer = {pkt_out_last, pkt_out_data};
    end
  end

  // REQUESTS
  function automatic int new_tag();
    for (int k = 0; k < 255; k++) begin
      tag_counter = tag_counter % 255 + 1;
      if (!requests[tag_counter].busy) begin
        return tag_counter;
      end
    end
    return 0;
  endfunction

  task automatic push_word(logic [31:0] data, bit last, int tag = -1);
    in_queue.push_back({last, data});
    in_tags.push_back(tag);
    in_pushed++;
  endtask

  // Only while mrst_n holds pkt_in_ready low, so no word can be moving.
  task automatic flush_queue();
    in_pushed -= in_queue.size();
    in_queue.delete();
    in_tags.delete();
  endtask

  task automatic wait_taken(longint count, int timeout_cycles = 4000);
    int cycles = 0;
    while (in_taken < count) begin
      @(negedge mclk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("pkt_in did not take word %0d in %0d mclk cycles (pkt_in_ready %b)",
                       count, timeout_cycles, pkt_in_ready));
        return;
      end
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [30:0] data, bit wait_done = 1);
    push_word(header(TYPE_WRITE, 4'd1, 8'(new_tag()), addr), 1'b0);
    push_word({1'b0, data}, 1'b1);
    if (wait_done) begin
      wait_taken(in_pushed);
    end
  endtask

  task automatic tap_request_in(int slot, logic [30:0] word, bit wait_done = 1);
    push_word(header(TYPE_TAP_IN, 4'd1, 8'(new_tag()), 8'(slot)), 1'b0);
    push_word({1'b0, word}, 1'b1);
    if (wait_done) begin
      wait_taken(in_pushed);
    end
  endtask

  task automatic read_request(logic [7:0] addr, int expect_kind, logic [30:0] expect_value, int field,
                              output int tag);
    tag = new_tag();
    requests[tag] = '{busy: 1, done: 0, kind: REQ_READ, addr: addr, bin: 0, expect_kind: expect_kind,
                      expect_value: expect_value, field: field, word: rx_word, starts: rx_starts,
                      code: 0, data0: 0, data1: 0, data2: 0};
    push_word(header(TYPE_READ, 4'd0, 8'(tag), addr), 1'b1, tag);
  endtask

  task automatic bin_request(int bin, int expect_kind, logic [7:0] code, output int tag);
    tag = new_tag();
    requests[tag] = '{busy: 1, done: 0, kind: REQ_BIN, addr: 0, bin: bin, expect_kind: expect_kind,
                      expect_value: 31'(code), field: 0, word: rx_word, starts: rx_starts,
                      code: 0, data0: 0, data1: 0, data2: 0};
    push_word(header(TYPE_BIN_READ, 4'd1, 8'(tag), 8'd0), 1'b0);
    push_word(32'(bin), 1'b1, tag);
  endtask

  task automatic wait_request(int tag, int timeout_cycles = 4000);
    int cycles = 0;
    while (!requests[tag].done) begin
      @(negedge mclk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("no response to tag %0d (%s 0x%02h) in %0d mclk cycles", tag,
                       requests[tag].kind == REQ_BIN ? "bin read" : "read", requests[tag].addr, timeout_cycles));
        requests[tag].busy = 0;
        busy_tag = -1;
        return;
      end
    end
  endtask

  task automatic reg_check(logic [7:0] addr, logic [30:0] value);
    int tag;
    read_request(addr, EXPECT_VALUE, value, 0, tag);
    wait_request(tag);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    int tag;
    read_request(addr, EXPECT_NONE, '0, 0, tag);
    wait_request(tag);
    data = requests[tag].data0;
  endtask

  task automatic state_check(logic [7:0] addr, int field);
    int tag;
    read_request(addr, EXPECT_STATE, '0, field, tag);
    wait_request(tag);
  endtask

  // Every request in flight is lost with mrst_n.
  task automatic forget_requests();
    for (int k = 0; k < 256; k++) begin
      requests[k].busy = 0;
    end
    busy_tag = -1;
    out_packet.delete();
    out_hunt = 1;
    last_status = '0;
    for (int k = 0; k < SLOTS_MAX; k++) begin
      tap_sent[k] = '0;
    end
  endtask

  // RESETS
  localparam real RESET_NS = 16.0;

  task automatic assert_mrst();
    mrst_n = 1'b0;
    mrst_fall = $realtime;
    forget_requests();
    #(1.0e-3);
    if (pkt_in_ready !== 1'b0) begin
      fail("pkt_in_ready did not fall with the assertion of mrst_n");
    end
  endtask

  task automatic pulse_reset(bit r, bit t, bit m, real length = RESET_NS);
    if (m) begin
      assert_mrst();
    end
    if (r) begin
      rrst_n = 1'b0;
    end
    if (t) begin
      trst_n = 1'b0;
    end
    #(length - (m ? 1.0e-3 : 0.0));
    rrst_n = 1'b1;
    trst_n = 1'b1;
    mrst_n = 1'b1;
  endtask

  task automatic wait_ready(int timeout_cycles = 200);
    int cycles = 0;
    while (pkt_in_ready !== 1'b1) begin
      @(negedge mclk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail("pkt_in_ready did not rise after mrst_n");
        return;
      end
    end
  endtask

  // The resets are low from time 0. They are held for length once every clock runs.
  task automatic power_up(real length = RESET_NS);
    rrst_n = 1'b0;
    trst_n = 1'b0;
    mrst_n = 1'b0;
    mrst_fall = 0.0;
    fork
      @(posedge rclk);
      @(posedge tclk);
      @(posedge mclk);
    join
    #(length);
    rrst_n = 1'b1;
    trst_n = 1'b1;
    mrst_n = 1'b1;
    rx_checking = 1;
    tx_checking = 1;
    repeat (2) @(negedge mclk);
    wait_ready();
  endtask

  // LANE CONTROL
  task automatic configure_rx();
    reg_write(REG_LEVEL, rx_cfg[RC_LEVEL][30:0]);
    reg_write(REG_EPOCH, rx_cfg[RC_EPOCH][30:0]);
    for (int k = 0; k < TAPS; k++) begin
      reg_write(REG_LTAP + 8'(k), rx_cfg[RC_LTAP + k][30:0]);
    end
  endtask

  task automatic configure_tx(bit set_b = 0, bit by_request = 0);
    for (int k = 0; k < TAPS; k++) begin
      if (by_request) begin
        tap_request_in(k, tx_cfg[(set_b ? TC_SET_B : TC_SET_A) + k][30:0]);
      end else begin
        reg_write(REG_TXTAP + 8'(k), tx_cfg[(set_b ? TC_SET_B : TC_SET_A) + k][30:0]);
      end
    end
  endtask

  function automatic logic [30:0] ctrl_value(bit rx, bit tx);
    return (rx ? rx_cfg[RC_CTRL][30:0] : rx_cfg[RC_CTRL][30:0] & ~CTRL_RX) | (tx ? CTRL_TX : '0);
  endfunction

  task automatic wait_rx_word(int w, int timeout_ns = 8000);
    realtime limit = $realtime + timeout_ns;
    while (!(rx_aligned && rx_word >= w)) begin
      @(negedge rclk);
      if ($realtime > limit) begin
        fail($sformatf("receive word %0d not reached (aligned %0d, word %0d, pcs_rx_valid %b)",
                       w, rx_aligned, rx_word, pcs_rx_valid));
        return;
      end
    end
  endtask

  task automatic wait_tx_word(int v, int timeout_ns = 8000);
    realtime limit = $realtime + timeout_ns;
    while (!(tx_aligned && tx_word >= v)) begin
      @(negedge tclk);
      if ($realtime > limit) begin
        fail($sformatf("transmit word %0d not reached", v));
        return;
      end
    end
  endtask

  task automatic wait_rx_down(int timeout_ns = 400);
    realtime limit = $realtime + timeout_ns;
    while (rx_aligned || pcs_rx_valid !== 1'b0) begin
      @(negedge rclk);
      if ($realtime > limit) begin
        fail("pcs_rx_valid did not fall");
        return;
      end
    end
  endtask

  task automatic wait_tx_down(int timeout_ns = 400);
    realtime limit = $realtime + timeout_ns;
    while (tx_aligned || serdes_tx_data !== '0) begin
      @(negedge tclk);
      if ($realtime > limit) begin
        fail("serdes_tx_data did not return to zero");
        return;
      end
    end
  endtask

  task automatic settle(real ns);
    #(ns);
  endtask

  // With the lane down the receive gates close within eight rclk cycles of
  // the disable, which is no later than the fall of pcs_rx_valid. Random
  // samples keep arriving so that a running pipeline would show.
  task automatic check_rx_hold(int cycles = 24);
    logic [99:0] held;
    int changes = 0;
    rx_noise = 1;
    repeat (8) @(negedge rclk);
    held = pcs_rx_data;
    repeat (cycles) begin
      @(negedge rclk);
      if (pcs_rx_data !== held) begin
        changes++;
      end
    end
    rx_noise = 0;
    if (changes > 0) begin
      fail($sformatf("pcs_rx_data changed in %0d of %0d rclk cycles with the lane down", changes, cycles));
    end
  endtask

  // OBSERVER
  // Reads the case's bins one per pass and the slot registers once an epoch,
  // each against the model's values for the words around the read.
  int bin_index = 0;

  // The reads are queued together: the port answers them one by one.
  task automatic check_slots();
    int tags [2 * SLOTS_MAX + 2];
    int count = 0;
    for (int k = 0; k < TAPS; k++) begin
      read_request(REG_LSLOT + 8'(k), EXPECT_STATE, '0, ST_LSLOT + k, tags[count++]);
      read_request(REG_PSLOT + 8'(k), EXPECT_STATE, '0, ST_PSLOT + k, tags[count++]);
    end
    read_request(REG_EPOCHS, EXPECT_STATE, '0, ST_EPOCHS, tags[count++]);
    read_request(REG_MEAN, EXPECT_STATE, '0, ST_MEAN, tags[count++]);
    for (int k = 0; k < count; k++) begin
      wait_request(tags[k]);
    end
  endtask

  // A slot check takes about 150 words, so it is left out near the end of the case.
  function automatic bit room_for_slots();
    return rx_has_state && rx_aligned && rx_word + 160 < rx_words;
  endfunction

  task automatic observe(int last_word, bit read_bins = 1, int slot_interval = 0);
    int tag;
    int level_tag;
    int next_slots = rx_word + slot_interval / 2;
    while (rx_aligned && rx_word < last_word && errors < 60) begin
      if (read_bins && bin_index < int'(rx_cfg[RC_BIN_COUNT])
          && rx_word + rx_epoch_words + 64 < last_word) begin
        // a read queued behind the bin read must wait for its answer
        bin_request(rx_cfg[RC_BINS + bin_index], EXPECT_STATE, 8'd0, tag);
        read_request(REG_LEVEL, EXPECT_VALUE, rx_cfg[RC_LEVEL][30:0], 0, level_tag);
        wait_request(tag, 2 * rx_epoch_words + 400);
        wait_request(level_tag);
        bin_index++;
      end
      if (slot_interval > 0 && rx_word >= next_slots && room_for_slots()) begin
        check_slots();
        next_slots = rx_word + slot_interval;
      end
      @(negedge mclk);
    end
  endtask

  task automatic start_rx(int mode = RX_CHECK);
    rx_mode = mode;
    bin_index = 0;
  endtask

  // A whole receive case with the lane up, then the lane down again.
  task automatic receive_pass(string name, bit read_bins);
    bring_up(name, "", 1, 0);
    wait_rx_word(REFILL + 1);
    observe(rx_words - RX_TAIL, read_bins, rx_epoch_words);
    if (read_bins && bin_index != int'(rx_cfg[RC_BIN_COUNT])) begin
      fail($sformatf("only %0d of %0d bins of case %s were read", bin_index, rx_cfg[RC_BIN_COUNT], name));
    end
    if (room_for_slots()) check_slots();
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    settle(100.0);
  endtask

  // TESTS
  task automatic bring_up(string receive, string transmit, bit rx_on, bit tx_on, bit by_request = 0);
    if (receive != "") begin
      load_rx(receive);
      configure_rx();
    end
    if (transmit != "") begin
      load_tx(transmit);
      configure_tx(0, by_request);
    end
    if (rx_on) begin
      start_rx();
    end
    if (tx_on) begin
      tx_mode = TX_SET_A;
    end
    reg_write(REG_CTRL, ctrl_value(rx_on, tx_on));
  endtask

  task automatic test_workload();
    realtime search_start;
    realtime search_end;
    realtime idle_start;
    out_stall_pct = 20;
    power_up(20.0);
    load_rx("workload");
    load_tx("workload_tx");
    configure_rx();
    configure_tx();
    start_rx();
    tx_mode = TX_SET_A;
    reg_write(REG_CTRL, ctrl_value(1, 1));
    search_start = $realtime;
    wait_rx_word(REFILL + 1);
    wait_tx_word(REFILL + 1);
    rx_measure = 1;
    tx_measure = 1;
    observe(rx_words - RX_TAIL, 1, 2 * rx_epoch_words);
    wait_rx_word(rx_words - RX_TAIL + 20);
    rx_measure = 0;
    tx_measure = 0;
    search_end = $realtime;
    if (room_for_slots()) check_slots();
    if (last_status[18:16] != 3'b111) begin
      fail($sformatf("last status packet with the lane up shows state bits %03b", last_status[18:16]));
    end

    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    wait_tx_down();
    tx_mode = TX_OFF;
    settle(40.0);
    idle_start = $realtime;
    settle(400.0);
    reg_check(REG_STATUS, '0);
    if (last_status[18:0] != '0) begin
      fail($sformatf("last status packet after the lane went down is %05h", last_status[18:0]));
    end

    $display("FIGURE rx_words_per_cycle %0.4f", real'(rx_measure_words) / real'(rx_measure_cycles));
    $display("FIGURE tx_words_per_cycle %0.4f", real'(tx_measure_words) / real'(tx_measure_cycles));
    $display("FIGURE search_start_ns %0.1f", search_start);
    $display("FIGURE search_end_ns %0.1f", search_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", rclk_count);
    if (rx_measure_words == 0 || rx_measure_words != rx_measure_cycles) begin
      fail($sformatf("%0d receive words in %0d cycles", rx_measure_words, rx_measure_cycles));
    end
    if (tx_measure_words == 0 || tx_measure_words != tx_measure_cycles) begin
      fail($sformatf("%0d transmit words in %0d cycles", tx_measure_words, tx_measure_cycles));
    end
  endtask

  // R1: bins at long delays, and a partner tap at 611 on symbol 0
  task automatic test_r1();
    power_up();
    load_rx("r1");
    load_tx("r1_tx");
    configure_rx();
    configure_tx(0, 1);
    start_rx();
    tx_mode = TX_SET_A;
    reg_write(REG_CTRL, ctrl_value(1, 1));
    for (int k = 0; k < TAPS; k++) begin
      reg_check(REG_TXTAP + 8'(k), tx_cfg[TC_SET_A + k][30:0]);
    end
    wait_rx_word(REFILL + 1);
    observe(rx_words - RX_TAIL, 1, 0);
    if (bin_index != int'(rx_cfg[RC_BIN_COUNT])) begin
      fail($sformatf("only %0d of %0d bins were read", bin_index, rx_cfg[RC_BIN_COUNT]));
    end

    // search is off here, and EPOCHS and MEAN must still follow the passes
    if (room_for_slots()) begin
      check_slots();
    end else begin
      fail("no room left in case r1 for the slot and status reads");
    end
    if (tx_compared < 1000) begin
      fail($sformatf("only %0d transmit words were compared", tx_compared));
    end
  endtask

  // R2: a stable tap set, a third echo placed at epoch 4, the coefficient scale,
  // close calls in the placement, a threshold above 2^31, and a partner
  // estimate equal to the threshold
  task automatic test_r2();
    power_up();
    bring_up("r2", "", 1, 0);
    wait_rx_word(REFILL + 1);
    observe(rx_words - RX_TAIL, 0, rx_epoch_words);
    if (room_for_slots()) check_slots();
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    settle(100.0);

    bring_up("scale", "", 1, 0);
    wait_rx_word(REFILL + 1);
    observe(rx_words - RX_TAIL, 0, rx_epoch_words);
    if (room_for_slots()) check_slots();
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    settle(100.0);

    // a candidate just above the threshold, two candidates two counts apart,
    // and a threshold above 2^31
    receive_pass("edge", 0);
    receive_pass("close", 0);
    receive_pass("threshold", 1);
    receive_pass("tie", 0);
  endtask

  // R3: bins by packet over several epochs of eight sweeps, then a local slot
  // kept by a bin above 2^13 in epochs of 128 sweeps
  task automatic test_r3();
    int tag;
    power_up();
    load_rx("r3");
    bin_request(123, EXPECT_VALUE, BIN_DISABLED, tag);
    wait_request(tag);
    bring_up("r3", "", 1, 0);
    wait_rx_word(REFILL + 1);
    observe(rx_words - RX_TAIL, 1, 2 * rx_epoch_words);
    if (bin_index != int'(rx_cfg[RC_BIN_COUNT])) begin
      fail($sformatf("only %0d of %0d bins were read", bin_index, rx_cfg[RC_BIN_COUNT]));
    end
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    settle(100.0);
    receive_pass("long", 0);
  endtask

  // Each round is one enable of both paths with a new delay in every slot.
  logic [32*2*SLOTS_MAX-1:0] sweep_taps [ROUNDS_MAX];

  task automatic sweep_delays();
    int rounds;
    int rx_before = rx_compared;
    int tx_before = tx_compared;
    load_rx("sweep");
    load_tx("sweep_tx");
    $readmemh("tests/cases/bench/sweep.taps", sweep_taps);
    rounds = rx_cfg[RC_ROUNDS];
    if (rounds != int'(tx_cfg[TC_ROUNDS]) || rounds > ROUNDS_MAX) begin
      fail($sformatf("sweep case has %0d receive and %0d transmit rounds", rounds, tx_cfg[TC_ROUNDS]));
      return;
    end
    reg_write(REG_LEVEL, rx_cfg[RC_LEVEL][30:0]);
    reg_write(REG_EPOCH, rx_cfg[RC_EPOCH][30:0]);
    for (int k = 0; k < rounds; k++) begin
      for (int slot = 0; slot < TAPS; slot++) begin
        reg_write(REG_LTAP + 8'(slot), sweep_taps[k][32*slot +: 31]);
        reg_write(REG_TXTAP + 8'(slot), sweep_taps[k][32*(SLOTS_MAX+slot) +: 31]);
      end
      rx_base = k * rx_words;
      tx_base = k * tx_words;
      start_rx();
      tx_mode = TX_SET_A;
      reg_write(REG_CTRL, CTRL_RX | CTRL_TX);
      wait_rx_word(rx_words - 8);
      wait_tx_word(tx_words - 8);
      rx_mode = RX_FREE;
      tx_mode = TX_FREE;
      reg_write(REG_CTRL, '0);
      wait_rx_down();
      wait_tx_down();
      rx_mode = RX_OFF;
      tx_mode = TX_OFF;
      check_rx_hold();
    end
    if (rx_compared - rx_before < rounds * (rx_words - 8 - RX_LATENCY - REFILL)
        || tx_compared - tx_before < rounds * (tx_words - 8 - TX_LATENCY)) begin
      fail($sformatf("sweep compared only %0d receive and %0d transmit words", rx_compared - rx_before,
                     tx_compared - tx_before));
    end
  endtask

  // R4: a tap at 611 after a history filled with a wrong level, every residue
  // of d mod 50 in every slot, a slicer level above 128, and disabled slots
  // that keep a delay and a coefficient
  task automatic test_r4();
    int disabled = 0;
    int rx_before;
    load_rx("r4");
    power_up();
    configure_rx();
    for (int round = 0; round < 2; round++) begin
      rx_junk = 1;
      rx_junk_word = round == 0 ? {SYMBOLS{8'hA0}} : {SYMBOLS{8'h60}};
      rx_mode = RX_FREE;
      reg_write(REG_CTRL, CTRL_RX);
      wait_rx_word(40);
      reg_write(REG_CTRL, '0);
      wait_rx_down();
      start_rx();
      reg_write(REG_CTRL, CTRL_RX);
      rx_junk = 0;
      wait_rx_word(REFILL + 4);
      if (rx_compared == 0) begin
        fail("no receive word was compared");
      end
      wait_rx_word(rx_words - 60);
      reg_write(REG_CTRL, '0);
      rx_mode = RX_OFF;
      wait_rx_down();
    end
    sweep_delays();

    load_rx("high");
    configure_rx();
    start_rx();
    reg_write(REG_CTRL, CTRL_RX);
    wait_rx_word(rx_words - 40);
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();

    // only enabled taps cancel, so the same words come out again
    for (int k = 0; k < TAPS; k++) begin
      if (!rx_cfg[RC_LTAP + k][30]) begin
        reg_write(REG_LTAP + 8'(k), 31'h0096_0500);    // d = 150, c = 80, enable 0
        disabled++;
      end
    end
    if (disabled == 0) begin
      fail("case high has no disabled slot");
    end
    rx_before = rx_compared;
    start_rx();
    reg_write(REG_CTRL, CTRL_RX);
    wait_rx_word(rx_words - 40);

    // a disabled manual entry leaves its slot empty
    for (int k = 0; k < TAPS; k++) begin
      if (!rx_cfg[RC_LTAP + k][30]) begin
        reg_check(REG_LSLOT + 8'(k), '0);
      end
    end
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    if (rx_compared - rx_before < rx_words / 2) begin
      fail($sformatf("only %0d words compared with disabled slots holding a coefficient", rx_compared - rx_before));
    end
  endtask

  // Data outputs that a valid qualifies may stay unknown while the valid is low.
  // scan_out is not checked: in the stitched netlist it is the last register
  // of its chain, which has no reset (interface, Ports).
  task automatic check_outputs_known(string when);
    string unknown = "";
    string qualified = "";
    if ($isunknown(pcs_rx_valid)) unknown = {unknown, " pcs_rx_valid"};
    if ($isunknown(serdes_tx_data)) unknown = {unknown, " serdes_tx_data"};
    if ($isunknown(pkt_in_ready)) unknown = {unknown, " pkt_in_ready"};
    if ($isunknown(pkt_out_valid)) unknown = {unknown, " pkt_out_valid"};
    if ($isunknown(pcs_rx_data)) qualified = {qualified, " pcs_rx_data"};
    if ($isunknown(pkt_out_last)) qualified = {qualified, " pkt_out_last"};
    if ($isunknown(pkt_out_data)) qualified = {qualified, " pkt_out_data"};
    if (unknown != "") begin
      fail($sformatf("unknown %s:%s", when, unknown));
    end
    if (qualified != "") begin
      note($sformatf("unknown %s, with their valid low:%s", when, qualified));
    end
  endtask

  task automatic check_reset_state(string when);
    check_outputs_known(when);
    if (pcs_rx_valid !== 1'b0) begin
      fail($sformatf("pcs_rx_valid is not 0 %s", when));
    end
    if (serdes_tx_data !== '0) begin
      fail($sformatf("serdes_tx_data is not 0 %s", when));
    end
  endtask

  // TEST MODE
  // The packet process waits on mclk, which is held, so a write under sclk
  // drives the input stream here.
  task automatic sclk_write(logic [7:0] addr, logic [30:0] data);
    logic [31:0] words [2];
    words[0] = header(TYPE_WRITE, 4'd1, 8'h7E, addr);
    words[1] = {1'b0, data};
    for (int k = 0; k < 2; k++) begin
      @(negedge sclk);
      pkt_in_valid <= 1'b1;
      pkt_in_data <= words[k];
      pkt_in_last <= k == 1;
      do @(posedge sclk); while (pkt_in_ready !== 1'b1);
    end
    @(negedge sclk);
    pkt_in_valid <= 1'b0;
    pkt_in_last <= 1'b0;
  endtask

  // Edges of sclk from now until each path shows its first word, and the
  // difference between the two.
  task automatic sclk_rise_offset(string when, output int offset);
    int rx_edges = -1;
    int tx_edges = -1;
    for (int edges = 1; edges <= 400 && (rx_edges < 0 || tx_edges < 0); edges++) begin
      @(negedge sclk);
      if (rx_edges < 0 && pcs_rx_valid === 1'b1) rx_edges = edges;
      if (tx_edges < 0 && serdes_tx_data !== '0) tx_edges = edges;
    end
    if (rx_edges < 0 || tx_edges < 0) begin
      fail($sformatf("test mode, %s: receive up after %0d and transmit after %0d sclk edges", when, rx_edges, tx_edges));
    end
    offset = rx_edges - tx_edges;
  endtask

  // In test mode every root takes sclk and the reset synchronizers are
  // bypassed. A release of rrst_n and trst_n together then sends the
  // configuration and transmit images on the same edge, just as a CTRL write
  // does, so both bring the paths up with the same offset between them.
  task automatic check_test_mode_resets();
    int offset [2];
    rx_checking = 0;
    tx_checking = 0;
    rrst_n = 1'b0;
    trst_n = 1'b0;
    reg_write(REG_CTRL, CTRL_RX | CTRL_TX);
    #(RESET_NS);

    // stop the functional clocks low, then switch the roots
    @(negedge mclk);
    clocks_held = 1;
    #(mclk_period);
    pkt_out_ready <= 1'b0;
    test_mode = 1'b1;
    sclk_on = 1;
    repeat (4) @(posedge sclk);
    @(negedge sclk);
    #(sclk_period / 4.0);
    rrst_n = 1'b1;
    trst_n = 1'b1;
    sclk_rise_offset("after rrst_n and trst_n", offset[0]);

    sclk_write(REG_CTRL, '0);
    repeat (40) @(negedge sclk);
    if (pcs_rx_valid !== 1'b0 || serdes_tx_data !== '0) begin
      fail("test mode: the paths did not go down after a CTRL write");
    end
    sclk_write(REG_CTRL, CTRL_RX | CTRL_TX);
    sclk_rise_offset("after a CTRL write", offset[1]);
    if (offset[0] != offset[1]) begin
      fail($sformatf("test mode: receive comes up %0d sclk edges after transmit from the reset release, %0d from a CTRL write",
                     offset[0], offset[1]));
    end

    // back to functional mode with the lane down
    sclk_write(REG_CTRL, '0);
    repeat (40) @(negedge sclk);
    sclk_on = 0;
    #(sclk_period);
    test_mode = 1'b0;
    clocks_held = 0;
    repeat (4) @(negedge mclk);
    check_reset_state("after test mode");
  endtask

  // RRST_N BEHIND CLOSED GATES
  // rrst_n clears the receive path, the registers behind the closed gates
  // included (Ubrique-FTE specification, Resets). Each trace runs the lane at
  // its own level, takes it down, puts LEVEL back to its default and pulses
  // rrst_n on a fixed sample word, so that two traces differ only in the level
  // that the gates kept.
  localparam int RRST_TRACE = 40;         // rclk cycles from the assertion

  logic [99:0] rrst_traces [2][RRST_TRACE];

  task automatic trace_rrst(int index, logic [30:0] level);
    int release_cycle = int'($ceil(RESET_NS / rclk_period)) + 1;
    for (int j = 0; j < SYMBOLS; j++) begin
      rx_junk_word[8*j +: 8] = 8'(37 * j);
    end
    rx_junk = 1;
    reg_write(REG_LEVEL, level);
    rx_mode = RX_FREE;
    reg_write(REG_CTRL, CTRL_RX);
    wait_rx_word(REFILL + 2);
    reg_write(REG_CTRL, '0);
    wait_rx_down();
    rx_mode = RX_OFF;
    reg_write(REG_LEVEL, LEVEL_DEFAULT);
    settle(30.0);

    @(negedge rclk);
    rrst_n = 1'b0;
    for (int k = 0; k < RRST_TRACE; k++) begin
      @(negedge rclk);
      rrst_traces[index][k] = pcs_rx_data;
      if (k == release_cycle - 1) begin
        rrst_n = 1'b1;
      end
    end
    rx_junk = 0;
  endtask

  // R5: each reset alone at its minimum length with the lane down, rrst_n over
  // a level kept behind the closed gates, and the resets in test mode
  task automatic test_r5();
    logic [31:0] data;
    power_up(RESET_NS);
    repeat (3) @(negedge mclk);
    check_reset_state("after power-up");

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        // leave state behind the closed gates
        bring_up("manual", "basic_tx", 1, 1);
        wait_rx_word(80);
        wait_tx_word(80);
        reg_write(REG_CTRL, '0);
        rx_mode = RX_OFF;
        wait_rx_down();
        wait_tx_down();
        tx_mode = TX_OFF;
        settle(30.0);
      end
      for (int which = 0; which < 3; which++) begin
        @(posedge rclk);
        #(0.3);
        pulse_reset(which == 0, which == 1, which == 2);
        if (which == 2) begin
          wait_ready();
        end
        repeat (4) @(negedge mclk);
        check_reset_state($sformatf("after %s alone", which == 0 ? "rrst_n" : which == 1 ? "trst_n" : "mrst_n"));
      end
      reg_check(REG_CTRL, '0);
      reg_read(REG_STATUS, data);
      if (data[18:16] != '0) begin
        fail($sformatf("STATUS shows %03b with the lane down", data[18:16]));
      end
    end

    // The gates pass the second rclk edge of the reset, so the traces are
    // compared from the third falling edge on.
    trace_rrst(0, 31'd100);
    trace_rrst(1, 31'd20);
    for (int k = 2; k < RRST_TRACE; k++) begin
      if (rrst_traces[0][k] !== rrst_traces[1][k]) begin
        fail($sformatf("pcs_rx_data %0d rclk cycles after rrst_n fell depends on the level before the reset: %025h after LEVEL 100, %025h after LEVEL 20",
                       k + 1, rrst_traces[0][k], rrst_traces[1][k]));
        break;
      end
    end

    check_test_mode_resets();
  endtask

  // R6: rrst_n alone and trst_n alone in traffic, recovered without a rewrite
  task automatic test_r6();
    int tag;
    int rx_before;
    int tx_before;
    power_up();
    bring_up("manual_track", "basic_tx", 1, 1);
    wait_rx_word(150);
    wait_tx_word(150);

    for (int round = 0; round < 3; round++) begin
      rx_before = rx_starts;
      tx_before = tx_drops;
      rrst_n = 1'b0;
      #(RESET_NS);
      // release just after mclk falls with a read already offered, so the read
      // meets the first mclk edge after the release
      @(posedge mclk);
      #(0.2);
      read_request(REG_CTRL, EXPECT_VALUE, ctrl_value(1, 1), 0, tag);
      @(negedge mclk);
      #(0.05 + 0.3 * round);
      rrst_n = 1'b1;
      wait_request(tag);
      wait_rx_word(120);
      if (rx_starts != rx_before + 1) begin
        fail($sformatf("receive path restarted %0d times after rrst_n", rx_starts - rx_before));
      end
      if (tx_drops != tx_before) begin
        fail("transmit stopped during rrst_n");
      end
      if (room_for_slots()) check_slots();
    end

    for (int round = 0; round < 3; round++) begin
      rx_before = rx_drops;
      tx_before = tx_starts;
      @(posedge tclk);
      #(0.1 + 0.25 * round);
      pulse_reset(0, 1, 0);
      wait_tx_word(100);
      if (tx_starts != tx_before + 1) begin
        fail($sformatf("transmit path restarted %0d times after trst_n", tx_starts - tx_before));
      end
      if (rx_drops != rx_before) begin
        fail("receive stopped during trst_n");
      end
      if (rx_word > rx_words - 150) begin
        rrst_n = 1'b0;
        #(RESET_NS);
        rrst_n = 1'b1;
        wait_rx_word(20);
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      reg_check(REG_TXTAP + 8'(k), tx_cfg[TC_SET_A + k][30:0]);
    end
  endtask

  // R7: mrst_n at every word of every input packet type
  task automatic check_defaults(logic [7:0] marked_addr, logic [30:0] marked_value,
                                logic [7:0] other_addr = 8'hFF, logic [30:0] other_value = '0);
    logic [30:0] expected;
    logic [7:0] addr;
    for (int k = 0; k < 3 + 2 * TAPS; k++) begin
      addr = k == 0 ? REG_CTRL : k == 1 ? REG_LEVEL : k == 2 ? REG_EPOCH
           : k < 3 + TAPS ? REG_LTAP + 8'(k - 3) : REG_TXTAP + 8'(k - 3 - TAPS);
      expected = addr == REG_LEVEL ? LEVEL_DEFAULT : addr == REG_EPOCH ? EPOCH_DEFAULT : '0;
      if (addr == marked_addr) begin
        expected = marked_value;
      end
      if (addr == other_addr) begin
        expected = other_value;
      end
      reg_check(addr, expected);
    end
    reg_check(REG_STATUS, '0);
  endtask

  task automatic test_r7();
    logic [31:0] packet [4][2];
    int lengths [4];
    int tags [4];
    longint first;
    bit whole;
    logic [30:0] marker;

    // The cut write's payload would read as a write of LEVEL if bit 31 were ignored.
    packet[0][0] = header(TYPE_WRITE, 4'd1, 8'h11, REG_LTAP + 8'd1);
    packet[0][1] = {1'b0, START_CODE, TYPE_WRITE, 4'd1, 8'h12, REG_LEVEL};
    packet[1][0] = header(TYPE_READ, 4'd0, 8'h21, REG_EPOCH);
    packet[1][1] = '0;
    packet[2][0] = header(TYPE_TAP_IN, 4'd1, 8'h31, 8'd1);
    packet[2][1] = {15'd0, 1'b1, 10'd300, 6'd9};
    packet[3][0] = header(TYPE_BIN_READ, 4'd1, 8'h41, 8'd0);
    packet[3][1] = 32'd77;
    lengths = '{2, 1, 2, 2};
    tags = '{-1, 8'h21, -1, 8'h41};

    power_up();
    for (int kind = 0; kind < 4; kind++) begin
      for (int cut = 0; cut < lengths[kind]; cut++) begin
        for (int edge_case = 0; edge_case < 3; edge_case++) begin
          first = in_pushed;
          for (int k = 0; k < lengths[kind]; k++) begin
            push_word(packet[kind][k], k == lengths[kind] - 1, k == lengths[kind] - 1 ? tags[kind] : -1);
          end
          if (cut == 0) begin
            @(negedge mclk);
          end else begin
            wait_taken(first + cut);
          end

          // word cut is on offer: reset in mid-cycle, just before the rising
          // edge that would take it, or just after that edge
          case (edge_case)
            0: #(mclk_period / 4.0);
            1: #(mclk_period / 2.0 - 0.01);
            default: #(mclk_period / 2.0 + 0.01);
          endcase
          assert_mrst();
          @(negedge mclk);
          #(0.01);
          whole = in_taken == first;
          if (!whole) begin
            // the rest of a cut packet is dropped and answers nothing
            foreach (in_tags[k]) begin
              in_tags[k] = -1;
            end
          end
          #(RESET_NS - ($realtime - mrst_fall));
          mrst_n = 1'b1;

          // A packet not begun before the reset arrives whole afterwards and
          // takes effect. A cut one is dropped word by word while the parser hunts.
          if (whole && tags[kind] >= 0) begin
            requests[tags[kind]] = '{busy: 1, done: 0, kind: kind == 1 ? REQ_READ : REQ_BIN,
                                     addr: REG_EPOCH, bin: 77, expect_kind: EXPECT_VALUE,
                                     expect_value: kind == 1 ? EPOCH_DEFAULT : 31'(BIN_DISABLED),
                                     field: 0, word: 0, starts: 0, code: 0, data0: 0, data1: 0, data2: 0};
          end
          wait_ready();
          wait_taken(first + lengths[kind]);
          if (whole && tags[kind] >= 0) begin
            wait_request(tags[kind]);
          end

          marker = 31'(8'h40 + 8'(kind * 8 + cut * 3 + edge_case));
          reg_write(REG_LEVEL, marker);
          if (whole && kind == 0) begin
            check_defaults(REG_LEVEL, marker, REG_LTAP + 8'd1, packet[0][1][30:0] & 31'h43FF_0FFF);
          end else if (whole && kind == 2) begin
            check_defaults(REG_LEVEL, marker, REG_TXTAP + 8'd1, packet[2][1][30:0]);
          end else begin
            check_defaults(REG_LEVEL, marker);
          end
        end
      end
    end
  endtask

  // R8: lane toggles at +-100 ppm between rclk and tclk
  task automatic test_r8();
    int toggles;
    int starts_before;
    power_up();
    load_rx("manual");
    load_tx("basic_tx");
    configure_rx();
    configure_tx();
    for (int phase = 0; phase < 2; phase++) begin
      tclk_ppm = phase == 0 ? 100.0 : -100.0;
      for (toggles = 0; toggles < 8; toggles++) begin
        starts_before = tx_starts;
        start_rx();
        tx_mode = TX_SET_A;
        reg_write(REG_CTRL, ctrl_value($urandom_range(0, 3) != 0, 1));
        wait_tx_word(REFILL + 2 + $urandom_range(0, 40));
        if (tx_starts != starts_before + 1) begin
          fail($sformatf("transmit started %0d times on one enable", tx_starts - starts_before));
        end
        if (toggles == 3) begin
          // a new tap set lands on one word boundary, old set before, new after
          tx_mode = TX_A_TO_B;
          configure_tx(1, toggles[0]);
          wait_tx_word(tx_word + 40);
          if (tx_mode != TX_SET_B) begin
            fail("the new transmit tap set never took effect");
          end
          tx_mode = TX_B_TO_A;
          configure_tx(0);
          wait_tx_word(tx_word + 40);
          if (tx_mode != TX_SET_A) begin
            fail("transmit tap set A never came back");
          end
        end
        #($urandom_range(0, 2000) * 1.0e-3);
        reg_write(REG_CTRL, '0);
        wait_tx_down();
        wait_rx_down();
        tx_mode = TX_OFF;
        rx_mode = RX_OFF;
        check_rx_hold();
        #($urandom_range(0, 3000) * 1.0e-3);
      end
    end
  endtask

  // RESETS: alone in traffic, together, and across a transfer between clocks
  task automatic test_resets();
    int tag;
    int count_before;
    logic [31:0] data;
    power_up();

    // random traffic, then all three resets together; the random writes
    // change the taps in force, so the streams are no longer compared
    bring_up("manual", "basic_tx", 1, 1);
    wait_rx_word(60);
    rx_mode = RX_FREE;
    tx_mode = TX_FREE;
    for (int k = 0; k < 6; k++) begin
      reg_write(REG_LTAP + 8'($urandom_range(0, TAPS - 1)), 31'($urandom), 0);
    end
    #($urandom_range(0, 30000) * 1.0e-3);
    assert_mrst();
    @(negedge mclk);
    #(0.01);
    flush_queue();
    rrst_n = 1'b0;
    #($urandom_range(0, 900) * 1.0e-3);
    trst_n = 1'b0;
    #(RESET_NS);
    rrst_n = 1'b1;
    #($urandom_range(0, 900) * 1.0e-3);
    mrst_n = 1'b1;
    trst_n = 1'b1;
    rx_mode = RX_OFF;
    tx_mode = TX_OFF;
    wait_rx_down();
    wait_tx_down();
    wait_ready();
    check_defaults(8'hFF, '0);
    settle(60.0);
    check_reset_state("after all three resets");

    // each reset alone in traffic, with an access in the first cycle after it
    bring_up("manual", "basic_tx", 1, 1);
    wait_rx_word(60);
    wait_tx_word(60);
    count_before = rx_starts;
    rrst_n = 1'b0;
    #(RESET_NS);
    @(posedge mclk);
    #(0.2);
    read_request(REG_LEVEL, EXPECT_VALUE, rx_cfg[RC_LEVEL][30:0], 0, tag);
    @(negedge mclk);
    #(0.05);
    rrst_n = 1'b1;
    wait_request(tag);
    wait_rx_word(60);
    if (rx_starts != count_before + 1) begin
      fail("receive path did not come back once after rrst_n");
    end

    count_before = tx_starts;
    @(posedge tclk);
    #(0.2);
    pulse_reset(0, 1, 0);
    wait_tx_word(60);
    if (tx_starts != count_before + 1) begin
      fail("transmit path did not come back once after trst_n");
    end

    // mrst_n: the write offered during the reset is taken once it ends, and the
    // defaults take the lane down
    count_before = rx_drops;
    assert_mrst();
    reg_write(REG_LTAP + 8'd1, 31'h4123_4567, 0);
    #(RESET_NS);
    mrst_n = 1'b1;
    wait_taken(in_pushed);
    rx_mode = RX_OFF;
    tx_mode = TX_OFF;
    wait_rx_down();
    wait_tx_down();
    reg_check(REG_LTAP + 8'd1, 31'h4123_4567 & 31'h43FF_0FFF);
    reg_check(REG_CTRL, '0);

    // rrst_n swept across the configuration transfer of an enable
    load_rx("manual");
    configure_rx();
    for (int delay = 0; delay < 21; delay++) begin
      count_before = rx_starts;
      start_rx();
      reg_write(REG_CTRL, ctrl_value(1, 0));
      repeat (delay) @(posedge rclk);
      #(0.2);
      pulse_reset(1, 0, 0);
      wait_rx_word(REFILL + 8);
      if (rx_starts == count_before) begin
        fail($sformatf("lane did not come up after rrst_n %0d rclk cycles into the transfer", delay));
      end
      reg_write(REG_CTRL, '0);
      rx_mode = RX_OFF;
      wait_rx_down();
    end

    // trst_n swept across the transmit image of an enable
    load_tx("basic_tx");
    configure_tx();
    for (int delay = 0; delay < 21; delay++) begin
      count_before = tx_starts;
      tx_mode = TX_SET_A;
      reg_write(REG_CTRL, ctrl_value(0, 1));
      repeat (delay) @(posedge tclk);
      #(0.2);
      pulse_reset(0, 1, 0);
      wait_tx_word(REFILL + 8);
      if (tx_starts == count_before) begin
        fail($sformatf("transmit did not come up after trst_n %0d tclk cycles into the transfer", delay));
      end
      reg_write(REG_CTRL, '0);
      wait_tx_down();
      tx_mode = TX_OFF;
    end

    // mrst_n swept across the same transfer: the defaults must win
    for (int delay = 0; delay < 16; delay++) begin
      start_rx();
      tx_mode = TX_FREE;
      rx_mode = RX_FREE;
      configure_rx();
      reg_write(REG_CTRL, ctrl_value(1, 1));
      repeat (delay) @(posedge rclk);
      #(0.2);
      pulse_reset(0, 0, 1);
      wait_ready();
      wait_rx_down(600);
      wait_tx_down(600);
      rx_mode = RX_OFF;
      tx_mode = TX_OFF;
      settle(60.0);
      reg_read(REG_STATUS, data);
      if (data[18:16] != '0) begin
        fail($sformatf("STATUS shows %03b after mrst_n %0d rclk cycles into an enable", data[18:16], delay));
      end
    end
  endtask

  // REVIEW CASES
  task automatic test_review();
    int tag;
    int tx_before;
    int rx_before;
    longint rclk_edges;
    power_up();

    // a bin read with the lane down gets code 1, and a write after it proceeds
    bin_request(42, EXPECT_VALUE, BIN_DISABLED, tag);
    wait_request(tag);
    reg_write(REG_LEVEL, 31'd33);
    reg_check(REG_LEVEL, 31'd33);

    // the first complete packet after mrst_n takes effect
    @(posedge mclk);
    #(0.4);
    assert_mrst();
    reg_write(REG_EPOCH, 31'h0040_3095, 0);
    #(RESET_NS);
    mrst_n = 1'b1;
    wait_taken(in_pushed);
    reg_check(REG_EPOCH, 31'h0040_3095);
    reg_check(REG_LEVEL, LEVEL_DEFAULT);

    // transmit keeps running with its taps through rrst_n
    bring_up("manual", "basic_tx", 1, 1);
    wait_rx_word(80);
    wait_tx_word(80);
    tx_before = tx_drops;
    rx_before = rx_starts;
    pulse_reset(1, 0, 0);
    wait_rx_word(40);
    if (tx_drops != tx_before) begin
      fail("transmit stopped during rrst_n");
    end
    if (rx_starts != rx_before + 1) begin
      fail("receive did not come back once after rrst_n");
    end
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    wait_tx_down();
    tx_mode = TX_OFF;

    // transmit comes up with no receive clock at all
    rclk_held = 1;
    tx_before = tx_compared;
    settle(10.0);
    rclk_edges = rclk_count;
    bring_up("", "basic_tx", 0, 1);
    wait_tx_word(80);
    if (tx_compared - tx_before < 40) begin
      fail($sformatf("only %0d transmit words were compared with RCLK stopped", tx_compared - tx_before));
    end
    if (rclk_count != rclk_edges) begin
      fail("rclk ran while it was held");
    end
    reg_write(REG_CTRL, '0);
    wait_tx_down();
    tx_mode = TX_OFF;
    rclk_held = 0;
    settle(100.0);

    // a neighbour move from 300 to 301
    bring_up("move", "", 1, 0);
    wait_rx_word(REFILL + 1);
    observe(rx_words - RX_TAIL, 0, rx_epoch_words);
    if (room_for_slots()) check_slots();
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    settle(100.0);

    // stale bins from the move case: the first pass after the enable places nothing
    bring_up("clean", "", 1, 0);
    wait_rx_word(REFILL + 1);
    observe(rx_words - RX_TAIL, 0, rx_epoch_words);
    if (room_for_slots()) check_slots();
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
    settle(100.0);

    // slots kept by their own bins, and moves down with other slots held
    receive_pass("untracked", 0);
    receive_pass("crowded", 0);
  endtask

  // PACKETS: good and broken packets with the lane down
  task automatic test_packets();
    int outs;
    int tag;
    logic [31:0] status;
    power_up();
    $readmemh("tests/cases/bench/packets.cfg", pkt_cfg);
    $readmemh("tests/cases/bench/packets.pin", pkt_in_words);
    $readmemh("tests/cases/bench/packets.pout", pkt_out_words);
    if (pkt_cfg[0] !== PKT_MAGIC || pkt_cfg[PC_TAPS] != TAPS) begin
      fail("packet case missing or generated for another TAPS");
      return;
    end
    in_gap_pct = 25;
    out_stall_pct = 40;
    packet_mode = 1;
    packet_expect_index = 0;
    for (int k = 0; k < int'(pkt_cfg[PC_IN]); k++) begin
      push_word(pkt_in_words[k][31:0], pkt_in_words[k][32]);
      expected_drops = pkt_in_words[k][48:33];
      wait_taken(in_pushed);
    end
    for (int cycles = 0; cycles < 2000 && packet_expect_index < int'(pkt_cfg[PC_OUT]); cycles++) begin
      @(negedge mclk);
    end
    if (packet_expect_index != int'(pkt_cfg[PC_OUT])) begin
      fail($sformatf("%0d of %0d expected response words arrived", packet_expect_index, pkt_cfg[PC_OUT]));
    end
    settle(100.0);
    if (last_status[15:0] != pkt_cfg[PC_DROPPED][15:0]) begin
      fail($sformatf("last status packet counts %0d drops, expected %0d", last_status[15:0], pkt_cfg[PC_DROPPED]));
    end
    packet_mode = 0;
  endtask

  // TIME-OUT: a bin read with rclk stopped and a write queued behind it, then
  // the late reply of that read against the next bin read
  localparam int LATE_BIN = 511;          // last row of a pass, so its reply comes late in the pass

  task automatic test_timeout();
    int tag;
    int read_tag;
    int next_tag;
    int responses;
    int boundary;
    int next_epoch;
    longint waited;
    logic [7:0] tap_address = REG_TXTAP + 8'(TAPS - 1);
    logic [30:0] tap = tap_word(1, 321, -7);
    power_up();
    bring_up("r1", "", 1, 0);
    wait_rx_word(REFILL + 1);

    // the same read answered with rclk running
    bin_request(rx_cfg[RC_BINS], EXPECT_STATE, BIN_DONE, tag);
    wait_request(tag, 2 * rx_epoch_words + 400);

    // rclk stops, and the write must wait in pkt_in until the time-out
    rclk_held = 1;
    settle(20.0);
    responses = bin_responses;
    bin_request(LATE_BIN, EXPECT_VALUE, BIN_TIMEOUT, tag);
    reg_write(tap_address, tap, 0);
    read_request(tap_address, EXPECT_VALUE, tap, 0, read_tag);
    wait_request(tag, BIN_TIMEOUT_CYCLES + 64);
    if (requests[tag].done) begin
      waited = answer_cycle[tag] - taken_cycle[tag];
      note($sformatf("bin read answered with code %0d, %0d mclk cycles after it was taken",
                     requests[tag].code, waited));
      // decided at the 2^20th edge, offered at the next, taken one or more later
      if (waited < BIN_TIMEOUT_CYCLES + 2 || waited > BIN_TIMEOUT_CYCLES + 64) begin
        fail($sformatf("bin read with rclk stopped answered %0d mclk cycles after it was taken, expected 2^20 + 2 to 2^20 + 64",
                       waited));
      end
    end
    wait_request(read_tag);
    if (requests[read_tag].done && answer_cycle[read_tag] <= answer_cycle[tag]) begin
      fail("the read queued behind the bin read was answered first");
    end

    // rclk restarts. The held request reaches the controller before the next
    // ranking pass, and the next read is sent once that pass has begun, so the
    // late reply comes back while the next read is outstanding.
    rclk_held = 0;
    boundary = REFILL + (epoch_of(rx_word) + 1) * rx_epoch_words;
    if (boundary - rx_word < 24) begin
      boundary += rx_epoch_words;
    end
    next_epoch = epoch_of(boundary);
    wait_rx_word(boundary + 16);
    bin_request(rx_cfg[RC_BINS + 1], EXPECT_STATE, BIN_DONE, next_tag);
    wait_request(next_tag, 2 * rx_epoch_words + 400);
    if (requests[next_tag].done && requests[next_tag].data2[15:0] != 16'(next_epoch)) begin
      fail($sformatf("bin read after the time-out answered from epoch %0d, expected %0d",
                     requests[next_tag].data2[15:0], next_epoch));
    end

    // a pass later, no further bin response has come
    wait_rx_word(rx_word + rx_epoch_words + 64);
    if (bin_responses != responses + 2) begin
      fail($sformatf("%0d bin responses since rclk stopped, expected 2", bin_responses - responses));
    end
    if (rx_compared < 400) begin
      fail($sformatf("only %0d receive words were compared", rx_compared));
    end
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
  endtask

  // LTAP PAIR
  // Two writes of LTAP[0] reach RCLK three edges apart. RCLK stops while both
  // are sent, runs three edges to take the first image and stops again while
  // the second one crosses, so the controller changes slot 0 again in the
  // cycle after it applied the first write. Every word must come out as the
  // model gives it, with one of the written entries in force.
  localparam int PAIR_WORD = 40;

  task automatic test_ltap_pair();
    logic [32*2*SLOTS_MAX-1:0] images [2];
    power_up();
    bring_up("ltap_pair", "", 1, 0);
    $readmemh("tests/cases/bench/ltap_pair.taps", images);
    wait_rx_word(PAIR_WORD);

    // both writes wait in MCLK
    @(posedge rclk);
    rclk_held = 1;
    reg_write(REG_LTAP, images[0][30:0]);
    repeat (8) @(negedge mclk);
    reg_write(REG_LTAP, images[1][30:0]);
    repeat (16) @(negedge mclk);

    // the first image is taken at the third edge
    rclk_held = 0;
    repeat (3) @(posedge rclk);
    rclk_held = 1;
    repeat (16) @(negedge mclk);
    rclk_held = 0;

    wait_rx_word(rx_words - RX_TAIL);
    reg_check(REG_LSLOT, images[1][30:0]);
    state_check(REG_LSLOT, ST_LSLOT);
    if (rx_compared < rx_words - RX_TAIL - REFILL - 2 * RX_LATENCY) begin
      fail($sformatf("only %0d receive words were compared", rx_compared));
    end
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
  endtask

  // APPLY AGAINST A SEARCH RISE
  // CTRL.search rises once an attempt, at a word swept across the apply of a
  // pass. The slots emptied by the rise must read 0, as after a reset, and the
  // manual taps must be in force again once search falls.
  // A CTRL write issued APPLY_LEAD words ahead of an apply word reaches the
  // controller two cycles before that word (measured in run 041). The
  // attempts sweep 4 words either side, since the synchronizers move it.
  localparam int APPLY_ATTEMPTS = 16;
  localparam int APPLY_LEAD = 16;

  task automatic check_lslots(string when, logic [31:0] expect_slots [TAPS]);
    int tags [TAPS];
    for (int k = 0; k < TAPS; k++) begin
      read_request(REG_LSLOT + 8'(k), EXPECT_NONE, '0, 0, tags[k]);
    end
    for (int k = 0; k < TAPS; k++) begin
      wait_request(tags[k]);
      if (requests[tags[k]].done && requests[tags[k]].data0[30:0] !== expect_slots[k][30:0]) begin
        fail($sformatf("LSLOT[%0d] %s reads en %0d d %0d cfull 0x%03h, expected en %0d d %0d cfull 0x%03h",
                       k, when, requests[tags[k]].data0[30], requests[tags[k]].data0[25:16],
                       requests[tags[k]].data0[11:0], expect_slots[k][30], expect_slots[k][25:16],
                       expect_slots[k][11:0]));
      end
    end
  endtask

  task automatic test_apply();
    logic [31:0] empty [TAPS];
    logic [31:0] manual [TAPS];
    int apply_word;
    int rise_word;
    int rx_before;

    power_up();
    repeat (3) @(negedge mclk);
    for (int k = 0; k < TAPS; k++) begin
      empty[k] = '0;
      reg_check(REG_LSLOT + 8'(k), '0);
    end

    bring_up("apply", "", 1, 0);
    for (int k = 0; k < TAPS; k++) begin
      manual[k] = rx_cfg[RC_LTAP + k];
    end
    wait_rx_word(REFILL + 1);
    rx_before = rx_compared;
    for (int attempt = 0; attempt < APPLY_ATTEMPTS; attempt++) begin
      apply_word = REFILL + rx_epoch_words * (2 * attempt + 1) + 3 * 32;
      rise_word = apply_word - APPLY_LEAD + attempt % 8 - 4;
      check_lslots($sformatf("before attempt %0d", attempt), manual);
      wait_rx_word(rise_word);
      reg_write(REG_CTRL, CTRL_RX | CTRL_SEARCH);
      wait_rx_word(apply_word + 64);
      check_lslots($sformatf("after the search rise of attempt %0d (word %0d, apply word %0d)", attempt,
                             rise_word, apply_word), empty);
      reg_write(REG_CTRL, CTRL_RX);
      wait_rx_word(apply_word + 192);
    end

    if (rx_compared - rx_before < APPLY_ATTEMPTS * 2 * rx_epoch_words) begin
      fail($sformatf("only %0d receive words compared", rx_compared - rx_before));
    end
    reg_write(REG_CTRL, '0);
    rx_mode = RX_OFF;
    wait_rx_down();
  endtask

  // EMPTY SLOTS
  // After a reset and before any search, every local slot is empty and must
  // read enable 0, delay 0 and coefficient 0.
  task automatic test_empty_slots();
    logic [31:0] slot;
    power_up();
    repeat (3) @(negedge mclk);
    for (int k = 0; k < TAPS; k++) begin
      reg_read(REG_LSLOT + 8'(k), slot);
      if (slot[30:0] !== '0) begin
        fail($sformatf("LSLOT[%0d] after the reset reads en %0d d %0d cfull 0x%03h, expected 0",
                       k, slot[30], slot[25:16], slot[11:0]));
      end
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", rclk_period));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    rclk_phase = $urandom_range(0, 900) * 1.0e-3;
    tclk_phase = $urandom_range(0, 900) * 1.0e-3;
    mclk_phase = $urandom_range(0, 3100) * 1.0e-3;
    if (test_name == "timeout") begin
      watchdog_ns = TIMEOUT_WATCHDOG_NS;
    end
    clocks_go = 1;
    for (int k = 0; k < SLOTS_MAX; k++) begin
      tap_sent[k] = '0;
      tap_word_index[k] = 0;
    end
    $display("RUN %s seed %0d rclk %0.4f ns tclk %0.7f ns", test_name, seed, rclk_period, tclk_period());
    case (test_name)
      "workload": test_workload();
      "r1": test_r1();
      "r2": test_r2();
      "r3": test_r3();
      "r4": test_r4();
      "r5": test_r5();
      "r6": test_r6();
      "r7": test_r7();
      "r8": test_r8();
      "resets": test_resets();
      "review": test_review();
      "packets": test_packets();
      "timeout": test_timeout();
      "ltap_pair": test_ltap_pair();
      "apply": test_apply();
      "empty_slots": test_empty_slots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) @(negedge mclk);
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
