// Toggle handshake that carries a held image from one clock domain to another.
module cdc_handshake #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // SOURCE
  input  logic             src_clk,
  input  logic             src_rst,       // own or far reset, released on src_clk
  input  logic             src_send,      // the image changed
  input  logic [WIDTH-1:0] src_data,

  // DESTINATION
  input  logic             dst_clk,
  input  logic             dst_rst,       // own or far reset, released on dst_clk
  input  logic             dst_data_rst,  // own reset only
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_load,      // dst_data was loaded at the last edge

  input  logic             scan_en
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             pending;
  logic             source_take;
  logic             destination_take;
  logic             held_clk;
  logic             data_clk;
  logic             src_reset;
  logic             dst_reset;
  logic             dst_data_reset;

  // RESETS
  // Each end takes its resets through a flop of its own clock. A reset's
  // assertion is asynchronous, and in a take qualifier or a gate enable it
  // could reach an image gate's latch between edges, so that some bits of
  // the image took the new word and others kept the old.
  always_ff @(posedge src_clk) begin
    src_reset <= src_rst;
  end

  always_ff @(posedge dst_clk) begin
    dst_reset      <= dst_rst;
    dst_data_reset <= dst_data_rst;
  end

  // SOURCE END
  // A reset of either end leaves pending set, so the whole image is sent
  // again once both ends are out of reset.
  sync_2ff u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign source_take = pending && (request == acknowledge_sync);

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else if (source_take) begin
      request <= ~request;
      pending <= src_send;
    end else if (src_send) begin
      pending <= 1'b1;
    end
  end

  // Both images are clocked only in the cycles that load them.
  clock_gate u_held_gate (
    .clk       (src_clk),
    .enable    (source_take && !src_reset),
    .scan_en,
    .clk_gated (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_data;
  end

  // DESTINATION END
  sync_2ff u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign destination_take = (request_sync != acknowledge) && !dst_reset;

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  clock_gate u_data_gate (
    .clk       (dst_clk),
    .enable    (dst_data_reset || destination_take),
    .scan_en,
    .clk_gated (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dst_data <= dst_data_reset ? RESET_VALUE : held;
  end

  // The image's clear counts as a load, because it comes one edge after the
  // other registers of the domain take the reset, and their gates must open
  // for it as well.
  always_ff @(posedge dst_clk) begin
    dst_load <= dst_data_reset || destination_take;
  end

endmodule
