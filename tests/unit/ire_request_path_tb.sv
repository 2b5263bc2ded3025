module ire_request_path_tb;
  import ire_pkg::*;

  localparam int LANES = REC_LANES;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic rst_gate_n = 1'b0;
  logic cfg_enable = 1'b0;

  // request ports
  logic [REQ_PORTS-1:0]       req_valid = '0;
  logic [REQ_PORTS-1:0]       req_ready;
  req_t                       req_data [REQ_PORTS];
  logic [REQ_PORTS-1:0]       q_valid;
  logic [REQ_PORTS-1:0]       q_ready;
  logic [REQ_PORTS*REQ_W-1:0] q_data;

  logic              adm_valid;
  logic              adm_ready;
  req_t              adm_req;
  logic              ev_admit;
  logic              hd_valid;
  logic              hd_ready;
  req_t              hd_req;
  head_t             hd_head;
  logic              head_tbl_rvalid;
  logic [HEAD_W-1:0] head_tbl_rdata;

  logic                   tp_valid = 1'b0;
  logic                   tp_write = 1'b0;
  logic                   tp_target = 1'b0;
  logic [11:0]            tp_addr = '0;
  logic [NODE_DATA_W-1:0] tp_wdata = '0;
  logic                   tp_rvalid;
  logic [NODE_DATA_W-1:0] tp_rdata;

  logic                  tag_avail;
  logic [TAG_W-1:0]      tag_spare;
  logic                  new_valid;
  logic [TAG_W-1:0]      new_tag;
  desc_t                 new_desc;
  logic                  node_room;
  logic                  node_inflight;
  logic                  node_push;
  logic [SLOTS*EP_W-1:0] node_slots;
  logic [4:0]            node_count;
  logic                  node_last;
  logic [COUNT_W-1:0]    node_remain;
  logic [TAG_W-1:0]      node_tag;
  logic [CTX_W-1:0]      node_ctx;

  logic               init_valid;
  logic               init_ready = 1'b1;
  logic [CTX_W-1:0]   init_ctx;
  logic [COUNT_W-1:0] init_count;
  logic               init_ack;
  logic [TAG_W-1:0]   init_ack_tag;
  logic               corr_valid;
  logic               corr_ready = 1'b1;
  logic [CTX_W-1:0]   corr_ctx;
  logic [COUNT_W-1:0] corr_count;

  logic                           ev_invalid_head;
  logic                           ev_list_short;
  logic                           ev_list_long;
  logic                           ev_slot_over;

  logic                           pkt_valid;
  logic [TAG_W-1:0]               pkt_tag;
  desc_t                          pkt_desc;
  logic [LANES-1:0]               mem_valid;
  logic [LANES*EP_W-1:0]          mem_ep;
  logic [LANES*TAG_W-1:0]         mem_tag;
  logic [LANES-1:0]               mem_ready;
  logic [NUM_SLICES*NUM_TAGS-1:0] mem_tag_busy = '0;

  always #1 clk = !clk;

  // design under test: the spine request path
  for (genvar p = 0; p < REQ_PORTS; p++) begin : g_port
    req_t out_data;
    ire_req_queue u_queue (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .rst_gate_n (rst_gate_n),
      .hold       (1'b0),
      .in_valid   (req_valid[p]),
      .in_ready   (req_ready[p]),
      .in_data    (req_data[p]),
      .out_valid  (q_valid[p]),
      .out_ready  (q_ready[p]),
      .out_data   (out_data)
    );
    assign q_data[p*REQ_W +: REQ_W] = out_data;
  end

  ire_admit u_admit (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .cfg_enable (cfg_enable),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_data     (q_data),
    .adm_valid  (adm_valid),
    .adm_ready  (adm_ready),
    .adm_req    (adm_req),
    .ev_admit   (ev_admit)
  );

  ire_heads u_heads (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (1'b0),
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
    .tp_addr    (tp_addr),
    .tp_wdata   (tp_wdata[HEAD_W-1:0]),
    .tbl_rvalid (head_tbl_rvalid),
    .tbl_rdata  (head_tbl_rdata)
  );

  ire_walker u_walker (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (1'b0),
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

  ire_dealer u_dealer (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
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

  // table images and the reference walk
  head_t heads_model [4096];
  node_t nodes_model [1024];

  typedef struct {
    int  members [$];
    int  init_count;
    int  shortfall;
    bit  short_list;
    bit  long_list;
    bit  slot_over;
    bit  invalid;
  } walk_t;

  function automatic walk_t reference_walk(input int bd);
    walk_t w;
    head_t h;
    node_t n;
    int remain;
    int node_index;
    int used;
    int take;
    h = heads_model[bd];
    w.shortfall = 0;
    w.short_list = 0;
    w.long_list = 0;
    w.slot_over = 0;
    w.invalid = 0;
    if (!h.valid || h.count == 0) begin
      w.invalid = 1;
      w.init_count = 0;
      return w;
    end
    w.init_count = h.count;
    remain = h.count;
    node_index = h.first_node;
    forever begin
      n = nodes_model[node_index];
      if (n.slot_count == 0) begin
        w.short_list = 1;
        w.shortfall = remain;
        break;
      end
      used = (n.slot_count > 16) ? 16 : int'(n.slot_count);
      if (n.slot_count > 16) w.slot_over = 1;
      take = (remain <= used) ? remain : used;
      for (int i = 0; i < take; i++) w.members.push_back(int'(n.slots[i*EP_W +: EP_W]));
      if (remain < used) w.long_list = 1;
      if (remain <= used) break;
      remain -= take;
      if (n.last) begin
        w.short_list = 1;
        w.shortfall = remain;
        break;
      end
      node_index = n.next_node;
    end
    return w;
  endfunction

  // scoreboard
  int cycle = 0;
  bit trace = $test$plusargs("trace");
  int errors = 0;
  walk_t expected [int];
  int got_members [int][$];
  int init_seen [int];
  int init_time [int];
  int corr_seen [int];
  int expect_short = 0;
  int expect_long = 0;
  int expect_over = 0;
  int expect_invalid = 0;
  int seen_short = 0;
  int seen_long = 0;
  int seen_over = 0;
  int seen_invalid = 0;
  int members_total = 0;
  int admitted = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Slice model: a member station per lane, descriptors by tag, and members
  // held for a while after they leave the station before they attach. The
  // station's ready register falls when fewer than ROUND_TRIP entries are free
  // on a lane, counted before this edge's arrivals and departures, and a
  // member that finds its station full is an error.
  localparam int STATION_DEPTH = 6;
  localparam int ROUND_TRIP = 5;

  typedef struct {
    int ep;
    int tag;
    int slice;
    int attach;
  } held_t;

  int    slice_ctx [NUM_SLICES][NUM_TAGS];
  int    slice_pkt_time [NUM_SLICES][NUM_TAGS];
  int    slice_desc_hold [NUM_SLICES][NUM_TAGS];
  held_t station [NUM_SLICES][COPY_LANES][$];
  held_t held [$];
  int    hold_max = 4;
  int    service_percent = 100;
  logic [LANES-1:0] ready_before [3];
  int    station_peak = 0;

  function automatic int in_slices();
    int n;
    n = held.size();
    for (int s = 0; s < NUM_SLICES; s++)
      for (int j = 0; j < COPY_LANES; j++) n += station[s][j].size();
    return n;
  endfunction

  always @(posedge clk) begin
    logic [NUM_SLICES*NUM_TAGS-1:0] busy;
    logic [LANES-1:0] next_ready;
    cycle <= cycle + 1;
    if (!rst_sync_n) begin
      mem_ready <= '0;
      ready_before[0] = '0;
      ready_before[1] = '0;
      ready_before[2] = '0;
    end else begin
      // busy and ready from the state before this edge
      busy = '0;
      foreach (held[i]) busy[held[i].slice*NUM_TAGS + held[i].tag] = 1'b1;
      for (int s = 0; s < NUM_SLICES; s++)
        for (int j = 0; j < COPY_LANES; j++)
          foreach (station[s][j][q]) busy[s*NUM_TAGS + station[s][j][q].tag] = 1'b1;
      for (int s = 0; s < NUM_SLICES; s++)
        for (int t = 0; t < NUM_TAGS; t++)
          if (slice_desc_hold[s][t] > 0) busy[s*NUM_TAGS + t] = 1'b1;
      mem_tag_busy <= busy;
      for (int k = 0; k < LANES; k++)
        next_ready[k] = STATION_DEPTH - station[k % NUM_SLICES][k / NUM_SLICES].size() >= ROUND_TRIP;

      // attach members whose wait is over
      for (int i = held.size() - 1; i >= 0; i--) begin
        if (held[i].attach <= cycle) begin
          got_members[slice_ctx[held[i].slice][held[i].tag]].push_back(held[i].ep);
          held.delete(i);
        end
      end
      for (int s = 0; s < NUM_SLICES; s++)
        for (int t = 0; t < NUM_TAGS; t++)
          if (slice_desc_hold[s][t] > 0) slice_desc_hold[s][t]--;

      // station departures, at the service rate
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int j = 0; j < COPY_LANES; j++) begin
          if (station[s][j].size() > 0 && $urandom_range(99, 0) < service_percent) begin
            held_t h;
            h = station[s][j].pop_front();
            h.attach = cycle + $urandom_range(hold_max, 0);
            held.push_back(h);
          end
        end
      end

      if (trace) begin
        if (pkt_valid) $display("%0d pkt tag %0d ctx %0d", cycle, pkt_tag, pkt_desc.ctx);
        for (int k = 0; k < LANES; k++) if (mem_valid[k]) $display("%0d mem lane %0d tag %0d ep %0d", cycle, k, mem_tag[k*TAG_W +: TAG_W], mem_ep[k*EP_W +: EP_W]);
        if (node_push) $display("%0d push tag %0d count %0d last %0d remain %0d", cycle, node_tag, node_count, node_last, node_remain);
        if (init_valid && init_ready) $display("%0d init ctx %0d count %0d", cycle, init_ctx, init_count);
      end

      // descriptors
      if (pkt_valid) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (busy[s*NUM_TAGS + pkt_tag]) fail($sformatf("tag %0d reused while busy in slice %0d", pkt_tag, s));
          slice_ctx[s][pkt_tag] = pkt_desc.ctx;
          slice_pkt_time[s][pkt_tag] = cycle;
          slice_desc_hold[s][pkt_tag] = $urandom_range(hold_max, 0);
        end
        pkt_time[int'(pkt_desc.ctx)] = cycle;
        if (!expected.exists(int'(pkt_desc.ctx))) fail($sformatf("descriptor for unknown ctx %0d", pkt_desc.ctx));
      end

      // members into the stations
      for (int k = 0; k < LANES; k++) begin
        if (mem_valid[k]) begin
          int s;
          int j;
          int t;
          int c;
          held_t h;
          s = k % NUM_SLICES;
          j = k / NUM_SLICES;
          t = int'(mem_tag[k*TAG_W +: TAG_W]);
          c = slice_ctx[s][t];
          members_total++;
          if (!first_member_time.exists(c)) first_member_time[c] = cycle;
          if (!ready_before[2][k]) fail($sformatf("member on lane %0d, which was not ready three cycles before", k));
          if (cycle - slice_pkt_time[s][t] < 2) fail($sformatf("member of tag %0d less than two cycles after its descriptor", t));
          if (!init_time.exists(c) || cycle - init_time[c] < 1) fail($sformatf("member of ctx %0d before its init was accepted", c));
          if (station[s][j].size() >= STATION_DEPTH) fail($sformatf("member on lane %0d found the station of slice %0d full", k, s));
          h.ep = int'(mem_ep[k*EP_W +: EP_W]);
          h.tag = t;
          h.slice = s;
          h.attach = 0;
          station[s][j].push_back(h);
          if (station[s][j].size() > station_peak) station_peak = station[s][j].size();
        end
      end

      ready_before[2] = ready_before[1];
      ready_before[1] = ready_before[0];
      ready_before[0] = mem_ready;
      mem_ready <= next_ready;

      // refcount side
      if (init_valid && init_ready) begin
        init_seen[int'(init_ctx)] = int'(init_count);
        init_time[int'(init_ctx)] = cycle;
      end
      if (corr_valid && corr_ready) begin
        if (!init_time.exists(int'(corr_ctx))) fail("correction ahead of its init");
        corr_seen[int'(corr_ctx)] = corr_seen.exists(int'(corr_ctx)) ? corr_seen[int'(corr_ctx)] + int'(corr_count) : int'(corr_count);
      end
      seen_short += int'(ev_list_short);
      seen_long += int'(ev_list_long);
      seen_over += int'(ev_slot_over);
      seen_invalid += int'(ev_invalid_head);
      admitted += int'(ev_admit);
    end
  end

  // refcount readiness, redrawn every cycle
  int init_percent = 100;
  always @(posedge clk) begin
    init_ready <= ($urandom_range(99, 0) < init_percent);
    corr_ready <= ($urandom_range(99, 0) < init_percent);
  end

  // request sources
  req_t pending_req [REQ_PORTS][$];
  int   next_ctx = 0;

  int accept_time [int];
  int pkt_time [int];
  int first_member_time [int];

  always @(posedge clk) begin
    for (int p = 0; p < REQ_PORTS; p++) begin
      if (req_valid[p] && req_ready[p]) begin
        accept_time[int'(req_data[p].ctx)] = cycle;
        void'(pending_req[p].pop_front());
      end
      req_valid[p] <= rst_sync_n && (pending_req[p].size() > 0);
      if (pending_req[p].size() > 0) begin
        req_data[p] <= pending_req[p][0];
      end
    end
  end

  task automatic send(input int port, input int bd);
    req_t r;
    walk_t w;
    r.bd = BD_W'(bd);
    r.src_ep = EP_W'($urandom);
    r.vni = VNI_W'($urandom);
    r.ctx = CTX_W'(next_ctx);
    r.head_cell = CELL_W'($urandom);
    r.length = LEN_W'($urandom);
    w = reference_walk(bd);
    expected[next_ctx] = w;
    expect_short += int'(w.short_list);
    expect_long += int'(w.long_list);
    expect_over += int'(w.slot_over);
    expect_invalid += int'(w.invalid);
    next_ctx = (next_ctx + 1) % 8192;
    pending_req[port].push_back(r);
  endtask

  // table port
  task automatic table_command(input bit write, input bit target, input int addr, input logic [NODE_DATA_W-1:0] data);
    @(posedge clk);
    tp_valid <= 1'b1;
    tp_write <= write;
    tp_target <= target;
    tp_addr <= 12'(addr);
    tp_wdata <= data;
    @(posedge clk);
    tp_valid <= 1'b0;
  endtask

  task automatic write_head(input int bd, input head_t h);
    heads_model[bd] = h;
    table_command(1, 0, bd, NODE_DATA_W'(h));
  endtask

  task automatic write_node(input int index, input node_t n);
    nodes_model[index] = n;
    table_command(1, 1, index, n);
  endtask

  function automatic head_t make_head(input int count, input int first);
    head_t h;
    h.valid = 1'b1;
    h.count = COUNT_W'(count);
    h.first_node = NODE_W'(first);
    h.evpn_label = LABEL_W'($urandom);
    return h;
  endfunction

  function automatic node_t make_node(input int slots, input int next, input bit last, input int base);
    node_t n;
    n = '0;
    for (int i = 0; i < SLOTS; i++) n.slots[i*EP_W +: EP_W] = EP_W'(base + i);
    n.slot_count = SLOT_COUNT_W'(slots);
    n.next_node = NODE_W'(next);
    n.last = last;
    n.reserved = {$urandom, $urandom};
    return n;
  endfunction

  // read back through the table port, data three cycles after the command
  task automatic check_read(input bit target, input int addr, input logic [NODE_DATA_W-1:0] want);
    @(posedge clk);
    tp_valid <= 1'b1;
    tp_write <= 1'b0;
    tp_target <= target;
    tp_addr <= 12'(addr);
    @(posedge clk);
    tp_valid <= 1'b0;
    @(posedge clk);
    if (tp_rvalid) fail("table read data one cycle early");
    @(posedge clk);
    if (!tp_rvalid) fail("table read data missing");
    else if (tp_rdata !== want) fail($sformatf("table read of %0d at %0d returned %h", target, addr, tp_rdata));
    @(posedge clk);
    if (tp_rvalid) fail("table read data held too long");
  endtask

  task automatic drain(input int limit);
    int idle;
    idle = 0;
    for (int i = 0; i < limit && idle < 40; i++) begin
      @(posedge clk);
      if (mem_valid == '0 && !init_valid && !corr_valid && in_slices() == 0 && req_valid == '0 && !adm_valid && !hd_valid) idle++;
      else idle = 0;
    end
  endtask

  task automatic check_all(input string phase);
    int bad;
    bad = errors;
    foreach (expected[c]) begin
      int want [$];
      int have [$];
      want = expected[c].members;
      have = got_members.exists(c) ? got_members[c] : have;
      want.sort();
      have.sort();
      if (want != have) fail($sformatf("%s ctx %0d: %0d members expected, %0d dealt", phase, c, want.size(), have.size()));
      if (!init_seen.exists(c)) fail($sformatf("%s ctx %0d: no init", phase, c));
      else if (init_seen[c] != expected[c].init_count) fail($sformatf("%s ctx %0d: init %0d, expected %0d", phase, c, init_seen[c], expected[c].init_count));
      if ((corr_seen.exists(c) ? corr_seen[c] : 0) != expected[c].shortfall) fail($sformatf("%s ctx %0d: correction %0d, expected %0d", phase, c, corr_seen.exists(c) ? corr_seen[c] : 0, expected[c].shortfall));
    end
    if (seen_short != expect_short) fail($sformatf("%s list_short %0d, expected %0d", phase, seen_short, expect_short));
    if (seen_long != expect_long) fail($sformatf("%s list_long %0d, expected %0d", phase, seen_long, expect_long));
    if (seen_over != expect_over) fail($sformatf("%s slot_over %0d, expected %0d", phase, seen_over, expect_over));
    if (seen_invalid != expect_invalid) fail($sformatf("%s invalid_head %0d, expected %0d", phase, seen_invalid, expect_invalid));
    $display("%s: %0d requests, %0d members, %0d errors", phase, expected.size(), members_total, errors - bad);
    expected.delete();
    got_members.delete();
    init_seen.delete();
    init_time.delete();
    corr_seen.delete();
    members_total = 0;
  endtask

  // members per cycle over a steady window, with every slice ready
  task automatic measure(input string name, input int bds [$], input int requests, output real rate);
    int start_members;
    int window;
    for (int i = 0; i < requests; i++) send(i % REQ_PORTS, bds[i % bds.size()]);
    repeat (60) @(posedge clk);
    start_members = members_total;
    window = 200;
    repeat (window) @(posedge clk);
    rate = real'(members_total - start_members) / real'(window);
    $display("%s: %0.2f members per cycle", name, rate);
    drain(20000);
    check_all(name);
  endtask

  // lists built for the directed cases
  localparam int BD_ONE = 1;
  localparam int BD_LONG = 2;
  localparam int BD_LOOP = 3;
  localparam int BD_ZERO = 4;
  localparam int BD_OVER = 5;
  localparam int BD_INVALID = 6;
  localparam int BD_COUNT0 = 7;
  localparam int BD_SHORT_LAST = 8;
  localparam int BD_SHORT_ZERO = 9;
  localparam int BD_EXACT = 10;
  localparam int BD_EIGHT = 11;
  localparam int BD_SIXTEEN = 12;
  localparam int BD_MIXED = 100;
  localparam int BD_WIDE = 2048;

  real rate;
  int  bds [$];

  initial begin
    repeat (4) @(posedge clk);
    rst_gate_n <= 1'b1;
    repeat (2) @(posedge clk);
    rst_sync_n <= 1'b1;
    repeat (2) @(posedge clk);

    // directed lists
    write_node(0, make_node(0, 0, 0, 0));
    write_head(BD_ONE, make_head(1, 1));
    write_node(1, make_node(1, 0, 1, 10));
    for (int i = 0; i < 16; i++) write_node(16 + i, make_node(i == 15 ? 15 : 16, 17 + i, i == 15, 100 + 16 * i));
    write_head(BD_LONG, make_head(255, 16));
    write_head(BD_LOOP, make_head(40, 2));
    write_node(2, make_node(16, 2, 0, 400));
    write_head(BD_ZERO, make_head(9, 0));
    write_head(BD_OVER, make_head(30, 3));
    write_node(3, make_node(20, 4, 0, 500));
    write_node(4, make_node(20, 0, 1, 520));
    write_head(BD_INVALID, '0);
    write_head(BD_COUNT0, '{valid: 1'b1, count: '0, first_node: 10'd1, evpn_label: '0});
    write_head(BD_SHORT_LAST, make_head(20, 5));
    write_node(5, make_node(6, 6, 0, 600));
    write_node(6, make_node(7, 7, 1, 620));
    write_head(BD_SHORT_ZERO, make_head(12, 8));
    write_node(8, make_node(5, 0, 0, 700));
    write_head(BD_EXACT, make_head(16, 9));
    write_node(9, make_node(16, 1, 0, 800));
    write_head(BD_EIGHT, make_head(8, 12));
    write_node(12, make_node(8, 0, 1, 900));
    write_head(BD_SIXTEEN, make_head(16, 13));
    write_node(13, make_node(16, 0, 1, 1000));

    check_read(0, BD_LONG, NODE_DATA_W'(heads_model[BD_LONG]));
    check_read(1, 18, nodes_model[18]);
    check_read(0, BD_WIDE, NODE_DATA_W'(heads_model[BD_WIDE]));

    // Uncontended request: the queue takes it in cycle 1, and the dealer's
    // registers drive the descriptor in cycle 5 and the first members in
    // cycle 8.
    cfg_enable <= 1'b1;
    send(0, BD_EIGHT);
    drain(200);
    if (pkt_time[next_ctx - 1] - accept_time[next_ctx - 1] != 4) fail($sformatf("descriptor %0d cycles after the queue", pkt_time[next_ctx - 1] - accept_time[next_ctx - 1]));
    if (first_member_time[next_ctx - 1] - accept_time[next_ctx - 1] != 7) fail($sformatf("first member %0d cycles after the queue", first_member_time[next_ctx - 1] - accept_time[next_ctx - 1]));
    $display("latency: descriptor in cycle %0d, first members in cycle %0d", pkt_time[next_ctx - 1] - accept_time[next_ctx - 1] + 1, first_member_time[next_ctx - 1] - accept_time[next_ctx - 1] + 1);
    check_all("uncontended request");

    for (int bd = BD_ONE; bd <= BD_SIXTEEN; bd++) send(bd % REQ_PORTS, bd);
    drain(5000);
    check_all("directed, one request each");

    // the same, all at once, with slow slices and a slow count path
    service_percent = 70;
    init_percent = 60;
    hold_max = 8;
    for (int r = 0; r < 6; r++)
      for (int bd = BD_ONE; bd <= BD_SIXTEEN; bd++) send((bd + r) % REQ_PORTS, bd);
    drain(20000);
    check_all("directed, back to back, slices stalling");

    // long lists into slices that drain slowly, so that every station fills
    // and its ready register falls with members still on the way
    service_percent = 20;
    init_percent = 100;
    hold_max = 2;
    for (int r = 0; r < 4; r++) begin
      send(r % REQ_PORTS, BD_LONG);
      send((r + 1) % REQ_PORTS, BD_SIXTEEN);
    end
    drain(40000);
    if (station_peak != STATION_DEPTH) fail($sformatf("stations filled to %0d of %0d", station_peak, STATION_DEPTH));
    check_all("long lists, slices stalling hard");
    service_percent = 70;
    init_percent = 60;
    hold_max = 8;

    // mixed short lists of 1, 2, 3, 5 and 8 members, some across two
    // nodes and some in the upper head macro
    for (int i = 0; i < 40; i++) begin
      int length;
      int first;
      case (i % 5)
        0: length = 1;
        1: length = 2;
        2: length = 3;
        3: length = 5;
        default: length = 8;
      endcase
      first = 32 + 2 * i;
      write_head(BD_MIXED + i + ((i % 3 == 0) ? BD_WIDE : 0), make_head(length, first));
      if (i % 4 == 1 && length > 1) begin
        write_node(first, make_node(length / 2, first + 1, 0, 2 * i));
        write_node(first + 1, make_node(length - length / 2, 0, 1, 2 * i + 300));
      end else begin
        write_node(first, make_node(length, 0, 1, 1000 + i));
      end
    end
    for (int r = 0; r < 400; r++) begin
      int i;
      i = $urandom_range(39, 0);
      send($urandom_range(REQ_PORTS - 1, 0), BD_MIXED + i + ((i % 3 == 0) ? BD_WIDE : 0));
      if (r % 50 == 0) send(0, $urandom_range(BD_SIXTEEN, BD_ONE));
    end
    drain(40000);
    check_all("mixed lists, slices stalling");

    // throughput with every slice ready
    service_percent = 100;
    init_percent = 100;
    hold_max = 4;

    bds = '{BD_EIGHT};
    measure("one bridge domain, 8 members", bds, 400, rate);
    if (rate < 7.995) fail("one bridge domain below 8 members per cycle");

    // 8-member lists in many bridge domains, every node below 256
    bds = {};
    for (int i = 0; i < 32; i++) begin
      write_head(200 + i, make_head(8, 128 + i));
      write_node(128 + i, make_node(8, 0, 1, 16 * i));
      bds.push_back(200 + i);
    end
    measure("32 bridge domains, 8 members, nodes below 256", bds, 400, rate);
    if (rate < 7.995) fail("8-member lists below 8 members per cycle");

    bds = '{BD_SIXTEEN};
    measure("one node of 16 slots", bds, 300, rate);
    if (rate < 7.995) fail("16-member lists below 8 members per cycle");

    // lists of 8 to 64 members, packed 16 to a node
    bds = {};
    for (int i = 0; i < 16; i++) begin
      int length;
      int nodes;
      length = 8 + ((i * 37) % 57);
      nodes = (length + 15) / 16;
      write_head(300 + i, make_head(length, 256 + 4 * i));
      for (int n = 0; n < nodes; n++) begin
        int idx;
        idx = (n == 0) ? 256 + 4 * i : 512 + 8 * i + n;
        write_node(idx, make_node((n == nodes - 1) ? length - 16 * n : 16, 512 + 8 * i + n + 1, n == nodes - 1, 64 * i + 16 * n));
      end
      bds.push_back(300 + i);
    end
    measure("lists of 8 to 64 members", bds, 300, rate);
    if (rate < 7.995) fail("lists of 8 to 64 below 8 members per cycle");

    bds = {};
    for (int i = 0; i < 40; i++) bds.push_back(BD_MIXED + i + ((i % 3 == 0) ? BD_WIDE : 0));
    measure("lists of 1, 2, 3, 5 and 8 members", bds, 400, rate);

    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
