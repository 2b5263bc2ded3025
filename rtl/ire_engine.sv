module ire_engine
  import ire_pkg::*;
(
  input  logic                         clk,
  input  logic                         axi_clk,
  input  logic                         rst_n,
  input  logic                         axi_rst_n,

  input  logic [REQ_PORTS-1:0]         req_valid,
  output logic [REQ_PORTS-1:0]         req_ready,
  input  logic [REQ_PORTS*REQ_W-1:0]   req_data,

  output logic [REC_LANES-1:0]         rec_valid,
  input  logic [REC_LANES-1:0]         rec_ready,
  output logic [REC_LANES*REC_W-1:0]   rec_data,

  input  logic [DONE_LANES-1:0]        done_valid,
  output logic [DONE_LANES-1:0]        done_ready,
  input  logic [DONE_LANES*CTX_W-1:0]  done_ctx,

  output logic [REL_LANES-1:0]         rel_valid,
  input  logic [REL_LANES-1:0]         rel_ready,
  output logic [REL_LANES*CTX_W-1:0]   rel_ctx,

  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [15:0]                  s_axi_awaddr,
  input  logic [2:0]                   s_axi_awprot,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [15:0]                  s_axi_araddr,
  input  logic [2:0]                   s_axi_arprot,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  output logic                         irq,

  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int CL = COPY_LANES;
  localparam int TBL_W = 3 + EP_W + EP_DATA_W + EP_CHECK_W;

  // resets, with a gate of the main domain for the west ports, the request queues and the east ports
  localparam int GATE_WEST = 0;
  localparam int GATE_SPINE = 1;
  localparam int GATE_EAST = 2;
  localparam int GATE_RECORDS_NORTH = 3;
  localparam int GATE_RECORDS_SOUTH = 4;

  // The record ports of the two east slices stand about 400 um apart, so each slice's ports take a gate of
  // their own beside them, while the channel's mouth keeps GATE_EAST for the done and release stations.
  logic [4:0] main_rst_gate_n;
  logic       main_rst_sync_n;
  logic       axi_rst_gate_n;
  logic       axi_rst_sync_n;

  ire_die_reset_sync #(
    .GATES (5)
  ) u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_gate_n (main_rst_gate_n),
    .rst_sync_n (main_rst_sync_n)
  );

  ire_die_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .scan_mode  (scan_mode),
    .rst_gate_n (axi_rst_gate_n),
    .rst_sync_n (axi_rst_sync_n)
  );

  // Request ports stay closed through reset and the count sweep. The sweep is counted again here, exactly as
  // the reference counts run it, so that the register that opens the ports depends on nothing across the
  // die and is placed beside the west ports, whose 373 ps output delay leaves no time for the wire.
  localparam int SWEEP_WORDS = 64;

  logic                           sweep_busy;
  logic                           sweep_seen;
  logic [$clog2(SWEEP_WORDS)-1:0] sweep_seen_word;
  logic                           req_open_q;
  logic                           req_open;

  always_ff @(posedge clk) begin
    if (!main_rst_sync_n) begin
      sweep_seen <= 1'b1;
      sweep_seen_word <= '0;
      req_open_q <= 1'b0;
    end else begin
      if (sweep_seen) begin
        sweep_seen_word <= sweep_seen_word + 1'b1;
        sweep_seen <= !(&sweep_seen_word);
      end
      req_open_q <= !sweep_seen;
    end
  end

  sweep_copy : assert property (@(posedge clk) disable iff (!main_rst_sync_n) sweep_seen == sweep_busy);

  assign req_open = req_open_q && main_rst_gate_n[GATE_WEST];

  // request feedthroughs, ports 0 and 1 in slice 0, ports 2 and 3 in slice 1
  logic [REQ_PORTS-1:0]       rq_in_valid;
  logic [REQ_PORTS-1:0]       rq_in_ready;
  logic [REQ_PORTS-1:0]       rq_out_valid;
  logic [REQ_PORTS-1:0]       rq_out_ready;
  logic [REQ_PORTS*REQ_W-1:0] rq_out_data;

  assign rq_in_valid = req_valid & {REQ_PORTS{req_open}};
  assign req_ready = rq_in_ready & {REQ_PORTS{req_open}};

  // request queues and admission
  logic [REQ_PORTS-1:0]       q_valid;
  logic [REQ_PORTS-1:0]       q_ready;
  logic [REQ_PORTS*REQ_W-1:0] q_data;
  logic                       cfg_enable;
  logic                       ev_admit;
  logic                       adm_valid;
  logic                       adm_ready;
  req_t                       adm_req;

  for (genvar p = 0; p < REQ_PORTS; p++) begin : g_port
    ire_req_queue u_queue (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .rst_gate_n (main_rst_gate_n[GATE_SPINE]),
      .hold       (sweep_busy),
      .in_valid   (rq_out_valid[p]),
      .in_ready   (rq_out_ready[p]),
      .in_data    (rq_out_data[REQ_W*p +: REQ_W]),
      .out_valid  (q_valid[p]),
      .out_ready  (q_ready[p]),
      .out_data   (q_data[REQ_W*p +: REQ_W])
    );
  end

  ire_admit u_admit (
    .clk        (clk),
    .rst_sync_n (main_rst_sync_n),
    .cfg_enable (cfg_enable),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_data     (q_data),
    .adm_valid  (adm_valid),
    .adm_ready  (adm_ready),
    .adm_req    (adm_req),
    .ev_admit   (ev_admit)
  );

  // heads, walker and dealer
  logic                      hd_valid;
  logic                      hd_ready;
  req_t                      hd_req;
  head_t                     hd_head;
  logic                      tp_valid;
  logic                      tp_write;
  logic                      tp_target;
  logic [11:0]               tp_addr;
  logic [NODE_DATA_W-1:0]    tp_wdata;
  logic                      tp_rvalid;
  logic [NODE_DATA_W-1:0]    tp_rdata;
  logic                      head_tbl_rvalid;
  logic [HEAD_W-1:0]         head_tbl_rdata;

  ire_heads u_heads (
    .clk        (clk),
    .rst_sync_n (main_rst_sync_n),
    .scan_en    (scan_en),
    .adm_valid  (adm_valid),
    .adm_ready  (adm_ready),
    .adm_req    (adm_req),
    .hd_valid   (hd_valid),
    .hd_ready   (hd_ready),
    .hd_req     (hd_req),
    .hd_head    (hd_head),
    .tp_valid   (tp_valid),
    .tp_write   (tp_write),
    .tp_target  (tp_target),
    .tp_addr    (tp_addr[BD_W-1:0]),
    .tp_wdata   (tp_wdata[HEAD_W-1:0]),
    .tbl_rvalid (head_tbl_rvalid),
    .tbl_rdata  (head_tbl_rdata)
  );

  logic                      tag_avail;
  logic [TAG_W-1:0]          tag_spare;
  logic                      new_valid;
  logic [TAG_W-1:0]          new_tag;
  desc_t                     new_desc;
  logic                      node_room;
  logic                      node_inflight;
  logic                      node_push;
  logic [SLOTS*EP_W-1:0]     node_slots;
  logic [4:0]                node_count;
  logic                      node_last;
  logic [COUNT_W-1:0]        node_remain;
  logic [TAG_W-1:0]          node_tag;
  logic [CTX_W-1:0]          node_ctx;
  logic                      init_valid;
  logic                      init_ready;
  logic [CTX_W-1:0]          init_ctx;
  logic [COUNT_W-1:0]        init_count;
  logic                      init_ack;
  logic [TAG_W-1:0]          init_ack_tag;
  logic                      ev_invalid_head;
  logic                      ev_list_short;
  logic                      ev_list_long;
  logic                      ev_slot_over;

  ire_walker u_walker (
    .clk             (clk),
    .rst_sync_n      (main_rst_sync_n),
    .scan_en         (scan_en),
    .hd_valid        (hd_valid),
    .hd_ready        (hd_ready),
    .hd_req          (hd_req),
    .hd_head         (hd_head),
    .tag_avail       (tag_avail),
    .tag_spare       (tag_spare),
    .new_valid       (new_valid),
    .new_tag         (new_tag),
    .new_desc        (new_desc),
    .node_room       (node_room),
    .node_inflight   (node_inflight),
    .node_push       (node_push),
    .node_slots      (node_slots),
    .node_count      (node_count),
    .node_last       (node_last),
    .node_remain     (node_remain),
    .node_tag        (node_tag),
    .node_ctx        (node_ctx),
    .init_valid      (init_valid),
    .init_ready      (init_ready),
    .init_ctx        (init_ctx),
    .init_count      (init_count),
    .init_ack        (init_ack),
    .init_ack_tag    (init_ack_tag),
    .tp_valid        (tp_valid),
    .tp_write        (tp_write),
    .tp_target       (tp_target),
    .tp_addr         (tp_addr[NODE_W-1:0]),
    .tp_wdata        (tp_wdata),
    .head_tbl_rvalid (head_tbl_rvalid),
    .head_tbl_rdata  (head_tbl_rdata),
    .tp_rvalid       (tp_rvalid),
    .tp_rdata        (tp_rdata),
    .ev_invalid_head (ev_invalid_head),
    .ev_list_short   (ev_list_short),
    .ev_list_long    (ev_list_long),
    .ev_slot_over    (ev_slot_over)
  );

  logic                           corr_valid;
  logic                           corr_ready;
  logic [CTX_W-1:0]               corr_ctx;
  logic [COUNT_W-1:0]             corr_count;
  logic                           pkt_valid;
  logic [TAG_W-1:0]               pkt_tag;
  desc_t                          pkt_desc;
  logic [REC_LANES-1:0]           mem_valid;
  logic [REC_LANES*EP_W-1:0]      mem_ep;
  logic [REC_LANES*TAG_W-1:0]     mem_tag;
  logic [REC_LANES-1:0]           mem_ready;
  logic [NUM_SLICES*NUM_TAGS-1:0] mem_tag_busy;

  ire_dealer u_dealer (
    .clk           (clk),
    .rst_sync_n    (main_rst_sync_n),
    .tag_avail     (tag_avail),
    .tag_spare     (tag_spare),
    .new_valid     (new_valid),
    .new_tag       (new_tag),
    .new_desc      (new_desc),
    .init_ack      (init_ack),
    .init_ack_tag  (init_ack_tag),
    .node_room     (node_room),
    .node_inflight (node_inflight),
    .node_push     (node_push),
    .node_slots    (node_slots),
    .node_count    (node_count),
    .node_last     (node_last),
    .node_remain   (node_remain),
    .node_tag      (node_tag),
    .node_ctx      (node_ctx),
    .corr_valid    (corr_valid),
    .corr_ready    (corr_ready),
    .corr_ctx      (corr_ctx),
    .corr_count    (corr_count),
    .pkt_valid     (pkt_valid),
    .pkt_tag       (pkt_tag),
    .pkt_desc      (pkt_desc),
    .mem_valid     (mem_valid),
    .mem_ep        (mem_ep),
    .mem_tag       (mem_tag),
    .mem_ready     (mem_ready),
    .mem_tag_busy  (mem_tag_busy)
  );

  // member lane k goes to slice k mod 4 as its lane k / 4
  logic [CL-1:0]       slice_mem_valid [NUM_SLICES];
  logic [CL*EP_W-1:0]  slice_mem_ep    [NUM_SLICES];
  logic [CL*TAG_W-1:0] slice_mem_tag   [NUM_SLICES];

  logic [CL-1:0]       slice_mem_ready [NUM_SLICES];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_member
    for (genvar j = 0; j < CL; j++) begin : g_lane
      assign mem_ready[NUM_SLICES*j + s] = slice_mem_ready[s][j];
      assign slice_mem_valid[s][j] = mem_valid[NUM_SLICES*j + s];
      assign slice_mem_ep[s][EP_W*j +: EP_W] = mem_ep[EP_W*(NUM_SLICES*j + s) +: EP_W];
      assign slice_mem_tag[s][TAG_W*j +: TAG_W] = mem_tag[TAG_W*(NUM_SLICES*j + s) +: TAG_W];
    end
  end

  // drop reports and reference counts
  logic [NUM_SLICES-1:0]         drop_valid;
  logic [NUM_SLICES-1:0]         drop_ready;
  logic [NUM_SLICES*CTX_W-1:0]   drop_ctx;
  logic [NUM_SLICES*COUNT_W-1:0] drop_count;
  logic [NUM_SLICES*8-1:0]       drop_stat;
  logic [NUM_SLICES-1:0]         drop_held_valid;
  logic [NUM_SLICES-1:0]         drop_held_ready;
  logic [NUM_SLICES*CTX_W-1:0]   drop_held_ctx;
  logic [NUM_SLICES*COUNT_W-1:0] drop_held_count;
  logic [9:0]                    drop_copies;

  // dropped copies, counted as the reports enter the reference counts, then summed and registered beside the
  // drop station before they cross to the register file
  logic [COUNT_W-1:0] drop_taken [NUM_SLICES];
  logic [9:0]         drop_sum;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!main_rst_sync_n || !(drop_held_valid[s] && drop_held_ready[s])) begin
        drop_taken[s] <= '0;
      end else begin
        drop_taken[s] <= drop_held_count[COUNT_W*s +: COUNT_W];
      end
    end
  end

  assign drop_sum = (10'(drop_taken[0]) + 10'(drop_taken[1])) + (10'(drop_taken[2]) + 10'(drop_taken[3]));

  always_ff @(posedge clk) begin
    if (!main_rst_sync_n) begin
      drop_copies <= '0;
    end else begin
      drop_copies <= drop_sum;
    end
  end

  ire_drop_station u_drop_station (
    .clk        (clk),
    .rst_sync_n (main_rst_sync_n),
    .sweep_busy (sweep_busy),
    .drop_valid (drop_valid),
    .drop_ready (drop_ready),
    .drop_ctx   (drop_ctx),
    .drop_count (drop_count),
    .out_valid  (drop_held_valid),
    .out_ready  (drop_held_ready),
    .out_ctx    (drop_held_ctx),
    .out_count  (drop_held_count)
  );

  logic [DONE_LANES-1:0]       done_held_valid;
  logic                        done_held_ready;
  logic [DONE_LANES*CTX_W-1:0] done_held_ctx;

  ire_done_station u_done_station (
    .clk        (clk),
    .rst_sync_n (main_rst_sync_n),
    .rst_gate_n (main_rst_gate_n[GATE_EAST]),
    .sweep_busy (sweep_busy),
    .done_valid (done_valid),
    .done_ready (done_ready),
    .done_ctx   (done_ctx),
    .out_valid  (done_held_valid),
    .out_ready  (done_held_ready),
    .out_ctx    (done_held_ctx)
  );

  // second station beside the count banks
  // The first one stands at the east channel's mouth, about 400 um of wire from the dispatcher's logic, so
  // the batch is registered once more before it. Like the first, it is held in reset through the count sweep.
  logic                        done_near_rst_n;
  logic                        done_batch_valid;
  logic [DONE_LANES-1:0]       done_batch_lanes;
  logic [DONE_LANES-1:0]       done_near_valid;
  logic                        done_near_ready;
  logic [DONE_LANES*CTX_W-1:0] done_near_ctx;

  assign done_near_rst_n = main_rst_sync_n && !sweep_busy;

  ire_skid #(
    .WIDTH               (DONE_LANES * (CTX_W + 1)),
    .SPARE_FOLLOWS_INPUT (1'b1)
  ) u_done_near (
    .clk        (clk),
    .rst_sync_n (done_near_rst_n),
    .in_valid   (|done_held_valid),
    .in_ready   (done_held_ready),
    .in_data    ({done_held_valid, done_held_ctx}),
    .out_valid  (done_batch_valid),
    .out_ready  (done_near_ready),
    .out_data   ({done_batch_lanes, done_near_ctx})
  );

  assign done_near_valid = done_batch_lanes & {DONE_LANES{done_batch_valid}};

  logic [REL_LANES-1:0]       release_valid;
  logic [REL_LANES-1:0]       release_ready;
  logic [REL_LANES*CTX_W-1:0] release_ctx;
  logic [3:0]                 ev_underflow;
  logic                       ev_init_nonzero;
  logic [1:0]                 ev_release;

  ire_refcount u_refcount (
    .clk             (clk),
    .rst_sync_n      (main_rst_sync_n),
    .scan_en         (scan_en),
    .done_valid      (done_near_valid),
    .done_ready      (done_near_ready),
    .done_ctx        (done_near_ctx),
    .drop_valid      (drop_held_valid),
    .drop_ready      (drop_held_ready),
    .drop_ctx        (drop_held_ctx),
    .drop_count      (drop_held_count),
    .init_valid      (init_valid),
    .init_ready      (init_ready),
    .init_ctx        (init_ctx),
    .init_count      (init_count),
    .corr_valid      (corr_valid),
    .corr_ready      (corr_ready),
    .corr_ctx        (corr_ctx),
    .corr_count      (corr_count),
    .rel_valid       (release_valid),
    .rel_ready       (release_ready),
    .rel_ctx         (release_ctx),
    .ev_underflow    (ev_underflow),
    .ev_init_nonzero (ev_init_nonzero),
    .sweep_busy      (sweep_busy)
  );

  // releases take a station beside the count banks too, before the one at the channel's mouth
  logic [REL_LANES-1:0]       release_near_valid;
  logic [REL_LANES-1:0]       release_near_ready;
  logic [REL_LANES*CTX_W-1:0] release_near_ctx;

  for (genvar k = 0; k < REL_LANES; k++) begin : g_release_near
    ire_skid #(
      .WIDTH (CTX_W)
    ) u_skid (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (release_valid[k]),
      .in_ready   (release_ready[k]),
      .in_data    (release_ctx[k*CTX_W +: CTX_W]),
      .out_valid  (release_near_valid[k]),
      .out_ready  (release_near_ready[k]),
      .out_data   (release_near_ctx[k*CTX_W +: CTX_W])
    );
  end

  ire_release_station u_release_station (
    .clk        (clk),
    .rst_sync_n (main_rst_sync_n),
    .rst_gate_n (main_rst_gate_n[GATE_EAST]),
    .in_valid   (release_near_valid),
    .in_ready   (release_near_ready),
    .in_ctx     (release_near_ctx),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_ctx    (rel_ctx),
    .ev_release (ev_release)
  );

  // AXI slave and register file
  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_word;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        irq_level;
  logic        table_busy;

  ire_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .rst_sync_n      (axi_rst_sync_n),
    .rst_gate_n      (axi_rst_gate_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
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

  logic        tbl_reg_access;
  logic        tbl_reg_write;
  logic [3:0]  tbl_reg_index;
  logic [31:0] tbl_reg_wdata;
  logic [31:0] tbl_reg_rdata;
  logic        tbl_reg_err;
  cfg_t        cfg;
  logic        cfg_push;
  logic [REC_LANES-1:0] rec_fire;
  logic [REC_LANES-1:0] rec_offered;

  // Transfers are counted from the slices' valid rather than the gated port, so that the port's net drives the
  // port alone; the two differ only while the main reset clears the counters.
  assign rec_fire = rec_offered & rec_ready;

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

  // table sequencer and table bus
  logic                       tbl_valid;
  logic                       tbl_write;
  logic                       tbl_cfg;
  logic [NUM_SLICES-1:0]      tbl_read_sel;
  logic [EP_W-1:0]            tbl_addr;
  logic [EP_DATA_W-1:0]       tbl_wdata;
  logic [EP_CHECK_W-1:0]      tbl_flip;
  logic [NUM_SLICES-1:0]      tbl_ret_valid;
  logic [NUM_SLICES*32-1:0]   tbl_ret_data;

  ire_table_seq u_table_seq (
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
    .ret_valid    (tbl_ret_valid),
    .ret_data     (tbl_ret_data)
  );

  // two stations each way between the spine's south end and every slice
  logic                  slice_tbl_valid    [NUM_SLICES];
  logic                  slice_tbl_write    [NUM_SLICES];
  logic                  slice_tbl_cfg      [NUM_SLICES];
  logic                  slice_tbl_read_sel [NUM_SLICES];
  logic [EP_W-1:0]       slice_tbl_addr     [NUM_SLICES];
  logic [EP_DATA_W-1:0]  slice_tbl_wdata    [NUM_SLICES];
  logic [EP_CHECK_W-1:0] slice_tbl_flip     [NUM_SLICES];
  logic                  slice_tbl_rvalid   [NUM_SLICES];
  logic [31:0]           slice_tbl_rdata    [NUM_SLICES];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_table_bus
    logic             mid_valid;
    logic [TBL_W-1:0] mid_data;
    logic [TBL_W-1:0] far_data;
    logic             ret_mid_valid;
    logic [31:0]      ret_mid_data;

    ire_tbl_station #(
      .WIDTH (TBL_W)
    ) u_out_near (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (tbl_valid),
      .in_data    ({tbl_write, tbl_cfg, tbl_read_sel[s], tbl_addr, tbl_wdata, tbl_flip}),
      .out_valid  (mid_valid),
      .out_data   (mid_data)
    );

    ire_tbl_station #(
      .WIDTH (TBL_W)
    ) u_out_far (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (mid_valid),
      .in_data    (mid_data),
      .out_valid  (slice_tbl_valid[s]),
      .out_data   (far_data)
    );

    assign {slice_tbl_write[s], slice_tbl_cfg[s], slice_tbl_read_sel[s], slice_tbl_addr[s], slice_tbl_wdata[s],
            slice_tbl_flip[s]} = far_data;

    ire_tbl_station #(
      .WIDTH (32)
    ) u_back_far (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (slice_tbl_rvalid[s]),
      .in_data    (slice_tbl_rdata[s]),
      .out_valid  (ret_mid_valid),
      .out_data   (ret_mid_data)
    );

    ire_tbl_station #(
      .WIDTH (32)
    ) u_back_near (
      .clk        (clk),
      .rst_sync_n (main_rst_sync_n),
      .in_valid   (ret_mid_valid),
      .in_data    (ret_mid_data),
      .out_valid  (tbl_ret_valid[s]),
      .out_data   (tbl_ret_data[32*s +: 32])
    );
  end

  // record lanes, lane k from slice k mod 4
  logic [CL-1:0]       west_rec_valid [2];
  logic [CL-1:0]       west_rec_ready [2];
  logic [CL*REC_W-1:0] west_rec_data  [2];
  logic [CL-1:0]       east_out_valid [4];
  logic [CL-1:0]       east_out_ready [4];
  logic [CL*REC_W-1:0] east_out_data  [4];

  // The slices enter reset two cycles after the spine, so rec_valid takes the top's gate as well. rec_ready
  // goes to the slices ungated, because its port delay leaves no time for the gate. A record that a slice
  // hands over while the top's gate holds rec_valid low belongs to a packet that the reset drops anyway.
  for (genvar k = 0; k < REC_LANES; k++) begin : g_record
    localparam int S = k % NUM_SLICES;
    localparam int J = k / NUM_SLICES;
    localparam int GATE = (S % 2 == 0) ? GATE_RECORDS_NORTH : GATE_RECORDS_SOUTH;
    assign rec_valid[k] = east_out_valid[S][J] && main_rst_gate_n[GATE];
    assign rec_offered[k] = east_out_valid[S][J];
    assign rec_data[REC_W*k +: REC_W] = east_out_data[S][REC_W*J +: REC_W];
    assign east_out_ready[S][J] = rec_ready[k];
  end

  // slice 0, north-west
  ire_slice u_slice_nw (
    .clk              (clk),
    .rst_n            (main_rst_sync_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[SCAN_CHAINS_SLICE*0 +: SCAN_CHAINS_SLICE]),
    .scan_out         (scan_out[SCAN_CHAINS_SLICE*0 +: SCAN_CHAINS_SLICE]),
    .pos_east         (1'b0),
    .rqin_valid       (rq_in_valid[0 +: 2]),
    .rqin_ready       (rq_in_ready[0 +: 2]),
    .rqin_data        (req_data[REQ_W*0 +: 2*REQ_W]),
    .rqout_valid      (rq_out_valid[0 +: 2]),
    .rqout_ready      (rq_out_ready[0 +: 2]),
    .rqout_data       (rq_out_data[REQ_W*0 +: 2*REQ_W]),
    .ftin_valid       ('0),
    .ftin_ready       (),
    .ftin_data        ('0),
    .ftout_valid      (),
    .ftout_ready      ('0),
    .ftout_data       (),
    .rec_valid        (west_rec_valid[0]),
    .rec_ready        (west_rec_ready[0]),
    .rec_data         (west_rec_data[0]),
    .w_pkt_valid      ('0),
    .w_pkt_tag        ('0),
    .w_pkt_desc       ('0),
    .w_mem_valid      ('0),
    .w_mem_ep         ('0),
    .w_mem_tag        ('0),
    .w_mem_ready      (),
    .w_mem_tag_busy   (),
    .w_drop_valid     (),
    .w_drop_ready     ('0),
    .w_drop_ctx       (),
    .w_drop_count     (),
    .w_drop_stat      (),
    .w_tbl_valid      ('0),
    .w_tbl_write      ('0),
    .w_tbl_cfg        ('0),
    .w_tbl_read_sel   ('0),
    .w_tbl_addr       ('0),
    .w_tbl_wdata      ('0),
    .w_tbl_flip       ('0),
    .w_tbl_rvalid     (),
    .w_tbl_rdata      (),
    .e_pkt_valid      (pkt_valid),
    .e_pkt_tag        (pkt_tag),
    .e_pkt_desc       (pkt_desc),
    .e_mem_valid      (slice_mem_valid[0]),
    .e_mem_ep         (slice_mem_ep[0]),
    .e_mem_tag        (slice_mem_tag[0]),
    .e_mem_ready      (slice_mem_ready[0]),
    .e_mem_tag_busy   (mem_tag_busy[NUM_TAGS*0 +: NUM_TAGS]),
    .e_drop_valid     (drop_valid[0]),
    .e_drop_ready     (drop_ready[0]),
    .e_drop_ctx       (drop_ctx[CTX_W*0 +: CTX_W]),
    .e_drop_count     (drop_count[COUNT_W*0 +: COUNT_W]),
    .e_drop_stat      (drop_stat[8*0 +: 8]),
    .e_tbl_valid      (slice_tbl_valid[0]),
    .e_tbl_write      (slice_tbl_write[0]),
    .e_tbl_cfg        (slice_tbl_cfg[0]),
    .e_tbl_read_sel   (slice_tbl_read_sel[0]),
    .e_tbl_addr       (slice_tbl_addr[0]),
    .e_tbl_wdata      (slice_tbl_wdata[0]),
    .e_tbl_flip       (slice_tbl_flip[0]),
    .e_tbl_rvalid     (slice_tbl_rvalid[0]),
    .e_tbl_rdata      (slice_tbl_rdata[0])
  );

  // slice 1, south-west
  ire_slice u_slice_sw (
    .clk              (clk),
    .rst_n            (main_rst_sync_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[SCAN_CHAINS_SLICE*1 +: SCAN_CHAINS_SLICE]),
    .scan_out         (scan_out[SCAN_CHAINS_SLICE*1 +: SCAN_CHAINS_SLICE]),
    .pos_east         (1'b0),
    .rqin_valid       (rq_in_valid[2 +: 2]),
    .rqin_ready       (rq_in_ready[2 +: 2]),
    .rqin_data        (req_data[REQ_W*2 +: 2*REQ_W]),
    .rqout_valid      (rq_out_valid[2 +: 2]),
    .rqout_ready      (rq_out_ready[2 +: 2]),
    .rqout_data       (rq_out_data[REQ_W*2 +: 2*REQ_W]),
    .ftin_valid       ('0),
    .ftin_ready       (),
    .ftin_data        ('0),
    .ftout_valid      (),
    .ftout_ready      ('0),
    .ftout_data       (),
    .rec_valid        (west_rec_valid[1]),
    .rec_ready        (west_rec_ready[1]),
    .rec_data         (west_rec_data[1]),
    .w_pkt_valid      ('0),
    .w_pkt_tag        ('0),
    .w_pkt_desc       ('0),
    .w_mem_valid      ('0),
    .w_mem_ep         ('0),
    .w_mem_tag        ('0),
    .w_mem_ready      (),
    .w_mem_tag_busy   (),
    .w_drop_valid     (),
    .w_drop_ready     ('0),
    .w_drop_ctx       (),
    .w_drop_count     (),
    .w_drop_stat      (),
    .w_tbl_valid      ('0),
    .w_tbl_write      ('0),
    .w_tbl_cfg        ('0),
    .w_tbl_read_sel   ('0),
    .w_tbl_addr       ('0),
    .w_tbl_wdata      ('0),
    .w_tbl_flip       ('0),
    .w_tbl_rvalid     (),
    .w_tbl_rdata      (),
    .e_pkt_valid      (pkt_valid),
    .e_pkt_tag        (pkt_tag),
    .e_pkt_desc       (pkt_desc),
    .e_mem_valid      (slice_mem_valid[1]),
    .e_mem_ep         (slice_mem_ep[1]),
    .e_mem_tag        (slice_mem_tag[1]),
    .e_mem_ready      (slice_mem_ready[1]),
    .e_mem_tag_busy   (mem_tag_busy[NUM_TAGS*1 +: NUM_TAGS]),
    .e_drop_valid     (drop_valid[1]),
    .e_drop_ready     (drop_ready[1]),
    .e_drop_ctx       (drop_ctx[CTX_W*1 +: CTX_W]),
    .e_drop_count     (drop_count[COUNT_W*1 +: COUNT_W]),
    .e_drop_stat      (drop_stat[8*1 +: 8]),
    .e_tbl_valid      (slice_tbl_valid[1]),
    .e_tbl_write      (slice_tbl_write[1]),
    .e_tbl_cfg        (slice_tbl_cfg[1]),
    .e_tbl_read_sel   (slice_tbl_read_sel[1]),
    .e_tbl_addr       (slice_tbl_addr[1]),
    .e_tbl_wdata      (slice_tbl_wdata[1]),
    .e_tbl_flip       (slice_tbl_flip[1]),
    .e_tbl_rvalid     (slice_tbl_rvalid[1]),
    .e_tbl_rdata      (slice_tbl_rdata[1])
  );

  // slice 2, north-east
  ire_slice u_slice_ne (
    .clk              (clk),
    .rst_n            (main_rst_sync_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[SCAN_CHAINS_SLICE*2 +: SCAN_CHAINS_SLICE]),
    .scan_out         (scan_out[SCAN_CHAINS_SLICE*2 +: SCAN_CHAINS_SLICE]),
    .pos_east         (1'b1),
    .rqin_valid       ('0),
    .rqin_ready       (),
    .rqin_data        ('0),
    .rqout_valid      (),
    .rqout_ready      ('0),
    .rqout_data       (),
    .ftin_valid       (west_rec_valid[0]),
    .ftin_ready       (west_rec_ready[0]),
    .ftin_data        (west_rec_data[0]),
    .ftout_valid      (east_out_valid[0]),
    .ftout_ready      (east_out_ready[0]),
    .ftout_data       (east_out_data[0]),
    .rec_valid        (east_out_valid[2]),
    .rec_ready        (east_out_ready[2]),
    .rec_data         (east_out_data[2]),
    .w_pkt_valid      (pkt_valid),
    .w_pkt_tag        (pkt_tag),
    .w_pkt_desc       (pkt_desc),
    .w_mem_valid      (slice_mem_valid[2]),
    .w_mem_ep         (slice_mem_ep[2]),
    .w_mem_tag        (slice_mem_tag[2]),
    .w_mem_ready      (slice_mem_ready[2]),
    .w_mem_tag_busy   (mem_tag_busy[NUM_TAGS*2 +: NUM_TAGS]),
    .w_drop_valid     (drop_valid[2]),
    .w_drop_ready     (drop_ready[2]),
    .w_drop_ctx       (drop_ctx[CTX_W*2 +: CTX_W]),
    .w_drop_count     (drop_count[COUNT_W*2 +: COUNT_W]),
    .w_drop_stat      (drop_stat[8*2 +: 8]),
    .w_tbl_valid      (slice_tbl_valid[2]),
    .w_tbl_write      (slice_tbl_write[2]),
    .w_tbl_cfg        (slice_tbl_cfg[2]),
    .w_tbl_read_sel   (slice_tbl_read_sel[2]),
    .w_tbl_addr       (slice_tbl_addr[2]),
    .w_tbl_wdata      (slice_tbl_wdata[2]),
    .w_tbl_flip       (slice_tbl_flip[2]),
    .w_tbl_rvalid     (slice_tbl_rvalid[2]),
    .w_tbl_rdata      (slice_tbl_rdata[2]),
    .e_pkt_valid      ('0),
    .e_pkt_tag        ('0),
    .e_pkt_desc       ('0),
    .e_mem_valid      ('0),
    .e_mem_ep         ('0),
    .e_mem_tag        ('0),
    .e_mem_ready      (),
    .e_mem_tag_busy   (),
    .e_drop_valid     (),
    .e_drop_ready     ('0),
    .e_drop_ctx       (),
    .e_drop_count     (),
    .e_drop_stat      (),
    .e_tbl_valid      ('0),
    .e_tbl_write      ('0),
    .e_tbl_cfg        ('0),
    .e_tbl_read_sel   ('0),
    .e_tbl_addr       ('0),
    .e_tbl_wdata      ('0),
    .e_tbl_flip       ('0),
    .e_tbl_rvalid     (),
    .e_tbl_rdata      ()
  );

  // slice 3, south-east
  ire_slice u_slice_se (
    .clk              (clk),
    .rst_n            (main_rst_sync_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[SCAN_CHAINS_SLICE*3 +: SCAN_CHAINS_SLICE]),
    .scan_out         (scan_out[SCAN_CHAINS_SLICE*3 +: SCAN_CHAINS_SLICE]),
    .pos_east         (1'b1),
    .rqin_valid       ('0),
    .rqin_ready       (),
    .rqin_data        ('0),
    .rqout_valid      (),
    .rqout_ready      ('0),
    .rqout_data       (),
    .ftin_valid       (west_rec_valid[1]),
    .ftin_ready       (west_rec_ready[1]),
    .ftin_data        (west_rec_data[1]),
    .ftout_valid      (east_out_valid[1]),
    .ftout_ready      (east_out_ready[1]),
    .ftout_data       (east_out_data[1]),
    .rec_valid        (east_out_valid[3]),
    .rec_ready        (east_out_ready[3]),
    .rec_data         (east_out_data[3]),
    .w_pkt_valid      (pkt_valid),
    .w_pkt_tag        (pkt_tag),
    .w_pkt_desc       (pkt_desc),
    .w_mem_valid      (slice_mem_valid[3]),
    .w_mem_ep         (slice_mem_ep[3]),
    .w_mem_tag        (slice_mem_tag[3]),
    .w_mem_ready      (slice_mem_ready[3]),
    .w_mem_tag_busy   (mem_tag_busy[NUM_TAGS*3 +: NUM_TAGS]),
    .w_drop_valid     (drop_valid[3]),
    .w_drop_ready     (drop_ready[3]),
    .w_drop_ctx       (drop_ctx[CTX_W*3 +: CTX_W]),
    .w_drop_count     (drop_count[COUNT_W*3 +: COUNT_W]),
    .w_drop_stat      (drop_stat[8*3 +: 8]),
    .w_tbl_valid      (slice_tbl_valid[3]),
    .w_tbl_write      (slice_tbl_write[3]),
    .w_tbl_cfg        (slice_tbl_cfg[3]),
    .w_tbl_read_sel   (slice_tbl_read_sel[3]),
    .w_tbl_addr       (slice_tbl_addr[3]),
    .w_tbl_wdata      (slice_tbl_wdata[3]),
    .w_tbl_flip       (slice_tbl_flip[3]),
    .w_tbl_rvalid     (slice_tbl_rvalid[3]),
    .w_tbl_rdata      (slice_tbl_rdata[3]),
    .e_pkt_valid      ('0),
    .e_pkt_tag        ('0),
    .e_pkt_desc       ('0),
    .e_mem_valid      ('0),
    .e_mem_ep         ('0),
    .e_mem_tag        ('0),
    .e_mem_ready      (),
    .e_mem_tag_busy   (),
    .e_drop_valid     (),
    .e_drop_ready     ('0),
    .e_drop_ctx       (),
    .e_drop_count     (),
    .e_drop_stat      (),
    .e_tbl_valid      ('0),
    .e_tbl_write      ('0),
    .e_tbl_cfg        ('0),
    .e_tbl_read_sel   ('0),
    .e_tbl_addr       ('0),
    .e_tbl_wdata      ('0),
    .e_tbl_flip       ('0),
    .e_tbl_rvalid     (),
    .e_tbl_rdata      ()
  );

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:NUM_SLICES*SCAN_CHAINS_SLICE] = '0;

endmodule
