`timescale 1ns/1ps

module ire_engine_reset_tb;
  import ire_pkg::*;

  // the specification's minimum resets: 8 clk cycles, which is 4 axi_clk cycles
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic ready;

  logic [REQ_PORTS-1:0]  req_ready;
  logic [REC_LANES-1:0]  rec_valid;
  logic [DONE_LANES-1:0] done_ready;
  logic [REL_LANES-1:0]  rel_valid;
  logic                  s_axi_awready;
  logic                  s_axi_wready;
  logic                  s_axi_bvalid;
  logic                  s_axi_arready;
  logic                  s_axi_rvalid;
  logic                  irq;

  // axi_clk is clk divided by two, its rising edges on those of clk
  always #0.339 begin
    clk = ~clk;
    if (clk) begin
      axi_clk = ~axi_clk;
    end
  end

  // idle inputs: no valid, every ready at the run's level
  ire_engine dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .req_valid     ('0),
    .req_ready     (req_ready),
    .req_data      ('0),
    .rec_valid     (rec_valid),
    .rec_ready     ({REC_LANES{ready}}),
    .rec_data      (),
    .done_valid    ('0),
    .done_ready    (done_ready),
    .done_ctx      ('0),
    .rel_valid     (rel_valid),
    .rel_ready     ({REL_LANES{ready}}),
    .rel_ctx       (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_awprot  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (ready),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_arprot  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (ready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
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

    ready = $value$plusargs("ready=%d", value) ? value[0] : 1'b1;
    unknown = 0;

    // the design starts from unknown state, and both resets are held for exactly their minimum
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      outputs = 0;
      watch("req_ready", req_ready, REQ_PORTS, cycle);
      watch("rec_valid", rec_valid, REC_LANES, cycle);
      watch("done_ready", done_ready, DONE_LANES, cycle);
      watch("rel_valid", rel_valid, REL_LANES, cycle);
      watch("s_axi_awready", s_axi_awready, 1, cycle);
      watch("s_axi_wready", s_axi_wready, 1, cycle);
      watch("s_axi_bvalid", s_axi_bvalid, 1, cycle);
      watch("s_axi_arready", s_axi_arready, 1, cycle);
      watch("s_axi_rvalid", s_axi_rvalid, 1, cycle);
      watch("irq", irq, 1, cycle);
      @(negedge clk);
    end

    $display("RESET ready %0d: %0d cycles, %0d output bits, %0d unknown", ready, WATCH_CYCLES, outputs, unknown);
    if (unknown == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d samples of control outputs unknown after reset", unknown);
    end
    $finish;
  end

endmodule
