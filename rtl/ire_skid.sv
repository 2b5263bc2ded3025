module ire_skid #(
  parameter int WIDTH = 8,
  parameter bit SPARE_FOLLOWS_INPUT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // Ready is a register, so a word sent while it falls lands in the spare entry. A word is only accepted
  // while the spare entry is empty, so a station whose input arrives late from a port can let the empty
  // spare entry follow the input, and its load enable then comes from a register alone.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid   <= spare_valid || (in_valid && in_ready);
        spare_valid <= 1'b0;
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
      end
      in_ready <= !(out_valid && !out_ready && (spare_valid || (in_valid && in_ready)));
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (SPARE_FOLLOWS_INPUT ? !spare_valid : (in_valid && in_ready && out_valid && !out_ready)) begin
      spare_data <= in_data;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_sync_n) (in_valid && in_ready) |-> !spare_valid);

endmodule
