`timescale 1ns/1ps

module ire_engine_scan_tb;
  import ire_pkg::*;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // both shift clocks at 100 MHz with their edges together
  always #5 begin
    clk = ~clk;
    axi_clk = clk;
  end

  // shift mode: scan enable and scan mode high, functional inputs idle
  ire_engine dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .req_valid     ('0),
    .req_data      ('0),
    .rec_ready     ('0),
    .done_valid    ('0),
    .done_ctx      ('0),
    .rel_ready     ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awprot  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arprot  ('0),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS (SCAN_CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
