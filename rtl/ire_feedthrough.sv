module ire_feedthrough #(
  parameter int LANES = 1,
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   enable,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       in_valid,
  output logic [LANES-1:0]       in_ready,
  input  logic [LANES*WIDTH-1:0] in_data,
  output logic [LANES-1:0]       out_valid,
  input  logic [LANES-1:0]       out_ready,
  output logic [LANES*WIDTH-1:0] out_data
);

  logic gated_clk;

  ire_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ire_skid #(
      .WIDTH (WIDTH)
    ) u_skid (
      .clk        (gated_clk),
      .rst_sync_n (rst_sync_n),
      .in_valid   (in_valid[i]),
      .in_ready   (in_ready[i]),
      .in_data    (in_data[WIDTH*i +: WIDTH]),
      .out_valid  (out_valid[i]),
      .out_ready  (out_ready[i]),
      .out_data   (out_data[WIDTH*i +: WIDTH])
    );
  end

endmodule
