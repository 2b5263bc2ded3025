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
  localparam int DEPTH = 3;
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int ROWS = 8;
  localparam int ROW_W = $clog2(ROWS);
  localparam int RING = LANES * ROWS;
  localparam int POS_W = $clog2(RING);
  localparam int OTHERS = 1 << (NUM_SLICES - 1);

  // The last member of a tag is dealt in cycle d and reaches the slice's
  // station at the end of d + 1. The slice's busy register shows it from
  // d + 3 and the input register here from d + 4. The drain is registered
  // in d + 1 and seen in d + 2, so the busy bits are first read DRAIN_WAIT
  // cycles after that.
  localparam int DRAIN_WAIT = 1;
  localparam int WAIT_W = $clog2(DRAIN_WAIT + 2);
  localparam int REUSE_GAP = 4;

  typedef struct packed {
    logic [SLOTS*EP_W-1:0] slots;
    logic [4:0]            count;
    logic                  last;
    logic [COUNT_W-1:0]    remain;
    logic [TAG_W-1:0]      tag;
    logic [CTX_W-1:0]      ctx;
  } entry_t;

  // spine-side registers of the slice interface
  logic [NUM_SLICES-1:0]  ready_q;
  logic [NUM_TAGS-1:0]    busy_q;

  // node queue ahead of the ring, circular, with one-hot head and tail
  entry_t                 queue [DEPTH];
  logic [DEPTH-1:0]       queue_init;
  logic [DEPTH-1:0]       queue_acked;
  logic [DEPTH-1:0]       queue_head;
  logic [DEPTH-1:0]       queue_tail;
  logic [LEVEL_W-1:0]     level;
  entry_t                 incoming;
  entry_t                 head;
  logic                   head_init;
  logic                   head_valid;

  // member ring, bank = position mod LANES, so a deal reads one row per bank
  logic [EP_W-1:0]        ring_ep  [LANES][ROWS];
  logic [TAG_W-1:0]       ring_tag [LANES][ROWS];
  logic [POS_W:0]         read_pos;
  logic [POS_W:0]         write_pos;
  logic [POS_W:0]         held_count;
  logic                   ring_room;

  logic                   corr_room;
  logic                   pop;
  logic                   write_corr;
  logic [POS_W:0]         write_after;
  logic [POS_W:0]         held_kept;
  logic [POS_W:0]         held_added;

  // write selects, decoded a cycle ahead
  logic [ROWS-1:0]        write_rows [LANES];
  logic [LANES-1:0]       write_slots [LANES];
  logic [EP_W-1:0]        write_low_ep  [LANES];
  logic [EP_W-1:0]        write_high_ep [LANES];

  // deal selects, decoded a cycle ahead
  logic [ROWS-1:0]        read_rows [LANES];
  logic [LANES-1:0]       read_bank;
  logic [LANES-1:0]       pointer;
  logic [LANES-1:0]       lane_rank [LANES];
  logic [LANE_W:0]        open_count;

  logic [EP_W-1:0]        front_ep  [LANES];
  logic [TAG_W-1:0]       front_tag [LANES];
  logic [LANES-1:0]       lane_bank [LANES];
  logic [EP_W-1:0]        offer_ep  [LANES];
  logic [TAG_W-1:0]       offer_tag [LANES];
  logic [LANES-1:0]       held_above;
  logic [LANES-1:0]       lane_take;
  logic [POS_W:0]         dealt;
  logic [POS_W:0]         read_next;
  logic [LANES-1:0]       pointer_next;
  logic [LANE_W-1:0]      rank_choice [LANES][OTHERS];
  logic [LANE_W-1:0]      rank_next [LANES];
  logic [LANE_W-1:0]      rank_count [LANES];

  logic [NUM_TAGS-1:0]    tag_free;
  logic [NUM_TAGS-1:0]    tag_ended;
  logic [NUM_TAGS-1:0]    tag_gone;
  logic [NUM_TAGS-1:0]    tag_draining;
  logic [WAIT_W-1:0]      drain_count [NUM_TAGS];
  logic [POS_W:0]         tag_end [NUM_TAGS];
  logic [NUM_TAGS-1:0]    init_done;
  logic [NUM_TAGS-1:0]    tag_left;
  logic [NUM_TAGS-1:0]    tag_taken;
  logic [NUM_TAGS-1:0]    tag_acked;
  logic [NUM_TAGS-1:0]    tag_closed;
  logic [NUM_TAGS-1:0]    tag_released;

  logic [1:0]             corr_level;
  logic                   corr_write_index;
  logic                   corr_read_index;
  logic [CTX_W-1:0]       corr_fifo_ctx   [2];
  logic [COUNT_W-1:0]     corr_fifo_count [2];
  logic                   corr_pop;

  // Members dealt against an old ready can still reach a slice's station at
  // the edge where its mem_ready register falls and at the two edges after.
  // That is a round trip of 4 cycles (slice register, input register, deal,
  // output register), so a station lane must keep 4 free entries when its
  // ready is computed.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= '0;
      busy_q <= '0;
    end else begin
      ready_q <= mem_ready;
      for (int t = 0; t < NUM_TAGS; t++) begin
        busy_q[t] <= mem_tag_busy[t] || mem_tag_busy[NUM_TAGS + t]
                     || mem_tag_busy[2 * NUM_TAGS + t] || mem_tag_busy[3 * NUM_TAGS + t];
      end
    end
  end

  // node queue, every node is registered here before it meets any logic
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
      queue_head <= DEPTH'(1);
      queue_tail <= DEPTH'(1);
    end else begin
      level <= level - LEVEL_W'(pop) + LEVEL_W'(node_push);
      if (pop) begin
        queue_head <= {queue_head[DEPTH-2:0], queue_head[DEPTH-1]};
      end
      if (node_push) begin
        queue_tail <= {queue_tail[DEPTH-2:0], queue_tail[DEPTH-1]};
      end
    end
  end

  // The walker pushes only while the queue has room, so the tail entry is
  // free whenever the queue is not full. The incoming node is written there
  // every such cycle, and node_push only moves the tail. Each entry keeps
  // its own init flags, set at the write and by a later ack, so the head's
  // flag is a three-way select and not a lookup by tag.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (queue_tail[e] && (level != LEVEL_W'(DEPTH))) begin
        queue[e] <= incoming;
        queue_init[e] <= init_done[node_tag];
        queue_acked[e] <= init_ack && (init_ack_tag == node_tag);
      end else begin
        queue_acked[e] <= queue_acked[e] || (init_ack && (init_ack_tag == queue[e].tag));
      end
    end
  end

  always_comb begin
    head = '0;
    head_init = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | ({$bits(entry_t){queue_head[e]}} & queue[e]);
      head_init = head_init | (queue_head[e] && (queue_init[e] || queue_acked[e]));
    end
  end

  // The queue head moves into the ring in one cycle, all 16 slots of it, so
  // the ring keeps 16 free positions. Its members are dealt from the next
  // cycle on.
  assign head_valid = level != '0;
  assign corr_room = corr_level != 2'd2;
  assign pop = head_valid && head_init && ring_room && corr_room;
  assign write_corr = pop && head.last && (head.remain != COUNT_W'(head.count));

  // The 16 positions from the write position are written every cycle that
  // they are all free, whether or not the head moves. Slots past its count,
  // or a head that stays, change only free positions, so the write enables
  // come from registers alone.
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      write_low_ep[b] = '0;
      write_high_ep[b] = '0;
      for (int s = 0; s < LANES; s++) begin
        write_low_ep[b] = write_low_ep[b] | ({EP_W{write_slots[b][s]}} & head.slots[s * EP_W +: EP_W]);
        write_high_ep[b] = write_high_ep[b] | ({EP_W{write_slots[b][s]}} & head.slots[(s + LANES) * EP_W +: EP_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (ring_room && write_rows[b][r]) begin
          ring_ep[b][r] <= write_low_ep[b];
          ring_tag[b][r] <= head.tag;
        end else if (ring_room && write_rows[b][(r + ROWS - 1) % ROWS]) begin
          ring_ep[b][r] <= write_high_ep[b];
          ring_tag[b][r] <= head.tag;
        end
      end
    end
  end

  // deal, from registers only
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      front_ep[b] = '0;
      front_tag[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        front_ep[b] = front_ep[b] | ({EP_W{read_rows[b][r]}} & ring_ep[b][r]);
        front_tag[b] = front_tag[b] | ({TAG_W{read_rows[b][r]}} & ring_tag[b][r]);
      end
    end
  end

  // a lane of rank r takes the r-th member from the read position
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_rank[k] = ready_q[k % NUM_SLICES] ? LANES'(1) << rank_count[k] : '0;
      lane_bank[k] = '0;
      for (int r = 0; r < LANES; r++) begin
        for (int b = 0; b < LANES; b++) begin
          lane_bank[k][(b + r) % LANES] = lane_bank[k][(b + r) % LANES] | (lane_rank[k][r] && read_bank[b]);
        end
      end
      offer_ep[k] = '0;
      offer_tag[k] = '0;
      for (int b = 0; b < LANES; b++) begin
        offer_ep[k] = offer_ep[k] | ({EP_W{lane_bank[k][b]}} & front_ep[b]);
        offer_tag[k] = offer_tag[k] | ({TAG_W{lane_bank[k][b]}} & front_tag[b]);
      end
    end
  end

  // A lane takes a member when it is open (its rank is set) and the ring
  // holds more members than its rank.
  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      held_above[r] = held_count > (POS_W + 1)'(r);
    end
    open_count = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_take[k] = (lane_rank[k] & held_above) != '0;
      open_count = open_count + (LANE_W + 1)'(ready_q[k % NUM_SLICES]);
    end
    dealt = ((POS_W + 1)'(open_count) < held_count) ? (POS_W + 1)'(open_count) : held_count;
  end

  // The pointer moves past the last lane that takes a member, the lane whose
  // rank is one below the number dealt.
  always_comb begin
    pointer_next = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int r = 0; r < LANES; r++) begin
        if (lane_rank[k][r] && (dealt == (POS_W + 1)'(r + 1))) begin
          pointer_next[(k + 1) % LANES] = 1'b1;
        end
      end
    end
    if (dealt == '0) begin
      pointer_next = pointer;
    end
  end

  // Ranks for the next cycle, from the ready inputs that ready_q takes at
  // this edge. Lanes are served in order from the pointer, and a lane whose
  // slice is not ready is passed over, so one slow slice does not hold the
  // others. A rank counts the open lanes ahead of its own lane. The ready
  // inputs arrive late, so the next pointer chooses among the ranks first.
  function automatic logic [LANE_W-1:0] rank_of(int start, int lane, int pattern);
    int count;
    count = 0;
    for (int step = 0; step < LANES; step++) begin
      if ((start + step) % LANES == lane) begin
        return LANE_W'(count);
      end
      count = count + ((pattern >> ((start + step) % NUM_SLICES)) & 1);
    end
    return '0;
  endfunction

  // The lane's own slice must be ready for the rank to count, so only the
  // other three ready inputs select it, straight as mux selects.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [NUM_SLICES-2:0] others;
      for (int j = 0; j < NUM_SLICES - 1; j++) begin
        others[j] = mem_ready[(k + 1 + j) % NUM_SLICES];
      end
      for (int o = 0; o < OTHERS; o++) begin
        int pattern;
        pattern = 1 << (k % NUM_SLICES);
        for (int j = 0; j < NUM_SLICES - 1; j++) begin
          if (((o >> j) & 1) != 0) begin
            pattern = pattern | (1 << ((k + 1 + j) % NUM_SLICES));
          end
        end
        rank_choice[k][o] = '0;
        for (int p = 0; p < LANES; p++) begin
          rank_choice[k][o] = rank_choice[k][o] | ({LANE_W{pointer_next[p]}} & rank_of(p, k, pattern));
        end
      end
      rank_next[k] = rank_choice[k][others];
    end
  end

  // output registers toward the slices
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mem_valid <= '0;
      pkt_valid <= 1'b0;
    end else begin
      mem_valid <= lane_take;
      pkt_valid <= new_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      mem_ep[k * EP_W +: EP_W] <= offer_ep[k];
      mem_tag[k * TAG_W +: TAG_W] <= offer_tag[k];
    end
    pkt_tag <= new_tag;
    pkt_desc <= new_desc;
  end

  // positions, and the selects decoded from them for the next cycle
  assign read_next = read_pos + dealt;
  assign write_after = write_pos + (POS_W + 1)'(head.count);
  assign held_kept = held_count - dealt;
  assign held_added = held_kept + (POS_W + 1)'(head.count);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pos <= '0;
      write_pos <= '0;
      held_count <= '0;
      pointer <= LANES'(1);
      read_bank <= LANES'(1);
      ring_room <= 1'b1;
      for (int b = 0; b < LANES; b++) begin
        write_rows[b] <= ROWS'(1);
        write_slots[b] <= LANES'(1) << b;
        read_rows[b] <= ROWS'(1);
        rank_count[b] <= '0;
      end
    end else begin
      read_pos <= read_next;
      read_bank <= LANES'(1) << read_next[LANE_W-1:0];
      pointer <= pointer_next;
      for (int b = 0; b < LANES; b++) begin
        logic [ROW_W-1:0] row;
        row = read_next[POS_W-1:LANE_W] + ROW_W'(LANE_W'(b) < read_next[LANE_W-1:0]);
        read_rows[b] <= ROWS'(1) << row;
      end
      for (int k = 0; k < LANES; k++) begin
        rank_count[k] <= rank_next[k];
      end
      if (pop) begin
        write_pos <= write_after;
        held_count <= held_added;
        ring_room <= held_added <= (POS_W + 1)'(RING - SLOTS);
        for (int b = 0; b < LANES; b++) begin
          logic [ROW_W-1:0] row;
          row = write_after[POS_W-1:LANE_W] + ROW_W'(LANE_W'(b) < write_after[LANE_W-1:0]);
          write_rows[b] <= ROWS'(1) << row;
          write_slots[b] <= LANES'(1) << LANE_W'(LANE_W'(b) - write_after[LANE_W-1:0]);
        end
      end else begin
        held_count <= held_kept;
        ring_room <= held_kept <= (POS_W + 1)'(RING - SLOTS);
      end
    end
  end

  // count corrections, queued two deep so that they never hold a write
  assign corr_valid = corr_level != 2'd0;
  assign corr_pop = corr_valid && corr_ready;
  assign corr_ctx = corr_fifo_ctx[corr_read_index];
  assign corr_count = corr_fifo_count[corr_read_index];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      corr_level <= 2'd0;
      corr_write_index <= 1'b0;
      corr_read_index <= 1'b0;
    end else begin
      corr_level <= corr_level + 2'(write_corr) - 2'(corr_pop);
      if (write_corr) begin
        corr_write_index <= !corr_write_index;
      end
      if (corr_pop) begin
        corr_read_index <= !corr_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_corr) begin
      corr_fifo_ctx[corr_write_index] <= head.ctx;
      corr_fifo_count[corr_write_index] <= head.remain - COUNT_W'(head.count);
    end
  end

  // tag pool
  always_comb begin
    tag_spare = '0;
    for (int t = NUM_TAGS - 1; t >= 0; t--) begin
      if (tag_free[t]) begin
        tag_spare = TAG_W'(t);
      end
    end
  end

  assign tag_avail = tag_free != '0;

  // A tag's members lie below its end position, so it has left the ring once
  // the read position is there. The ring never holds more than RING members,
  // so the distance tells a position behind from one ahead.
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      logic [POS_W:0] distance;
      distance = tag_end[t] - read_pos;
      tag_left[t] = (distance == '0) || (distance > (POS_W + 1)'(RING));
    end
  end

  // A packet has ended once its last node is in the ring. Its tag drains
  // once no member of it is left there, and is free after the wait when no
  // slice reports it busy.
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_taken[t] = new_tag == TAG_W'(t);
      tag_acked[t] = init_ack && (init_ack_tag == TAG_W'(t));
      tag_closed[t] = pop && head.last && (head.tag == TAG_W'(t));
      tag_released[t] = tag_draining[t] && (drain_count[t] == '0) && !busy_q[t];
    end
  end

  // the walker's late new_valid only clears bits, as the last gate
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_free <= '1;
      tag_ended <= '0;
      tag_gone <= '0;
      tag_draining <= '0;
      init_done <= '0;
    end else begin
      tag_free <= (tag_free | tag_released) & ~({NUM_TAGS{new_valid}} & tag_taken);
      init_done <= (init_done | tag_acked) & ~({NUM_TAGS{new_valid}} & tag_taken);
      tag_ended <= tag_closed | (tag_ended & ~tag_gone);
      tag_gone <= tag_ended & ~tag_gone & tag_left;
      tag_draining <= (tag_draining & ~tag_released) | tag_gone;
    end
  end

  // The end position follows the head while it waits, and write_pos moves
  // only when the head leaves, so the value written last is the one kept.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (head_valid && head.last && (head.tag == TAG_W'(t))) begin
        tag_end[t] <= write_after;
      end
      if (tag_gone[t]) begin
        drain_count[t] <= WAIT_W'(DRAIN_WAIT);
      end else if (drain_count[t] != '0) begin
        drain_count[t] <= drain_count[t] - 1'b1;
      end
    end
  end

  // a tag is taken only from the pool, and the queue and ring never overflow
  assert property (@(posedge clk) disable iff (!rst_sync_n) new_valid |-> tag_free[new_tag]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) node_push |-> (32'(level) < DEPTH));
  assert property (@(posedge clk) disable iff (!rst_sync_n) pop |-> 32'(held_count) + SLOTS <= RING);
  assert property (@(posedge clk) disable iff (!rst_sync_n) write_corr |-> corr_level != 2'd2);

  // a tag is never broadcast while a member of it may still wait in a slice
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag_check
    logic                 dealt_here;
    logic                 sent_here;
    logic [REUSE_GAP:1]   dealt_before;

    always_comb begin
      dealt_here = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        dealt_here = dealt_here || (lane_take[k] && (offer_tag[k] == TAG_W'(t)));
      end
    end

    always_ff @(posedge clk) begin
      dealt_before <= {dealt_before[REUSE_GAP-1:1], dealt_here};
    end

    assign sent_here = new_valid && (new_tag == TAG_W'(t));

    assert property (@(posedge clk) disable iff (!rst_sync_n) sent_here |-> !dealt_here && (dealt_before == '0));
    assert property (@(posedge clk) disable iff (!rst_sync_n) sent_here |-> !busy_q[t]);
  end

endmodule
