module ire_slice_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ire_pkg::*;

  localparam int CL = COPY_LANES;
  localparam int POOL = 32;
  localparam realtime DRIVE_SKEW = 0.05;

  // clock
  logic clk;
  real period_ns;
  realtime half_high;
  realtime half_low;
  longint cycle;

  initial begin
    clk = 1'b0;
    period_ns = 0.6779;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    half_low = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - half_high;
    forever begin
      #(half_low);
      clk = 1'b1;
      #(half_high);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n;
  logic scan_en;
  logic scan_mode;
  logic pos_east;
  logic [SCAN_CHAINS_SLICE-1:0] scan_out;

  logic [1:0]          rqin_valid;
  logic [1:0]          rqin_ready;
  logic [2*REQ_W-1:0]  rqin_data;
  logic [1:0]          rqout_valid;
  logic [1:0]          rqout_ready;
  logic [2*REQ_W-1:0]  rqout_data;
  logic [CL-1:0]       ftin_valid;
  logic [CL-1:0]       ftin_ready;
  logic [CL*REC_W-1:0] ftin_data;
  logic [CL-1:0]       ftout_valid;
  logic [CL-1:0]       ftout_ready;
  logic [CL*REC_W-1:0] ftout_data;
  logic [CL-1:0]       rec_valid;
  logic [CL-1:0]       rec_ready;
  logic [CL*REC_W-1:0] rec_data;

  // the live copy of the spine interface, as the spine drives and sees it
  logic                 pkt_valid;
  logic [TAG_W-1:0]     pkt_tag;
  logic [DESC_W-1:0]    pkt_desc;
  logic [CL-1:0]        mem_valid;
  logic [CL*EP_W-1:0]   mem_ep;
  logic [CL*TAG_W-1:0]  mem_tag;
  logic                 drop_ready;
  logic                 tbl_valid;
  logic                 tbl_write;
  logic                 tbl_cfg;
  logic                 tbl_read_sel;
  logic [EP_W-1:0]      tbl_addr;
  logic [EP_DATA_W-1:0] tbl_wdata;
  logic [EP_CHECK_W-1:0] tbl_flip;
  logic [CL-1:0]        mem_ready;
  logic [NUM_TAGS-1:0]  mem_tag_busy;
  logic                 drop_valid;
  logic                 dead_drop_valid;
  logic [CTX_W-1:0]     drop_ctx;
  logic [COUNT_W-1:0]   drop_count;

  logic [CL-1:0]          w_mem_ready;
  logic [CL-1:0]          e_mem_ready;
  logic [NUM_TAGS-1:0]    w_mem_tag_busy;
  logic [NUM_TAGS-1:0]    e_mem_tag_busy;
  logic                   w_drop_valid;
  logic                   e_drop_valid;
  logic [CTX_W-1:0]       w_drop_ctx;
  logic [CTX_W-1:0]       e_drop_ctx;
  logic [COUNT_W-1:0]     w_drop_count;
  logic [COUNT_W-1:0]     e_drop_count;
  logic [7:0]             w_drop_stat;
  logic [7:0]             e_drop_stat;
  logic                   w_tbl_rvalid;
  logic                   e_tbl_rvalid;
  logic [31:0]            w_tbl_rdata;
  logic [31:0]            e_tbl_rdata;

  assign mem_ready = pos_east ? w_mem_ready : e_mem_ready;
  assign mem_tag_busy = pos_east ? w_mem_tag_busy : e_mem_tag_busy;
  assign drop_valid = pos_east ? w_drop_valid : e_drop_valid;
  assign dead_drop_valid = pos_east ? e_drop_valid : w_drop_valid;
  assign drop_ctx = pos_east ? w_drop_ctx : e_drop_ctx;
  assign drop_count = pos_east ? w_drop_count : e_drop_count;

  // the copy that pos_east does not select gets noise
  logic [255:0] noise;

  always @(posedge clk) begin
    noise <= #(DRIVE_SKEW) {8{$urandom}};
  end

  ire_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .pos_east       (pos_east),
    .rqin_valid     (rqin_valid),
    .rqin_ready     (rqin_ready),
    .rqin_data      (rqin_data),
    .rqout_valid    (rqout_valid),
    .rqout_ready    (rqout_ready),
    .rqout_data     (rqout_data),
    .ftin_valid     (ftin_valid),
    .ftin_ready     (ftin_ready),
    .ftin_data      (ftin_data),
    .ftout_valid    (ftout_valid),
    .ftout_ready    (ftout_ready),
    .ftout_data     (ftout_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .w_pkt_valid    (pos_east ? pkt_valid : noise[0]),
    .w_pkt_tag      (pos_east ? pkt_tag : noise[4:1]),
    .w_pkt_desc     (pos_east ? pkt_desc : noise[DESC_W+4:5]),
    .w_mem_valid    (pos_east ? mem_valid : noise[120 +: CL]),
    .w_mem_ep       (pos_east ? mem_ep : noise[130 +: CL*EP_W]),
    .w_mem_tag      (pos_east ? mem_tag : noise[160 +: CL*TAG_W]),
    .w_mem_ready    (w_mem_ready),
    .w_mem_tag_busy (w_mem_tag_busy),
    .w_drop_valid   (w_drop_valid),
    .w_drop_ready   (pos_east ? drop_ready : noise[170]),
    .w_drop_ctx     (w_drop_ctx),
    .w_drop_count   (w_drop_count),
    .w_drop_stat    (w_drop_stat),
    .w_tbl_valid    (pos_east ? tbl_valid : noise[171]),
    .w_tbl_write    (pos_east ? tbl_write : noise[172]),
    .w_tbl_cfg      (pos_east ? tbl_cfg : noise[173]),
    .w_tbl_read_sel (pos_east ? tbl_read_sel : noise[174]),
    .w_tbl_addr     (pos_east ? tbl_addr : noise[180 +: EP_W]),
    .w_tbl_wdata    (pos_east ? tbl_wdata : noise[EP_DATA_W-1:0]),
    .w_tbl_flip     (pos_east ? tbl_flip : noise[200 +: EP_CHECK_W]),
    .w_tbl_rvalid   (w_tbl_rvalid),
    .w_tbl_rdata    (w_tbl_rdata),
    .e_pkt_valid    (!pos_east ? pkt_valid : noise[0]),
    .e_pkt_tag      (!pos_east ? pkt_tag : noise[4:1]),
    .e_pkt_desc     (!pos_east ? pkt_desc : noise[DESC_W+4:5]),
    .e_mem_valid    (!pos_east ? mem_valid : noise[120 +: CL]),
    .e_mem_ep       (!pos_east ? mem_ep : noise[130 +: CL*EP_W]),
    .e_mem_tag      (!pos_east ? mem_tag : noise[160 +: CL*TAG_W]),
    .e_mem_ready    (e_mem_ready),
    .e_mem_tag_busy (e_mem_tag_busy),
    .e_drop_valid   (e_drop_valid),
    .e_drop_ready   (!pos_east ? drop_ready : noise[170]),
    .e_drop_ctx     (e_drop_ctx),
    .e_drop_count   (e_drop_count),
    .e_drop_stat    (e_drop_stat),
    .e_tbl_valid    (!pos_east ? tbl_valid : noise[171]),
    .e_tbl_write    (!pos_east ? tbl_write : noise[172]),
    .e_tbl_cfg      (!pos_east ? tbl_cfg : noise[173]),
    .e_tbl_read_sel (!pos_east ? tbl_read_sel : noise[174]),
    .e_tbl_addr     (!pos_east ? tbl_addr : noise[180 +: EP_W]),
    .e_tbl_wdata    (!pos_east ? tbl_wdata : noise[EP_DATA_W-1:0]),
    .e_tbl_flip     (!pos_east ? tbl_flip : noise[200 +: EP_CHECK_W]),
    .e_tbl_rvalid   (e_tbl_rvalid),
    .e_tbl_rdata    (e_tbl_rdata)
  );

  // run state
  int errors;
  bit checks_on;
  int released_edges;
  longint strap_cycle;
  bit rec_hold;
  bit drop_hold;
  bit ft_hold;
  bit spine_on;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR t=%0t cycle=%0d: %s", $realtime, cycle, text);
  endfunction

  // handshake outputs, which the slice forces to 0 from the fall of rst_n until two clk edges after its rise
  function automatic string handshakes_high();
    string names;
    names = "";
    if (rec_valid != 0) names = {names, " rec_valid"};
    if (ftout_valid != 0) names = {names, " ftout_valid"};
    if (rqin_ready != 0) names = {names, " rqin_ready"};
    if (rqout_valid != 0) names = {names, " rqout_valid"};
    if (ftin_ready != 0) names = {names, " ftin_ready"};
    if (w_mem_ready != 0) names = {names, " w_mem_ready"};
    if (e_mem_ready != 0) names = {names, " e_mem_ready"};
    if (w_drop_valid) names = {names, " w_drop_valid"};
    if (e_drop_valid) names = {names, " e_drop_valid"};
    return names;
  endfunction

  always @(posedge rst_n) released_edges = 0;

  always @(posedge clk) begin
    if (rst_n && released_edges < 3) released_edges++;
  end

  // as soon as rst_n falls, without waiting for an edge
  int falls_in_traffic;
  int seen_at_fall [string];

  always @(negedge rst_n) begin
    string high;
    if (checks_on && !scan_mode) begin
      falls_in_traffic++;
      if (rec_valid != 0) seen_at_fall["rec_valid"]++;
      if (ftout_valid != 0) seen_at_fall["ftout_valid"]++;
      if (rqout_valid != 0) seen_at_fall["rqout_valid"]++;
      if (mem_ready != 0) seen_at_fall["mem_ready"]++;
      if (drop_valid) seen_at_fall[pos_east ? "w_drop_valid" : "e_drop_valid"]++;
      if (rqin_ready != 0 || ftin_ready != 0) seen_at_fall["in_ready"]++;
      #0.001;
      high = handshakes_high();
      if (high != "") fail($sformatf("handshake outputs still high 1 ps after rst_n fell:%s", high));
    end
  end

  // in the middle of each cycle: the reset rule, the unused feedthrough and the member ready history
  logic [CL-1:0]       ready_history [8];
  logic [CL*REC_W-1:0] unused_ft_data;
  logic [2*REQ_W-1:0]  unused_rq_data;
  logic [CL-1:0]       unused_ft_valid;
  logic [CL-1:0]       unused_ft_ready;
  logic [1:0]          unused_rq_valid;
  logic [1:0]          unused_rq_ready;

  always @(negedge clk) begin
    string high;
    ready_history[cycle % 8] = mem_ready;
    if (checks_on && !scan_mode && (!rst_n || released_edges < 2)) begin
      high = handshakes_high();
      if (high != "" && rst_n) fail($sformatf("handshake outputs high within two clk edges of the rise of rst_n:%s", high));
      else if (high != "") fail($sformatf("handshake outputs high while rst_n is low:%s", high));
    end

    // pos_east stops the clock of the feedthrough that the position does not use, so its outputs hold
    if (checks_on && !scan_en && cycle > strap_cycle + 3) begin
      if (!pos_east && (ftout_data !== unused_ft_data || ftout_valid !== unused_ft_valid || ftin_ready !== unused_ft_ready))
        fail("the record feedthrough of a west slice changed its outputs while its clock is stopped");
      if (pos_east && (rqout_data !== unused_rq_data || rqout_valid !== unused_rq_valid || rqin_ready !== unused_rq_ready))
        fail("the request feedthrough of an east slice changed its outputs while its clock is stopped");
    end
    unused_ft_data = ftout_data;
    unused_ft_valid = ftout_valid;
    unused_ft_ready = ftin_ready;
    unused_rq_data = rqout_data;
    unused_rq_valid = rqout_valid;
    unused_rq_ready = rqin_ready;
  end

  // scoreboard of the copies: a record for each member, a drop for each member equal to its source
  ep_entry_t table_data [POOL];
  desc_t     flight [int];
  int        records_due [string];
  int        drops_due [int];
  int        drops_seen [int];
  int        ctx_next;

  function automatic string record_key(input int ctx, input int ep);
    return $sformatf("%0d/%0d", ctx, ep);
  endfunction

  function automatic void on_record(input int lane, input rec_t rec);
    string key;
    ep_entry_t entry;
    desc_t d;
    key = record_key(int'(rec.ctx), int'(rec.endpoint));
    if (!flight.exists(int'(rec.ctx))) begin
      fail($sformatf("record on lane %0d for ctx %0d endpoint %0d, which is not in flight", lane, rec.ctx, rec.endpoint));
      return;
    end
    if (!records_due.exists(key) || records_due[key] == 0) begin
      fail($sformatf("record on lane %0d for ctx %0d endpoint %0d was not expected", lane, rec.ctx, rec.endpoint));
      return;
    end
    records_due[key]--;
    d = flight[int'(rec.ctx)];
    entry = table_data[rec.endpoint];
    if (rec.length !== d.length || rec.head_cell !== d.head_cell || rec.egress_port !== entry.egress_port ||
        rec.mpls !== entry.mpls || rec.reserved !== '0)
      fail($sformatf("record on lane %0d for ctx %0d endpoint %0d carries wrong fields", lane, rec.ctx, rec.endpoint));
  endfunction

  function automatic void on_drop(input int ctx, input int count);
    if (count == 0) fail($sformatf("drop report for ctx %0d with count 0", ctx));
    if (!flight.exists(ctx)) begin
      fail($sformatf("drop report for ctx %0d, which is not in flight", ctx));
      return;
    end
    drops_seen[ctx] += count;
    if (drops_seen[ctx] > drops_due[ctx])
      fail($sformatf("ctx %0d: %0d drops reported, %0d expected", ctx, drops_seen[ctx], drops_due[ctx]));
  endfunction

  function automatic bit copies_done();
    foreach (records_due[key]) if (records_due[key] != 0) return 0;
    foreach (drops_due[ctx]) if (drops_seen[ctx] != drops_due[ctx]) return 0;
    return 1;
  endfunction

  // spine model: a descriptor at least three cycles ahead of its first member, a member on a lane only three cycles
  // after that lane's mem_ready, and a tag again only once mem_tag_busy shows it clear
  typedef struct {
    desc_t desc;
    int    tag;
    longint first_member;
    int    members [$];
  } packet_t;

  packet_t send_queue [$];
  packet_t deal_queue [$];
  bit      tag_used [NUM_TAGS];
  longint  tag_last [NUM_TAGS];
  bit      tag_dealt [NUM_TAGS];

  // live feedthrough, a queue of words per lane
  logic [REC_W-1:0] ft_words [CL][$];
  logic [REQ_W-1:0] rq_words [2][$];

  function automatic int words_waiting();
    int count;
    count = 0;
    for (int j = 0; j < CL; j++) count += ft_words[j].size();
    for (int j = 0; j < 2; j++) count += rq_words[j].size();
    return count;
  endfunction

  function automatic void forget_traffic();
    flight.delete();
    records_due.delete();
    drops_due.delete();
    drops_seen.delete();
    send_queue.delete();
    deal_queue.delete();
    for (int t = 0; t < NUM_TAGS; t++) tag_used[t] = 0;
    for (int j = 0; j < CL; j++) ft_words[j].delete();
    for (int j = 0; j < 2; j++) rq_words[j].delete();
  endfunction

  // transfers at the edge, then the drives of the next cycle
  logic [CL-1:0]       prev_rec_valid;
  logic [CL-1:0]       prev_rec_ready;
  logic [CL*REC_W-1:0] prev_rec_data;
  logic                prev_drop_valid;
  logic                prev_drop_ready;
  logic [20:0]         prev_drop;
  logic                prev_rst_n;

  always @(posedge clk) begin
    packet_t p;
    logic [CL-1:0] deal_valid;
    logic [CL*EP_W-1:0] deal_ep;
    logic [CL*TAG_W-1:0] deal_tag;
    logic [CL-1:0] next_rec_ready;
    logic [CL-1:0] next_ft_valid;
    logic [CL-1:0] next_ft_ready;
    logic [CL*REC_W-1:0] next_ft_data;
    logic [1:0] next_rq_valid;
    logic [1:0] next_rq_ready;
    logic [2*REQ_W-1:0] next_rq_data;
    bit gated;
    int t;

    cycle++;
    if (cycle > 200000) begin
      fail("watchdog: run exceeded its cycle limit");
      finish_run();
    end
    gated = !scan_mode && (!rst_n || !prev_rst_n);

    if (checks_on) begin
      if (rst_n && !scan_mode && dead_drop_valid) fail("drop report offered on the copy that pos_east does not select");
      for (int j = 0; j < CL; j++) begin
        if (rec_valid[j] && rec_ready[j]) on_record(j, rec_t'(rec_data[REC_W*j +: REC_W]));
        if (!gated && prev_rec_valid[j] && !prev_rec_ready[j] &&
            (!rec_valid[j] || rec_data[REC_W*j +: REC_W] !== prev_rec_data[REC_W*j +: REC_W]))
          fail($sformatf("record lane %0d changed before it was taken", j));
      end
      if (drop_valid && drop_ready) on_drop(int'(drop_ctx), int'(drop_count));
      if (!gated && prev_drop_valid && !prev_drop_ready && (!drop_valid || {drop_ctx, drop_count} !== prev_drop))
        fail("drop report changed before it was taken");

      // the live feedthrough passes each word unchanged and in order on its lane
      for (int j = 0; j < CL; j++) begin
        if (pos_east && ftin_valid[j] && ftin_ready[j]) ft_words[j].push_back(ftin_data[REC_W*j +: REC_W]);
        if (pos_east && ftout_valid[j] && ftout_ready[j]) begin
          if (ft_words[j].size() == 0) fail($sformatf("record feedthrough lane %0d sent a word it was not given", j));
          else if (ftout_data[REC_W*j +: REC_W] !== ft_words[j].pop_front())
            fail($sformatf("record feedthrough lane %0d changed a word", j));
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (!pos_east && rqin_valid[j] && rqin_ready[j]) rq_words[j].push_back(rqin_data[REQ_W*j +: REQ_W]);
        if (!pos_east && rqout_valid[j] && rqout_ready[j]) begin
          if (rq_words[j].size() == 0) fail($sformatf("request feedthrough lane %0d sent a word it was not given", j));
          else if (rqout_data[REQ_W*j +: REQ_W] !== rq_words[j].pop_front())
            fail($sformatf("request feedthrough lane %0d changed a word", j));
        end
      end
    end
    prev_rec_valid = rec_valid;
    prev_rec_ready = rec_ready;
    prev_rec_data = rec_data;
    prev_drop_valid = drop_valid;
    prev_drop_ready = drop_ready;
    prev_drop = {drop_ctx, drop_count};
    prev_rst_n = rst_n;

    // tags come back once the slice shows them clear, from two cycles after their last use
    for (int i = 0; i < NUM_TAGS; i++) begin
      if (tag_used[i] && tag_dealt[i] && cycle > tag_last[i] + 2 && !mem_tag_busy[i]) tag_used[i] = 0;
    end

    // descriptor
    pkt_valid <= #(DRIVE_SKEW) 1'b0;
    if (spine_on && send_queue.size() != 0 && $urandom_range(0, 3) != 0) begin
      t = -1;
      for (int i = 0; i < NUM_TAGS && t < 0; i++) if (!tag_used[(cycle + i) % NUM_TAGS]) t = int'((cycle + i) % NUM_TAGS);
      if (t >= 0) begin
        p = send_queue.pop_front();
        p.tag = t;
        p.first_member = cycle + 3;
        tag_used[t] = 1;
        tag_dealt[t] = p.members.size() == 0;
        tag_last[t] = cycle;
        pkt_valid <= #(DRIVE_SKEW) 1'b1;
        pkt_tag <= #(DRIVE_SKEW) TAG_W'(t);
        pkt_desc <= #(DRIVE_SKEW) p.desc;
        if (p.members.size() != 0) deal_queue.push_back(p);
      end
    end

    // members
    deal_valid = '0;
    deal_ep = noise[CL*EP_W-1:0];
    deal_tag = noise[100 +: CL*TAG_W];
    for (int j = 0; j < CL; j++) begin
      if (spine_on && cycle >= 3 && ready_history[(cycle - 3) % 8][j] && deal_queue.size() != 0 &&
          cycle >= deal_queue[0].first_member && $urandom_range(0, 7) != 0) begin
        deal_valid[j] = 1'b1;
        deal_ep[EP_W*j +: EP_W] = EP_W'(deal_queue[0].members.pop_front());
        deal_tag[TAG_W*j +: TAG_W] = TAG_W'(deal_queue[0].tag);
        if (deal_queue[0].members.size() == 0) begin
          tag_dealt[deal_queue[0].tag] = 1;
          tag_last[deal_queue[0].tag] = cycle;
          void'(deal_queue.pop_front());
        end
      end
    end
    mem_valid <= #(DRIVE_SKEW) deal_valid;
    mem_ep <= #(DRIVE_SKEW) deal_ep;
    mem_tag <= #(DRIVE_SKEW) deal_tag;

    // east side ready, held low on request so that records and drop reports wait at a reset
    for (int j = 0; j < CL; j++) next_rec_ready[j] = !rec_hold && $urandom_range(0, 3) != 0;
    rec_ready <= #(DRIVE_SKEW) next_rec_ready;
    drop_ready <= #(DRIVE_SKEW) !drop_hold && $urandom_range(0, 3) != 0;

    // feedthroughs: the live one carries words from a source that holds each until it is taken, the other noise
    next_ft_valid = ftin_valid;
    next_ft_data = ftin_data;
    for (int j = 0; j < CL; j++) begin
      if (!pos_east) begin
        next_ft_valid[j] = 1'($urandom);
        next_ft_data[REC_W*j +: REC_W] = {16{$urandom}};
      end else if (!ftin_valid[j] || ftin_ready[j]) begin
        next_ft_valid[j] = spine_on && $urandom_range(0, 2) != 0;
        next_ft_data[REC_W*j +: REC_W] = {16{$urandom}};
      end
      next_ft_ready[j] = !ft_hold && $urandom_range(0, 3) != 0;
    end
    ftin_valid <= #(DRIVE_SKEW) next_ft_valid;
    ftin_data <= #(DRIVE_SKEW) next_ft_data;
    ftout_ready <= #(DRIVE_SKEW) next_ft_ready;
    next_rq_valid = rqin_valid;
    next_rq_data = rqin_data;
    for (int j = 0; j < 2; j++) begin
      if (pos_east) begin
        next_rq_valid[j] = 1'($urandom);
        next_rq_data[REQ_W*j +: REQ_W] = {$urandom, $urandom, $urandom};
      end else if (!rqin_valid[j] || rqin_ready[j]) begin
        next_rq_valid[j] = spine_on && $urandom_range(0, 2) != 0;
        next_rq_data[REQ_W*j +: REQ_W] = {$urandom, $urandom, $urandom};
      end
      next_rq_ready[j] = !ft_hold && $urandom_range(0, 3) != 0;
    end
    rqin_valid <= #(DRIVE_SKEW) next_rq_valid;
    rqin_data <= #(DRIVE_SKEW) next_rq_data;
    rqout_ready <= #(DRIVE_SKEW) next_rq_ready;
  end

  // table bus
  task automatic write_endpoint(input int index, input ep_entry_t entry);
    @(posedge clk);
    tbl_valid <= #(DRIVE_SKEW) 1'b1;
    tbl_write <= #(DRIVE_SKEW) 1'b1;
    tbl_cfg <= #(DRIVE_SKEW) 1'b0;
    tbl_read_sel <= #(DRIVE_SKEW) 1'b0;
    tbl_addr <= #(DRIVE_SKEW) EP_W'(index);
    tbl_wdata <= #(DRIVE_SKEW) EP_DATA_W'(entry);
    tbl_flip <= #(DRIVE_SKEW) '0;
    @(posedge clk);
    tbl_valid <= #(DRIVE_SKEW) 1'b0;
    table_data[index] = entry;
  endtask

  function automatic ep_entry_t random_entry();
    ep_entry_t e;
    e.remote_ip = $urandom;
    e.nexthop_mac = {$urandom, $urandom};
    e.shg = 8'd0;
    e.esi_label = LABEL_W'($urandom);
    e.egress_port = PORT_W'($urandom);
    e.mpls = 1'($urandom);
    e.valid = 1'b1;
    return e;
  endfunction

  // a packet of the pool's endpoints, about a third of its members equal to its source
  task automatic queue_packet();
    packet_t p;
    int members;
    int ep;
    p.desc.ctx = CTX_W'(ctx_next);
    ctx_next = (ctx_next + 1) % (1 << CTX_W);
    p.desc.src_ep = EP_W'($urandom_range(0, 3));
    p.desc.vni = VNI_W'($urandom);
    p.desc.head_cell = CELL_W'($urandom);
    p.desc.length = LEN_W'($urandom_range(46, 9216));
    p.desc.evpn_label = LABEL_W'($urandom);
    members = $urandom_range(0, 12);
    flight[int'(p.desc.ctx)] = p.desc;
    drops_due[int'(p.desc.ctx)] = 0;
    drops_seen[int'(p.desc.ctx)] = 0;
    for (int m = 0; m < members; m++) begin
      ep = $urandom_range(0, 2) == 0 ? int'(p.desc.src_ep) : $urandom_range(0, POOL - 1);
      p.members.push_back(ep);
      if (ep == int'(p.desc.src_ep)) drops_due[int'(p.desc.ctx)]++;
      else records_due[record_key(int'(p.desc.ctx), ep)]++;
    end
    send_queue.push_back(p);
  endtask

  task automatic drain(input string where);
    int waited;
    waited = 0;
    rec_hold = 0;
    drop_hold = 0;
    ft_hold = 0;
    while (send_queue.size() != 0 || deal_queue.size() != 0 || !copies_done() ||
           words_waiting() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        foreach (drops_due[ctx]) if (drops_seen[ctx] != drops_due[ctx])
          fail($sformatf("%s: ctx %0d has %0d of %0d drops reported", where, ctx, drops_seen[ctx], drops_due[ctx]));
        foreach (records_due[key]) if (records_due[key] != 0)
          fail($sformatf("%s: record %s missing", where, key));
        if (words_waiting() != 0)
          fail($sformatf("%s: feedthrough words not delivered", where));
        if (send_queue.size() != 0 || deal_queue.size() != 0) fail($sformatf("%s: members not dealt", where));
        forget_traffic();
        return;
      end
    end
    repeat (8) @(posedge clk);
    if (mem_tag_busy != 0) fail($sformatf("%s: mem_tag_busy %h with the slice idle", where, mem_tag_busy));
  endtask

  task automatic traffic(input int packets, input int cycles);
    for (int i = 0; i < packets; i++) queue_packet();
    repeat (cycles) @(posedge clk);
  endtask

  // rst_n moves a little after an edge, as it leaves the top's reset register
  task automatic reset_slice(input int cycles);
    @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    if (!scan_mode) begin
      spine_on = 0;
      forget_traffic();
    end
    repeat (cycles) @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b1;
    if (!scan_mode) begin
      repeat (4) @(posedge clk);
      spine_on = 1;
    end
  endtask

  task automatic finish_run();
    $display("ire_slice_ports_tb: %0d errors, %0d cycles", errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // one position of the slice: its first reset, traffic, resets in mid traffic, and a reset pulse in scan mode
  task automatic run_position(input bit east);
    @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    spine_on = 0;
    forget_traffic();
    pos_east = east;
    strap_cycle = cycle;
    reset_slice(10);
    for (int i = 0; i < POOL; i++) write_endpoint(i, random_entry());

    traffic(60, 100);
    drain($sformatf("%s, traffic", east ? "east" : "west"));

    // each reset finds records, drop reports and feedthrough words waiting
    for (int it = 0; it < 6; it++) begin
      traffic(40, $urandom_range(20, 60));
      rec_hold = 1;
      drop_hold = 1;
      ft_hold = 1;
      repeat ($urandom_range(6, 12)) @(posedge clk);
      reset_slice(8 + it % 3);
      rec_hold = 0;
      drop_hold = 0;
      ft_hold = 0;
      traffic(30, 20);
      drain($sformatf("%s, after reset %0d", east ? "east" : "west", it));
    end

    // in scan mode a reset has no effect, so every copy of every packet still leaves
    scan_mode = 1'b1;
    for (int it = 0; it < 3; it++) begin
      traffic(40, $urandom_range(20, 60));
      drop_hold = it == 1;
      rec_hold = it == 2;
      reset_slice(10);
      drop_hold = 0;
      rec_hold = 0;
      traffic(20, 20);
      drain($sformatf("%s, reset pulse %0d in scan mode", east ? "east" : "west", it));
    end
    scan_mode = 1'b0;
  endtask

  // the design's assertions wait for the first reset, since the synchronous resets may read released from the start
  initial $assertoff;

  initial begin
    int seed;
    string outputs [$];
    errors = 0;
    checks_on = 0;
    cycle = 0;
    released_edges = 3;
    strap_cycle = 0;
    rec_hold = 0;
    drop_hold = 0;
    ft_hold = 0;
    spine_on = 0;
    ctx_next = 0;
    falls_in_traffic = 0;
    prev_rst_n = 1'b1;
    prev_rec_valid = '0;
    prev_drop_valid = 1'b0;
    for (int i = 0; i < 8; i++) ready_history[i] = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_used[t] = 0;
      tag_dealt[t] = 0;
      tag_last[t] = 0;
    end
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    pos_east = 1'b1;
    pkt_valid = 1'b0;
    pkt_tag = '0;
    pkt_desc = '0;
    mem_valid = '0;
    mem_ep = '0;
    mem_tag = '0;
    drop_ready = 1'b0;
    tbl_valid = 1'b0;
    tbl_write = 1'b0;
    tbl_cfg = 1'b0;
    tbl_read_sel = 1'b0;
    tbl_addr = '0;
    tbl_wdata = '0;
    tbl_flip = '0;
    rec_ready = '0;
    rqin_valid = '0;
    rqin_data = '0;
    rqout_ready = '0;
    ftin_valid = '0;
    ftin_data = '0;
    ftout_ready = '0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    $asserton;
    checks_on = 1;

    run_position(1'b1);
    run_position(1'b0);
    outputs = '{"rec_valid", "ftout_valid", "rqout_valid", "mem_ready", "w_drop_valid", "e_drop_valid", "in_ready"};

    // the resets in traffic must have met each handshake output high, or the reset rule was not tried on it
    foreach (outputs[i]) begin
      if (!seen_at_fall.exists(outputs[i])) fail($sformatf("no reset in traffic met %s high", outputs[i]));
      else $display("resets in traffic with %s high: %0d of %0d", outputs[i], seen_at_fall[outputs[i]], falls_in_traffic);
    end
    finish_run();
  end

endmodule
