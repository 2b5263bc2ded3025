module ire_sram_nodes
  import ire_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_enable,
  input  logic                   clock_enable,
  input  logic                   ce,
  input  logic                   we,
  input  logic [7:0]             addr,
  input  logic [NODE_DATA_W-1:0] wdata,
  output logic [NODE_DATA_W-1:0] rdata
);

  logic gated_clk;

  // The macro clock runs in every cycle that reads or writes any node bank. The bank's own chip enable comes from
  // head data late in the cycle, too late for the gate's latch, so the clock is gated by the read of any bank.
  ire_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x256 u_sram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
