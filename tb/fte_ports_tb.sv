module fte_ports_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int TAPS = fte_pkg::TAPS;
  localparam int SYMBOLS = 50;
  localparam int RX_LATENCY = 4;
  localparam int REFILL = 13;

  // RUN CONTROL
  string test_name = "";
  int seed = 1;
  int errors = 0;
  bit verbose = 0;
  bit finished = 0;
  realtime watchdog_ns = 20000.0;

  // CLOCKS
  real rclk_period = 0.941;
  real tclk_period = 0.941;
  real mclk_period = 3.2;
  real rclk_phase;
  real tclk_phase;
  real mclk_phase;
  bit clocks_go = 0;
  logic rclk = 1'b0;
  logic tclk = 1'b0;
  logic mclk = 1'b0;

  // DUT
  logic         rrst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         mrst_n = 1'b0;
  logic [15:0]  scan_out;
  logic [399:0] serdes_rx_data = '0;
  logic [399:0] serdes_tx_data;
  logic [99:0]  pcs_rx_data;
  logic         pcs_rx_valid;
  logic [31:0]  pkt_in_data = '0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_last = 1'b0;
  logic         pkt_in_ready;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_valid;
  logic         pkt_out_last;
  logic         pkt_out_ready = 1'b1;

  fte dut (
    .rclk           (rclk),
    .tclk           (tclk),
    .mclk           (mclk),
    .sclk           (1'b0),
    .rrst_n         (rrst_n),
    .trst_n         (trst_n),
    .mrst_n         (mrst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .serdes_rx_data (serdes_rx_data),
    .serdes_tx_data (serdes_tx_data),
    .pcs_rx_data    (pcs_rx_data),
    .pcs_rx_valid   (pcs_rx_valid),
    .pcs_tx_data    (100'd0),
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
    if (errors <= 40) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endtask

  task automatic note(string message);
    $display("NOTE %0.3f ns [%s] %s", $realtime, test_name, message);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (errors == 0) begin
      $display("TEST %s PASS", test_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("TEST %s FAIL: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $fatal(1, "%s failed with %0d errors", test_name, errors);
    end
  endtask

  // RANDOM NUMBERS
  // The bench draws from generators of its own rather than $urandom, so that
  // every simulator sends the same samples for a seed. The receive stream,
  // the test and the packet port each have one, since their draws interleave
  // by clock phase.
  longint unsigned stream_state;
  longint unsigned test_state;
  longint unsigned port_state;

  function automatic longint unsigned seeded(longint unsigned value);
    return value * 64'hD1B5_4A32_D192_ED03 + 64'h9E37_79B9_7F4A_7C15;
  endfunction

  function automatic longint unsigned draw(inout longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int draw_range(inout longint unsigned state, input int low, input int high);
    return low + int'(draw(state) % longint'(high - low + 1));
  endfunction

  // CLOCK GENERATORS
  initial begin
    wait (clocks_go);
    #(rclk_phase);
    forever begin
      #(rclk_period / 2.0);
      rclk = ~rclk;
    end
  end

  initial begin
    wait (clocks_go);
    #(tclk_phase);
    forever begin
      #(tclk_period / 2.0);
      tclk = ~tclk;
    end
  end

  initial begin
    wait (clocks_go);
    #(mclk_phase);
    forever begin
      #(mclk_period / 2.0);
      mclk = ~mclk;
    end
  end

  // RECEIVE STREAM
  // A constant prefix word stands on serdes_rx_data until the first valid
  // output shows where word 0 was, and the stream proper starts after it.
  // Word w is then fixed by the seed alone, whatever the clock phases.
  localparam int STREAM_NONE = 0;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_ECHO = 2;
  localparam int STREAM_ECHOES = 3;
  localparam int HISTORY = 1024;                  // symbols kept for the echo

  int stream_kind = STREAM_NONE;
  logic [399:0] prefix_word = '0;
  longint rclk_count = 0;
  longint rx_t0 = 0;
  bit rx_aligned = 0;
  int rx_word = -1;
  int first_stream_word = 0;
  bit keep_words = 0;
  logic [399:0] sent_words [int];

  int echo_delay = 0;
  int prefix_levels [SYMBOLS];
  int level_history [HISTORY];

  always @(posedge rclk) begin
    rclk_count <= rclk_count + 1;
  end

  function automatic logic [399:0] random_word();
    logic [399:0] word;
    for (int k = 0; k < 7; k++) begin
      word[64*k +: 64] = draw(stream_state);
    end
    return word;
  endfunction

  // Gaussian noise of 0.7 LSB rms in 1/65536 LSB, as the sum of twelve
  // uniform draws, which stays exact in integer arithmetic.
  function automatic longint echo_noise();
    longint total = 0;
    for (int k = 0; k < 3; k++) begin
      longint unsigned value = draw(stream_state);
      for (int part = 0; part < 4; part++) begin
        total += longint'(value[16*part +: 16]);
      end
    end
    return (total - 393210) * 7 / 10;
  endfunction

  function automatic int random_level();
    return 2 * int'(draw(stream_state) >> 62) - 3;
  endfunction

  function automatic logic [7:0] echo_sample(int level, int echo_level);
    longint value = longint'(40 * level - echo_level) * 65536 + echo_noise();
    return 8'((value + 32768) >>> 16);
  endfunction

  function automatic void echo_prefix();
    for (int j = 0; j < SYMBOLS; j++) begin
      prefix_levels[j] = random_level();
    end
    for (int j = 0; j < SYMBOLS; j++) begin
      prefix_word[8*j +: 8] = echo_sample(prefix_levels[j],
                                          prefix_levels[((j - echo_delay) % SYMBOLS + SYMBOLS) % SYMBOLS]);
    end
  endfunction

  function automatic logic [399:0] echo_word(int w);
    logic [399:0] word;
    for (int j = 0; j < SYMBOLS; j++) begin
      int i = SYMBOLS * w + j;
      int level = random_level();
      level_history[i % HISTORY] = level;
      word[8*j +: 8] = echo_sample(level, level_history[(i - echo_delay) % HISTORY]);
    end
    return word;
  endfunction

  // Several echoes, each of r/16 LSB at its own delay from its own first
  // word on, with symbols at echoes_level times -3, -1, 1 and 3, in noise of
  // 0.7 LSB rms.
  int echo_delays [$];
  int echo_sixteenths [$];
  int echo_from [$];
  int echoes_level = 32;

  function automatic logic [7:0] echoes_sample(int level, int echo_sum);
    longint value = longint'(16 * echoes_level * level - echo_sum) * 4096 + echo_noise();
    return 8'((value + 32768) >>> 16);
  endfunction

  function automatic void echoes_prefix();
    for (int j = 0; j < SYMBOLS; j++) begin
      prefix_levels[j] = random_level();
    end
    for (int j = 0; j < SYMBOLS; j++) begin
      int echo_sum = 0;
      foreach (echo_delays[e]) begin
        if (echo_from[e] <= 0) begin
          echo_sum += echo_sixteenths[e] * prefix_levels[((j - echo_delays[e]) % SYMBOLS + SYMBOLS) % SYMBOLS];
        end
      end
      prefix_word[8*j +: 8] = echoes_sample(prefix_levels[j], echo_sum);
    end
  endfunction

  function automatic logic [399:0] echoes_word(int w);
    logic [399:0] word;
    for (int j = 0; j < SYMBOLS; j++) begin
      int i = SYMBOLS * w + j;
      int level = random_level();
      int echo_sum = 0;
      level_history[i % HISTORY] = level;
      foreach (echo_delays[e]) begin
        if (w >= echo_from[e]) begin
          echo_sum += echo_sixteenths[e] * level_history[(i - echo_delays[e]) % HISTORY];
        end
      end
      word[8*j +: 8] = echoes_sample(level, echo_sum);
    end
    return word;
  endfunction

  function automatic logic [399:0] stream_word(int w);
    logic [399:0] word;
    if (w == first_stream_word && (stream_kind == STREAM_ECHO || stream_kind == STREAM_ECHOES)) begin
      // the prefix words that the echo reaches back to
      for (int v = w - 16; v < w; v++) begin
        for (int j = 0; j < SYMBOLS; j++) begin
          level_history[(SYMBOLS * v + j) % HISTORY] = prefix_levels[j];
        end
      end
    end
    case (stream_kind)
      STREAM_RANDOM: word = random_word();
      STREAM_ECHO: word = echo_word(w);
      STREAM_ECHOES: word = echoes_word(w);
      default: word = prefix_word;
    endcase
    if (keep_words) begin
      sent_words[w] = word;
    end
    return word;
  endfunction

  initial begin : receive_stream
    longint p;
    int next;
    forever begin
      @(negedge rclk);
      p = rclk_count;
      if (!rx_aligned && pcs_rx_valid === 1'b1) begin
        rx_aligned = 1;
        rx_t0 = p - RX_LATENCY - REFILL;
        first_stream_word = int'(p + 1 - rx_t0);
        if (keep_words) begin
          for (int w = 0; w < first_stream_word; w++) begin
            sent_words[w] = prefix_word;
          end
        end
      end else if (rx_aligned && pcs_rx_valid !== 1'b1) begin
        rx_aligned = 0;
      end
      rx_word = rx_aligned ? int'(p - rx_t0) : -1;
      next = int'(p + 1 - rx_t0);
      serdes_rx_data <= rx_aligned ? stream_word(next) : prefix_word;
    end
  end

  task automatic wait_rx_word(int w, int timeout_ns = 60000);
    realtime limit = $realtime + timeout_ns;
    while (!(rx_aligned && rx_word >= w)) begin
      @(negedge rclk);
      if ($realtime > limit) begin
        fail($sformatf("receive word %0d not reached (pcs_rx_valid %b, word %0d)", w, pcs_rx_valid, rx_word));
        finish_run();
      end
    end
  endtask

  task automatic wait_rx_down(int timeout_ns = 400);
    realtime limit = $realtime + timeout_ns;
    while (rx_aligned || pcs_rx_valid !== 1'b0) begin
      @(negedge rclk);
      if ($realtime > limit) begin
        fail("pcs_rx_valid did not fall after the lane was disabled");
        finish_run();
      end
    end
  endtask

  // PACKET PORT
  // Words are driven at the falling edge of mclk, and a transfer is settled
  // at the falling edge after the rising edge that took it.
  localparam logic [6:0] START_CODE = 7'h5A;
  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd2;
  localparam logic [3:0] TYPE_READ_RESPONSE = 4'd3;
  localparam logic [3:0] TYPE_TAP_IN = 4'd4;
  localparam logic [3:0] TYPE_TAP_OUT = 4'd6;
  localparam logic [3:0] TYPE_BIN_READ = 4'd7;
  localparam logic [3:0] TYPE_BIN_RESPONSE = 4'd8;
  localparam logic [3:0] TYPE_STATUS = 4'd9;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_LEVEL = 8'h01;
  localparam logic [7:0] REG_EPOCH = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_EPOCHS = 8'h11;
  localparam logic [7:0] REG_MEAN = 8'h12;
  localparam logic [7:0] REG_LSLOT = 8'h30;
  localparam logic [7:0] REG_PSLOT = 8'h38;

  logic [32:0] in_queue [$];
  longint in_pushed = 0;
  longint in_taken = 0;
  longint mclk_count = 0;
  longint taken_cycle [$];                // mclk edge of each word taken
  int taken_word [$];                     // receive word at each take
  bit in_pending = 0;
  bit out_pending = 0;
  logic [32:0] out_offer;
  logic [31:0] out_packet [$];
  logic [31:0] responses [256];
  bit answered [256];
  int tag_counter = 0;

  always @(posedge mclk) begin
    mclk_count <= mclk_count + 1;
  end

  function automatic logic [31:0] header(logic [3:0] kind, logic [3:0] length, logic [7:0] tag,
                                         logic [7:0] address);
    return {1'b1, START_CODE, kind, length, tag, address};
  endfunction

  function automatic int out_length(logic [3:0] kind);
    case (kind)
      TYPE_READ_RESPONSE, TYPE_TAP_OUT, TYPE_STATUS: return 1;
      TYPE_BIN_RESPONSE: return 3;
      default: return -1;
    endcase
  endfunction

  task automatic take_out_word(logic [32:0] word);
    logic [31:0] head;
    if (out_packet.size() == 0) begin
      if (!word[31] || word[30:24] != START_CODE || out_length(word[23:20]) != int'(word[19:16])) begin
        fail($sformatf("pkt_out word %09h where a header belongs", word));
        return;
      end
      out_packet.push_back(word[31:0]);
      return;
    end
    out_packet.push_back(word[31:0]);
    head = out_packet[0];
    if (out_packet.size() < int'(head[19:16]) + 1) begin
      return;
    end
    if (!word[32]) begin
      fail($sformatf("pkt_out_last missing on the last word of packet %08h", head));
    end
    case (head[23:20])
      TYPE_READ_RESPONSE: begin
        responses[head[15:8]] = out_packet[1];
        answered[head[15:8]] = 1;
      end
      default: ;
    endcase
    out_packet.delete();
  endtask

  initial begin : packet_port
    forever begin
      @(negedge mclk);

      // TRANSFERS OF THE LAST EDGE
      if (out_pending) begin
        take_out_word(out_offer);
      end
      if (in_pending) begin
        void'(in_queue.pop_front());
        taken_cycle.push_back(mclk_count);
        taken_word.push_back(rx_word);
        in_taken++;
      end

      // NEXT WORDS
      if (in_queue.size() > 0) begin
        pkt_in_valid <= 1'b1;
        pkt_in_data <= in_queue[0][31:0];
        pkt_in_last <= in_queue[0][32];
      end else begin
        pkt_in_valid <= 1'b0;
        pkt_in_data <= 32'(draw(port_state));
        pkt_in_last <= 1'b0;
      end
      #(1.0e-3);
      in_pending = pkt_in_valid && pkt_in_ready === 1'b1;
      out_pending = pkt_out_valid === 1'b1 && pkt_out_ready;
      out_offer = {pkt_out_last, pkt_out_data};
    end
  end

  function automatic int new_tag();
    tag_counter = tag_counter % 255 + 1;
    answered[tag_counter] = 0;
    return tag_counter;
  endfunction

  task automatic push_word(logic [31:0] data, bit last);
    in_queue.push_back({last, data});
    in_pushed++;
  endtask

  task automatic wait_taken(longint count, int timeout_cycles = 2000);
    int cycles = 0;
    while (in_taken < count) begin
      @(negedge mclk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("pkt_in did not take word %0d in %0d mclk cycles", count, timeout_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_answer(int tag, int timeout_cycles = 2000);
    int cycles = 0;
    while (!answered[tag]) begin
      @(negedge mclk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("no read response with tag %0d in %0d mclk cycles", tag, timeout_cycles));
        finish_run();
      end
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [30:0] data);
    push_word(header(TYPE_WRITE, 4'd1, 8'(new_tag()), address), 1'b0);
    push_word({1'b0, data}, 1'b1);
    wait_taken(in_pushed);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [30:0] data);
    int tag = new_tag();
    push_word(header(TYPE_READ, 4'd0, 8'(tag), address), 1'b1);
    wait_answer(tag);
    data = responses[tag][30:0];
  endtask

  // RESETS
  // Every reset is held for 16 ns once all clocks run.
  task automatic power_up();
    fork
      @(posedge rclk);
      @(posedge tclk);
      @(posedge mclk);
    join
    #(16.0);
    rrst_n = 1'b1;
    trst_n = 1'b1;
    mrst_n = 1'b1;
    repeat (4) @(negedge mclk);
  endtask

  // DROP COUNT
  // A header that expects a payload, then a STATUS read in the next cycle:
  // the read comes after the drop, so it must count it.
  localparam int DROP_CASES = 3;

  task automatic test_drop_count();
    logic [31:0] first_words [DROP_CASES];
    string first_names [DROP_CASES];
    logic [30:0] status;
    int expected;
    int tag;

    first_words[0] = header(TYPE_WRITE, 4'd1, 8'd9, REG_LEVEL);
    first_words[1] = header(TYPE_TAP_IN, 4'd1, 8'd9, 8'd0);
    first_words[2] = header(TYPE_BIN_READ, 4'd1, 8'd9, 8'd0);
    first_names[0] = "register write";
    first_names[1] = "tap request";
    first_names[2] = "bin read";

    power_up();

    // one plain drop, read some cycles later
    push_word(header(4'd5, 4'd0, 8'd1, 8'd0), 1'b1);
    wait_taken(in_pushed);
    repeat (8) @(negedge mclk);
    reg_read(REG_STATUS, status);
    expected = 1;
    if (int'(status[15:0]) != expected) begin
      fail($sformatf("STATUS.dropped after a packet of type 5 reads %0d, expected %0d", status[15:0], expected));
    end

    for (int c = 0; c < DROP_CASES; c++) begin
      longint first_index;
      tag = new_tag();
      first_index = in_pushed;
      push_word(first_words[c], 1'b0);
      push_word(header(TYPE_READ, 4'd0, 8'(tag), REG_STATUS), 1'b1);
      wait_answer(tag);
      if (taken_cycle[first_index + 1] != taken_cycle[first_index] + 1) begin
        fail($sformatf("the %s header and the read were taken %0d mclk cycles apart, not in consecutive cycles",
                       first_names[c], taken_cycle[first_index + 1] - taken_cycle[first_index]));
      end
      expected++;
      status = responses[tag][30:0];
      if (int'(status[15:0]) != expected) begin
        fail($sformatf("STATUS read right after a %s header (%08h) without its payload: dropped reads %0d, expected %0d",
                       first_names[c], first_words[c], status[15:0], expected));
      end else begin
        note($sformatf("%s header then STATUS read: dropped %0d", first_names[c], status[15:0]));
      end
      reg_read(REG_STATUS, status);
      if (int'(status[15:0]) != expected) begin
        fail($sformatf("second STATUS read after the %s header: dropped reads %0d, expected %0d",
                       first_names[c], status[15:0], expected));
      end
    end
  endtask

  // LEVEL WRITE IN AN EPOCH
  // LEVEL changes in the middle of an epoch, and MEAN of that epoch must
  // equal M(E) with one A for each word. The word at which the new A takes
  // effect depends on the crossing, so every word from the write on is
  // accepted as that word.
  localparam int LEVEL_TRIALS = 8;
  localparam int LEVEL_START = 20;
  localparam logic [30:0] LEVEL_EPOCH = 31'h0030_2082;
  localparam int LEVEL_SHIFT = 2;
  localparam int LEVEL_EPOCH_WORDS = 32 << LEVEL_SHIFT;
  localparam int LEVEL_SPREAD = 48;               // words after the write in which the new A may start

  function automatic int slice(int y, int level);
    if (y >= 2 * level) return 3;
    if (y >= 0) return 1;
    if (y >= -2 * level) return -1;
    return -3;
  endfunction

  // Sum of abs(e) over one word, sliced at one A and with its error formed with another.
  function automatic longint word_error(logic [399:0] word, int slice_level, int error_level);
    longint total = 0;
    for (int j = 0; j < SYMBOLS; j++) begin
      int y = int'($signed(word[8*j +: 8]));
      int e = y - error_level * slice(y, slice_level);
      total += longint'(e < 0 ? -e : e);
    end
    return total;
  endfunction

  function automatic int mean_of(longint total);
    longint mean = total >> LEVEL_SHIFT;
    return mean > 65535 ? 65535 : int'(mean);
  endfunction

  function automatic int epoch_start(int epoch, int epoch_words);
    return REFILL + epoch * epoch_words;
  endfunction

  task automatic check_level_epoch(int epoch, int old_level, int new_level, int write_word, int read_mean,
                                   int read_epochs);
    int first = epoch_start(epoch, LEVEL_EPOCH_WORDS);
    int last = first + LEVEL_EPOCH_WORDS - 1;
    int low = write_word - 2 < first ? first : write_word - 2;
    int high = write_word + LEVEL_SPREAD > last + 1 ? last + 1 : write_word + LEVEL_SPREAD;
    longint old_sum [int];
    longint new_sum [int];
    longint total;
    int matched = -1;
    int mixed = -1;
    string around;

    for (int w = first; w <= last; w++) begin
      old_sum[w] = word_error(sent_words[w], old_level, old_level);
      new_sum[w] = word_error(sent_words[w], new_level, new_level);
    end

    // the new A from word w0 on
    for (int w0 = low; w0 <= high; w0++) begin
      total = 0;
      for (int w = first; w <= last; w++) begin
        total += w < w0 ? old_sum[w] : new_sum[w];
      end
      if (mean_of(total) == read_mean && matched < 0) begin
        matched = w0;
      end
    end
    if (matched >= 0) begin
      note($sformatf("epoch %0d: MEAN 0x%04h, with A = %0d up to word %0d and A = %0d from it (written at word %0d)",
                     epoch, read_mean, old_level, matched - 1, new_level, write_word));
      return;
    end

    // one word sliced with the old A and its error formed with the new one
    for (int wf = low; wf <= high && wf <= last; wf++) begin
      total = 0;
      for (int w = first; w <= last; w++) begin
        if (w == wf) begin
          total += word_error(sent_words[w], old_level, new_level);
        end else begin
          total += w < wf ? old_sum[w] : new_sum[w];
        end
      end
      if (mean_of(total) == read_mean && mixed < 0) begin
        mixed = wf;
      end
    end

    if (mixed >= 0) begin
      total = 0;
      for (int w = first; w <= last; w++) begin
        total += w < mixed ? old_sum[w] : new_sum[w];
      end
      around = $sformatf("0x%04h with the new A from word %0d", mean_of(total), mixed);
      total = total - new_sum[mixed] + old_sum[mixed];
      around = $sformatf("%s, 0x%04h from word %0d", around, mean_of(total), mixed + 1);
      fail($sformatf("MEAN of epoch %0d (LEVEL %0d to %0d, written at word %0d) reads 0x%04h, expected M(E) with one A a word: %s; it equals the sum with word %0d sliced at A = %0d and its error formed with A = %0d",
                     epoch, old_level, new_level, write_word, read_mean, around, mixed, old_level, new_level));
    end else begin
      total = 0;
      for (int w = first; w <= last; w++) begin
        total += w < low ? old_sum[w] : new_sum[w];
      end
      around = $sformatf("0x%04h with the new A from word %0d", mean_of(total), low);
      total = 0;
      for (int w = first; w <= last; w++) begin
        total += w < high ? old_sum[w] : new_sum[w];
      end
      around = $sformatf("%s to 0x%04h from word %0d", around, mean_of(total), high);
      fail($sformatf("MEAN of epoch %0d (LEVEL %0d to %0d, written at word %0d) reads 0x%04h with EPOCHS %0d, expected M(E) with one A a word, from %s",
                     epoch, old_level, new_level, write_word, read_mean, read_epochs, around));
    end
  endtask

  task automatic test_level_write();
    logic [30:0] value;

    power_up();
    stream_kind = STREAM_RANDOM;
    keep_words = 1;
    prefix_word = random_word();
    reg_write(REG_LEVEL, 31'(LEVEL_START));
    reg_write(REG_EPOCH, LEVEL_EPOCH);
    reg_write(REG_CTRL, 31'h1);

    for (int trial = 0; trial < LEVEL_TRIALS; trial++) begin
      int epoch = 3 * trial + 1;
      int first = epoch_start(epoch, LEVEL_EPOCH_WORDS);
      int apply = epoch_start(epoch + 1, LEVEL_EPOCH_WORDS) + 96;
      int offset = draw_range(test_state, 20, 100);
      int new_level;
      int write_word;
      int epochs_read;
      int mean_read;

      do begin
        new_level = draw_range(test_state, 10, 59);
      end while (new_level == LEVEL_START);

      wait_rx_word(first + offset);
      reg_write(REG_LEVEL, 31'(new_level));
      write_word = taken_word[$];

      // the pass of this epoch is applied at word 96 of the next
      wait_rx_word(apply + 24);
      reg_read(REG_EPOCHS, value);
      epochs_read = int'(value[15:0]);
      reg_read(REG_MEAN, value);
      mean_read = int'(value[15:0]);
      if (rx_word >= apply + LEVEL_EPOCH_WORDS - 8) begin
        fail($sformatf("the MEAN read of epoch %0d was answered at word %0d, after the next pass", epoch, rx_word));
      end else if (epochs_read != epoch + 1) begin
        fail($sformatf("EPOCHS reads %0d after the pass of epoch %0d, expected %0d", epochs_read, epoch, epoch + 1));
      end else begin
        check_level_epoch(epoch, LEVEL_START, new_level, write_word, mean_read, epochs_read);
      end

      // back to the start level in the epoch in between, which is not checked
      reg_write(REG_LEVEL, 31'(LEVEL_START));
    end

    reg_write(REG_CTRL, '0);
    wait_rx_down();
  endtask

  // PLACED ECHO
  // One echo of -1 LSB at a random delay, in noise of 0.7 LSB rms. Once a
  // slot is placed at its delay, every later pass must keep a slot there,
  // since the echo stands throughout.
  localparam logic [30:0] ECHO_EPOCH = 31'h0030_2106;
  localparam int ECHO_LEVEL = 40;
  localparam int ECHO_SHIFT = 6;
  localparam int ECHO_EPOCH_WORDS = 32 << ECHO_SHIFT;
  localparam int ECHO_PASSES = 14;
  localparam int ECHO_SEEDS = 4;

  // In each of these seeds cfull reads 0 at the first word of some pass,
  // although c = -1 cancelled the echo for most of the epoch before it.
  localparam int ECHO_SEED_LIST [ECHO_SEEDS] = '{4, 6, 7, 10};

  function automatic string slot_text(logic [30:0] lslots [TAPS], logic [30:0] pslots [TAPS]);
    string text = "";
    for (int k = 0; k < TAPS; k++) begin
      if (lslots[k][30]) begin
        text = {text, $sformatf(" LSLOT[%0d] d %0d cfull %0d,", k, lslots[k][25:16], $signed(lslots[k][11:0]))};
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      if (pslots[k][16]) begin
        text = {text, $sformatf(" PSLOT[%0d] d %0d t %0d,", k, pslots[k][15:6], $signed(pslots[k][5:0]))};
      end
    end
    return text == "" ? "every slot empty" : text.substr(1, text.len() - 2);
  endfunction

  task automatic run_echo(int echo_seed, int passes);
    logic [30:0] lslots [TAPS];
    logic [30:0] pslots [TAPS];
    logic [30:0] value;
    int placed_epoch = -1;
    int freed = 0;
    string last_text = "";

    stream_state = seeded(longint'(echo_seed));
    echo_delay = draw_range(stream_state, 150, 549);
    stream_kind = STREAM_ECHO;
    echo_prefix();
    note($sformatf("echo seed %0d: -1 LSB at d = %0d", echo_seed, echo_delay));

    reg_write(REG_LEVEL, 31'(ECHO_LEVEL));
    reg_write(REG_EPOCH, ECHO_EPOCH);
    reg_write(REG_CTRL, 31'hD);

    for (int epoch = 0; epoch < passes; epoch++) begin
      bit found = 0;
      string text;

      // slots after the apply of the pass
      wait_rx_word(epoch_start(epoch + 1, ECHO_EPOCH_WORDS) + 96 + 32);
      for (int k = 0; k < TAPS; k++) begin
        reg_read(REG_LSLOT + 8'(k), lslots[k]);
        reg_read(REG_PSLOT + 8'(k), pslots[k]);
        if ((lslots[k][30] && int'(lslots[k][25:16]) == echo_delay)
            || (pslots[k][16] && int'(pslots[k][15:6]) == echo_delay)) begin
          found = 1;
        end
      end
      reg_read(REG_EPOCHS, value);
      text = slot_text(lslots, pslots);
      if (verbose) begin
        note($sformatf("echo seed %0d, pass of epoch %0d: %s", echo_seed, epoch, text));
      end
      if (found && placed_epoch < 0) begin
        placed_epoch = epoch;
        note($sformatf("echo seed %0d: the pass of epoch %0d placed d = %0d: %s", echo_seed, epoch, echo_delay, text));
      end else if (!found && placed_epoch >= 0) begin
        freed++;
        fail($sformatf("echo seed %0d: the pass of epoch %0d (EPOCHS %0d) left no slot at d = %0d, where the echo of -1 LSB stands; expected the slot placed by the pass of epoch %0d to stay, read %s (after the previous pass: %s)",
                       echo_seed, epoch, value[15:0], echo_delay, placed_epoch, text, last_text));
        placed_epoch = -1;
      end
      last_text = text;
    end

    if (placed_epoch < 0 && freed == 0) begin
      fail($sformatf("echo seed %0d: no pass placed a slot at d = %0d in %0d passes", echo_seed, echo_delay, passes));
    end else if (freed == 0) begin
      note($sformatf("echo seed %0d: the slot at d = %0d stayed from the pass of epoch %0d to that of epoch %0d",
                     echo_seed, echo_delay, placed_epoch, passes - 1));
    end

    reg_write(REG_CTRL, '0);
    wait_rx_down();
    stream_kind = STREAM_NONE;
  endtask

  task automatic test_slot_kept();
    int echo_seed = 0;
    int passes = ECHO_PASSES;
    void'($value$plusargs("passes=%d", passes));
    power_up();
    if ($value$plusargs("echo_seed=%d", echo_seed)) begin
      run_echo(echo_seed, passes);
    end else begin
      for (int k = 0; k < ECHO_SEEDS; k++) begin
        run_echo(ECHO_SEED_LIST[k], passes);
      end
    end
  endtask

  // SLOTS FULL
  // 2 TAPS + 1 echoes, 1.5 LSB the strongest and 0.375 LSB the weakest, at
  // delays at least four apart, with LEVEL 32 and an EPOCH whose pshift is 0.
  // R_partner is then abs(C_dec) itself, far above R_local = 5 abs(C_err) at
  // an echo's bin, so every candidate takes the local side. Each pass places
  // the strongest echo that holds no slot, in the lowest free local slot,
  // else the lowest free partner slot; once all 2 TAPS slots are taken, the
  // weakest echo is weaker than every slot's estimate and is never placed.
  // From the first word of epoch FULL_NEW_EPOCH on, an echo of 1.875 LSB stands
  // too: the pass of that epoch must replace the weakest local slot, the one
  // of the echo of rank TAPS - 1, with it, and every slot stays as it is
  // after that (specification, Ranking pass). Slots are compared by enable
  // and delay after every pass; the echoes hold still, so no slot is freed
  // or moved. The samples stay inside 8 bits and every symbol is decided
  // right, with all echoes of the stream at their largest and noise of 4
  // sigma.
  localparam logic [30:0] FULL_EPOCH = 31'h0000_2067;   // s 7, thr_mult 6, margin 2, pshift 0
  localparam int FULL_SHIFT = 7;
  localparam int FULL_EPOCH_WORDS = 32 << FULL_SHIFT;
  localparam int FULL_ECHOES = 2 * TAPS + 1;
  localparam int FULL_NEW_EPOCH = 2 * TAPS + 2;
  localparam int FULL_PASSES = FULL_NEW_EPOCH + 3;
  localparam int FULL_LEVEL = 32;
  localparam int FULL_NEW_SIXTEENTHS = 30;
  localparam int FULL_SEEDS = 2;
  localparam int FULL_SEED_LIST [FULL_SEEDS] = '{1, 2};

  function automatic string table_text(int delays [2 * TAPS]);
    string text = "";
    for (int k = 0; k < 2 * TAPS; k++) begin
      string name = k < TAPS ? $sformatf("LSLOT[%0d]", k) : $sformatf("PSLOT[%0d]", k - TAPS);
      text = {text, delays[k] < 0 ? $sformatf(" %s empty,", name) : $sformatf(" %s d %0d,", name, delays[k])};
    end
    return text.substr(1, text.len() - 2);
  endfunction

  task automatic run_full(int full_seed);
    int expected [2 * TAPS];
    int held [2 * TAPS];
    logic [30:0] lslots [TAPS];
    logic [30:0] pslots [TAPS];
    string delays_text = "";

    stream_state = seeded(longint'(full_seed) + 100);
    echo_delays.delete();
    echo_sixteenths.delete();
    echo_from.delete();
    for (int e = 0; e <= FULL_ECHOES; e++) begin
      int delay;
      bit apart;
      do begin
        delay = draw_range(stream_state, 120, 590);
        apart = 1;
        foreach (echo_delays[f]) begin
          if (delay - echo_delays[f] < 4 && echo_delays[f] - delay < 4) begin
            apart = 0;
          end
        end
      end while (!apart);
      echo_delays.push_back(delay);
      echo_sixteenths.push_back(e < FULL_ECHOES ? 6 + 18 * (FULL_ECHOES - 1 - e) / (FULL_ECHOES - 1)
                                                : FULL_NEW_SIXTEENTHS);
      echo_from.push_back(e < FULL_ECHOES ? 0 : epoch_start(FULL_NEW_EPOCH, FULL_EPOCH_WORDS));
      delays_text = {delays_text, $sformatf(" %0d/16 LSB at d = %0d%s,", echo_sixteenths[e], delay,
                                            e < FULL_ECHOES ? "" : $sformatf(" from epoch %0d", FULL_NEW_EPOCH))};
    end
    stream_kind = STREAM_ECHOES;
    echoes_level = FULL_LEVEL;
    echoes_prefix();
    note($sformatf("seed %0d, echoes:%s", full_seed, delays_text.substr(0, delays_text.len() - 2)));

    reg_write(REG_LEVEL, 31'(FULL_LEVEL));
    reg_write(REG_EPOCH, FULL_EPOCH);
    reg_write(REG_CTRL, 31'hD);

    for (int k = 0; k < 2 * TAPS; k++) begin
      expected[k] = -1;
    end
    for (int epoch = 0; epoch < FULL_PASSES; epoch++) begin
      bit same = 1;
      if (epoch < 2 * TAPS) begin
        expected[epoch] = echo_delays[epoch];
      end else if (epoch == FULL_NEW_EPOCH) begin
        expected[TAPS - 1] = echo_delays[FULL_ECHOES];
      end

      // slots after the apply of the pass
      wait_rx_word(epoch_start(epoch + 1, FULL_EPOCH_WORDS) + 96 + 32);
      for (int k = 0; k < TAPS; k++) begin
        reg_read(REG_LSLOT + 8'(k), lslots[k]);
        held[k] = lslots[k][30] ? int'(lslots[k][25:16]) : -1;
        reg_read(REG_PSLOT + 8'(k), pslots[k]);
        held[TAPS + k] = pslots[k][16] ? int'(pslots[k][15:6]) : -1;
      end
      for (int k = 0; k < 2 * TAPS; k++) begin
        if (held[k] != expected[k]) begin
          same = 0;
        end
      end
      if (verbose) begin
        note($sformatf("seed %0d, pass of epoch %0d: %s", full_seed, epoch, slot_text(lslots, pslots)));
      end
      if (!same) begin
        fail($sformatf("seed %0d: after the pass of epoch %0d the slots read %s, expected %s",
                       full_seed, epoch, table_text(held), table_text(expected)));
        break;
      end
      if (epoch == FULL_NEW_EPOCH) begin
        note($sformatf("seed %0d: the pass of epoch %0d replaced LSLOT[%0d] with the new echo: %s", full_seed,
                       epoch, TAPS - 1, table_text(held)));
      end else if (epoch == FULL_PASSES - 1) begin
        note($sformatf("seed %0d: slots as expected after every pass up to that of epoch %0d", full_seed, epoch));
      end
    end

    reg_write(REG_CTRL, '0);
    wait_rx_down();
    stream_kind = STREAM_NONE;
  endtask

  task automatic test_slots_full();
    int full_seed = 0;
    power_up();
    if ($value$plusargs("full_seed=%d", full_seed)) begin
      run_full(full_seed);
    end else begin
      for (int k = 0; k < FULL_SEEDS; k++) begin
        run_full(FULL_SEED_LIST[k]);
      end
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", rclk_period));
    verbose = $test$plusargs("verbose");
    tclk_period = rclk_period * (1.0 - 100.0e-6);
    test_state = seeded(longint'(seed));
    stream_state = seeded(longint'(seed) + 1);
    port_state = seeded(longint'(seed) + 2);
    rclk_phase = draw_range(test_state, 0, 900) * 1.0e-3;
    tclk_phase = draw_range(test_state, 0, 900) * 1.0e-3;
    mclk_phase = draw_range(test_state, 0, 3100) * 1.0e-3;
    case (test_name)
      "level_write": watchdog_ns = 12000.0;
      "slot_kept": watchdog_ns = 40000.0 * ECHO_SEEDS;
      "slots_full": watchdog_ns = 5000.0 * FULL_PASSES * FULL_SEEDS;
      default: ;
    endcase
    clocks_go = 1;
    $display("RUN %s seed %0d rclk %0.4f ns", test_name, seed, rclk_period);
    case (test_name)
      "drop_count": test_drop_count();
      "level_write": test_level_write();
      "slot_kept": test_slot_kept();
      "slots_full": test_slots_full();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (4) @(negedge mclk);
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
