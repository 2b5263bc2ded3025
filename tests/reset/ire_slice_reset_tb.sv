`timescale 1ns/1ps

module ire_slice_reset_tb;
  import ire_pkg::*;

  // the specification's minimum main reset, and the cycles watched after it
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;
  localparam int CL = COPY_LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pos_east;
  logic ready;

  logic [1:0]         rqin_ready;
  logic [1:0]         rqout_valid;
  logic [CL-1:0]      ftin_ready;
  logic [CL-1:0]      ftout_valid;
  logic [CL-1:0]      rec_valid;
  logic               w_mem_ready;
  logic [NUM_TAGS-1:0] w_mem_tag_busy;
  logic               w_drop_valid;
  logic               w_tbl_rvalid;
  logic               e_mem_ready;
  logic [NUM_TAGS-1:0] e_mem_tag_busy;
  logic               e_drop_valid;
  logic               e_tbl_rvalid;

  always #0.339 clk = ~clk;

  // idle inputs: no valid, every ready at the run's level
  ire_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .pos_east       (pos_east),
    .rqin_valid     ('0),
    .rqin_ready     (rqin_ready),
    .rqin_data      ('0),
    .rqout_valid    (rqout_valid),
    .rqout_ready    ({2{ready}}),
    .rqout_data     (),
    .ftin_valid     ('0),
    .ftin_ready     (ftin_ready),
    .ftin_data      ('0),
    .ftout_valid    (ftout_valid),
    .ftout_ready    ({CL{ready}}),
    .ftout_data     (),
    .rec_valid      (rec_valid),
    .rec_ready      ({CL{ready}}),
    .rec_data       (),
    .w_pkt_valid    (1'b0),
    .w_pkt_tag      ('0),
    .w_pkt_desc     ('0),
    .w_mem_valid    ('0),
    .w_mem_ep       ('0),
    .w_mem_tag      ('0),
    .w_mem_ready    (w_mem_ready),
    .w_mem_tag_busy (w_mem_tag_busy),
    .w_drop_valid   (w_drop_valid),
    .w_drop_ready   (ready),
    .w_drop_ctx     (),
    .w_drop_count   (),
    .w_drop_stat    (),
    .w_tbl_valid    (1'b0),
    .w_tbl_write    (1'b0),
    .w_tbl_cfg      (1'b0),
    .w_tbl_read_sel (1'b0),
    .w_tbl_addr     ('0),
    .w_tbl_wdata    ('0),
    .w_tbl_flip     ('0),
    .w_tbl_rvalid   (w_tbl_rvalid),
    .w_tbl_rdata    (),
    .e_pkt_valid    (1'b0),
    .e_pkt_tag      ('0),
    .e_pkt_desc     ('0),
    .e_mem_valid    ('0),
    .e_mem_ep       ('0),
    .e_mem_tag      ('0),
    .e_mem_ready    (e_mem_ready),
    .e_mem_tag_busy (e_mem_tag_busy),
    .e_drop_valid   (e_drop_valid),
    .e_drop_ready   (ready),
    .e_drop_ctx     (),
    .e_drop_count   (),
    .e_drop_stat    (),
    .e_tbl_valid    (1'b0),
    .e_tbl_write    (1'b0),
    .e_tbl_cfg      (1'b0),
    .e_tbl_read_sel (1'b0),
    .e_tbl_addr     ('0),
    .e_tbl_wdata    ('0),
    .e_tbl_flip     ('0),
    .e_tbl_rvalid   (e_tbl_rvalid),
    .e_tbl_rdata    ()
  );

  int unknown;
  int outputs;

  task automatic watch(string name, logic [31:0] value, int width, int cycle);
    outputs += width;
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        string bits = $sformatf("%b", value);
        $display("RESET unknown %s = %s in cycle %0d after reset", name, bits.substr(32 - width, 31), cycle);
      end
      unknown++;
    end
  endtask

  initial begin
    int value;

    pos_east = $value$plusargs("pos_east=%d", value) ? value[0] : 1'b0;
    ready = $value$plusargs("ready=%d", value) ? value[0] : 1'b1;
    unknown = 0;

    // the design starts from unknown state, and the reset is held for exactly its minimum
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      outputs = 0;
      watch("rqin_ready", rqin_ready, 2, cycle);
      watch("rqout_valid", rqout_valid, 2, cycle);
      watch("ftin_ready", ftin_ready, CL, cycle);
      watch("ftout_valid", ftout_valid, CL, cycle);
      watch("rec_valid", rec_valid, CL, cycle);
      watch("w_mem_ready", w_mem_ready, 1, cycle);
      watch("w_mem_tag_busy", w_mem_tag_busy, NUM_TAGS, cycle);
      watch("w_drop_valid", w_drop_valid, 1, cycle);
      watch("w_tbl_rvalid", w_tbl_rvalid, 1, cycle);
      watch("e_mem_ready", e_mem_ready, 1, cycle);
      watch("e_mem_tag_busy", e_mem_tag_busy, NUM_TAGS, cycle);
      watch("e_drop_valid", e_drop_valid, 1, cycle);
      watch("e_tbl_rvalid", e_tbl_rvalid, 1, cycle);
      @(negedge clk);
    end

    $display("RESET pos_east %0d ready %0d: %0d cycles, %0d output bits, %0d unknown", pos_east, ready, WATCH_CYCLES,
             outputs, unknown);
    if (unknown == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d samples of control outputs unknown after reset", unknown);
    end
    $finish;
  end

endmodule
