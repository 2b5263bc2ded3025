module ire_reset_sync #(
  parameter int GATES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  output logic [GATES-1:0] rst_gate_n,
  output logic             rst_sync_n
);

  logic [1:0] sync_stages;

  // both edges pass two flops, so logic and the other domain see a timed reset
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], rst_n};
  end

  assign rst_sync_n = sync_stages[1] | scan_mode;

  // Each gate asserts at once and releases one edge after rst_sync_n, because it samples the synchronizer's output.
  // A gate that took the reset input through flops of its own could resolve the release an edge earlier than
  // rst_sync_n and open its ports while the logic behind them is still in reset. Only port handshakes use a gate,
  // and a level with ports on several edges takes one for each edge, so that every gate flop sits beside its ports.
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    logic gate_stages;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_stages <= 1'b0;
      end else begin
        gate_stages <= sync_stages[1];
      end
    end

    assign rst_gate_n[g] = gate_stages | scan_mode;
  end

endmodule
