module ire_dealer
  import ire_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_sync_n,
  output logic                              tag_avail,
  output logic [TAG_W-1:0]                  tag_spare,
  input  logic                              new_valid,
  input  logic [TAG_W-1:0]                  new_tag,
  input  desc_t                             new_desc,
  input  logic                              init_ack,
  input  logic [TAG_W-1:0]                  init_ack_tag,
  output logic                              node_room,
  input  logic                              node_inflight,
  input  logic                              node_push,
  input  logic [SLOTS*EP_W-1:0]             node_slots,
  input  logic [4:0]                        node_count,
  input  logic                              node_last,
  input  logic [COUNT_W-1:0]                node_remain,
  input  logic [TAG_W-1:0]                  node_tag,
  input  logic [CTX_W-1:0]                  node_ctx,
  output logic                              corr_valid,
  input  logic                              corr_ready,
  output logic [CTX_W-1:0]                  corr_ctx,
  output logic [COUNT_W-1:0]                corr_count,
  output logic                              pkt_valid,
  output logic [TAG_W-1:0]                  pkt_tag,
  output desc_t                             pkt_desc,
  output logic [REC_LANES-1:0]              mem_valid,
  output logic [REC_LANES*EP_W-1:0]         mem_ep,
  output logic [REC_LANES*TAG_W-1:0]        mem_tag,
  input  logic [NUM_SLICES-1:0]             mem_ready,
  input  logic [NUM_SLICES*NUM_TAGS-1:0]    mem_tag_busy
);

  localparam int LANES = REC_LANES;
  localparam int LANE_W = $clog2(LANES);
  localparam int DEPTH = 4;
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int HELD = 3 * LANES;
  localparam int HELD_W = $clog2(HELD + 1);

  // A member reaches the slice station at the edge it is dealt, the slice
  // registers its busy bit at the next edge and the spine samples it at the
  // edge after. A tag starts to drain one cycle after its last member left,
  // so one more cycle of wait lets the sampled bits cover that member.
  localparam int DRAIN_WAIT = 1;

  typedef struct packed {
    logic [SLOTS*EP_W-1:0] slots;
    logic [4:0]            count;
    logic                  last;
    logic [COUNT_W-1:0]    remain;
    logic [TAG_W-1:0]      tag;
    logic [CTX_W-1:0]      ctx;
  } entry_t;

  // node queue
  entry_t               queue [DEPTH];
  logic [LEVEL_W-1:0]   level;
  logic [4:0]           offset;
  entry_t               incoming;

  // member buffer in deal order
  logic [EP_W-1:0]      held_ep  [HELD];
  logic [TAG_W-1:0]     held_tag [HELD];
  logic [HELD_W-1:0]    held_count;
  logic [LANE_W-1:0]    pointer;

  logic [NUM_TAGS-1:0]  tag_free;
  logic [NUM_TAGS-1:0]  tag_ended;
  logic [NUM_TAGS-1:0]  tag_draining;
  logic                 drain_count [NUM_TAGS];
  logic [NUM_TAGS-1:0]  init_done;
  logic [NUM_TAGS-1:0]  busy_seen;
  logic [NUM_TAGS-1:0]  busy_now;
  logic [NUM_TAGS-1:0]  tag_held;
  logic [NUM_TAGS-1:0]  end_now;

  entry_t               first;
  entry_t               second;
  logic                 first_valid;
  logic                 second_valid;
  logic                 first_corr;
  logic                 second_corr;
  logic                 first_ok;
  logic                 second_ok;
  logic [4:0]           first_rest;
  logic [5:0]           pending;
  logic                 room;
  logic [5:0]           taken;
  logic                 first_done;
  logic                 second_done;
  logic [1:0]           pops;
  logic [5:0]           past_first;

  logic                 arrive_init;
  logic                 arrive_corr;
  logic                 bypass;
  logic [4:0]           arrive_taken;
  logic                 arrive_done;

  logic [EP_W-1:0]      fill_ep  [LANES];
  logic [TAG_W-1:0]     fill_tag [LANES];
  logic [EP_W-1:0]      window_ep  [LANES];
  logic [TAG_W-1:0]     window_tag [LANES];
  logic [HELD_W-1:0]    fill_count;

  logic [LANES-1:0]     lane_open;
  logic [LANES-1:0]     lane_take;
  logic [LANE_W:0]      open_count;
  logic [HELD_W-1:0]    dealt;
  logic [HELD_W-1:0]    kept;
  logic [LANE_W-1:0]    pointer_next;

  function automatic int lane_after(input int base, input int step);
    return (base + step) % LANES;
  endfunction

  // refill from the node queue, two entries at a time
  assign first = queue[0];
  assign second = queue[1];
  assign first_valid = level >= LEVEL_W'(1);
  assign second_valid = level >= LEVEL_W'(2);
  assign first_corr = first.last && (first.remain != COUNT_W'(first.count));
  assign second_corr = second.last && (second.remain != COUNT_W'(second.count));
  assign first_ok = first_valid && init_done[first.tag] && !(first_corr && corr_valid);
  assign second_ok = first_ok && second_valid && init_done[second.tag]
                     && !(second_corr && (corr_valid || first_corr));
  assign first_rest = first.count - offset;

  always_comb begin
    pending = '0;
    if (first_ok) begin
      pending = 6'(first_rest);
    end
    if (second_ok) begin
      pending = 6'(first_rest) + 6'(second.count);
    end
  end

  // the buffer takes up to a deal's worth while it has room for it after any deal
  assign room = held_count <= HELD_W'(HELD - LANES);
  assign taken = !room ? 6'd0 : (pending < 6'(LANES)) ? pending : 6'(LANES);
  assign first_done = first_ok && (taken >= 6'(first_rest));
  assign past_first = taken - 6'(first_rest);
  assign second_done = first_done && second_ok && (past_first >= 6'(second.count));
  assign pops = 2'(first_done) + 2'(second_done);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (5'(j) < first_rest) begin
        window_ep[j] = first.slots[32'(4'(offset + 5'(j))) * EP_W +: EP_W];
        window_tag[j] = first.tag;
      end else begin
        window_ep[j] = second.slots[32'(4'(5'(j) - first_rest)) * EP_W +: EP_W];
        window_tag[j] = second.tag;
      end
    end
  end

  // A node that arrives at an empty queue goes straight to the buffer, so its
  // first members are dealt in the next cycle. Its init may be accepted in
  // the same cycle.
  assign arrive_init = init_done[node_tag] || (init_ack && (init_ack_tag == node_tag));
  assign arrive_corr = node_last && (node_remain != COUNT_W'(node_count));
  assign bypass = node_push && (level == '0) && room && arrive_init && !(arrive_corr && corr_valid);
  assign arrive_taken = (node_count < 5'(LANES)) ? node_count : 5'(LANES);
  assign arrive_done = bypass && (arrive_taken == node_count);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      fill_ep[j] = bypass ? node_slots[j * EP_W +: EP_W] : window_ep[j];
      fill_tag[j] = bypass ? node_tag : window_tag[j];
    end
    fill_count = bypass ? HELD_W'(arrive_taken) : HELD_W'(taken);
  end

  // Lanes are served in order from the pointer, and a lane whose slice is
  // not ready is passed over, so one slow slice does not hold the others.
  // The slices' ready bits arrive late, so every result that depends on them
  // is built for each of their values from registers and selected last.
  logic [LANES-1:0]     valid_by_ready [1 << NUM_SLICES];
  logic [LANE_W-1:0]    rank_by_ready  [1 << NUM_SLICES][LANES];
  logic [LANE_W-1:0]    pointer_by_ready [1 << NUM_SLICES];
  logic [HELD_W-1:0]    dealt_by_ready [1 << NUM_SLICES];
  logic [HELD+LANES-1:0][EP_W-1:0]  stream_ep;
  logic [HELD+LANES-1:0][TAG_W-1:0] stream_tag;

  always_comb begin
    for (int ready = 0; ready < (1 << NUM_SLICES); ready++) begin
      open_count = '0;
      pointer_by_ready[ready] = pointer;
      for (int step = 0; step < LANES; step++) begin
        lane_open[step] = ready[lane_after(32'(pointer), step) % NUM_SLICES];
        lane_take[step] = lane_open[step] && (HELD_W'(open_count) < held_count);
        valid_by_ready[ready][lane_after(32'(pointer), step)] = lane_take[step];
        rank_by_ready[ready][lane_after(32'(pointer), step)] = LANE_W'(open_count);
        if (lane_take[step]) begin
          pointer_by_ready[ready] = LANE_W'(lane_after(32'(pointer), step + 1));
        end
        open_count = open_count + (LANE_W + 1)'(lane_open[step]);
      end
      dealt_by_ready[ready] = (HELD_W'(open_count) < held_count) ? HELD_W'(open_count) : held_count;
    end
  end

  always_comb begin
    mem_valid = valid_by_ready[mem_ready];
    for (int k = 0; k < LANES; k++) begin
      mem_ep[k * EP_W +: EP_W] = held_ep[HELD_W'(rank_by_ready[mem_ready][k])];
      mem_tag[k * TAG_W +: TAG_W] = held_tag[HELD_W'(rank_by_ready[mem_ready][k])];
    end
    pointer_next = pointer_by_ready[mem_ready];
    dealt = dealt_by_ready[mem_ready];
    kept = held_count - dealt;
  end

  // buffer contents followed by the refill, from registers only
  always_comb begin
    for (int i = 0; i < HELD + LANES; i++) begin
      stream_ep[i] = fill_ep[(i - 32'(held_count)) % LANES];
      stream_tag[i] = fill_tag[(i - 32'(held_count)) % LANES];
      if (i < HELD && HELD_W'(i) < held_count) begin
        stream_ep[i] = held_ep[i % HELD];
        stream_tag[i] = held_tag[i % HELD];
      end
    end
  end

  // member buffer: the rest moves up, the refill joins behind it
  always_ff @(posedge clk) begin
    for (int i = 0; i < HELD; i++) begin
      held_ep[i] <= stream_ep[i + 32'(dealt)];
      held_tag[i] <= stream_tag[i + 32'(dealt)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held_count <= '0;
      pointer <= '0;
    end else begin
      held_count <= kept + fill_count;
      pointer <= pointer_next;
    end
  end

  // node queue
  assign incoming.slots = node_slots;
  assign incoming.count = node_count;
  assign incoming.last = node_last;
  assign incoming.remain = node_remain;
  assign incoming.tag = node_tag;
  assign incoming.ctx = node_ctx;

  assign node_room = (32'(level) + 32'(node_inflight) + 1) <= DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      level <= '0;
      offset <= '0;
    end else begin
      level <= level - LEVEL_W'(pops) + LEVEL_W'(node_push && !arrive_done);
      if (arrive_done) begin
        offset <= '0;
      end else if (bypass) begin
        offset <= arrive_taken;
      end else if (second_done || (first_done && !second_ok)) begin
        offset <= '0;
      end else if (first_done) begin
        offset <= 5'(past_first);
      end else begin
        offset <= offset + 5'(taken);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (node_push && (32'(level) - 32'(pops) == i)) begin
        queue[i] <= incoming;
      end else if (i + 32'(pops) < DEPTH) begin
        queue[i] <= queue[i + 32'(pops)];
      end
    end
  end

  // count corrections, one at a time
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      corr_valid <= 1'b0;
    end else begin
      if ((first_done && first_corr) || (second_done && second_corr) || (arrive_done && arrive_corr)) begin
        corr_valid <= 1'b1;
      end else if (corr_ready) begin
        corr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_done && first_corr) begin
      corr_ctx <= first.ctx;
      corr_count <= first.remain - COUNT_W'(first.count);
    end else if (second_done && second_corr) begin
      corr_ctx <= second.ctx;
      corr_count <= second.remain - COUNT_W'(second.count);
    end else if (arrive_done && arrive_corr) begin
      corr_ctx <= node_ctx;
      corr_count <= node_remain - COUNT_W'(node_count);
    end
  end

  // descriptor broadcast, two cycles ahead of the packet's first member
  assign pkt_valid = new_valid;
  assign pkt_tag = new_tag;
  assign pkt_desc = new_desc;

  // tag pool
  always_comb begin
    busy_now = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      busy_now = busy_now | mem_tag_busy[s * NUM_TAGS +: NUM_TAGS];
    end
  end

  always_comb begin
    tag_spare = '0;
    for (int t = NUM_TAGS - 1; t >= 0; t--) begin
      if (tag_free[t]) begin
        tag_spare = TAG_W'(t);
      end
    end
  end

  assign tag_avail = tag_free != '0;

  always_comb begin
    tag_held = '0;
    for (int i = 0; i < HELD; i++) begin
      if (HELD_W'(i) < held_count) begin
        tag_held[held_tag[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    end_now = '0;
    if (first_done && first.last) begin
      end_now[first.tag] = 1'b1;
    end
    if (second_done && second.last) begin
      end_now[second.tag] = 1'b1;
    end
    if (arrive_done && node_last) begin
      end_now[node_tag] = 1'b1;
    end
  end

  // A packet has ended once its last node is in the buffer. Its tag drains
  // once no member of it is left there, and is free after the wait when no
  // slice reports it busy.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_free <= '1;
      tag_ended <= '0;
      tag_draining <= '0;
      init_done <= '0;
      busy_seen <= '0;
    end else begin
      busy_seen <= busy_now;
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (new_valid && (new_tag == TAG_W'(t))) begin
          tag_free[t] <= 1'b0;
          init_done[t] <= 1'b0;
        end else if (init_ack && (init_ack_tag == TAG_W'(t))) begin
          init_done[t] <= 1'b1;
        end
        if (end_now[t]) begin
          tag_ended[t] <= 1'b1;
        end else if (tag_ended[t] && !tag_held[t]) begin
          tag_ended[t] <= 1'b0;
          tag_draining[t] <= 1'b1;
          drain_count[t] <= 1'(DRAIN_WAIT);
        end else if (tag_draining[t]) begin
          if (drain_count[t] != 1'b0) begin
            drain_count[t] <= drain_count[t] - 1'b1;
          end else if (!busy_seen[t]) begin
            tag_draining[t] <= 1'b0;
            tag_free[t] <= 1'b1;
          end
        end
      end
    end
  end

  // a tag is taken only from the pool, and the queues never overflow
  assert property (@(posedge clk) disable iff (!rst_sync_n) new_valid |-> tag_free[new_tag]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) node_push && !arrive_done |-> (32'(level) - 32'(pops) < DEPTH));
  assert property (@(posedge clk) disable iff (!rst_sync_n) 32'(kept) + 32'(fill_count) <= HELD);

  // a tag is never broadcast while a member of it may still wait in a slice
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag_check
    logic                  dealt_here;
    logic                  sent_here;
    logic [DRAIN_WAIT+2:1] dealt_before;

    always_comb begin
      dealt_here = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        dealt_here = dealt_here || (mem_valid[k] && (mem_tag[k * TAG_W +: TAG_W] == TAG_W'(t)));
      end
    end

    always_ff @(posedge clk) begin
      dealt_before <= {dealt_before[DRAIN_WAIT+1:1], dealt_here};
    end

    assign sent_here = pkt_valid && (pkt_tag == TAG_W'(t));

    assert property (@(posedge clk) disable iff (!rst_sync_n) sent_here |-> !dealt_here && (dealt_before == '0));
    assert property (@(posedge clk) disable iff (!rst_sync_n) sent_here |-> !busy_seen[t]);
  end

endmodule
