module ire_sram_nodes
  import ire_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [7:0]             addr,
  input  logic [NODE_DATA_W-1:0] wdata,
  output logic [NODE_DATA_W-1:0] rdata
);

  fakeram7_256x256 u_sram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
