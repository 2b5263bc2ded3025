// Reset synchronizer of a reset that enters the engine at a die pin, asynchronously.
//
// Like ire_reset_sync, it makes a synchronous version of the reset for the domain's logic and, for each port gate,
// a version that asserts at once and releases after the synchronous version. Here each gate is a chain of two flops
// that the reset input clears at once: the first samples the synchronous version and the second the first, so the
// gate releases two edges after the synchronous version, whichever edge the synchronizer takes the release on, and
// the reset input reaches only the first flop of two-flop chains. The slices' resets come from the top's synchronous
// reset and keep ire_reset_sync, whose gates are single flops.
module ire_die_reset_sync #(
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

  // Only port handshakes use a gate, and a level with ports on several edges takes one for each edge, so that every
  // gate's flops sit beside its ports.
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    logic [1:0] gate_stages;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_stages <= '0;
      end else begin
        gate_stages <= {gate_stages[0], sync_stages[1]};
      end
    end

    assign rst_gate_n[g] = gate_stages[1] | scan_mode;
  end

endmodule
