module ire_slice
  import ire_pkg::*;
  import ire_slice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SCAN_CHAINS_SLICE-1:0] scan_in,
  output logic [SCAN_CHAINS_SLICE-1:0] scan_out,
  input  logic                        pos_east,

  input  logic [1:0]                  rqin_valid,
  output logic [1:0]                  rqin_ready,
  input  logic [2*REQ_W-1:0]          rqin_data,
  output logic [1:0]                  rqout_valid,
  input  logic [1:0]                  rqout_ready,
  output logic [2*REQ_W-1:0]          rqout_data,

  input  logic [COPY_LANES-1:0]       ftin_valid,
  output logic [COPY_LANES-1:0]       ftin_ready,
  input  logic [COPY_LANES*REC_W-1:0] ftin_data,
  output logic [COPY_LANES-1:0]       ftout_valid,
  input  logic [COPY_LANES-1:0]       ftout_ready,
  output logic [COPY_LANES*REC_W-1:0] ftout_data,

  output logic [COPY_LANES-1:0]       rec_valid,
  input  logic [COPY_LANES-1:0]       rec_ready,
  output logic [COPY_LANES*REC_W-1:0] rec_data,

  input  logic                        w_pkt_valid,
  input  logic [TAG_W-1:0]            w_pkt_tag,
  input  logic [DESC_W-1:0]           w_pkt_desc,
  input  logic [COPY_LANES-1:0]       w_mem_valid,
  input  logic [COPY_LANES*EP_W-1:0]  w_mem_ep,
  input  logic [COPY_LANES*TAG_W-1:0] w_mem_tag,
  output logic [COPY_LANES-1:0]       w_mem_ready,
  output logic [NUM_TAGS-1:0]         w_mem_tag_busy,
  output logic                        w_drop_valid,
  input  logic                        w_drop_ready,
  output logic [CTX_W-1:0]            w_drop_ctx,
  output logic [COUNT_W-1:0]          w_drop_count,
  output logic [7:0]                  w_drop_stat,
  input  logic                        w_tbl_valid,
  input  logic                        w_tbl_write,
  input  logic                        w_tbl_cfg,
  input  logic                        w_tbl_read_sel,
  input  logic [EP_W-1:0]             w_tbl_addr,
  input  logic [EP_DATA_W-1:0]        w_tbl_wdata,
  input  logic [EP_CHECK_W-1:0]       w_tbl_flip,
  output logic                        w_tbl_rvalid,
  output logic [31:0]                 w_tbl_rdata,

  input  logic                        e_pkt_valid,
  input  logic [TAG_W-1:0]            e_pkt_tag,
  input  logic [DESC_W-1:0]           e_pkt_desc,
  input  logic [COPY_LANES-1:0]       e_mem_valid,
  input  logic [COPY_LANES*EP_W-1:0]  e_mem_ep,
  input  logic [COPY_LANES*TAG_W-1:0] e_mem_tag,
  output logic [COPY_LANES-1:0]       e_mem_ready,
  output logic [NUM_TAGS-1:0]         e_mem_tag_busy,
  output logic                        e_drop_valid,
  input  logic                        e_drop_ready,
  output logic [CTX_W-1:0]            e_drop_ctx,
  output logic [COUNT_W-1:0]          e_drop_count,
  output logic [7:0]                  e_drop_stat,
  input  logic                        e_tbl_valid,
  input  logic                        e_tbl_write,
  input  logic                        e_tbl_cfg,
  input  logic                        e_tbl_read_sel,
  input  logic [EP_W-1:0]             e_tbl_addr,
  input  logic [EP_DATA_W-1:0]        e_tbl_wdata,
  input  logic [EP_CHECK_W-1:0]       e_tbl_flip,
  output logic                        e_tbl_rvalid,
  output logic [31:0]                 e_tbl_rdata
);

  // reset, one synchronizer per edge. Each gates only the handshake outputs on its own edge, so that no gate
  // flop drives pins on both edges. The west one also resets the feedthrough stations at that edge. Each edge has
  // a second gate for the spine outputs alone, whose 480 ps output budget leaves no time for a gate flop that also
  // serves the record and feedthrough ports along the whole edge.
  logic gate_west_n;
  logic gate_east_n;
  logic spine_gate_west_n;
  logic spine_gate_east_n;
  logic rst_west_n;
  logic rst_sync_n;

  ire_reset_sync #(
    .GATES (2)
  ) u_reset_west (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_gate_n ({spine_gate_west_n, gate_west_n}),
    .rst_sync_n (rst_west_n)
  );

  ire_reset_sync #(
    .GATES (2)
  ) u_reset_east (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_gate_n ({spine_gate_east_n, gate_east_n}),
    .rst_sync_n (rst_sync_n)
  );

  assign scan_out = '0;

  // the strap is registered before it steers anything, which keeps it off every timed path. It is constant, so its
  // flop needs no reset.
  logic east;

  always_ff @(posedge clk) begin
    east <= pos_east;
  end

  // spine inputs, descriptor and member stations
  logic                  drop_ready;
  logic                  tbl_valid;
  logic                  tbl_write;
  logic                  tbl_cfg;
  logic                  tbl_read_sel;
  logic [EP_W-1:0]       tbl_addr;
  logic [EP_DATA_W-1:0]  tbl_wdata;
  logic [EP_CHECK_W-1:0] tbl_flip;
  logic                  src_valid;
  logic [EP_W-1:0]       src_ep;
  logic [TAG_W-1:0]      src_tag;
  logic                  src_hit;
  src_fields_t           src_hit_fields;
  logic                  src_done_valid;
  logic [TAG_W-1:0]      src_done_tag;
  src_fields_t           src_done_fields;
  logic [CL-1:0]         mem_valid;
  member_t [CL-1:0]      mem_member;
  logic [CL-1:0]         mem_accept;
  logic [1:0][CL-1:0]    mem_ready;
  logic [1:0][NUM_TAGS-1:0] mem_tag_busy;
  logic [CL-1:0]         header_blocked;
  logic [CL-1:0]         copy_backlog;

  ire_slice_input u_input (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .pos_east        (east),
    .w_pkt_valid     (w_pkt_valid),
    .w_pkt_tag       (w_pkt_tag),
    .w_pkt_desc      (w_pkt_desc),
    .w_mem_valid     (w_mem_valid),
    .w_mem_ep        (w_mem_ep),
    .w_mem_tag       (w_mem_tag),
    .w_drop_ready    (w_drop_ready),
    .w_tbl_valid     (w_tbl_valid),
    .w_tbl_write     (w_tbl_write),
    .w_tbl_cfg       (w_tbl_cfg),
    .w_tbl_read_sel  (w_tbl_read_sel),
    .w_tbl_addr      (w_tbl_addr),
    .w_tbl_wdata     (w_tbl_wdata),
    .w_tbl_flip      (w_tbl_flip),
    .e_pkt_valid     (e_pkt_valid),
    .e_pkt_tag       (e_pkt_tag),
    .e_pkt_desc      (e_pkt_desc),
    .e_mem_valid     (e_mem_valid),
    .e_mem_ep        (e_mem_ep),
    .e_mem_tag       (e_mem_tag),
    .e_drop_ready    (e_drop_ready),
    .e_tbl_valid     (e_tbl_valid),
    .e_tbl_write     (e_tbl_write),
    .e_tbl_cfg       (e_tbl_cfg),
    .e_tbl_read_sel  (e_tbl_read_sel),
    .e_tbl_addr      (e_tbl_addr),
    .e_tbl_wdata     (e_tbl_wdata),
    .e_tbl_flip      (e_tbl_flip),
    .drop_ready      (drop_ready),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_cfg         (tbl_cfg),
    .tbl_read_sel    (tbl_read_sel),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_flip        (tbl_flip),
    .src_valid       (src_valid),
    .src_ep          (src_ep),
    .src_tag         (src_tag),
    .src_hit         (src_hit),
    .src_hit_fields  (src_hit_fields),
    .src_done_valid  (src_done_valid),
    .src_done_tag    (src_done_tag),
    .src_done_fields (src_done_fields),
    .mem_valid       (mem_valid),
    .mem_member      (mem_member),
    .mem_accept      (mem_accept),
    .header_blocked  (header_blocked),
    .copy_backlog    (copy_backlog),
    .mem_ready       (mem_ready),
    .mem_tag_busy    (mem_tag_busy)
  );

  // configuration copy
  cfg_t        cfg_header;
  logic [15:0] cfg_checksum;

  ire_slice_config u_config (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_cfg      (tbl_cfg),
    .tbl_word     (tbl_addr[0]),
    .tbl_wdata    (tbl_wdata),
    .cfg_header   (cfg_header),
    .cfg_checksum (cfg_checksum)
  );

  // endpoint lookup
  logic [1:0]        tbl_rvalid;
  logic [1:0][31:0]  tbl_rdata;
  logic [CL-1:0]     ret_valid;
  member_t [CL-1:0]  ret_member;
  ep_entry_t [CL-1:0] ret_entry;
  logic [CL-1:0]     ret_uncorrectable;
  logic [CL-1:0]     ret_ready;
  logic [2:0]        ev_corrected;
  logic [2:0]        ev_uncorrectable;

  ire_ep_lookup u_ep_lookup (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .tbl_ep_write      (tbl_valid && tbl_write && !tbl_cfg),
    .tbl_ep_read       (tbl_valid && !tbl_write && !tbl_cfg && tbl_read_sel),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_flip          (tbl_flip),
    .tbl_rvalid        (tbl_rvalid),
    .tbl_rdata         (tbl_rdata),
    .src_valid         (src_valid),
    .src_ep            (src_ep),
    .src_tag           (src_tag),
    .src_hit           (src_hit),
    .src_hit_fields    (src_hit_fields),
    .src_done_valid    (src_done_valid),
    .src_done_tag      (src_done_tag),
    .src_done_fields   (src_done_fields),
    .mem_valid         (mem_valid),
    .mem_member        (mem_member),
    .mem_accept        (mem_accept),
    .ret_valid         (ret_valid),
    .ret_member        (ret_member),
    .ret_entry         (ret_entry),
    .ret_uncorrectable (ret_uncorrectable),
    .ret_ready         (ret_ready),
    .ev_corrected      (ev_corrected),
    .ev_uncorrectable  (ev_uncorrectable)
  );

  // pruning and drop reports
  logic [CL-1:0]      copy_valid;
  copy_t [CL-1:0]     copy_data;
  logic [CL-1:0]      copy_ready;
  logic [1:0]              drop_valid;
  logic [1:0][CTX_W-1:0]   drop_ctx;
  logic [1:0][COUNT_W-1:0] drop_count;
  logic [1:0][7:0]         drop_stat;

  ire_prune u_prune (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .ret_valid         (ret_valid),
    .ret_member        (ret_member),
    .ret_entry         (ret_entry),
    .ret_uncorrectable (ret_uncorrectable),
    .ret_ready         (ret_ready),
    .copy_valid        (copy_valid),
    .copy_data         (copy_data),
    .copy_ready        (copy_ready),
    .ev_corrected      (ev_corrected),
    .ev_uncorrectable  (ev_uncorrectable),
    .live_west         (east),
    .drop_sent_ready   (drop_ready),
    .drop_ready        ({e_drop_ready, w_drop_ready}),
    .drop_valid        (drop_valid),
    .drop_ctx          (drop_ctx),
    .drop_count        (drop_count),
    .drop_stat         (drop_stat)
  );

  // copy queue, header and record station per lane
  logic [CL-1:0]       station_valid;
  logic [CL*REC_W-1:0] station_data;

  for (genvar j = 0; j < CL; j++) begin : g_lane
    logic             header_valid;
    copy_t            header_copy;
    logic             header_ready;
    logic [REC_W-1:0] record;

    ire_copy_queue u_copy_queue (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .in_valid   (copy_valid[j]),
      .in_data    (copy_data[j]),
      .in_ready   (copy_ready[j]),
      .out_valid  (header_valid),
      .out_data   (header_copy),
      .out_ready  (header_ready),
      .backlog    (copy_backlog[j])
    );

    assign header_blocked[j] = header_valid && !header_ready;

    ire_header u_header (
      .copy         (header_copy),
      .cfg          (cfg_header),
      .cfg_checksum (cfg_checksum),
      .record       (record)
    );

    // the record ports' ready reaches the station's control registers and a head copy for every 32 bits only
    ire_port_queue #(
      .WIDTH   (REC_W),
      .GROUP_W (32)
    ) u_record_station (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .in_valid   (header_valid),
      .in_ready   (header_ready),
      .in_data    (record),
      .out_valid  (station_valid[j]),
      .out_ready  (rec_ready[j] && gate_east_n),
      .out_data   (station_data[REC_W*j +: REC_W])
    );
  end

  assign rec_valid = station_valid & {CL{gate_east_n}};
  assign rec_data = station_data;

  // record feedthrough, live in the east slices
  logic [CL-1:0] ft_in_ready;
  logic [CL-1:0] ft_out_valid;
  logic          ft_live_west;
  logic          ft_live_east;

  assign ft_live_west = east && gate_west_n;
  assign ft_live_east = east && gate_east_n;

  // the feedthrough's ready reaches the queue's control registers and a head copy for every 32 bits only
  ire_feedthrough #(
    .LANES         (CL),
    .WIDTH         (REC_W),
    .PORT_QUEUE    (1'b1),
    .QUEUE_GROUP_W (32)
  ) u_record_feedthrough (
    .clk        (clk),
    .rst_sync_n (rst_west_n),
    .enable     (east),
    .scan_en    (scan_en),
    .in_valid   (ftin_valid & {CL{ft_live_west}}),
    .in_ready   (ft_in_ready),
    .in_data    (ftin_data),
    .out_valid  (ft_out_valid),
    .out_ready  (ftout_ready & {CL{ft_live_east}}),
    .out_data   (ftout_data)
  );

  assign ftin_ready = ft_in_ready & {CL{ft_live_west}};
  assign ftout_valid = ft_out_valid & {CL{ft_live_east}};

  // request feedthrough, live in the west slices
  logic [1:0] rq_in_ready;
  logic [1:0] rq_out_valid;
  logic       rq_live_west;
  logic       rq_live_east;

  assign rq_live_west = !east && gate_west_n;
  assign rq_live_east = !east && gate_east_n;

  // the request ports' valid reaches the queue's control registers only
  ire_feedthrough #(
    .LANES      (2),
    .WIDTH      (REQ_W),
    .PORT_QUEUE (1'b1)
  ) u_request_feedthrough (
    .clk        (clk),
    .rst_sync_n (rst_west_n),
    .enable     (!east),
    .scan_en    (scan_en),
    .in_valid   (rqin_valid & {2{rq_live_west}}),
    .in_ready   (rq_in_ready),
    .in_data    (rqin_data),
    .out_valid  (rq_out_valid),
    .out_ready  (rqout_ready & {2{rq_live_east}}),
    .out_data   (rqout_data)
  );

  assign rqin_ready = rq_in_ready & {2{rq_live_west}};
  assign rqout_valid = rq_out_valid & {2{rq_live_east}};

  // spine outputs, a register for each pin copy
  assign w_mem_ready = mem_ready[0] & {CL{spine_gate_west_n}};
  assign e_mem_ready = mem_ready[1] & {CL{spine_gate_east_n}};
  assign w_mem_tag_busy = mem_tag_busy[0];
  assign e_mem_tag_busy = mem_tag_busy[1];
  assign w_drop_valid = drop_valid[0] && spine_gate_west_n;
  assign e_drop_valid = drop_valid[1] && spine_gate_east_n;
  assign w_drop_ctx = drop_ctx[0];
  assign e_drop_ctx = drop_ctx[1];
  assign w_drop_count = drop_count[0];
  assign e_drop_count = drop_count[1];
  assign w_drop_stat = drop_stat[0];
  assign e_drop_stat = drop_stat[1];
  assign w_tbl_rvalid = tbl_rvalid[0];
  assign e_tbl_rvalid = tbl_rvalid[1];
  assign w_tbl_rdata = tbl_rdata[0];
  assign e_tbl_rdata = tbl_rdata[1];

endmodule
