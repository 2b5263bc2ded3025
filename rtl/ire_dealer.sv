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

  // A tag's last member reaches the slice station one edge after it is
  // dealt, the slice registers its busy bit at the next edge, and the spine
  // samples that bit at the edge after. The busy vector is trusted for a tag
  // only from then on, three edges after its last member was dealt.
  localparam int DRAIN_WAIT = 3;

  typedef struct packed {
    logic [SLOTS*EP_W-1:0] slots;
    logic [4:0]            count;
    logic                  last;
    logic [COUNT_W-1:0]    remain;
    logic [TAG_W-1:0]      tag;
    logic [CTX_W-1:0]      ctx;
  } entry_t;

  entry_t               queue [DEPTH];
  logic [LEVEL_W-1:0]   level;
  logic [4:0]           offset;
  logic [LANE_W-1:0]    pointer;
  entry_t               incoming;

  logic [NUM_TAGS-1:0]  tag_free;
  logic [NUM_TAGS-1:0]  tag_draining;
  logic [1:0]           drain_count [NUM_TAGS];
  logic [NUM_TAGS-1:0]  init_done;
  logic [NUM_TAGS-1:0]  busy_seen;
  logic [NUM_TAGS-1:0]  busy_now;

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
  logic [EP_W-1:0]      window_ep  [LANES];
  logic [TAG_W-1:0]     window_tag [LANES];
  logic [LANES-1:0]     lane_open;
  logic [LANES-1:0]     lane_take;
  logic [LANE_W:0]      lane_rank  [LANES];
  logic [LANE_W:0]      open_count;
  logic [5:0]           dealt;
  logic                 first_done;
  logic                 second_done;
  logic [1:0]           pops;
  logic [5:0]           past_first;
  logic [LANE_W-1:0]    pointer_next;

  function automatic int lane_after(input int base, input int step);
    return (base + step) % LANES;
  endfunction

  // queue head and the next entry, dealt in order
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

  // the next members in deal order, built from registers only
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

  // Lanes are served in order from the pointer, and a lane whose slice is
  // not ready is passed over, so one slow slice does not hold the others.
  always_comb begin
    open_count = '0;
    for (int step = 0; step < LANES; step++) begin
      lane_open[step] = mem_ready[lane_after(32'(pointer), step) % NUM_SLICES];
      lane_rank[step] = open_count;
      lane_take[step] = lane_open[step] && (6'(open_count) < pending);
      open_count = open_count + (LANE_W + 1)'(lane_open[step]);
    end
  end

  always_comb begin
    dealt = (6'(open_count) < pending) ? 6'(open_count) : pending;
    pointer_next = pointer;
    for (int step = 0; step < LANES; step++) begin
      if (lane_take[step]) begin
        pointer_next = LANE_W'(lane_after(32'(pointer), step + 1));
      end
    end
  end

  assign first_done = first_ok && (dealt >= 6'(first_rest));
  assign past_first = dealt - 6'(first_rest);
  assign second_done = first_done && second_ok && (past_first >= 6'(second.count));
  assign pops = 2'(first_done) + 2'(second_done);

  // member outputs, registered at the slices' spine-side pins
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mem_valid <= '0;
    end else begin
      for (int step = 0; step < LANES; step++) begin
        mem_valid[lane_after(32'(pointer), step)] <= lane_take[step];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int step = 0; step < LANES; step++) begin
      mem_ep[lane_after(32'(pointer), step) * EP_W +: EP_W] <= window_ep[LANE_W'(lane_rank[step])];
      mem_tag[lane_after(32'(pointer), step) * TAG_W +: TAG_W] <= window_tag[LANE_W'(lane_rank[step])];
    end
  end

  // deal position and member queue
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
      pointer <= '0;
    end else begin
      level <= level - LEVEL_W'(pops) + LEVEL_W'(node_push);
      if (second_done || (first_done && !second_ok)) begin
        offset <= '0;
      end else if (first_done) begin
        offset <= 5'(past_first);
      end else begin
        offset <= offset + 5'(dealt);
      end
      pointer <= pointer_next;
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
      if (first_done && first_corr) begin
        corr_valid <= 1'b1;
      end else if (second_done && second_corr) begin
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
    end
  end

  // descriptor broadcast, two cycles ahead of the packet's first member
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= new_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid) begin
      pkt_tag <= new_tag;
      pkt_desc <= new_desc;
    end
  end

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

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_free <= '1;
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
        if ((first_done && first.last && (first.tag == TAG_W'(t)))
            || (second_done && second.last && (second.tag == TAG_W'(t)))) begin
          tag_draining[t] <= 1'b1;
          drain_count[t] <= 2'(DRAIN_WAIT);
        end else if (tag_draining[t]) begin
          if (drain_count[t] != 2'd0) begin
            drain_count[t] <= drain_count[t] - 2'd1;
          end else if (!busy_seen[t]) begin
            tag_draining[t] <= 1'b0;
            tag_free[t] <= 1'b1;
          end
        end
      end
    end
  end

  // a tag is taken only from the pool, and the queue never overflows
  assert property (@(posedge clk) disable iff (!rst_sync_n) new_valid |-> tag_free[new_tag]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) node_push |-> (32'(level) - 32'(pops) < DEPTH));

  // a tag is never broadcast while a member of it may still wait in a slice
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag_check
    logic                  dealt_here;
    logic                  sent_here;
    logic [DRAIN_WAIT+1:1] dealt_before;

    always_comb begin
      dealt_here = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        dealt_here = dealt_here || (mem_valid[k] && (mem_tag[k * TAG_W +: TAG_W] == TAG_W'(t)));
      end
    end

    always_ff @(posedge clk) begin
      dealt_before <= {dealt_before[DRAIN_WAIT:1], dealt_here};
    end

    assign sent_here = pkt_valid && (pkt_tag == TAG_W'(t));

    assert property (@(posedge clk) disable iff (!rst_sync_n) sent_here |-> !dealt_here && (dealt_before == '0));
    assert property (@(posedge clk) disable iff (!rst_sync_n) sent_here |-> !busy_seen[t]);
  end

endmodule
