module ire_req_queue
  import ire_pkg::*;
(
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_gate_n,
  input  logic hold,
  input  logic in_valid,
  output logic in_ready,
  input  req_t in_data,
  output logic out_valid,
  input  logic out_ready,
  output req_t out_data
);

  localparam int DEPTH = 3;

  req_t       entries [DEPTH];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] level;
  logic       ready_reg;
  logic       push;
  logic       pop;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign in_ready = ready_reg & rst_gate_n;
  assign push = in_valid & in_ready;
  assign out_valid = level != 2'd0;
  assign pop = out_valid & out_ready;
  assign out_data = entries[read_index];

  // Ready is a register, so it falls one word early: a word may still arrive
  // in the cycle after the queue decides it is full.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      level <= 2'd0;
      ready_reg <= 1'b0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      level <= level + 2'(push) - 2'(pop);
      ready_reg <= !hold && (3'(level) + 3'(push) <= 3'(DEPTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= in_data;
    end
  end

endmodule
