`timescale 1ps / 1ps

module ire_slice_tb;

  import ire_pkg::*;

  localparam int CL = COPY_LANES;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pos_east = 1'b1;
  longint cycle = 0;

  always #339 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // spine side, driven on the copy that pos_east selects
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
  logic [7:0]           tbl_flip;

  logic [CL-1:0]        rec_valid;
  logic [CL-1:0]        rec_ready;
  logic [CL*REC_W-1:0]  rec_data;
  logic [1:0]           rqin_valid;
  logic [1:0]           rqin_ready;
  logic [2*REQ_W-1:0]   rqin_data;
  logic [1:0]           rqout_valid;
  logic [1:0]           rqout_ready;
  logic [2*REQ_W-1:0]   rqout_data;
  logic [CL-1:0]        ftin_valid;
  logic [CL-1:0]        ftin_ready;
  logic [CL*REC_W-1:0]  ftin_data;
  logic [CL-1:0]        ftout_valid;
  logic [CL-1:0]        ftout_ready;
  logic [CL*REC_W-1:0]  ftout_data;
  logic [7:0]           scan_out;

  logic [CL-1:0] w_mem_ready;
  logic [CL-1:0] e_mem_ready;
  logic [15:0] w_mem_tag_busy;
  logic [15:0] e_mem_tag_busy;
  logic        w_drop_valid;
  logic        e_drop_valid;
  logic [12:0] w_drop_ctx;
  logic [12:0] e_drop_ctx;
  logic [7:0]  w_drop_count;
  logic [7:0]  e_drop_count;
  logic [7:0]  w_drop_stat;
  logic [7:0]  e_drop_stat;
  logic        w_tbl_rvalid;
  logic        e_tbl_rvalid;
  logic [31:0] w_tbl_rdata;
  logic [31:0] e_tbl_rdata;

  logic [CL-1:0] mem_ready;
  logic [15:0] mem_tag_busy;
  logic        drop_valid;
  logic [12:0] drop_ctx;
  logic [7:0]  drop_count;
  logic [7:0]  drop_stat;
  logic        tbl_rvalid;
  logic [31:0] tbl_rdata;

  assign mem_ready = pos_east ? w_mem_ready : e_mem_ready;
  assign mem_tag_busy = pos_east ? w_mem_tag_busy : e_mem_tag_busy;
  assign drop_valid = pos_east ? w_drop_valid : e_drop_valid;
  assign drop_ctx = pos_east ? w_drop_ctx : e_drop_ctx;
  assign drop_count = pos_east ? w_drop_count : e_drop_count;
  assign drop_stat = pos_east ? w_drop_stat : e_drop_stat;
  assign tbl_rvalid = pos_east ? w_tbl_rvalid : e_tbl_rvalid;
  assign tbl_rdata = pos_east ? w_tbl_rdata : e_tbl_rdata;

  // the unselected copy carries noise that must be ignored
  logic [DESC_W-1:0] noise;

  always @(posedge clk) begin
    noise <= {$urandom, $urandom, $urandom, $urandom};
  end

  ire_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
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
    .w_pkt_desc     (pos_east ? pkt_desc : noise),
    .w_mem_valid    (pos_east ? mem_valid : noise[CL+4:5]),
    .w_mem_ep       (pos_east ? mem_ep : noise[CL*EP_W-1:0]),
    .w_mem_tag      (pos_east ? mem_tag : noise[CL*TAG_W+7:8]),
    .w_mem_ready    (w_mem_ready),
    .w_mem_tag_busy (w_mem_tag_busy),
    .w_drop_valid   (w_drop_valid),
    .w_drop_ready   (pos_east ? drop_ready : noise[9]),
    .w_drop_ctx     (w_drop_ctx),
    .w_drop_count   (w_drop_count),
    .w_drop_stat    (w_drop_stat),
    .w_tbl_valid    (pos_east ? tbl_valid : noise[11]),
    .w_tbl_write    (pos_east ? tbl_write : noise[12]),
    .w_tbl_cfg      (pos_east ? tbl_cfg : noise[13]),
    .w_tbl_read_sel (pos_east ? tbl_read_sel : noise[14]),
    .w_tbl_addr     (pos_east ? tbl_addr : noise[25:15]),
    .w_tbl_wdata    (pos_east ? tbl_wdata : noise[119:0]),
    .w_tbl_flip     (pos_east ? tbl_flip : noise[33:26]),
    .w_tbl_rvalid   (w_tbl_rvalid),
    .w_tbl_rdata    (w_tbl_rdata),
    .e_pkt_valid    (!pos_east ? pkt_valid : noise[0]),
    .e_pkt_tag      (!pos_east ? pkt_tag : noise[4:1]),
    .e_pkt_desc     (!pos_east ? pkt_desc : noise),
    .e_mem_valid    (!pos_east ? mem_valid : noise[CL+4:5]),
    .e_mem_ep       (!pos_east ? mem_ep : noise[CL*EP_W-1:0]),
    .e_mem_tag      (!pos_east ? mem_tag : noise[CL*TAG_W+7:8]),
    .e_mem_ready    (e_mem_ready),
    .e_mem_tag_busy (e_mem_tag_busy),
    .e_drop_valid   (e_drop_valid),
    .e_drop_ready   (!pos_east ? drop_ready : noise[9]),
    .e_drop_ctx     (e_drop_ctx),
    .e_drop_count   (e_drop_count),
    .e_drop_stat    (e_drop_stat),
    .e_tbl_valid    (!pos_east ? tbl_valid : noise[11]),
    .e_tbl_write    (!pos_east ? tbl_write : noise[12]),
    .e_tbl_cfg      (!pos_east ? tbl_cfg : noise[13]),
    .e_tbl_read_sel (!pos_east ? tbl_read_sel : noise[14]),
    .e_tbl_addr     (!pos_east ? tbl_addr : noise[25:15]),
    .e_tbl_wdata    (!pos_east ? tbl_wdata : noise[119:0]),
    .e_tbl_flip     (!pos_east ? tbl_flip : noise[33:26]),
    .e_tbl_rvalid   (e_tbl_rvalid),
    .e_tbl_rdata    (e_tbl_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reference tables
  ep_entry_t table_data [2048];
  logic [7:0] table_flip [2048];
  cfg_t cfg;

  // code from the specification: check bit i covers positions with bit i set, data fills the other positions
  function automatic logic [7:0] ecc_check(input logic [119:0] data);
    logic [7:0] check;
    int index;
    check = '0;
    index = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 7; i++) begin
          if (position[i]) begin
            check[i] ^= data[index];
          end
        end
        index++;
      end
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic int flips(input logic [7:0] mask);
    return $countones(mask);
  endfunction

  function automatic logic [REC_W-1:0] expected_record(
    input desc_t d,
    input ep_entry_t source,
    input ep_entry_t member,
    input logic [EP_W-1:0] member_ep
  );
    logic [7:0] h [50];
    logic [15:0] total_length;
    logic [15:0] udp_length;
    logic [31:0] sum;
    logic [15:0] dport;
    rec_t r;
    total_length = 16'd36 + 16'(d.length);
    udp_length = 16'd16 + 16'(d.length);
    dport = member.mpls ? cfg.mpls_dport : cfg.vxlan_dport;
    for (int i = 0; i < 6; i++) begin
      h[i] = member.nexthop_mac[47-8*i -: 8];
      h[6+i] = cfg.src_mac[47-8*i -: 8];
    end
    h[12] = 8'h08;
    h[13] = 8'h00;
    h[14] = 8'h45;
    h[15] = {cfg.dscp, 2'b00};
    h[16] = total_length[15:8];
    h[17] = total_length[7:0];
    h[18] = 0;
    h[19] = 0;
    h[20] = 8'h40;
    h[21] = 0;
    h[22] = cfg.ttl;
    h[23] = 17;
    h[24] = 0;
    h[25] = 0;
    for (int i = 0; i < 4; i++) begin
      h[26+i] = cfg.vtep_ip[31-8*i -: 8];
      h[30+i] = member.remote_ip[31-8*i -: 8];
    end
    sum = 0;
    for (int i = 0; i < 10; i++) begin
      sum += {h[14+2*i], h[15+2*i]};
    end
    while (sum[31:16] != 0) begin
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    end
    h[24] = ~sum[15:8];
    h[25] = ~sum[7:0];
    h[34] = cfg.udp_sport[15:8];
    h[35] = cfg.udp_sport[7:0];
    h[36] = dport[15:8];
    h[37] = dport[7:0];
    h[38] = udp_length[15:8];
    h[39] = udp_length[7:0];
    h[40] = 0;
    h[41] = 0;
    if (member.mpls) begin
      logic [31:0] first;
      logic [31:0] second;
      first = {d.evpn_label, 3'b000, 1'b0, cfg.ttl};
      second = {source.esi_label, 3'b000, 1'b1, cfg.ttl};
      for (int i = 0; i < 4; i++) begin
        h[42+i] = first[31-8*i -: 8];
        h[46+i] = second[31-8*i -: 8];
      end
    end else begin
      h[42] = 8'h08;
      h[43] = 0;
      h[44] = 0;
      h[45] = 0;
      h[46] = d.vni[23:16];
      h[47] = d.vni[15:8];
      h[48] = d.vni[7:0];
      h[49] = 0;
    end
    r = '0;
    for (int i = 0; i < 50; i++) begin
      r.header[8*i +: 8] = h[i];
    end
    r.ctx = d.ctx;
    r.head_cell = d.head_cell;
    r.length = d.length;
    r.egress_port = member.egress_port;
    r.mpls = member.mpls;
    r.endpoint = member_ep;
    return r;
  endfunction

  // expected outcome
  logic [REC_W-1:0] expected [string];
  int expected_count [string];
  logic [REC_W-1:0] alternative [string];
  int expected_drops [int];
  int stat_expected [4];
  int stat_seen [4];
  int records_seen = 0;

  function automatic string record_key(input logic [12:0] ctx, input logic [10:0] ep, input int serial);
    return $sformatf("%0d/%0d/%0d", ctx, ep, serial);
  endfunction

  // one outstanding copy per (ctx, ep) pair keeps keys unique
  function automatic void expect_member(input desc_t d, input logic [EP_W-1:0] member_ep);
    ep_entry_t source;
    ep_entry_t member;
    logic pruned;
    source = table_data[d.src_ep];
    member = table_data[member_ep];
    pruned = member_ep == d.src_ep || (source.shg != 0 && member.shg == source.shg);
    if (pruned) begin
      expected_drops[int'(d.ctx)] += 1;
      stat_expected[0]++;
    end else if (!member.valid) begin
      expected_drops[int'(d.ctx)] += 1;
      stat_expected[1]++;
    end else if (flips(table_flip[d.src_ep]) == 2 || flips(table_flip[member_ep]) == 2) begin
      expected_drops[int'(d.ctx)] += 1;
    end else begin
      string key;
      key = record_key(d.ctx, member_ep, 0);
      expected[key] = expected_record(d, source, member, member_ep);
      expected_count[key] += 1;
    end
  endfunction

  // record port
  int lane_gap_mode = 0;
  int gap_lane = 0;

  always @(posedge clk) begin
    for (int j = 0; j < CL; j++) begin
      if (rec_valid[j] && rec_ready[j]) begin
        rec_t r;
        string key;
        r = rec_data[REC_W*j +: REC_W];
        key = record_key(r.ctx, r.endpoint, 0);
        records_seen++;
        if (!expected.exists(key)) begin
          fail($sformatf("unexpected record ctx %0d ep %0d lane %0d", r.ctx, r.endpoint, j));
        end else begin
          if (r != expected[key] && !(alternative.exists(key) && r == alternative[key])) begin
            rec_t e;
            e = expected[key];
            fail($sformatf("record ctx %0d ep %0d differs: header %0s ctx %0s cell %0s len %0s port %0s mpls %0s rsv %0s",
                           r.ctx, r.endpoint,
                           r.header == e.header ? "ok" : "BAD", r.ctx == e.ctx ? "ok" : "BAD",
                           r.head_cell == e.head_cell ? "ok" : "BAD", r.length == e.length ? "ok" : "BAD",
                           r.egress_port == e.egress_port ? "ok" : "BAD", r.mpls == e.mpls ? "ok" : "BAD",
                           r.reserved == e.reserved ? "ok" : "BAD"));
            for (int i = 0; i < 50; i++) begin
              if (r.header[8*i +: 8] != e.header[8*i +: 8]) begin
                $display("  byte %0d got %02x expected %02x", i, r.header[8*i +: 8], e.header[8*i +: 8]);
              end
            end
          end
          expected_count[key] -= 1;
          if (expected_count[key] == 0) begin
            expected.delete(key);
            expected_count.delete(key);
            if (alternative.exists(key)) begin
              alternative.delete(key);
            end
          end
        end
      end
    end
  end

  // valid must hold with stable data until taken
  logic [CL-1:0]       rec_valid_last;
  logic [CL-1:0]       rec_ready_last;
  logic [CL*REC_W-1:0] rec_data_last;
  logic                drop_valid_last;
  logic                drop_ready_last;
  logic [20:0]         drop_last;

  always @(posedge clk) begin
    rec_valid_last <= rec_valid;
    rec_ready_last <= rec_ready;
    rec_data_last <= rec_data;
    drop_valid_last <= drop_valid;
    drop_ready_last <= drop_ready;
    drop_last <= {drop_ctx, drop_count};
    if (rst_n) begin
      for (int j = 0; j < CL; j++) begin
        if (rec_valid_last[j] && !rec_ready_last[j]
            && (!rec_valid[j] || rec_data[REC_W*j +: REC_W] != rec_data_last[REC_W*j +: REC_W])) begin
          fail($sformatf("record lane %0d changed before it was taken", j));
        end
      end
      if (drop_valid_last && !drop_ready_last && (!drop_valid || {drop_ctx, drop_count} != drop_last)) begin
        fail("drop report changed before it was taken");
      end
    end
  end

  // drop reports and events
  int drops_seen [int];
  int drop_reports = 0;
  int drop_ready_mode = 0;

  always @(posedge clk) begin
    if (drop_valid && drop_ready) begin
      if (drop_count == 0) begin
        fail("drop report with count 0");
      end
      drops_seen[int'(drop_ctx)] += int'(drop_count);
      drop_reports++;
    end
    if (rst_n) begin
      for (int f = 0; f < 4; f++) begin
        stat_seen[f] += int'(drop_stat[2*f +: 2]);
      end
    end
  end

  always @(posedge clk) begin
    #1;
    drop_ready <= drop_ready_mode == 0 ? 1'b1 : ($urandom_range(0, 3) == 0);
    for (int j = 0; j < CL; j++) begin
      if (lane_gap_mode == 0) begin
        rec_ready[j] <= 1'b1;
      end else if (lane_gap_mode == 1) begin
        rec_ready[j] <= $urandom_range(0, 4) != 0;
      end else if (lane_gap_mode == 3) begin
        rec_ready[j] <= 1'b0;
      end else begin
        rec_ready[j] <= j != gap_lane || (cycle % 23) >= 10;
      end
    end
  end

  // spine model: descriptors, then members two cycles later. The dealer sees each lane's mem_ready MEM_ROUND_TRIP
  // cycles late, so it keeps dealing on that lane for that many cycles after its ready falls, and skips a lane whose
  // ready it sees low.
  localparam int ROUND_TRIP = ire_slice_pkg::MEM_ROUND_TRIP;
  typedef struct {
    logic [3:0]  tag;
    desc_t       desc;
    logic [10:0] members [$];
  } packet_t;

  packet_t     send_queue [$];
  packet_t     deal_queue [$];
  longint      deal_start [$];
  logic [15:0] tag_used;
  longint      tag_release [16];
  int          next_tag = 0;
  longint      busy_cycles [16];

  initial begin
    tag_used = '0;
  end

  function automatic int free_tag();
    for (int i = 0; i < 16; i++) begin
      int t;
      t = (next_tag + i) % 16;
      if (!tag_used[t]) begin
        return t;
      end
    end
    return -1;
  endfunction

  logic [CL-1:0]       deal_valid;
  logic [CL*EP_W-1:0]  deal_ep;
  logic [CL*TAG_W-1:0] deal_tag;
  int                  lane;
  logic [ROUND_TRIP:0][CL-1:0] ready_seen = '0;
  logic [CL-1:0]       deal_allowed;
  int                  late_deals = 0;
  int                  open_lane_stalls = 0;

  always @(posedge clk) begin
    #1;
    pkt_valid <= 1'b0;
    deal_valid = '0;
    deal_ep = '0;
    deal_tag = '0;

    // a tag returns once the slice reports it clear, two cycles after its last member
    for (int t = 0; t < 16; t++) begin
      if (tag_used[t] && tag_release[t] != 0 && cycle >= tag_release[t] && !mem_tag_busy[t]) begin
        tag_used[t] = 1'b0;
      end
      if (mem_tag_busy[t]) begin
        busy_cycles[t]++;
      end
    end

    if (send_queue.size() != 0 && rst_n) begin
      int t;
      t = free_tag();
      if (t >= 0) begin
        packet_t p;
        p = send_queue.pop_front();
        p.tag = 4'(t);
        tag_used[t] = 1'b1;
        tag_release[t] = 0;
        next_tag = (t + 1) % 16;
        pkt_valid <= 1'b1;
        pkt_tag <= p.tag;
        pkt_desc <= p.desc;
        deal_queue.push_back(p);
        deal_start.push_back(cycle + 2);
      end
    end

    for (int i = ROUND_TRIP; i > 0; i--) begin
      ready_seen[i] = ready_seen[i-1];
    end
    ready_seen[0] = mem_ready;
    deal_allowed = ready_seen[ROUND_TRIP];

    lane = 0;
    while (lane < CL && deal_queue.size() != 0 && cycle >= deal_start[0]) begin
      if (deal_queue[0].members.size() == 0) begin
        tag_release[deal_queue[0].tag] = cycle + 2;
        void'(deal_queue.pop_front());
        void'(deal_start.pop_front());
      end else if (!deal_allowed[lane]) begin
        lane++;
      end else begin
        deal_valid[lane] = 1'b1;
        deal_ep[EP_W*lane +: EP_W] = deal_queue[0].members.pop_front();
        deal_tag[TAG_W*lane +: TAG_W] = deal_queue[0].tag;
        lane++;
      end
    end
    while (deal_queue.size() != 0 && cycle >= deal_start[0] && deal_queue[0].members.size() == 0) begin
      tag_release[deal_queue[0].tag] = cycle + 2;
      void'(deal_queue.pop_front());
      void'(deal_start.pop_front());
    end
    for (int j = 0; j < CL; j++) begin
      if (deal_valid[j] && !mem_ready[j]) begin
        late_deals++;
      end
      // with gaps on one record lane, the other lanes' members keep coming
      if (rst_n && lane_gap_mode == 2 && j != gap_lane && !mem_ready[j]) begin
        open_lane_stalls++;
      end
    end
    mem_valid <= deal_valid;
    mem_ep <= deal_ep;
    mem_tag <= deal_tag;
  end

  // table bus
  task automatic table_command(input logic write, input logic config_word, input logic [10:0] addr,
                               input logic [119:0] data, input logic [7:0] flip, input logic read_sel);
    @(posedge clk);
    #1;
    tbl_valid <= 1'b1;
    tbl_write <= write;
    tbl_cfg <= config_word;
    tbl_read_sel <= read_sel;
    tbl_addr <= addr;
    tbl_wdata <= data;
    tbl_flip <= flip;
    @(posedge clk);
    #1;
    tbl_valid <= 1'b0;
  endtask

  task automatic write_endpoint(input logic [10:0] ep, input ep_entry_t entry, input logic [7:0] flip);
    table_command(1'b1, 1'b0, ep, entry, flip, 1'b0);
    table_data[ep] = entry;
    table_flip[ep] = flip;
  endtask

  task automatic write_config(input cfg_t value);
    table_command(1'b1, 1'b1, 11'd0, {40'd0, value.src_mac, value.vtep_ip}, 8'd0, 1'b0);
    table_command(1'b1, 1'b1, 11'd1,
                  {58'd0, value.dscp, value.ttl, value.mpls_dport, value.vxlan_dport, value.udp_sport}, 8'd0, 1'b0);
    cfg = value;
  endtask

  task automatic read_endpoint(input logic [10:0] ep);
    logic [127:0] word;
    logic [127:0] stored;
    int got;
    table_command(1'b0, 1'b0, ep, '0, '0, 1'b1);
    got = 0;
    for (int c = 0; c < 20 && got < 4; c++) begin
      @(posedge clk);
      if (tbl_rvalid) begin
        word[32*got +: 32] = tbl_rdata;
        got++;
      end
    end
    stored = {ecc_check(table_data[ep]) ^ table_flip[ep], table_data[ep]};
    if (got != 4 || word != stored) begin
      fail($sformatf("table read of %0d: %0d words, %032x expected %032x", ep, got, word, stored));
    end
  endtask

  function automatic ep_entry_t random_entry(input logic [7:0] shg, input logic mpls);
    ep_entry_t e;
    e.remote_ip = $urandom;
    e.nexthop_mac = {$urandom, $urandom};
    e.shg = shg;
    e.esi_label = 20'($urandom);
    e.egress_port = 10'($urandom);
    e.mpls = mpls;
    e.valid = 1'b1;
    return e;
  endfunction

  int ctx_serial = 0;

  function automatic desc_t make_desc(input logic [10:0] src_ep);
    desc_t d;
    d.ctx = 13'(ctx_serial);
    ctx_serial = (ctx_serial + 1) % 8192;
    d.vni = 24'($urandom);
    d.head_cell = 22'($urandom);
    d.length = 14'($urandom_range(64, 9000));
    d.src_ep = src_ep;
    d.evpn_label = 20'($urandom);
    return d;
  endfunction

  task automatic send_packet(input logic [10:0] src_ep, input logic [10:0] members [$]);
    packet_t p;
    p.desc = make_desc(src_ep);
    p.members = members;
    foreach (members[i]) begin
      expect_member(p.desc, members[i]);
    end
    send_queue.push_back(p);
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit; c++) begin
      @(posedge clk);
      if (send_queue.size() == 0 && deal_queue.size() == 0 && expected.size() == 0 && !drop_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet > 30) begin
        return;
      end
    end
    fail($sformatf("not idle after %0d cycles: %0d records missing", limit, expected.size()));
    foreach (expected[key]) begin
      $display("  missing %s", key);
    end
  endtask

  task automatic check_drops(input string phase);
    foreach (expected_drops[c]) begin
      if (!drops_seen.exists(c) || drops_seen[c] != expected_drops[c]) begin
        fail($sformatf("%s: ctx %0d dropped %0d expected %0d", phase, c,
                       drops_seen.exists(c) ? drops_seen[c] : 0, expected_drops[c]));
      end
    end
    foreach (drops_seen[c]) begin
      if (!expected_drops.exists(c)) begin
        fail($sformatf("%s: ctx %0d dropped %0d, none expected", phase, c, drops_seen[c]));
      end
    end
    for (int f = 0; f < 2; f++) begin
      if (stat_seen[f] != stat_expected[f]) begin
        fail($sformatf("%s: drop_stat field %0d counted %0d expected %0d", phase, f, stat_seen[f], stat_expected[f]));
      end
    end
    expected_drops.delete();
    drops_seen.delete();
    stat_expected = '{0, 0, 0, 0};
    stat_seen = '{0, 0, 0, 0};
  endtask

  task automatic reset_slice();
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    cfg.dscp = 0;
    cfg.ttl = 64;
    cfg.mpls_dport = 6635;
    cfg.vxlan_dport = 4789;
    cfg.udp_sport = 16'hC000;
    cfg.src_mac = 0;
    cfg.vtep_ip = 0;
    stat_seen = '{0, 0, 0, 0};
  endtask

  // test phases
  logic [10:0] list [$];
  longint window_start;
  int window_records;

  task automatic fill_table();
    for (int ep = 0; ep < 2048; ep++) begin
      write_endpoint(11'(ep), random_entry(ep < 1024 ? 8'd0 : 8'(ep % 5), ep[0]), 8'd0);
    end
  endtask

  task automatic phase_basic();
    cfg_t c;
    c.vtep_ip = 32'h0A00_0001;
    c.src_mac = 48'h0200_5EAA_0001;
    c.udp_sport = 16'hC123;
    c.vxlan_dport = 16'd4789;
    c.mpls_dport = 16'd6635;
    c.ttl = 8'd63;
    c.dscp = 6'd46;
    write_config(c);

    // lists of 1 to 64 members with random sources, both kinds
    for (int n = 0; n < 40; n++) begin
      list.delete();
      for (int m = 0; m < 1 + (n * 7) % 64; m++) begin
        list.push_back(11'($urandom_range(0, 1023)));
      end
      send_packet(11'($urandom_range(0, 1023)), list);
    end
    wait_idle(4000);
    check_drops("basic");
  endtask

  task automatic phase_prune();
    // member equal to the source, same split-horizon group, invalid member
    ep_entry_t e;
    e = random_entry(8'd7, 1'b0);
    write_endpoint(11'd1100, e, 8'd0);
    e = random_entry(8'd7, 1'b1);
    write_endpoint(11'd1101, e, 8'd0);
    e = random_entry(8'd9, 1'b1);
    write_endpoint(11'd1102, e, 8'd0);
    e = random_entry(8'd0, 1'b0);
    e.valid = 1'b0;
    write_endpoint(11'd1103, e, 8'd0);
    for (int n = 0; n < 6; n++) begin
      list = '{11'd1100, 11'd1101, 11'd1102, 11'd1103, 11'd20, 11'd1100, 11'd21, 11'd22};
      send_packet(11'd1100, list);
      list = '{11'd1100, 11'd1101, 11'd1102, 11'd1103};
      send_packet(11'd1102, list);
    end
    wait_idle(2000);
    check_drops("prune");
  endtask

  task automatic phase_ecc();
    // single flips are corrected, double flips drop every copy that needs the entry
    int corrected_before;
    int uncorrectable_before;
    write_endpoint(11'd1200, random_entry(8'd0, 1'b1), 8'h01);
    write_endpoint(11'd1201, random_entry(8'd0, 1'b0), 8'h80);
    write_endpoint(11'd1202, random_entry(8'd0, 1'b0), 8'h05);
    write_endpoint(11'd1203, random_entry(8'd0, 1'b1), 8'hC0);
    write_endpoint(11'd1204, random_entry(8'd0, 1'b1), 8'h00);
    read_endpoint(11'd1200);
    read_endpoint(11'd1202);
    repeat (10) @(posedge clk);
    corrected_before = stat_seen[2];
    uncorrectable_before = stat_seen[3];
    list = '{11'd1201};
    send_packet(11'd1200, list);
    wait_idle(500);
    if (stat_seen[2] - corrected_before != 2) begin
      fail($sformatf("corrected reads %0d, expected 2 (source and member)", stat_seen[2] - corrected_before));
    end
    list = '{11'd1202, 11'd1204, 11'd1201};
    send_packet(11'd1200, list);
    list = '{11'd1204, 11'd1201, 11'd1200};
    send_packet(11'd1203, list);
    wait_idle(500);
    if (stat_seen[3] - uncorrectable_before < 2) begin
      fail($sformatf("uncorrectable reads %0d, expected at least 2", stat_seen[3] - uncorrectable_before));
    end
    check_drops("ecc");
  endtask

  // endpoint 5 uncached, its read issued in cycle T, the write of endpoint 5 in T + offset
  task automatic phase_stale();
    for (int offset = -3; offset <= 4; offset++) begin
      ep_entry_t old_entry;
      ep_entry_t new_entry;
      desc_t d;
      string key;
      longint member_cycle;
      old_entry = random_entry(8'd0, 1'b0);
      new_entry = random_entry(8'd0, 1'b0);
      write_endpoint(11'd5, old_entry, 8'd0);
      list.delete();
      send_packet(11'd30, list);
      repeat (20) @(posedge clk);

      // the member enters at cycle m, so that its read is issued at m + 2
      list = '{11'd5};
      send_packet(11'd30, list);
      d = send_queue[0].desc;
      key = record_key(d.ctx, 11'd5, 0);
      alternative[key] = expected_record(d, table_data[30], new_entry, 11'd5);
      wait (deal_queue.size() != 0);
      member_cycle = deal_start[0];
      while (cycle + 1 < member_cycle + 1 + offset) begin
        @(posedge clk);
      end
      write_endpoint(11'd5, new_entry, 8'd0);
      wait_idle(300);

      list = '{11'd5};
      send_packet(11'd30, list);
      wait_idle(300);
      list = '{11'd5, 11'd31};
      send_packet(11'd32, list);
      wait_idle(300);
    end
    check_drops("stale");
  endtask

  task automatic phase_tag_busy();
    // busy from the descriptor until the source is in and the members are attached
    longint start;
    int seen_busy;
    list = '{11'd40, 11'd41, 11'd42};
    write_endpoint(11'd900, random_entry(8'd0, 1'b0), 8'd0);
    send_packet(11'd900, list);
    start = cycle;
    seen_busy = 0;
    for (int c = 0; c < 30; c++) begin
      @(posedge clk);
      if (mem_tag_busy != 0) begin
        seen_busy++;
      end
    end
    if (seen_busy == 0) begin
      fail("mem_tag_busy never set for a descriptor with an uncached source");
    end
    wait_idle(300);
    if (mem_tag_busy != 0) begin
      fail($sformatf("mem_tag_busy %04x after the slice went idle", mem_tag_busy));
    end
    check_drops("tag");
  endtask

  task automatic run_load(input string name, input int packets, input int mode);
    longint stop;
    int first_ep;
    window_records = 0;
    for (int n = 0; n < packets; n++) begin
      list.delete();
      for (int m = 0; m < 8 + (n * 13) % 57; m++) begin
        case (mode)
          0: list.push_back(11'($urandom_range(0, 1023)));
          1: list.push_back(11'(64 * (n % 8) + 8 * m));
          2: list.push_back(11'(128 * (n % 4) + 16 * m));
          3: list.push_back(11'((32 * m + (n % 32)) % 1024));
          default: list.push_back(11'((n * 64 + m) % 1024));
        endcase
      end
      case (mode)
        1: send_packet(11'd1500, list);
        2: send_packet(n[0] ? 11'd1025 : 11'd1032, list);
        default: send_packet(11'($urandom_range(1024, 1031)), list);
      endcase
    end
    first_ep = records_seen;
    repeat (200) @(posedge clk);
    window_start = cycle;
    window_records = records_seen;
    while (send_queue.size() > 40) begin
      @(posedge clk);
    end
    stop = cycle;
    window_records = records_seen - window_records;
    $display("throughput %s: %0d records in %0d cycles, %.3f copies per cycle",
             name, window_records, stop - window_start, real'(window_records) / real'(stop - window_start));
    if (lane_gap_mode == 0 && real'(window_records) / real'(stop - window_start) < 0.95 * CL) begin
      fail($sformatf("throughput %s below %0d copies per cycle", name, CL));
    end
    wait_idle(20000);
    check_drops(name);
  endtask

  // every lane stalls long enough to fill the member station, so members keep arriving after ready falls
  task automatic phase_stall();
    int late_before;
    late_before = late_deals;
    lane_gap_mode = 3;
    for (int n = 0; n < 30; n++) begin
      list.delete();
      for (int m = 0; m < 16; m++) begin
        list.push_back(11'($urandom_range(0, 1023)));
      end
      send_packet(11'($urandom_range(1024, 1031)), list);
    end
    repeat (300) @(posedge clk);
    if (late_deals - late_before < ROUND_TRIP) begin
      fail($sformatf("only %0d deals after mem_ready fell", late_deals - late_before));
    end
    lane_gap_mode = 0;
    wait_idle(4000);
    check_drops("stall");
  endtask

  task automatic phase_feedthrough();
    logic [REC_W-1:0] word;
    int got;
    word = {16{$urandom}};
    got = 0;
    ftin_data = {CL{word}};
    ftin_valid = '1;
    ftout_ready = '1;
    for (int c = 0; c < 8; c++) begin
      @(posedge clk);
      #1;
      if (pos_east && ftout_valid[0] && ftout_data[REC_W-1:0] == word) begin
        got++;
      end
    end
    ftin_valid = '0;
    if (pos_east && got == 0) begin
      fail("record feedthrough passed nothing");
    end
    if (!pos_east && ftout_valid != 0) begin
      fail("record feedthrough live in a west slice");
    end
    got = 0;
    rqin_data = {2{96'($urandom) ^ {$urandom, 64'd0}}};
    rqin_valid = '1;
    rqout_ready = '1;
    for (int c = 0; c < 8; c++) begin
      @(posedge clk);
      #1;
      if (!pos_east && rqout_valid[1] && rqout_data[2*REQ_W-1:REQ_W] == rqin_data[2*REQ_W-1:REQ_W]) begin
        got++;
      end
    end
    rqin_valid = '0;
    if (!pos_east && got == 0) begin
      fail("request feedthrough passed nothing");
    end
    if (pos_east && rqout_valid != 0) begin
      fail("request feedthrough live in an east slice");
    end
  endtask

  // both copies of the outputs agree, except the drop report, which the unselected copy never offers
  always @(posedge clk) begin
    if (rst_n && (w_mem_ready != e_mem_ready || w_mem_tag_busy != e_mem_tag_busy || w_tbl_rvalid != e_tbl_rvalid
                  || w_tbl_rdata != e_tbl_rdata || w_drop_stat != e_drop_stat)) begin
      fail("w_ and e_ output copies differ");
    end
    if (rst_n && (pos_east ? e_drop_valid : w_drop_valid)) begin
      fail("drop report offered on the unselected copy");
    end
  end

  initial begin
    pkt_valid = 1'b0;
    mem_valid = '0;
    tbl_valid = 1'b0;
    tbl_write = 1'b0;
    tbl_cfg = 1'b0;
    tbl_read_sel = 1'b0;
    drop_ready = 1'b1;
    rec_ready = '1;
    rqin_valid = '0;
    rqout_ready = '1;
    ftin_valid = '0;
    ftout_ready = '1;
    stat_expected = '{0, 0, 0, 0};
    stat_seen = '{0, 0, 0, 0};
    for (int t = 0; t < 16; t++) begin
      busy_cycles[t] = 0;
    end

    reset_slice();
    fill_table();
    for (int ep = 0; ep < 2048; ep += 97) begin
      read_endpoint(11'(ep));
    end
    phase_feedthrough();
    phase_basic();
    phase_prune();
    phase_ecc();
    phase_stale();
    phase_tag_busy();
    phase_stall();

    run_load("random", 300, 0);
    run_load("one source, stride 8", 300, 1);
    run_load("two sources in one bank, stride 16", 300, 2);
    run_load("stride 32", 300, 3);
    lane_gap_mode = 2;
    gap_lane = 0;
    run_load("ten-cycle gaps on lane 0", 200, 0);
    if (CL > 1 && open_lane_stalls != 0) begin
      fail($sformatf("mem_ready of an open lane fell %0d times while lane 0 had gaps", open_lane_stalls));
    end
    lane_gap_mode = 1;
    drop_ready_mode = 1;
    phase_prune();
    run_load("random rec_ready and drop_ready", 100, 0);
    lane_gap_mode = 0;
    drop_ready_mode = 0;

    // east copy selection
    pos_east = 1'b0;
    reset_slice();
    phase_feedthrough();
    write_config(cfg);
    for (int ep = 0; ep < 64; ep++) begin
      write_endpoint(11'(ep), random_entry(8'd0, ep[0]), 8'd0);
    end
    for (int n = 0; n < 10; n++) begin
      list.delete();
      for (int m = 0; m < 16; m++) begin
        list.push_back(11'($urandom_range(0, 63)));
      end
      send_packet(11'($urandom_range(0, 63)), list);
    end
    wait_idle(2000);
    check_drops("west position");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
