module ire_drop_station
  import ire_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          sweep_busy,

  input  logic [NUM_SLICES-1:0]         drop_valid,
  output logic [NUM_SLICES-1:0]         drop_ready,
  input  logic [NUM_SLICES*CTX_W-1:0]   drop_ctx,
  input  logic [NUM_SLICES*COUNT_W-1:0] drop_count,

  output logic [NUM_SLICES-1:0]         out_valid,
  input  logic [NUM_SLICES-1:0]         out_ready,
  output logic [NUM_SLICES*CTX_W-1:0]   out_ctx,
  output logic [NUM_SLICES*COUNT_W-1:0] out_count
);

  localparam int WIDTH = CTX_W + COUNT_W;

  logic station_rst_n;

  // held in reset through the count sweep, so drop_ready stays low
  assign station_rst_n = rst_sync_n && !sweep_busy;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    ire_skid #(
      .WIDTH (WIDTH)
    ) u_skid (
      .clk        (clk),
      .rst_sync_n (station_rst_n),
      .in_valid   (drop_valid[k]),
      .in_ready   (drop_ready[k]),
      .in_data    ({drop_count[k*COUNT_W +: COUNT_W], drop_ctx[k*CTX_W +: CTX_W]}),
      .out_valid  (out_valid[k]),
      .out_ready  (out_ready[k]),
      .out_data   ({out_count[k*COUNT_W +: COUNT_W], out_ctx[k*CTX_W +: CTX_W]})
    );
  end

endmodule
