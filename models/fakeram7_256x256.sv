module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] words [256];

  // Read data is registered and held while ce_in is low. The Liberty model
  // gives no rule for a read and a write in one cycle, so this model returns
  // the old word then. The design never uses read data of a write cycle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
    end
  end

  // a write replaces the whole word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

endmodule
