package ire_model_pkg;

  import ire_pkg::*;

  localparam int NUM_BDS = 4096;
  localparam int NUM_NODES = 1024;
  localparam int NUM_EPS = 2048;
  localparam int NUM_CTX = 8192;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_VTEP_IP = 16'h0010;
  localparam logic [15:0] REG_SMAC_LO = 16'h0014;
  localparam logic [15:0] REG_SMAC_HI = 16'h0018;
  localparam logic [15:0] REG_UDP_SPORT = 16'h001C;
  localparam logic [15:0] REG_UDP_DPORT = 16'h0020;
  localparam logic [15:0] REG_IP_HDR = 16'h0024;
  localparam logic [15:0] REG_ERR_STATUS = 16'h0030;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0034;
  localparam logic [15:0] REG_REQ_COUNT = 16'h0040;
  localparam logic [15:0] REG_COPY_COUNT = 16'h0044;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0048;
  localparam logic [15:0] REG_RELEASE_COUNT = 16'h004C;
  localparam logic [15:0] REG_UNDERFLOW_COUNT = 16'h0050;
  localparam logic [15:0] REG_INIT_ERR_COUNT = 16'h0054;
  localparam logic [15:0] REG_LIST_ERR_COUNT = 16'h0058;
  localparam logic [15:0] REG_ECC_CORR_COUNT = 16'h005C;
  localparam logic [15:0] REG_ECC_UNCORR_COUNT = 16'h0060;
  localparam logic [15:0] REG_TBL_CTRL = 16'h0100;
  localparam logic [15:0] REG_TBL_ADDR = 16'h0104;
  localparam logic [15:0] REG_TBL_FLIP = 16'h0108;
  localparam logic [15:0] REG_TBL_DATA0 = 16'h0120;

  localparam logic [31:0] ID_VALUE = 32'h4952_4501;

  // error status bits
  localparam int ERR_UNDERFLOW = 0;
  localparam int ERR_INIT_NONZERO = 1;
  localparam int ERR_LIST_SHORT = 2;
  localparam int ERR_LIST_LONG = 3;
  localparam int ERR_SLOT_OVER = 4;
  localparam int ERR_INVALID_HEAD = 5;
  localparam int ERR_ECC_CORRECTED = 6;
  localparam int ERR_ECC_UNCORRECTABLE = 7;
  localparam int ERR_INVALID_ENDPOINT = 8;
  localparam int ERR_BITS = 9;

  localparam int TARGET_HEADS = 0;
  localparam int TARGET_NODES = 1;
  localparam int TARGET_ENDPOINTS = 2;

  typedef enum int {ECC_CLEAN, ECC_CORRECTED, ECC_UNCORRECTABLE} ecc_class_e;

  // tables and configuration
  head_t head_table [NUM_BDS];
  bit head_known [NUM_BDS];
  node_t node_table [NUM_NODES];
  bit node_known [NUM_NODES];
  logic [EP_WORD_W-1:0] ep_table [NUM_EPS];
  bit ep_known [NUM_EPS];
  cfg_t cfg;
  bit cfg_enable;
  logic [ERR_BITS-1:0] irq_enable;

  // an endpoint write in progress: requests may see either word
  int trans_ep = -1;
  logic [EP_WORD_W-1:0] trans_old;

  int bench_errors;

  // expected outcome of one admitted request
  class request_c;
    req_t req;
    longint handshake_cycle;
    realtime handshake_time;
    int members [$];
    int walked;
    int record_count;
    int drops;
    int drops_pruned;
    int drops_invalid;
    int drops_uncorrectable;
    bit invalid_head;
    bit list_short;
    bit list_long;
    bit slot_over;
    bit end_ambiguous;
    bit invalid_ep_must;
    bit invalid_ep_may;
    int corr_reads_max;
    int uncorr_reads_max;
    int corr_entries [$];
    int uncorr_entries [$];
    int remaining [int];
    rec_t expected [int];
    rec_t alternates [int][$];
    int seen;
    int dones;
    bit recomputed;

    function new(input req_t r);
      req = r;
    endfunction
  endclass

  // static methods: the simulator compiles them once rather than inlining them at every call
  class model;

    // sec-ded code: data bit d sits at the d-th non-power-of-two position of a 127-bit hamming word
    static function automatic logic [EP_CHECK_W-1:0] secded_check(input logic [EP_DATA_W-1:0] data);
      logic [EP_CHECK_W-1:0] check;
      int d;
      check = '0;
      d = 0;
      for (int pos = 3; pos < 128; pos++) begin
        if ((pos & (pos - 1)) == 0) continue;
        if (data[d]) begin
          for (int i = 0; i < 7; i++) begin
            if (pos[i]) check[i] = ~check[i];
          end
        end
        d++;
      end
      check[7] = ^{check[6:0], data};
      return check;
    endfunction

    static function automatic logic [EP_WORD_W-1:0] secded_encode(input logic [EP_DATA_W-1:0] data,
                                                           input logic [EP_CHECK_W-1:0] flip);
      return {secded_check(data) ^ flip, data};
    endfunction

    static function automatic logic [6:0] secded_syndrome(input logic [EP_WORD_W-1:0] word);
      logic [EP_CHECK_W-1:0] check;
      check = secded_check(word[EP_DATA_W-1:0]);
      return check[6:0] ^ word[126:120];
    endfunction

    static function automatic ecc_class_e secded_class(input logic [EP_WORD_W-1:0] word);
      logic [6:0] syndrome;
      syndrome = secded_syndrome(word);
      if (^word) return ECC_CORRECTED;
      if (syndrome != 0) return ECC_UNCORRECTABLE;
      return ECC_CLEAN;
    endfunction

    static function automatic logic [EP_DATA_W-1:0] secded_correct(input logic [EP_WORD_W-1:0] word);
      logic [EP_DATA_W-1:0] data;
      int syndrome;
      int d;
      data = word[EP_DATA_W-1:0];
      syndrome = int'(secded_syndrome(word));
      if (!(^word) || syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return data;
      d = 0;
      for (int pos = 3; pos < syndrome; pos++) begin
        if ((pos & (pos - 1)) != 0) d++;
      end
      data[d] = ~data[d];
      return data;
    endfunction

    static function automatic void bench_error(input string text);
      bench_errors++;
      $display("BENCH ERROR (model): %s", text);
    endfunction

    static function automatic cfg_t cfg_reset_value();
      cfg_t value;
      value.dscp = '0;
      value.ttl = 8'd64;
      value.mpls_dport = 16'd6635;
      value.vxlan_dport = 16'd4789;
      value.udp_sport = 16'hC000;
      value.src_mac = '0;
      value.vtep_ip = '0;
      return value;
    endfunction

    static function automatic void model_init();
      for (int i = 0; i < NUM_BDS; i++) head_known[i] = 0;
      for (int i = 0; i < NUM_NODES; i++) node_known[i] = 0;
      for (int i = 0; i < NUM_EPS; i++) ep_known[i] = 0;
      cfg = cfg_reset_value();
      cfg_enable = 0;
      irq_enable = '0;
      trans_ep = -1;
      bench_errors = 0;
    endfunction

    // configuration written over the register port
    static function automatic void cfg_register_write(input logic [15:0] addr, input logic [31:0] data);
      case (addr)
        REG_CTRL: cfg_enable = data[0];
        REG_VTEP_IP: cfg.vtep_ip = data;
        REG_SMAC_LO: cfg.src_mac[31:0] = data;
        REG_SMAC_HI: cfg.src_mac[47:32] = data[15:0];
        REG_UDP_SPORT: cfg.udp_sport = data[15:0];
        REG_UDP_DPORT: begin
          cfg.vxlan_dport = data[15:0];
          cfg.mpls_dport = data[31:16];
        end
        REG_IP_HDR: begin
          cfg.ttl = data[7:0];
          cfg.dscp = data[13:8];
        end
        REG_IRQ_ENABLE: irq_enable = data[ERR_BITS-1:0];
        default: ;
      endcase
    endfunction

    static function automatic void main_reset();
      cfg = cfg_reset_value();
      cfg_enable = 0;
      irq_enable = '0;
    endfunction

    static function automatic logic [EP_WORD_W-1:0] ep_lookup(input int index, input bit use_old);
      if (use_old && index == trans_ep) return trans_old;
      if (!ep_known[index]) bench_error($sformatf("endpoint %0d used before it was written", index));
      return ep_table[index];
    endfunction

    // outer header of one copy
    static function automatic logic [HDR_BYTES*8-1:0] build_header(input cfg_t c, input req_t r,
                                                            input logic [LABEL_W-1:0] evpn_label,
                                                            input ep_entry_t src, input ep_entry_t dst);
      logic [7:0] b [HDR_BYTES];
      logic [15:0] total_length;
      logic [15:0] udp_length;
      logic [31:0] sum;
      logic [15:0] checksum;
      logic [31:0] label_entry [2];
      logic [HDR_BYTES*8-1:0] header;

      for (int i = 0; i < 6; i++) begin
        b[i] = dst.nexthop_mac[47-8*i -: 8];
        b[6+i] = c.src_mac[47-8*i -: 8];
      end
      b[12] = 8'h08;
      b[13] = 8'h00;

      total_length = 16'd36 + 16'(r.length);
      b[14] = 8'h45;
      b[15] = {c.dscp, 2'b00};
      b[16] = total_length[15:8];
      b[17] = total_length[7:0];
      b[18] = 8'h00;
      b[19] = 8'h00;
      b[20] = 8'h40;
      b[21] = 8'h00;
      b[22] = c.ttl;
      b[23] = 8'd17;
      b[24] = 8'h00;
      b[25] = 8'h00;
      for (int i = 0; i < 4; i++) begin
        b[26+i] = c.vtep_ip[31-8*i -: 8];
        b[30+i] = dst.remote_ip[31-8*i -: 8];
      end
      sum = 0;
      for (int i = 0; i < 10; i++) sum += {16'h0, b[14+2*i], b[15+2*i]};
      while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
      checksum = ~sum[15:0];
      b[24] = checksum[15:8];
      b[25] = checksum[7:0];

      udp_length = 16'd16 + 16'(r.length);
      b[34] = c.udp_sport[15:8];
      b[35] = c.udp_sport[7:0];
      b[36] = dst.mpls ? c.mpls_dport[15:8] : c.vxlan_dport[15:8];
      b[37] = dst.mpls ? c.mpls_dport[7:0] : c.vxlan_dport[7:0];
      b[38] = udp_length[15:8];
      b[39] = udp_length[7:0];
      b[40] = 8'h00;
      b[41] = 8'h00;

      if (dst.mpls) begin
        label_entry[0] = {evpn_label, 3'b000, 1'b0, c.ttl};
        label_entry[1] = {src.esi_label, 3'b000, 1'b1, c.ttl};
        for (int i = 0; i < 4; i++) begin
          b[42+i] = label_entry[0][31-8*i -: 8];
          b[46+i] = label_entry[1][31-8*i -: 8];
        end
      end else begin
        b[42] = 8'h08;
        b[43] = 8'h00;
        b[44] = 8'h00;
        b[45] = 8'h00;
        b[46] = r.vni[23:16];
        b[47] = r.vni[15:8];
        b[48] = r.vni[7:0];
        b[49] = 8'h00;
      end

      for (int i = 0; i < HDR_BYTES; i++) header[8*i +: 8] = b[i];
      return header;
    endfunction

    // walk of the flood list, in list order
    static function automatic void walk_list(request_c q);
      head_t head;
      node_t node;
      int node_index;
      int slot_count;
      int count;
      int guard;

      q.members.delete();
      q.invalid_head = 0;
      q.list_short = 0;
      q.list_long = 0;
      q.slot_over = 0;
      q.end_ambiguous = 0;
      if (!head_known[q.req.bd]) bench_error($sformatf("head %0d used before it was written", q.req.bd));
      head = head_table[q.req.bd];
      if (!head.valid || head.count == 0) begin
        q.invalid_head = 1;
        return;
      end
      count = int'(head.count);
      node_index = int'(head.first_node);
      guard = 0;

      while (q.members.size() < count && guard < 1024) begin
        guard++;
        if (!node_known[node_index]) bench_error($sformatf("node %0d used before it was written", node_index));
        node = node_table[node_index];
        slot_count = int'(node.slot_count);
        if (slot_count > SLOTS) begin
          slot_count = SLOTS;
          q.slot_over = 1;
        end
        if (slot_count == 0) begin
          q.list_short = 1;
          break;
        end
        for (int i = 0; i < slot_count; i++) begin
          if (q.members.size() == count) begin
            q.list_long = 1;
            break;
          end
          q.members.push_back(int'(node.slots[EP_W*i +: EP_W]));
        end
        if (q.members.size() == count) begin
          if (!q.list_long && !node.last) q.end_ambiguous = 1;
          break;
        end
        if (node.last) begin
          q.list_short = 1;
          break;
        end
        node_index = int'(node.next_node);
      end
      q.walked = q.members.size();
    endfunction

    static function automatic bit list_error(request_c q);
      return q.list_short || q.list_long || q.slot_over;
    endfunction

    static function automatic rec_t build_record(input req_t r, input logic [LABEL_W-1:0] evpn_label, input int member,
                                          input ep_entry_t src, input ep_entry_t dst);
      rec_t rec;
      rec = '0;
      rec.header = build_header(cfg, r, evpn_label, src, dst);
      rec.ctx = r.ctx;
      rec.head_cell = r.head_cell;
      rec.length = r.length;
      rec.egress_port = dst.egress_port;
      rec.mpls = dst.mpls;
      rec.endpoint = EP_W'(member);
      return rec;
    endfunction

    // per-member outcome; use_old selects the word of an endpoint write in progress
    static function automatic void evaluate(request_c q, input bit use_old, ref rec_t records [int], ref int counts [int]);
      logic [EP_WORD_W-1:0] src_word;
      logic [EP_WORD_W-1:0] dst_word;
      ep_entry_t src;
      ep_entry_t dst;
      ecc_class_e src_class;
      ecc_class_e dst_class;
      logic [LABEL_W-1:0] evpn_label;
      int member;

      records.delete();
      counts.delete();
      q.drops = 0;
      q.drops_pruned = 0;
      q.drops_invalid = 0;
      q.drops_uncorrectable = 0;
      q.invalid_ep_must = 0;
      q.invalid_ep_may = 0;
      q.corr_reads_max = 0;
      q.uncorr_reads_max = 0;
      q.corr_entries.delete();
      q.uncorr_entries.delete();
      if (q.invalid_head) return;

      evpn_label = head_table[q.req.bd].evpn_label;
      src_word = ep_lookup(int'(q.req.src_ep), use_old);
      src_class = secded_class(src_word);
      src = ep_entry_t'(secded_correct(src_word));
      if (q.walked > 0) begin
        if (src_class == ECC_CORRECTED) begin
          q.corr_reads_max += NUM_SLICES;
          q.corr_entries.push_back(int'(q.req.src_ep));
        end
        if (src_class == ECC_UNCORRECTABLE) begin
          q.uncorr_reads_max += NUM_SLICES;
          q.uncorr_entries.push_back(int'(q.req.src_ep));
        end
      end

      foreach (q.members[i]) begin
        member = q.members[i];
        dst_word = ep_lookup(member, use_old);
        dst_class = secded_class(dst_word);
        dst = ep_entry_t'(secded_correct(dst_word));
        if (dst_class == ECC_CORRECTED) begin
          q.corr_reads_max++;
          q.corr_entries.push_back(member);
        end
        if (dst_class == ECC_UNCORRECTABLE) begin
          q.uncorr_reads_max++;
          q.uncorr_entries.push_back(member);
        end

        if (member == int'(q.req.src_ep) || (src.shg != 0 && dst.shg == src.shg)) begin
          q.drops++;
          q.drops_pruned++;
        end else if (!dst.valid) begin
          q.drops++;
          q.drops_invalid++;
          if (src_class == ECC_UNCORRECTABLE || dst_class == ECC_UNCORRECTABLE) begin
            q.invalid_ep_may = 1;
          end else begin
            q.invalid_ep_must = 1;
            q.invalid_ep_may = 1;
          end
        end else if (src_class == ECC_UNCORRECTABLE || dst_class == ECC_UNCORRECTABLE) begin
          q.drops++;
          q.drops_uncorrectable++;
        end else begin
          if (counts.exists(member)) begin
            counts[member]++;
          end else begin
            counts[member] = 1;
            records[member] = build_record(q.req, evpn_label, member, src, dst);
          end
        end
      end
    endfunction

    // full expectation of a request at its handshake
    static function automatic request_c expect_request(input req_t r);
      request_c q;
      int counts [int];
      rec_t records [int];
      q = new(r);
      walk_list(q);
      evaluate(q, 0, records, counts);
      q.record_count = 0;
      foreach (counts[m]) begin
        q.remaining[m] = counts[m];
        q.expected[m] = records[m];
        q.record_count += counts[m];
      end
      if (trans_ep >= 0) add_alternate(q, 1);
      return q;
    endfunction

    // a request in flight while an endpoint is rewritten may see any word the entry held meanwhile
    static function automatic void add_alternate(request_c q, input bit use_old);
      int counts [int];
      rec_t records [int];
      int drops;
      bit involved;
      bit known;
      involved = (int'(q.req.src_ep) == trans_ep);
      foreach (q.members[i]) if (q.members[i] == trans_ep) involved = 1;
      if (!involved || q.invalid_head) return;
      drops = q.drops;
      evaluate(q, use_old, records, counts);
      if (q.drops != drops || counts.size() != q.remaining.size())
        bench_error($sformatf("endpoint %0d changes the copy set of ctx %0d while in use", trans_ep, q.req.ctx));
      foreach (counts[m]) begin
        if (!q.expected.exists(m)) begin
          bench_error($sformatf("endpoint %0d changes the copy set of ctx %0d while in use", trans_ep, q.req.ctx));
        end else if (records[m] != q.expected[m]) begin
          known = 0;
          foreach (q.alternates[m][i]) if (q.alternates[m][i] == records[m]) known = 1;
          if (!known) q.alternates[m].push_back(records[m]);
        end
      end

      // leave the counts of the current word
      void'(recount(q));
    endfunction

    static function automatic int recount(request_c q);
      int counts [int];
      rec_t records [int];
      evaluate(q, 0, records, counts);
      return counts.size();
    endfunction

    // requests held in the queues while admission is off take the configuration in force when they run
    static function automatic void refresh_request(request_c q);
      int counts [int];
      rec_t records [int];
      evaluate(q, 0, records, counts);
      foreach (counts[m]) q.expected[m] = records[m];
      q.alternates.delete();
      q.recomputed = 1;
      if (trans_ep >= 0) add_alternate(q, 1);
    endfunction

    static function automatic string describe_record(input rec_t seen, input rec_t want);
      string text;
      text = "";
      for (int i = 0; i < HDR_BYTES; i++) begin
        if (seen.header[8*i +: 8] !== want.header[8*i +: 8])
          text = {text, $sformatf(" byte%0d=%02h(exp %02h)", i, seen.header[8*i +: 8], want.header[8*i +: 8])};
      end
      if (seen.ctx !== want.ctx) text = {text, $sformatf(" ctx=%0d(exp %0d)", seen.ctx, want.ctx)};
      if (seen.head_cell !== want.head_cell)
        text = {text, $sformatf(" head_cell=%h(exp %h)", seen.head_cell, want.head_cell)};
      if (seen.length !== want.length) text = {text, $sformatf(" length=%0d(exp %0d)", seen.length, want.length)};
      if (seen.egress_port !== want.egress_port)
        text = {text, $sformatf(" egress_port=%0d(exp %0d)", seen.egress_port, want.egress_port)};
      if (seen.mpls !== want.mpls) text = {text, $sformatf(" mpls=%0b(exp %0b)", seen.mpls, want.mpls)};
      if (seen.endpoint !== want.endpoint)
        text = {text, $sformatf(" endpoint=%0d(exp %0d)", seen.endpoint, want.endpoint)};
      if (seen.reserved !== want.reserved) text = {text, $sformatf(" reserved=%h", seen.reserved)};
      return text;
    endfunction


  endclass

endpackage
