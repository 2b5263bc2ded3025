`timescale 1ps/1ps

module ire_axi_tb;
  import ire_pkg::*;

  localparam int TP_LATENCY = 3;
  localparam int EP_READ_DELAY = 30;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_CTRL = 16'h0008;
  localparam logic [15:0] A_VTEP_IP = 16'h0010;
  localparam logic [15:0] A_SMAC_LO = 16'h0014;
  localparam logic [15:0] A_SMAC_HI = 16'h0018;
  localparam logic [15:0] A_UDP_SPORT = 16'h001C;
  localparam logic [15:0] A_UDP_DPORT = 16'h0020;
  localparam logic [15:0] A_IP_HDR = 16'h0024;
  localparam logic [15:0] A_ERR_STATUS = 16'h0030;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0034;
  localparam logic [15:0] A_REQ_COUNT = 16'h0040;
  localparam logic [15:0] A_COPY_COUNT = 16'h0044;
  localparam logic [15:0] A_DROP_COUNT = 16'h0048;
  localparam logic [15:0] A_RELEASE_COUNT = 16'h004C;
  localparam logic [15:0] A_UNDERFLOW_COUNT = 16'h0050;
  localparam logic [15:0] A_INIT_ERR_COUNT = 16'h0054;
  localparam logic [15:0] A_LIST_ERR_COUNT = 16'h0058;
  localparam logic [15:0] A_ECC_CORR_COUNT = 16'h005C;
  localparam logic [15:0] A_ECC_UNCORR_COUNT = 16'h0060;
  localparam logic [15:0] A_TBL_CTRL = 16'h0100;
  localparam logic [15:0] A_TBL_ADDR = 16'h0104;
  localparam logic [15:0] A_TBL_FLIP = 16'h0108;
  localparam logic [15:0] A_TBL_DATA0 = 16'h0120;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks from one process, rising edges together
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic phase = 1'b0;

  always begin
    #339;
    clk = 1'b1;
    axi_clk = !phase;
    #339;
    clk = 1'b0;
    phase = !phase;
  end

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic main_rst_gate_n;
  logic main_rst_sync_n;
  logic axi_rst_gate_n;
  logic axi_rst_sync_n;

  ire_die_reset_sync u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_gate_n (main_rst_gate_n),
    .rst_sync_n (main_rst_sync_n)
  );

  ire_die_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .scan_mode  (1'b0),
    .rst_gate_n (axi_rst_gate_n),
    .rst_sync_n (axi_rst_sync_n)
  );

  // AXI master side
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  // between the units
  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_word;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        irq_level;
  logic        table_busy;
  logic        tbl_reg_access;
  logic        tbl_reg_write;
  logic [3:0]  tbl_reg_index;
  logic [31:0] tbl_reg_wdata;
  logic [31:0] tbl_reg_rdata;
  logic        tbl_reg_err;
  logic        cfg_enable;
  cfg_t        cfg;
  logic        cfg_push;

  // events, driven by the test
  logic        sweep_busy;
  logic [3:0]  ev_underflow = '0;
  logic        ev_init_nonzero = 1'b0;
  logic [1:0]  ev_release = '0;
  logic        ev_admit = 1'b0;
  logic        ev_list_short = 1'b0;
  logic        ev_list_long = 1'b0;
  logic        ev_slot_over = 1'b0;
  logic        ev_invalid_head = 1'b0;
  logic [NUM_SLICES*8-1:0] drop_stat = '0;
  logic [9:0]              drop_copies = '0;
  logic [REC_LANES-1:0]    rec_fire = '0;

  // count sweep stand-in, 64 cycles after the main reset
  int sweep_count;

  always_ff @(posedge clk) begin
    if (!main_rst_sync_n) begin
      sweep_busy <= 1'b1;
      sweep_count <= 0;
    end else if (sweep_busy) begin
      sweep_count <= sweep_count + 1;
      if (sweep_count == 63) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  ire_axi_slave u_axi (
    .axi_clk         (axi_clk),
    .rst_sync_n      (axi_rst_sync_n),
    .rst_gate_n      (axi_rst_gate_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (3'd0),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (4'hF),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (3'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .main_rst_sync_n (main_rst_sync_n),
    .main_sweep_busy (sweep_busy),
    .main_table_busy (table_busy),
    .main_irq        (irq_level),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_word        (reg_word),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata)
  );

  ire_regfile u_regfile (
    .clk             (clk),
    .rst_sync_n      (main_rst_sync_n),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_word        (reg_word),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .tbl_reg_access  (tbl_reg_access),
    .tbl_reg_write   (tbl_reg_write),
    .tbl_reg_index   (tbl_reg_index),
    .tbl_reg_wdata   (tbl_reg_wdata),
    .tbl_reg_rdata   (tbl_reg_rdata),
    .tbl_reg_err     (tbl_reg_err),
    .cfg_enable      (cfg_enable),
    .cfg             (cfg),
    .cfg_push        (cfg_push),
    .irq_level       (irq_level),
    .ev_underflow    (ev_underflow),
    .ev_init_nonzero (ev_init_nonzero),
    .ev_release      (ev_release),
    .ev_admit        (ev_admit),
    .ev_list_short   (ev_list_short),
    .ev_list_long    (ev_list_long),
    .ev_slot_over    (ev_slot_over),
    .ev_invalid_head (ev_invalid_head),
    .drop_stat       (drop_stat),
    .drop_copies     (drop_copies),
    .rec_fire        (rec_fire)
  );

  // table port and table bus
  logic                      tp_valid;
  logic                      tp_write;
  logic                      tp_target;
  logic [11:0]               tp_addr;
  logic [NODE_DATA_W-1:0]    tp_wdata;
  logic                      tp_rvalid;
  logic [NODE_DATA_W-1:0]    tp_rdata;
  logic                      tbl_valid;
  logic                      tbl_write;
  logic                      tbl_cfg;
  logic [NUM_SLICES-1:0]     tbl_read_sel;
  logic [EP_W-1:0]           tbl_addr;
  logic [EP_DATA_W-1:0]      tbl_wdata;
  logic [EP_CHECK_W-1:0]     tbl_flip;
  logic [NUM_SLICES-1:0]     ret_valid;
  logic [NUM_SLICES*32-1:0]  ret_data;

  ire_table_seq u_seq (
    .clk          (clk),
    .rst_sync_n   (main_rst_sync_n),
    .reg_access   (tbl_reg_access),
    .reg_write    (tbl_reg_write),
    .reg_index    (tbl_reg_index),
    .reg_wdata    (tbl_reg_wdata),
    .reg_rdata    (tbl_reg_rdata),
    .reg_err      (tbl_reg_err),
    .busy         (table_busy),
    .cfg          (cfg),
    .cfg_push     (cfg_push),
    .tp_valid     (tp_valid),
    .tp_write     (tp_write),
    .tp_target    (tp_target),
    .tp_addr      (tp_addr),
    .tp_wdata     (tp_wdata),
    .tp_rvalid    (tp_rvalid),
    .tp_rdata     (tp_rdata),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_cfg      (tbl_cfg),
    .tbl_read_sel (tbl_read_sel),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_flip     (tbl_flip),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data)
  );

  // heads and nodes stand-in with a fixed read latency
  logic [HEAD_W-1:0]      heads_mem [4096];
  logic [NODE_DATA_W-1:0] nodes_mem [1024];
  logic [TP_LATENCY-1:0]  tp_pipe_valid;
  logic [NODE_DATA_W-1:0] tp_pipe_data [TP_LATENCY];

  always_ff @(posedge clk) begin
    if (tp_valid && tp_write) begin
      if (tp_target) begin
        nodes_mem[tp_addr[9:0]] <= tp_wdata;
      end else begin
        heads_mem[tp_addr] <= tp_wdata[HEAD_W-1:0];
      end
    end
    tp_pipe_valid <= {tp_pipe_valid[TP_LATENCY-2:0], tp_valid && !tp_write};
    tp_pipe_data[0] <= tp_target ? nodes_mem[tp_addr[9:0]] : NODE_DATA_W'(heads_mem[tp_addr]);
    for (int i = 1; i < TP_LATENCY; i++) begin
      tp_pipe_data[i] <= tp_pipe_data[i-1];
    end
  end

  assign tp_rvalid = tp_pipe_valid[TP_LATENCY-1];
  assign tp_rdata = tp_pipe_data[TP_LATENCY-1];

  // slice stand-ins behind two stations each way
  localparam int BUS_W = 3 + EP_W + EP_DATA_W + EP_CHECK_W;

  logic [EP_WORD_W-1:0] ep_mem [NUM_SLICES][2048];
  logic [79:0]          slice_cfg_word0 [NUM_SLICES];
  logic [61:0]          slice_cfg_word1 [NUM_SLICES];
  int                   slice_cfg_writes [NUM_SLICES];
  logic [NUM_SLICES-1:0] station_busy;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic             mid_valid;
    logic [BUS_W-1:0] mid_data;
    logic             cmd_valid;
    logic [BUS_W-1:0] cmd_data;
    logic             cmd_write;
    logic             cmd_cfg;
    logic             cmd_read_sel;
    logic [EP_W-1:0]  cmd_addr;
    logic [EP_DATA_W-1:0]  cmd_wdata;
    logic [EP_CHECK_W-1:0] cmd_flip;
    logic             answer_valid = 1'b0;
    logic [31:0]      answer_data;
    logic             back_valid;
    logic [31:0]      back_data;

    ire_tbl_station #(.WIDTH(BUS_W)) u_out_0 (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (tbl_valid),
      .in_data    ({tbl_write, tbl_cfg, tbl_read_sel[s], tbl_addr, tbl_wdata, tbl_flip}),
      .out_valid  (mid_valid),
      .out_data   (mid_data)
    );

    ire_tbl_station #(.WIDTH(BUS_W)) u_out_1 (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (mid_valid),
      .in_data    (mid_data),
      .out_valid  (cmd_valid),
      .out_data   (cmd_data)
    );

    assign {cmd_write, cmd_cfg, cmd_read_sel, cmd_addr, cmd_wdata, cmd_flip} = cmd_data;
    assign station_busy[s] = mid_valid || cmd_valid;

    // the stand-in stores the flip mask as its check bits and marks word 0 with the slice number
    initial begin
      forever begin
        @(posedge clk);
        if (cmd_valid && main_rst_sync_n) begin
          if (cmd_cfg) begin
            if (cmd_addr[0]) begin
              slice_cfg_word1[s] = cmd_wdata[61:0];
            end else begin
              slice_cfg_word0[s] = cmd_wdata[79:0];
            end
            slice_cfg_writes[s] = slice_cfg_writes[s] + 1;
          end else if (cmd_write) begin
            ep_mem[s][cmd_addr] = {cmd_flip, cmd_wdata};
          end else if (cmd_read_sel) begin
            fork
              automatic logic [EP_WORD_W-1:0] word = ep_mem[s][cmd_addr] ^ EP_WORD_W'(s);
              begin
                repeat (EP_READ_DELAY) @(posedge clk);
                for (int w = 0; w < 4; w++) begin
                  #1;
                  answer_valid = 1'b1;
                  answer_data = word[32*w +: 32];
                  @(posedge clk);
                end
                #1;
                answer_valid = 1'b0;
              end
            join_none
          end
        end
      end
    end

    ire_tbl_station #(.WIDTH(32)) u_back_0 (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (answer_valid),
      .in_data    (answer_data),
      .out_valid  (back_valid),
      .out_data   (back_data)
    );

    ire_tbl_station #(.WIDTH(32)) u_back_1 (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (back_valid),
      .in_data    (back_data),
      .out_valid  (ret_valid[s]),
      .out_data   (ret_data[32*s +: 32])
    );
  end

  // a table access ends only once its command has left the stations
  logic busy_before = 1'b0;
  int   early_ends = 0;

  always @(posedge clk) begin
    if (busy_before && !table_busy) begin
      if (station_busy != '0) begin
        early_ends = early_ends + 1;
      end
    end
    busy_before = table_busy;
  end

  // handshake monitor, sampled at the edge
  int          aw_fires = 0;
  int          w_fires = 0;
  int          b_fires = 0;
  int          ar_fires = 0;
  int          r_fires = 0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  always @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_fires = aw_fires + 1;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_fires = w_fires + 1;
    end
    if (s_axi_bvalid && s_axi_bready) begin
      last_bresp = s_axi_bresp;
      b_fires = b_fires + 1;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_fires = ar_fires + 1;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
      r_fires = r_fires + 1;
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic check_word(input logic [31:0] got, input logic [31:0] expected, input string what);
    check(got === expected, $sformatf("%s: got %08h, expected %08h", what, got, expected));
  endtask

  // AXI master; order 0 presents AW and W together, 1 AW first, 2 W first
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input int order,
                           output logic [1:0] resp);
    int aw0;
    int w0;
    int b0;
    aw0 = aw_fires;
    w0 = w_fires;
    b0 = b_fires;
    fork
      begin
        if (order == 2) begin
          wait (w_fires != w0);
          repeat (2) @(posedge axi_clk);
          #1;
        end
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
        wait (aw_fires != aw0);
        #1;
        s_axi_awvalid = 1'b0;
      end
      begin
        if (order == 1) begin
          wait (aw_fires != aw0);
          repeat (2) @(posedge axi_clk);
          #1;
        end
        s_axi_wdata = data;
        s_axi_wvalid = 1'b1;
        wait (w_fires != w0);
        #1;
        s_axi_wvalid = 1'b0;
      end
    join
    s_axi_bready = 1'b1;
    wait (b_fires != b0);
    resp = last_bresp;
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ar0;
    int r0;
    ar0 = ar_fires;
    r0 = r_fires;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    wait (ar_fires != ar0);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    wait (r_fires != r0);
    data = last_rdata;
    resp = last_rresp;
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [1:0] resp;
    axi_write(addr, data, 0, resp);
    check(resp == OKAY, $sformatf("%s: write %04h answered %0d", what, addr, resp));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(resp == OKAY, $sformatf("%s: read %04h answered %0d", what, addr, resp));
    check_word(data, expected, $sformatf("%s: read %04h", what, addr));
  endtask

  task automatic write_err(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [1:0] resp;
    axi_write(addr, data, 0, resp);
    check(resp == SLVERR, $sformatf("%s: write %04h answered %0d, expected SLVERR", what, addr, resp));
  endtask

  task automatic read_err(input logic [15:0] addr, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(resp == SLVERR, $sformatf("%s: read %04h answered %0d, expected SLVERR", what, addr, resp));
    check_word(data, 32'd0, $sformatf("%s: read data of %04h", what, addr));
  endtask

  task automatic wait_table_idle(input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    int          polls;
    polls = 0;
    do begin
      axi_read(A_TBL_CTRL, data, resp);
      polls++;
    end while (data[31] && polls < 100);
    check(!data[31], $sformatf("%s: table access completes", what));
  endtask

  task automatic wait_main_ready();
    wait (main_rst_sync_n && !sweep_busy);
    @(posedge axi_clk);
    #1;
  endtask

  // reset values of every register in the main domain
  task automatic check_reset_values(input string what);
    read_expect(A_CTRL, 32'd0, what);
    read_expect(A_VTEP_IP, 32'd0, what);
    read_expect(A_SMAC_LO, 32'd0, what);
    read_expect(A_SMAC_HI, 32'd0, what);
    read_expect(A_UDP_SPORT, 32'h0000_C000, what);
    read_expect(A_UDP_DPORT, 32'h19EB_12B5, what);
    read_expect(A_IP_HDR, 32'h0000_0040, what);
    read_expect(A_ERR_STATUS, 32'd0, what);
    read_expect(A_IRQ_ENABLE, 32'd0, what);
    for (int i = 0; i < 9; i++) begin
      read_expect(A_REQ_COUNT + 16'(4 * i), 32'd0, what);
    end
    read_expect(A_TBL_CTRL, 32'd0, what);
    read_expect(A_TBL_ADDR, 32'd0, what);
    read_expect(A_TBL_FLIP, 32'd0, what);
    for (int i = 0; i < 8; i++) begin
      read_expect(A_TBL_DATA0 + 16'(4 * i), 32'd0, what);
    end
  endtask

  // configuration as the slices must hold it
  function automatic logic [CFG_W-1:0] expected_cfg(input logic [31:0] vtep, input logic [47:0] mac,
                                                   input logic [15:0] sport, input logic [31:0] dports,
                                                   input logic [13:0] ip_hdr);
    cfg_t c;
    c.vtep_ip = vtep;
    c.src_mac = mac;
    c.udp_sport = sport;
    c.vxlan_dport = dports[15:0];
    c.mpls_dport = dports[31:16];
    c.ttl = ip_hdr[7:0];
    c.dscp = ip_hdr[13:8];
    return c;
  endfunction

  task automatic check_slice_cfg(input logic [CFG_W-1:0] expected, input string what);
    repeat (8) @(posedge clk);
    for (int s = 0; s < NUM_SLICES; s++) begin
      check({slice_cfg_word1[s], slice_cfg_word0[s]} === expected,
            $sformatf("%s: slice %0d configuration %h, expected %h", what, s,
                      {slice_cfg_word1[s], slice_cfg_word0[s]}, expected));
    end
  endtask

  task automatic pulse_events();
    @(posedge clk);
    #1;
    ev_admit = 1'b1;
    rec_fire = 8'b1011_0001;
    drop_stat = {8'b00_00_00_01, 8'b11_00_00_00, 8'b00_01_10_00, 8'b00_00_01_10};
    drop_copies = 10'd9;
    ev_release = 2'd2;
    ev_underflow = 4'd14;
    ev_init_nonzero = 1'b1;
    ev_list_short = 1'b1;
    ev_list_long = 1'b1;
    @(posedge clk);
    #1;
    rec_fire = 8'b1111_1111;
    drop_stat = '0;
    drop_copies = 10'd300;
    ev_release = 2'd1;
    ev_underflow = 4'd0;
    ev_init_nonzero = 1'b0;
    ev_list_short = 1'b0;
    ev_list_long = 1'b0;
    ev_slot_over = 1'b1;
    ev_invalid_head = 1'b1;
    @(posedge clk);
    #1;
    ev_admit = 1'b0;
    rec_fire = '0;
    drop_copies = '0;
    ev_release = '0;
    ev_slot_over = 1'b0;
    ev_invalid_head = 1'b0;
  endtask

  // one reset at a given clk cycle of a write
  task automatic reset_mid_write(input bit main_side, input int delay, input logic [31:0] value);
    logic [1:0] resp;
    int         b0;
    int         aw0;
    int         w0;
    int         b_at_reset;
    int         cycles;
    b0 = b_fires;
    aw0 = aw_fires;
    w0 = w_fires;
    fork
      axi_write(A_VTEP_IP, value, delay % 3, resp);
    join_none
    repeat (delay) @(posedge clk);
    #(17 * delay + 5);
    if (main_side) begin
      b_at_reset = b_fires;
      rst_n = 1'b0;
      // an access that arrives during the reset is timed from its own arrival
      wait (aw_fires != aw0 && w_fires != w0);
      cycles = 0;
      while (b_fires == b0 && cycles < 20) begin
        @(posedge axi_clk);
        cycles++;
      end
      if (b_at_reset == b0) begin
        check(b_fires != b0 && cycles <= 4,
              $sformatf("main reset %0d: response within %0d axi cycles", delay, cycles));
      end
      check(b_fires != b0, $sformatf("main reset %0d: pending write answered", delay));
      repeat (8) @(posedge clk);
      #3;
      rst_n = 1'b1;
      wait_main_ready();
      read_expect(A_VTEP_IP, 32'd0, "after main reset");
    end else begin
      b_at_reset = b_fires;
      axi_rst_n = 1'b0;
      #1;
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
            "handshake outputs fall with the AXI reset");
      disable fork;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b1;
      repeat (4) @(posedge axi_clk);
      #3;
      axi_rst_n = 1'b1;
      wait (axi_rst_sync_n);
      #1;
      repeat (10) @(posedge axi_clk);
      check(b_fires == b_at_reset, $sformatf("AXI reset %0d: no response for the interrupted write", delay));
      #1;
      s_axi_bready = 1'b0;
    end
  endtask

  // An AXI reset released just before an edge, with the master's valids held through it. The gate chain takes
  // the release at that edge, and the sync chain's first flop, forced low for one more edge, takes it at the next,
  // as a flop that resolves the asynchronous edge late would. No handshake may complete while the synchronous reset
  // still holds the slave, and every access that is taken must be answered.
  localparam int ANSWER_CYCLES = 20;

  bit watch_release = 1'b0;
  int in_reset_fires = 0;

  always @(posedge axi_clk) begin
    if (watch_release && !axi_rst_sync_n) begin
      in_reset_fires = in_reset_fires + int'(s_axi_awvalid && s_axi_awready) + int'(s_axi_wvalid && s_axi_wready)
                       + int'(s_axi_arvalid && s_axi_arready);
    end
  end

  task automatic release_with_valids(input bit read, input bit sync_late, input logic [31:0] value);
    int    aw0;
    int    w0;
    int    ar0;
    int    b0;
    int    r0;
    int    taken_at;
    int    cycles;
    string what;
    what = read ? "AXI reset released with ARVALID held" : "AXI reset released with AWVALID and WVALID held";
    what = {what, sync_late ? ", sync chain one edge late" : ", both chains on one edge"};
    aw0 = aw_fires;
    w0 = w_fires;
    ar0 = ar_fires;
    b0 = b_fires;
    r0 = r_fires;
    in_reset_fires = 0;
    watch_release = 1'b1;

    @(posedge axi_clk);
    #5;
    axi_rst_n = 1'b0;
    if (read) begin
      s_axi_araddr = A_VTEP_IP;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end else begin
      s_axi_awaddr = A_VTEP_IP;
      s_axi_wdata = value;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end
    repeat (5) @(posedge axi_clk);

    // release 5 ps before the next edge
    #1351;
    if (sync_late) begin
      force u_axi_reset.sync_stages[0] = 1'b0;
    end
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    #100;
    if (sync_late) begin
      release u_axi_reset.sync_stages[0];
    end

    taken_at = -1;
    cycles = 0;
    while (cycles < 60) begin
      @(posedge axi_clk);
      #1;
      cycles++;
      if (aw_fires != aw0) s_axi_awvalid = 1'b0;
      if (w_fires != w0) s_axi_wvalid = 1'b0;
      if (ar_fires != ar0) s_axi_arvalid = 1'b0;
      if (taken_at < 0 && (read ? ar_fires != ar0 : (aw_fires != aw0 && w_fires != w0))) taken_at = cycles;
      if (read ? r_fires != r0 : b_fires != b0) break;
    end
    watch_release = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    check(in_reset_fires == 0, $sformatf("%s: %0d handshakes while the synchronous reset held the slave", what,
                                         in_reset_fires));
    check(taken_at >= 0, $sformatf("%s: access taken after the reset", what));
    if (taken_at >= 0) begin
      check((read ? r_fires != r0 : b_fires != b0) && cycles - taken_at <= ANSWER_CYCLES,
            $sformatf("%s: taken at axi cycle %0d after the release, %s", what, taken_at,
                      (read ? r_fires != r0 : b_fires != b0) ? $sformatf("answered %0d cycles later", cycles - taken_at)
                                                              : "no response in 60 cycles"));
    end
    if (read && r_fires != r0) begin
      check(last_rresp == OKAY, $sformatf("%s: read answered %0d", what, last_rresp));
    end
    if (!read && b_fires != b0) begin
      check(last_bresp == OKAY, $sformatf("%s: write answered %0d", what, last_bresp));
    end
    #1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  logic [31:0] data;
  logic [1:0]  resp;
  logic [31:0] vtep_seen;
  logic [CFG_W-1:0] cfg_now;
  int          b_start;
  int          r_start;
  int          busy_seen;
  logic [255:0] node_word;
  logic [119:0] ep_word;

  initial begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_cfg_writes[s] = 0;
    end

    // both resets
    #2000;
    rst_n = 1'b1;
    #700;
    axi_rst_n = 1'b1;
    wait (axi_rst_sync_n);
    @(posedge axi_clk);
    #1;

    // ID and STATUS during the sweep
    check(sweep_busy, "sweep runs after the main reset");
    read_expect(A_ID, 32'h4952_4501, "ID in sweep");
    read_expect(A_STATUS, 32'd0, "STATUS in sweep");
    read_err(A_CTRL, "CTRL in sweep");
    write_err(A_VTEP_IP, 32'h1234_5678, "VTEP_IP in sweep");
    wait_main_ready();

    // first access after the sweep
    read_expect(A_STATUS, 32'd1, "STATUS after sweep");
    check_reset_values("reset value");

    // every writable register, AW and W in each order
    write_ok(A_CTRL, 32'hFFFF_FFFF, "CTRL");
    read_expect(A_CTRL, 32'd1, "CTRL");
    check(cfg_enable, "enable follows CTRL");
    write_ok(A_CTRL, 32'd0, "CTRL");
    check(!cfg_enable, "enable clears");
    for (int order = 0; order < 3; order++) begin
      axi_write(A_VTEP_IP, 32'h0A00_0001 + order, order, resp);
      check(resp == OKAY, $sformatf("VTEP_IP write order %0d", order));
      read_expect(A_VTEP_IP, 32'h0A00_0001 + order, $sformatf("VTEP_IP order %0d", order));
    end
    axi_write(A_SMAC_LO, 32'h3344_5566, 1, resp);
    check(resp == OKAY, "SMAC_LO write");
    axi_write(A_SMAC_HI, 32'hFFFF_1122, 2, resp);
    check(resp == OKAY, "SMAC_HI write");
    write_ok(A_UDP_SPORT, 32'hABCD_C123, "UDP_SPORT");
    write_ok(A_UDP_DPORT, 32'h1111_2222, "UDP_DPORT");
    write_ok(A_IP_HDR, 32'hFFFF_FF7F, "IP_HDR");
    read_expect(A_SMAC_LO, 32'h3344_5566, "SMAC_LO");
    read_expect(A_SMAC_HI, 32'h0000_1122, "SMAC_HI");
    read_expect(A_UDP_SPORT, 32'h0000_C123, "UDP_SPORT");
    read_expect(A_UDP_DPORT, 32'h1111_2222, "UDP_DPORT");
    read_expect(A_IP_HDR, 32'h0000_3F7F, "IP_HDR");
    cfg_now = expected_cfg(32'h0A00_0003, 48'h1122_3344_5566, 16'hC123, 32'h1111_2222, 14'h3F7F);
    check(cfg === cfg_now, "configuration outputs");
    check_slice_cfg(cfg_now, "configuration copy");
    write_ok(A_IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE");
    read_expect(A_IRQ_ENABLE, 32'h0000_01FF, "IRQ_ENABLE");
    write_ok(A_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    write_ok(A_TBL_ADDR, 32'hFFFF_FFFF, "TBL_ADDR");
    read_expect(A_TBL_ADDR, 32'h0000_0FFF, "TBL_ADDR");
    write_ok(A_TBL_FLIP, 32'hFFFF_FFA5, "TBL_FLIP");
    read_expect(A_TBL_FLIP, 32'h0000_00A5, "TBL_FLIP");
    for (int i = 0; i < 8; i++) begin
      write_ok(A_TBL_DATA0 + 16'(4 * i), 32'hD000_0000 + i, "TBL_DATA");
    end
    for (int i = 0; i < 8; i++) begin
      read_expect(A_TBL_DATA0 + 16'(4 * i), 32'hD000_0000 + i, "TBL_DATA");
    end
    write_ok(A_TBL_CTRL, 32'h0000_0312, "TBL_CTRL fields");
    read_expect(A_TBL_CTRL, 32'h0000_0312, "TBL_CTRL fields");
    write_ok(A_TBL_CTRL, 32'h0000_0000, "TBL_CTRL fields");

    // read-only and unmapped
    write_err(A_ID, 32'd0, "ID");
    write_err(A_STATUS, 32'd0, "STATUS");
    for (int i = 0; i < 9; i++) begin
      write_err(A_REQ_COUNT + 16'(4 * i), 32'd5, "counter");
    end
    write_err(16'h000C, 32'd1, "unmapped");
    read_err(16'h000C, "unmapped");
    read_err(16'h0028, "unmapped");
    read_err(16'h0064, "unmapped");
    write_err(16'h010C, 32'd1, "unmapped");
    read_err(16'h0110, "unmapped");
    read_err(16'h0140, "unmapped");
    read_err(16'hFFFC, "unmapped");
    read_expect(A_REQ_COUNT, 32'd0, "counter after refused write");

    // a read and a write in flight together
    b_start = b_fires;
    r_start = r_fires;
    fork
      axi_write(A_VTEP_IP, 32'hC0A8_0101, 1, resp);
      begin
        axi_read(A_UDP_DPORT, data, resp);
        check_word(data, 32'h1111_2222, "read beside a write");
      end
      begin
        repeat (1) @(posedge axi_clk);
        #1;
      end
    join
    read_expect(A_VTEP_IP, 32'hC0A8_0101, "write beside a read");
    fork
      axi_write(A_SMAC_LO, 32'h0BAD_F00D, 2, resp);
      read_expect(A_ID, 32'h4952_4501, "local read beside a write");
    join
    read_expect(A_SMAC_LO, 32'h0BAD_F00D, "write beside a local read");
    for (int i = 0; i < 6; i++) begin
      fork
        write_ok(A_TBL_DATA0 + 16'(4 * i), 32'h5000_0000 + i, "write in a burst");
        read_expect(A_TBL_DATA0 + 16'(4 * (i + 1)), 32'hD000_0001 + i, "read in a burst");
      join
    end

    // events, counters, error bits and interrupt
    pulse_events();
    repeat (6) @(posedge clk);
    read_expect(A_REQ_COUNT, 32'd2, "REQ_COUNT");
    read_expect(A_COPY_COUNT, 32'd12, "COPY_COUNT");
    read_expect(A_DROP_COUNT, 32'd309, "DROP_COUNT");
    read_expect(A_RELEASE_COUNT, 32'd3, "RELEASE_COUNT");
    read_expect(A_UNDERFLOW_COUNT, 32'd14, "UNDERFLOW_COUNT");
    read_expect(A_INIT_ERR_COUNT, 32'd1, "INIT_ERR_COUNT");
    read_expect(A_LIST_ERR_COUNT, 32'd2, "LIST_ERR_COUNT");
    read_expect(A_ECC_CORR_COUNT, 32'd1, "ECC_CORR_COUNT");
    read_expect(A_ECC_UNCORR_COUNT, 32'd3, "ECC_UNCORR_COUNT");
    read_expect(A_ERR_STATUS, 32'h0000_01FF, "ERR_STATUS");
    check(!irq, "irq stays low while disabled");
    write_ok(A_IRQ_ENABLE, 32'h0000_0080, "IRQ_ENABLE");
    repeat (4) @(posedge axi_clk);
    check(irq, "irq rises on an enabled error");
    axi_rst_n = 1'b0;
    #1;
    check(!irq, "irq falls with the AXI reset");
    repeat (4) @(posedge axi_clk);
    #3;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    #1;
    check(irq, "irq returns within four edges of the AXI reset release");
    write_ok(A_ERR_STATUS, 32'h0000_0081, "ERR_STATUS clear");
    read_expect(A_ERR_STATUS, 32'h0000_017E, "ERR_STATUS after clear");
    repeat (4) @(posedge axi_clk);
    check(!irq, "irq falls after the clear");
    write_ok(A_ERR_STATUS, 32'h0000_01FF, "ERR_STATUS clear");
    read_expect(A_ERR_STATUS, 32'd0, "ERR_STATUS cleared");

    // counters wrap: 2^32 is out of reach, so check that one is still counting past a large burst
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      #1;
      rec_fire = 8'hFF;
    end
    @(posedge clk);
    #1;
    rec_fire = '0;
    repeat (6) @(posedge clk);
    read_expect(A_COPY_COUNT, 32'd332, "COPY_COUNT after a burst");

    // heads
    write_ok(A_TBL_DATA0, 32'h89AB_CDEF, "head data");
    write_ok(A_TBL_DATA0 + 4, 32'hFFFF_FF45, "head data");
    write_ok(A_TBL_ADDR, 32'h0000_0812, "head address");
    write_ok(A_TBL_CTRL, 32'h8000_0010, "head write");
    wait_table_idle("head write");
    check(heads_mem[12'h812] === 39'h45_89AB_CDEF, "head stored");
    write_ok(A_TBL_DATA0, 32'd0, "clear");
    write_ok(A_TBL_DATA0 + 4, 32'd0, "clear");
    write_ok(A_TBL_CTRL, 32'h8000_0000, "head read");
    wait_table_idle("head read");
    read_expect(A_TBL_DATA0, 32'h89AB_CDEF, "head read");
    read_expect(A_TBL_DATA0 + 4, 32'h0000_0045, "head read");

    // nodes
    for (int i = 0; i < 8; i++) begin
      write_ok(A_TBL_DATA0 + 16'(4 * i), 32'h1000_0000 * i + 32'h0102_0304, "node data");
    end
    write_ok(A_TBL_ADDR, 32'h0000_02C7, "node address");
    write_ok(A_TBL_CTRL, 32'h8000_0011, "node write");
    wait_table_idle("node write");
    for (int i = 0; i < 8; i++) begin
      node_word[32*i +: 32] = 32'h1000_0000 * i + 32'h0102_0304;
    end
    check(nodes_mem[10'h2C7] === node_word, "node stored");
    for (int i = 0; i < 8; i++) begin
      write_ok(A_TBL_DATA0 + 16'(4 * i), 32'd0, "clear");
    end
    write_ok(A_TBL_CTRL, 32'h8000_0001, "node read");
    wait_table_idle("node read");
    for (int i = 0; i < 8; i++) begin
      read_expect(A_TBL_DATA0 + 16'(4 * i), node_word[32*i +: 32], "node read");
    end

    // endpoints: a write reaches every slice, a read answers from one
    ep_word = 120'hCDEF01_23456789_9ABCDEF0_11223344;
    write_ok(A_TBL_DATA0, ep_word[31:0], "endpoint data");
    write_ok(A_TBL_DATA0 + 4, ep_word[63:32], "endpoint data");
    write_ok(A_TBL_DATA0 + 8, ep_word[95:64], "endpoint data");
    write_ok(A_TBL_DATA0 + 12, {8'hFF, ep_word[119:96]}, "endpoint data");
    write_ok(A_TBL_FLIP, 32'h0000_0003, "endpoint flip");
    write_ok(A_TBL_ADDR, 32'h0000_0F55, "endpoint address");
    write_ok(A_TBL_CTRL, 32'h8000_0012, "endpoint write");
    wait_table_idle("endpoint write");
    for (int s = 0; s < NUM_SLICES; s++) begin
      check(ep_mem[s][11'h755] === {8'h03, ep_word}, $sformatf("endpoint stored in slice %0d", s));
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      write_ok(A_TBL_CTRL, 32'h8000_0002 | (32'(s) << 8), "endpoint read");
      busy_seen = 0;
      axi_read(A_STATUS, data, resp);
      if (data[1]) begin
        busy_seen = 1;
      end
      check(busy_seen == 1, "STATUS shows the table busy");
      write_err(A_TBL_CTRL, 32'h8000_0012, "go while busy");
      wait_table_idle("endpoint read");
      read_expect(A_TBL_CTRL, 32'h0000_0002 | (32'(s) << 8), "go while busy was ignored");
      read_expect(A_STATUS, 32'd1, "STATUS after the table access");
      read_expect(A_TBL_DATA0, ep_word[31:0] ^ 32'(s), $sformatf("endpoint read slice %0d", s));
      read_expect(A_TBL_DATA0 + 4, ep_word[63:32], "endpoint read");
      read_expect(A_TBL_DATA0 + 8, ep_word[95:64], "endpoint read");
      read_expect(A_TBL_DATA0 + 12, {8'h03, ep_word[119:96]}, "endpoint read");
    end
    write_err(A_TBL_CTRL, 32'h8000_0013, "go with target 3");
    read_expect(A_STATUS, 32'd1, "target 3 starts nothing");

    // AXI reset alone at several points of a write; traffic events keep counting
    for (int delay = 0; delay < 14; delay++) begin
      @(posedge axi_clk);
      #1;
      vtep_seen = 32'h0BAD_0000 + delay;
      fork
        reset_mid_write(1'b0, delay, vtep_seen);
        begin
          repeat (8) @(posedge clk);
          #1;
          ev_admit = 1'b1;
          @(posedge clk);
          #1;
          ev_admit = 1'b0;
        end
      join
      axi_read(A_VTEP_IP, data, resp);
      check(resp == OKAY, $sformatf("first read after AXI reset %0d", delay));
      check(data == vtep_seen || data == 32'hC0A8_0101,
            $sformatf("VTEP_IP after AXI reset %0d is old or new (%08h)", delay, data));
      write_ok(A_VTEP_IP, 32'hC0A8_0101, "write after AXI reset");
    end
    read_expect(A_REQ_COUNT, 32'd16, "admissions counted through AXI resets");
    read_expect(A_UDP_DPORT, 32'h1111_2222, "configuration survives AXI resets");

    // an access in the first cycle after an AXI reset
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #5;
    axi_rst_n = 1'b1;
    wait (axi_rst_sync_n);
    #1;
    b_start = b_fires;
    write_ok(A_SMAC_HI, 32'h0000_7788, "first access after AXI reset");
    read_expect(A_SMAC_HI, 32'h0000_7788, "first access after AXI reset");

    // main reset alone at several points of a write
    for (int delay = 0; delay < 14; delay++) begin
      @(posedge axi_clk);
      #1;
      reset_mid_write(1'b1, delay, 32'h7000_0000 + delay);
      read_expect(A_SMAC_HI, 32'd0, "configuration reset by the main reset");
      read_expect(A_ID, 32'h4952_4501, "AXI domain unaffected by the main reset");
    end

    // accesses while the main domain is in reset, and its table state
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    read_expect(A_ID, 32'h4952_4501, "ID in main reset");
    read_expect(A_STATUS, 32'd0, "STATUS in main reset");
    write_err(A_CTRL, 32'd1, "CTRL in main reset");
    read_err(A_TBL_CTRL, "TBL_CTRL in main reset");
    read_err(16'h0064, "unmapped in main reset");
    rst_n = 1'b1;
    wait (main_rst_sync_n);
    read_err(A_VTEP_IP, "VTEP_IP in sweep");

    // an access in the first cycle after the sweep, at each axi phase
    for (int offset = 0; offset < 2; offset++) begin
      rst_n = 1'b0;
      repeat (8 + offset) @(posedge clk);
      #1;
      rst_n = 1'b1;
      wait (main_rst_sync_n && !sweep_busy);
      #1;
      axi_write(A_CTRL, 32'd1, offset, resp);
      check(resp == OKAY, $sformatf("first access after the sweep, offset %0d", offset));
      read_expect(A_CTRL, 32'd1, "first access after the sweep");
    end
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_main_ready();
    check_reset_values("after a main reset");

    // both resets together, at their minimum lengths
    write_ok(A_VTEP_IP, 32'h0101_0101, "before both resets");
    #333;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    check(!s_axi_awready && !s_axi_arready, "AXI outputs held in reset");
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait (axi_rst_sync_n);
    @(posedge axi_clk);
    #1;
    read_expect(A_STATUS, 32'd0, "STATUS after both resets");
    wait_main_ready();
    read_expect(A_VTEP_IP, 32'd0, "VTEP_IP after both resets");
    check(!irq, "irq after both resets");

    // AXI reset released with a request held, both chains together and the sync chain late
    for (int late = 0; late < 2; late++) begin
      release_with_valids(1'b0, late == 1, 32'h0A0B_0C00 + late);
      read_expect(A_VTEP_IP, 32'h0A0B_0C00 + late, "VTEP_IP written across the AXI reset release");
      release_with_valids(1'b1, late == 1, 32'h0);
    end

    check(early_ends == 0, $sformatf("%0d table accesses ended before their command reached the slices", early_ends));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
