module ire_prune
  import ire_pkg::*;
  import ire_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,

  input  logic [CL-1:0]        ret_valid,
  input  member_t [CL-1:0]     ret_member,
  input  ep_entry_t [CL-1:0]   ret_entry,
  input  logic [CL-1:0]        ret_uncorrectable,
  output logic [CL-1:0]        ret_ready,

  output logic [CL-1:0]        copy_valid,
  output copy_t [CL-1:0]       copy_data,
  input  logic [CL-1:0]        copy_ready,

  input  logic [2:0]           ev_corrected,
  input  logic [2:0]           ev_uncorrectable,

  input  logic                 live_west,
  input  logic                 drop_sent_ready,
  input  logic [1:0]           drop_ready,
  output logic [1:0]           drop_valid,
  output logic [1:0][CTX_W-1:0]   drop_ctx,
  output logic [1:0][COUNT_W-1:0] drop_count,
  output logic [1:0][7:0]      drop_stat
);

  localparam int STAT_W = 6;
  localparam int ROOM_W = $clog2(DROP_ENTRIES + 3 * CL + 1);
  localparam int MERGE_LIMIT = 255 - COPY_LANES;

  // copy or drop
  logic [CL-1:0] pruned;
  logic [CL-1:0] invalid;
  logic [CL-1:0] uncorrectable;
  logic [CL-1:0] drop;
  logic [CL-1:0] drop_fire;
  logic          drop_room;

  always_comb begin
    for (int j = 0; j < CL; j++) begin
      pruned[j] = ret_member[j].same_ep
                  || (ret_member[j].src.shg != '0 && ret_entry[j].shg == ret_member[j].src.shg);
      invalid[j] = !pruned[j] && !ret_entry[j].valid;
      uncorrectable[j] = !pruned[j] && ret_entry[j].valid
                         && (ret_uncorrectable[j] || ret_member[j].src.uncorrectable);
      drop[j] = pruned[j] || invalid[j] || uncorrectable[j];
      ret_ready[j] = drop[j] ? drop_room : copy_ready[j];
      copy_valid[j] = ret_valid[j] && !drop[j];
      drop_fire[j] = ret_valid[j] && drop[j] && drop_room;

      copy_data[j].evpn_label = ret_member[j].pkt.evpn_label;
      copy_data[j].esi_label = ret_member[j].src.esi_label;
      copy_data[j].vni = ret_member[j].pkt.vni;
      copy_data[j].ctx = ret_member[j].pkt.ctx;
      copy_data[j].head_cell = ret_member[j].pkt.head_cell;
      copy_data[j].length = ret_member[j].pkt.length;
      copy_data[j].endpoint = ret_member[j].ep;
      copy_data[j].egress_port = ret_entry[j].egress_port;
      copy_data[j].mpls = ret_entry[j].mpls;
      copy_data[j].nexthop_mac = ret_entry[j].nexthop_mac;
      copy_data[j].remote_ip = ret_entry[j].remote_ip;
      copy_data[j].length_ip_sum = ones_sum4(16'(ret_member[j].pkt.length), ret_entry[j].remote_ip[31:16],
                                             ret_entry[j].remote_ip[15:0], 16'd0);
    end
  end

  // drops of this cycle, merged into the waiting reports in the next
  logic [CL-1:0]      stage_valid;
  logic [CL-1:0]      stage_pruned;
  logic [CL-1:0]      stage_invalid;
  logic [CTX_W-1:0]   stage_ctx [CL];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= drop_fire;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CL; j++) begin
      stage_pruned[j] <= pruned[j];
      stage_invalid[j] <= invalid[j];
      stage_ctx[j] <= ret_member[j].pkt.ctx;
    end
  end

  // drop reports waiting, merged by context
  logic [DROP_ENTRIES-1:0] pending_valid;
  logic [CTX_W-1:0]        pending_ctx   [DROP_ENTRIES];
  logic [COUNT_W-1:0]      pending_count [DROP_ENTRIES];
  logic [DROP_ENTRIES-1:0] valid_next;
  logic [CTX_W-1:0]        ctx_next      [DROP_ENTRIES];
  logic [COUNT_W-1:0]      count_next    [DROP_ENTRIES];
  logic                    report_ready;
  logic [DROP_ENTRIES-1:0] move_oh;
  logic [CTX_W-1:0]        move_ctx;
  logic [COUNT_W-1:0]      move_count;
  logic [ROOM_W-1:0]       free_count;
  logic [ROOM_W-1:0]       demand;
  logic [DROP_ENTRIES-1:0] free;
  logic [DROP_ENTRIES-1:0] old_match [CL];
  logic [DROP_ENTRIES-1:0] old_first [CL];
  logic [DROP_ENTRIES-1:0] take      [CL];
  logic [CL-1:0]           follower;
  logic [CL-1:0]           leader;
  logic [COUNT_W-1:0]      new_count [CL];

  always_comb begin
    move_oh = '0;
    move_ctx = '0;
    move_count = '0;
    for (int k = DROP_ENTRIES - 1; k >= 0; k--) begin
      if (pending_valid[k]) begin
        move_oh = '0;
        move_oh[k] = report_ready;
        move_ctx = pending_ctx[k];
        move_count = pending_count[k];
      end
    end

    valid_next = pending_valid & ~move_oh;
    for (int k = 0; k < DROP_ENTRIES; k++) begin
      ctx_next[k] = pending_ctx[k];
      count_next[k] = pending_count[k];
    end

    // every staged drop is compared with the waiting reports and the other lanes at once. A drop joins the first
    // report of its context that has room for every lane, else the first lane of its context opens a report in the
    // first free entry and counts the lanes behind it.
    free = ~valid_next;
    for (int j = 0; j < CL; j++) begin
      old_match[j] = '0;
      for (int k = 0; k < DROP_ENTRIES; k++) begin
        old_match[j][k] = valid_next[k] && pending_ctx[k] == stage_ctx[j] && pending_count[k] <= COUNT_W'(MERGE_LIMIT);
      end
      old_first[j] = old_match[j] & ~(old_match[j] - 1'b1);

      follower[j] = 1'b0;
      new_count[j] = 8'd1;
      for (int i = 0; i < CL; i++) begin
        if (i < j && stage_valid[i] && stage_ctx[i] == stage_ctx[j]) begin
          follower[j] = 1'b1;
        end
        if (i > j && stage_valid[i] && stage_ctx[i] == stage_ctx[j]) begin
          new_count[j] = new_count[j] + 1'b1;
        end
      end
      leader[j] = stage_valid[j] && old_match[j] == '0 && !follower[j];

      take[j] = leader[j] ? free & ~(free - 1'b1) : '0;
      free = free & ~take[j];
    end

    for (int k = 0; k < DROP_ENTRIES; k++) begin
      for (int j = 0; j < CL; j++) begin
        if (stage_valid[j] && old_first[j][k]) begin
          count_next[k] = count_next[k] + 1'b1;
        end
        if (take[j][k]) begin
          valid_next[k] = 1'b1;
          ctx_next[k] = stage_ctx[j];
          count_next[k] = new_count[j];
        end
      end
    end

    // room is judged as if every staged drop and every drop of this cycle took a new entry, to keep the merge off the
    // timing path
    free_count = '0;
    for (int k = 0; k < DROP_ENTRIES; k++) begin
      free_count = free_count + ROOM_W'(!pending_valid[k] || move_oh[k]);
    end
    demand = ROOM_W'(CL);
    for (int j = 0; j < CL; j++) begin
      demand = demand + ROOM_W'(stage_valid[j]) + ROOM_W'(drop_fire[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_valid <= '0;
      drop_room <= 1'b0;
    end else begin
      pending_valid <= valid_next;
      drop_room <= free_count >= demand;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DROP_ENTRIES; k++) begin
      pending_ctx[k] <= ctx_next[k];
      pending_count[k] <= count_next[k];
    end
  end

  // reports wait in four slots and leave through one register set per pin copy (index 0 west, 1 east). A copy
  // register takes its own pin's ready as its only gate. The slots learn of a transfer a cycle later from the
  // registered ready of the live copy, and a copy returns to a slot only three transfers after it left it, so the
  // slot it reads is never one already sent.
  localparam int REPORT_SLOTS = 4;
  localparam int WORD_W = CTX_W + COUNT_W;

  logic [REPORT_SLOTS-1:0]  slot_valid;
  logic [WORD_W-1:0] slot_word [REPORT_SLOTS];
  logic [1:0]        fill_pointer;
  logic [1:0]        free_pointer;
  logic              fill;
  logic              live_valid;
  logic              sent;
  logic [REPORT_SLOTS-1:0]  slot_valid_next;
  logic [1:0]        fill_pointer_next;

  assign fill = (|pending_valid) && report_ready;
  assign sent = drop_sent_ready && live_valid;

  always_comb begin
    slot_valid_next = slot_valid;
    if (sent) begin
      slot_valid_next[free_pointer] = 1'b0;
    end
    if (fill) begin
      slot_valid_next[fill_pointer] = 1'b1;
    end
    fill_pointer_next = fill_pointer + 2'(fill);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_valid <= '0;
      fill_pointer <= '0;
      free_pointer <= '0;
      report_ready <= 1'b0;
      live_valid <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      fill_pointer <= fill_pointer_next;
      free_pointer <= free_pointer + 2'(sent);
      report_ready <= !slot_valid_next[fill_pointer_next];
      live_valid <= live_west ? copy_full[0] : copy_full[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      slot_word[fill_pointer] <= {move_ctx, move_count};
    end
  end

  // pin copies
  logic [1:0]        copy_full;
  logic [1:0]        copy_slot [2];
  logic [WORD_W-1:0] copy_word [2];
  logic [1:0]        step_slot [2];
  logic [1:0]        copy_load;
  logic [1:0]        word_load;
  logic [1:0]        copy_dead;

  // the next report is chosen from registers alone, so a pin's ready only opens its own copy's load enables
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      step_slot[x] = copy_full[x] ? copy_slot[x] + 2'd1 : copy_slot[x];
      copy_load[x] = !copy_full[x] || drop_ready[x];
      word_load[x] = !drop_valid[x] || drop_ready[x];
      copy_dead[x] = !rst_sync_n || (live_west != (x == 0));
    end
  end

  // copy_full twins the pin's valid for the slot logic, so that the pin's valid drives only its reset gate and the
  // load of the word register beside its pin, and is placed there as well.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (copy_dead[x]) begin
        copy_full[x] <= 1'b0;
        copy_slot[x] <= '0;
      end else if (copy_load[x]) begin
        copy_full[x] <= slot_valid[step_slot[x]];
        copy_slot[x] <= step_slot[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (copy_dead[x]) begin
        drop_valid[x] <= 1'b0;
      end else if (word_load[x]) begin
        drop_valid[x] <= slot_valid[step_slot[x]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (word_load[x]) begin
        copy_word[x] <= slot_word[step_slot[x]];
      end
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_copy
    assign drop_ctx[x] = copy_word[x][COUNT_W +: CTX_W];
    assign drop_count[x] = copy_word[x][COUNT_W-1:0];
  end

  // event counts, at most 3 per field and cycle; the rest waits
  logic [STAT_W-1:0] stat_pending [4];
  logic [2:0]        stat_events  [4];
  logic [1:0]        stat_sent    [4];
  logic [STAT_W:0]   stat_total   [4];

  always_comb begin
    stat_events[0] = '0;
    stat_events[1] = '0;
    for (int j = 0; j < CL; j++) begin
      stat_events[0] = stat_events[0] + 3'(stage_valid[j] && stage_pruned[j]);
      stat_events[1] = stat_events[1] + 3'(stage_valid[j] && stage_invalid[j]);
    end
    stat_events[2] = ev_corrected;
    stat_events[3] = ev_uncorrectable;
    for (int f = 0; f < 4; f++) begin
      stat_sent[f] = (stat_pending[f] > STAT_W'(3)) ? 2'd3 : stat_pending[f][1:0];
      stat_total[f] = (STAT_W+1)'(stat_pending[f]) - (STAT_W+1)'(stat_sent[f]) + (STAT_W+1)'(stat_events[f]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drop_stat <= '0;
      for (int f = 0; f < 4; f++) begin
        stat_pending[f] <= '0;
      end
    end else begin
      for (int f = 0; f < 4; f++) begin
        drop_stat[0][2*f +: 2] <= stat_sent[f];
        drop_stat[1][2*f +: 2] <= stat_sent[f];
        stat_pending[f] <= stat_total[f][STAT_W] ? '1 : stat_total[f][STAT_W-1:0];
      end
    end
  end

endmodule
