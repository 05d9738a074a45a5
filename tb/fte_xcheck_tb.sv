// Reset check of fte in four states with the lane down.
`timescale 1ns / 1fs

module fte_xcheck_tb;

  // TIMING
  localparam time RESET_MIN = 16ns;                  // shortest reset with all clocks running
  localparam time SETTLE = 32ns;                     // synchronizer and handshake edges after power-up
  localparam time GAP = 80ns;                        // observation between two resets
  localparam int ERRORS_SHOWN = 20;

  // CLOCKS
  logic rclk = 1'b0;
  logic tclk = 1'b0;
  logic mclk = 1'b0;
  logic sclk = 1'b0;

  // RESETS AND TEST
  logic rrst_n = 1'b1;
  logic trst_n = 1'b1;
  logic mrst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // DATA
  logic [399:0] serdes_rx_data = '0;
  wire  [399:0] serdes_tx_data;
  wire  [99:0]  pcs_rx_data;
  wire          pcs_rx_valid;
  logic [99:0]  pcs_tx_data = '0;
  logic [31:0]  pkt_in_data = '0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_last = 1'b0;
  wire          pkt_in_ready;
  wire  [31:0]  pkt_out_data;
  wire          pkt_out_valid;
  wire          pkt_out_last;
  logic         pkt_out_ready = 1'b1;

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

  // CLOCK GENERATION
  // tclk is 100 ppm slow and starts at a seeded phase against rclk.
  always #0.4705ns rclk = ~rclk;

  initial begin
    #($urandom_range(940, 0) * 1ps);
    forever #0.470547ns tclk = ~tclk;
  end

  always #1.6ns mclk = ~mclk;
  always #2.5ns sclk = ~sclk;

  // INPUT TRAFFIC
  // Sample and symbol inputs keep changing, with known values, while the lane is down.
  always @(posedge rclk) serdes_rx_data <= {13{$urandom}};
  always @(posedge tclk) pcs_tx_data <= {4{$urandom}};
  always @(posedge mclk) pkt_out_ready <= $urandom_range(1, 0);

  // CHECKS
  // Checking starts once the power-up reset has ended and settled, and then
  // runs through every later reset. The lane stays down, so pcs_rx_valid
  // and serdes_tx_data must be exactly zero, not only known.
  logic checking = 1'b0;
  int errors = 0;
  int checks_rx = 0;
  int checks_tx = 0;
  int checks_packet = 0;
  string phase = "power-up";

  function automatic void fail(string what);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $error("%s: %s at %0t", phase, what, $realtime);
    end
  endfunction

  always @(posedge rclk) begin
    if (checking) begin
      checks_rx++;
      if (pcs_rx_valid !== 1'b0) fail($sformatf("pcs_rx_valid is %b", pcs_rx_valid));
    end
  end

  always @(posedge tclk) begin
    if (checking) begin
      checks_tx++;
      if (serdes_tx_data !== '0) fail($sformatf("serdes_tx_data is %h", serdes_tx_data));
    end
  end

  always @(posedge mclk) begin
    if (checking) begin
      checks_packet++;
      if ($isunknown(pkt_in_ready)) fail($sformatf("pkt_in_ready is %b", pkt_in_ready));
      if ($isunknown(pkt_out_valid)) fail($sformatf("pkt_out_valid is %b", pkt_out_valid));
      if ($isunknown(pkt_out_last)) fail($sformatf("pkt_out_last is %b", pkt_out_last));
      if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data)) begin
        fail($sformatf("pkt_out_data is %h while valid", pkt_out_data));
      end
      if (!mrst_n && pkt_in_ready !== 1'b0) fail("pkt_in_ready is not 0 in mrst_n");
    end
  end

  // pkt_in_ready must fall with the reset itself, not at the next edge.
  always @(negedge mrst_n) begin
    if (checking) begin
      #1ps;
      if (pkt_in_ready !== 1'b0) fail("pkt_in_ready is not 0 after the mrst_n assertion");
    end
  end

  // RESET SEQUENCE
  task automatic pulse(input string name, input logic rx, input logic tx, input logic management);
    phase = name;
    #($urandom_range(3200, 0) * 1ps);
    if (rx) rrst_n = 1'b0;
    if (tx) trst_n = 1'b0;
    if (management) mrst_n = 1'b0;
    #RESET_MIN;
    rrst_n = 1'b1;
    trst_n = 1'b1;
    mrst_n = 1'b1;
    #GAP;
  endtask

  // Power-up: every input driven and the clocks running in an unknown state
  // for power_up_ns (20 by default) before the resets are asserted. From a
  // random start, 0 asserts them on the start state itself, so a clock gate
  // that happens to start shut stays shut through the reset.
  real power_up_ns = 20.0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("power_up_ns=%f", power_up_ns));

    #(power_up_ns * 1ns);
    rrst_n = 1'b0;
    trst_n = 1'b0;
    mrst_n = 1'b0;
    #RESET_MIN;
    rrst_n = 1'b1;
    trst_n = 1'b1;
    mrst_n = 1'b1;
    #SETTLE;
    checking = 1'b1;
    #GAP;

    pulse("rrst_n alone", 1'b1, 1'b0, 1'b0);
    pulse("trst_n alone", 1'b0, 1'b1, 1'b0);
    pulse("mrst_n alone", 1'b0, 1'b0, 1'b1);
    pulse("all resets", 1'b1, 1'b1, 1'b1);

    // A run in which no check fired proves nothing.
    if (checks_rx < 100 || checks_tx < 100 || checks_packet < 30) begin
      fail($sformatf("too few checks (%0d rclk, %0d tclk, %0d mclk)",
                     checks_rx, checks_tx, checks_packet));
    end

    if (errors == 0) begin
      $display("XCHECK PASS: %0d rclk, %0d tclk and %0d mclk checks", checks_rx, checks_tx,
               checks_packet);
      $finish;
    end
    $display("XCHECK FAIL: %0d errors", errors);
    $fatal(1, "four-state reset check failed");
  end

  // WATCHDOG
  initial begin
    #5us;
    $display("XCHECK FAIL: watchdog");
    $fatal(1, "four-state reset check did not finish");
  end

endmodule
