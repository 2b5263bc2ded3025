module ire_done_station
  import ire_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        rst_gate_n,
  input  logic                        sweep_busy,

  input  logic [DONE_LANES-1:0]       done_valid,
  output logic [DONE_LANES-1:0]       done_ready,
  input  logic [DONE_LANES*CTX_W-1:0] done_ctx,

  output logic [DONE_LANES-1:0]       out_valid,
  input  logic                        out_ready,
  output logic [DONE_LANES*CTX_W-1:0] out_ctx
);

  localparam int WIDTH = DONE_LANES * (CTX_W + 1);

  logic             station_rst_n;
  logic             accept;
  logic             held_valid;
  logic [WIDTH-1:0] held_data;

  // The station is held in reset until the count sweep ends, so done_ready
  // stays low through the sweep.
  assign station_rst_n = rst_sync_n && !sweep_busy;

  // all eight lanes move as one batch
  ire_skid #(
    .WIDTH               (WIDTH),
    .SPARE_FOLLOWS_INPUT (1'b1)
  ) u_skid (
    .clk        (clk),
    .rst_sync_n (station_rst_n),
    .in_valid   (|done_valid),
    .in_ready   (accept),
    .in_data    ({done_valid, done_ctx}),
    .out_valid  (held_valid),
    .out_ready  (out_ready),
    .out_data   (held_data)
  );

  assign done_ready = {DONE_LANES{accept && rst_gate_n}};
  assign out_valid = held_data[WIDTH-1:DONE_LANES*CTX_W] & {DONE_LANES{held_valid}};
  assign out_ctx = held_data[DONE_LANES*CTX_W-1:0];

endmodule
