module ire_feedthrough #(
  parameter int LANES = 1,
  parameter int WIDTH = 8,
  // 1: a two-entry queue whose input valid and output ready reach its control registers only (ire_port_queue)
  parameter bit PORT_QUEUE = 1'b0,
  // bits that share a copy of the queue's head pointer
  parameter int QUEUE_GROUP_W = 8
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

  if (PORT_QUEUE) begin : g_queue
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      ire_port_queue #(
        .WIDTH   (WIDTH),
        .GROUP_W (QUEUE_GROUP_W)
      ) u_queue (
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
  end else begin : g_skid
    // a skid station per lane. The spare entry takes the input in every cycle while it is empty, and its enables come
    // from copies of its empty flag, one per group of bits, so the input valid reaches only the three control flops.
    localparam int GROUP_W = 64;
    localparam int GROUPS = (WIDTH + GROUP_W - 1) / GROUP_W;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic              fire;
      logic              spare_valid;
      logic [GROUPS-1:0] spare_empty;
      logic [WIDTH-1:0]  spare_data;

      assign fire = in_valid[i] && in_ready[i];

      always_ff @(posedge gated_clk) begin
        if (!rst_sync_n) begin
          out_valid[i] <= 1'b0;
          spare_valid <= 1'b0;
          spare_empty <= '1;
          in_ready[i] <= 1'b0;
        end else begin
          if (!out_valid[i] || out_ready[i]) begin
            out_valid[i] <= spare_valid || fire;
            spare_valid <= 1'b0;
            spare_empty <= '1;
          end else if (fire) begin
            spare_valid <= 1'b1;
            spare_empty <= '0;
          end
          in_ready[i] <= !(out_valid[i] && !out_ready[i] && (spare_valid || fire));
        end
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int LOW = g * GROUP_W;
        localparam int SIZE = (WIDTH - LOW < GROUP_W) ? WIDTH - LOW : GROUP_W;

        always_ff @(posedge gated_clk) begin
          if (spare_empty[g]) begin
            spare_data[LOW +: SIZE] <= in_data[WIDTH*i + LOW +: SIZE];
          end
        end
      end

      always_ff @(posedge gated_clk) begin
        if (!out_valid[i] || out_ready[i]) begin
          out_data[WIDTH*i +: WIDTH] <= spare_valid ? spare_data : in_data[WIDTH*i +: WIDTH];
        end
      end
    end
  end

endmodule
