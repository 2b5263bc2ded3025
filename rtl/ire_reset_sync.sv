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

  // Each gate asserts at once and releases after two edges, and only port handshakes use it. A level with
  // ports on several edges takes a gate for each edge, so that no gate reaches across the die.
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    logic [1:0] gate_stages;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_stages <= 2'b00;
      end else begin
        gate_stages <= {gate_stages[0], 1'b1};
      end
    end

    assign rst_gate_n[g] = gate_stages[1] | scan_mode;
  end

  // both edges pass two flops, so logic and the other domain see a timed reset
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], rst_n};
  end

  assign rst_sync_n = sync_stages[1] | scan_mode;

endmodule
