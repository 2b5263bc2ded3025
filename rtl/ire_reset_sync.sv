module ire_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_gate_n,
  output logic rst_sync_n
);

  logic [1:0] gate_stages;
  logic [1:0] sync_stages;

  // asserts at once, releases after two edges; only port handshakes use it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_stages <= 2'b00;
    end else begin
      gate_stages <= {gate_stages[0], 1'b1};
    end
  end

  // both edges pass two flops, so logic and the other domain see a timed reset
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], rst_n};
  end

  assign rst_gate_n = gate_stages[1] | scan_mode;
  assign rst_sync_n = sync_stages[1] | scan_mode;

endmodule
