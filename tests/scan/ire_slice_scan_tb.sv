`timescale 1ns/1ps

module ire_slice_scan_tb;
  import ire_pkg::*;

  logic clk = 1'b0;
  logic [SCAN_CHAINS_SLICE-1:0] scan_in;
  logic [SCAN_CHAINS_SLICE-1:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // shift mode: scan enable and scan mode high, functional inputs idle
  ire_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pos_east       (1'b0),
    .rqin_valid     ('0),
    .rqin_data      ('0),
    .rqout_ready    ('0),
    .ftin_valid     ('0),
    .ftin_data      ('0),
    .ftout_ready    ('0),
    .rec_ready      ('0),
    .w_pkt_valid    ('0),
    .w_pkt_tag      ('0),
    .w_pkt_desc     ('0),
    .w_mem_valid    ('0),
    .w_mem_ep       ('0),
    .w_mem_tag      ('0),
    .w_drop_ready   ('0),
    .w_tbl_valid    ('0),
    .w_tbl_write    ('0),
    .w_tbl_cfg      ('0),
    .w_tbl_read_sel ('0),
    .w_tbl_addr     ('0),
    .w_tbl_wdata    ('0),
    .w_tbl_flip     ('0),
    .e_pkt_valid    ('0),
    .e_pkt_tag      ('0),
    .e_pkt_desc     ('0),
    .e_mem_valid    ('0),
    .e_mem_ep       ('0),
    .e_mem_tag      ('0),
    .e_drop_ready   ('0),
    .e_tbl_valid    ('0),
    .e_tbl_write    ('0),
    .e_tbl_cfg      ('0),
    .e_tbl_read_sel ('0),
    .e_tbl_addr     ('0),
    .e_tbl_wdata    ('0),
    .e_tbl_flip     ('0)
  );

  scan_shift_check #(
    .CHAINS (SCAN_CHAINS_SLICE)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
