module ire_sram_heads
  import ire_pkg::*;
(
  input  logic              clk,
  input  logic              test_enable,
  input  logic              ce,
  input  logic              we,
  input  logic [10:0]       addr,
  input  logic [HEAD_W-1:0] wdata,
  output logic [HEAD_W-1:0] rdata
);

  logic gated_clk;

  // gated macro clock
  ire_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_2048x39 u_sram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
