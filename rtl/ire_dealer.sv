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
  localparam int ROWS = 8;
  localparam int ROW_W = $clog2(ROWS);
  localparam int RING = LANES * ROWS;
  localparam int POS_W = $clog2(RING);

  // The last member of a tag is dealt in cycle d and reaches the slice's
  // station at the end of d + 1. The slice's busy register shows it from
  // d + 3 and busy_q here from d + 4. The read position is registered once
  // more before it is compared, so the tag is gone in d + 3 and draining in
  // d + 4, when busy_q already holds the member. No further wait is needed.
  localparam int REUSE_GAP = 4;

  typedef struct packed {
    logic [SLOTS*EP_W-1:0] slots;
    logic [4:0]            count;
    logic [4:0]            count_copy;
    logic                  last;
    logic [COUNT_W-1:0]    remain;
    logic [TAG_W-1:0]      tag;
    logic [CTX_W-1:0]      ctx;
  } entry_t;

  // slice interface
  logic [NUM_SLICES-1:0]  ready_q;
  logic [NUM_SLICES-1:0]  ready_deal;
  logic [LANES-1:0]       open_above;
  logic [NUM_TAGS-1:0]    busy_q;

  // node queue, entry 0 is the head
  entry_t                 queue [DEPTH];
  logic [DEPTH-1:0]       queue_init;
  logic [DEPTH:0]         level;
  logic [DEPTH:0]         level_next;
  logic [DEPTH-1:0]       fill;
  logic [DEPTH-1:0]       fill_next;
  logic [DEPTH-1:0]       init_next;
  entry_t                 incoming;
  logic                   incoming_init;
  entry_t                 head;
  logic                   head_valid;
  logic [LANES-1:0]       count_above;
  logic [LANES-1:0]       count_low;

  // member ring, bank = position mod LANES, one valid bit per position
  logic [EP_W-1:0]        ring_ep    [LANES][ROWS];
  logic [TAG_W-1:0]       ring_tag   [LANES][ROWS];
  logic [ROWS-1:0]        ring_valid [LANES];
  logic [LANES-1:0]       ring_room_bank;
  logic                   ring_full_ahead;

  logic                   pop;
  logic                   pop_next;
  logic [1:0]             corr_level_next;
  logic                   write_corr;

  // write side
  logic [LANES-1:0]       write_bank;
  logic [LANES-1:0]       write_slots [LANES];
  logic [ROWS-1:0]        write_rows [LANES];
  logic [POS_W:0]         write_pos;
  logic [POS_W:0]         write_after;
  logic [LANES-1:0]       write_bank_next;
  logic [LANES-1:0]       low_used;
  logic [LANES-1:0]       high_used;
  logic [EP_W-1:0]        write_low_ep  [LANES];
  logic [EP_W-1:0]        write_high_ep [LANES];

  // read side
  logic [ROWS-1:0]        read_rows [LANES];
  logic [ROWS-1:0]        read_rows_data [LANES];
  logic [LANES-1:0]       read_wrap;
  logic [LANES-1:0]       read_bank;
  logic [POS_W:0]         read_pos;
  logic [LANE_W-1:0]      lane_rank [LANES];
  logic [LANE_W-1:0]      rank_next [LANES];

  logic [LANES-1:0]       front_valid;
  logic [EP_W-1:0]        front_ep  [LANES];
  logic [TAG_W-1:0]       front_tag [LANES];
  logic [LANES-1:0]       lane_bank [LANES];
  logic [LANES-1:0]       offer_valid;
  logic [EP_W-1:0]        offer_ep  [LANES];
  logic [TAG_W-1:0]       offer_tag [LANES];
  logic [LANES-1:0]       lane_take;
  logic [LANES-1:0]       reach;
  logic [LANES-1:0]       consumed;
  logic [LANES-1:0]       read_bank_next;

  logic [NUM_TAGS-1:0]    tag_free;
  logic [NUM_TAGS-1:0]    tag_kept;
  logic [NUM_TAGS-1:0]    tag_sent;
  logic [NUM_TAGS-1:0]    tag_ended;
  logic [NUM_TAGS-1:0]    tag_gone;
  logic [NUM_TAGS-1:0]    tag_draining;
  logic [POS_W:0]         tag_end [NUM_TAGS];
  logic [NUM_TAGS-1:0]    init_done;
  logic [NUM_TAGS-1:0]    tag_left;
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
  // the edge where its mem_ready register falls and at the three edges
  // after. With the edge before, that is a round trip of 5 cycles (slice
  // register, ready_q, rank register, deal, output register), so a station
  // lane must keep 5 free entries when its ready is computed. mem_ready goes
  // straight into ready_q, because it arrives late from across the die.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= '0;
      ready_deal <= '0;
      open_above <= '0;
      busy_q <= '0;
    end else begin
      ready_q <= mem_ready;
      ready_deal <= ready_q;
      for (int r = 0; r < LANES; r++) begin
        open_above[r] <= COPY_LANES * $countones(ready_q) > r;
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        busy_q[t] <= mem_tag_busy[t] || mem_tag_busy[NUM_TAGS + t]
                     || mem_tag_busy[2 * NUM_TAGS + t] || mem_tag_busy[3 * NUM_TAGS + t];
      end
    end
  end

  // node queue
  assign incoming.slots = node_slots;
  assign incoming.count = node_count;
  assign incoming.count_copy = node_count;
  assign incoming.last = node_last;
  assign incoming.remain = node_remain;
  assign incoming.tag = node_tag;
  assign incoming.ctx = node_ctx;
  assign incoming_init = init_done[node_tag] || (init_ack && (init_ack_tag == node_tag));

  // queue level, one-hot
  assign node_room = node_inflight ? (level[0] || level[1]) : !level[DEPTH];
  assign head = queue[0];
  assign head_valid = !level[0];

  always_comb begin
    for (int l = 0; l <= DEPTH; l++) begin
      if (pop && !node_push) begin
        level_next[l] = (l < DEPTH) && level[(l + 1) % (DEPTH + 1)];
      end else if (node_push && !pop) begin
        level_next[l] = (l > 0) && level[(l + DEPTH) % (DEPTH + 1)];
      end else begin
        level_next[l] = level[l];
      end
    end
  end

  // The walker pushes only while the queue has room, so the first free entry
  // after this cycle's pop takes the incoming node in every cycle, and
  // node_push only counts it. The head is a plain register that shifts down.
  // Both selects of the 290-bit entries are registers, decided a cycle ahead.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      fill_next[e] = pop_next ? level_next[e + 1] : level_next[e];
      if (fill[e]) begin
        init_next[e] = incoming_init;
      end else if (pop && (e + 1 < DEPTH)) begin
        init_next[e] = queue_init[(e + 1) % DEPTH] || (init_ack && (init_ack_tag == queue[(e + 1) % DEPTH].tag));
      end else begin
        init_next[e] = queue_init[e] || (init_ack && (init_ack_tag == queue[e].tag));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      level <= (DEPTH + 1)'(1);
      fill <= DEPTH'(1);
    end else begin
      level <= level_next;
      fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_init <= init_next;
    for (int e = 0; e < DEPTH; e++) begin
      if (fill[e]) begin
        queue[e] <= incoming;
      end else if (pop && (e + 1 < DEPTH)) begin
        queue[e] <= queue[(e + 1) % DEPTH];
      end
    end
  end

  // The count is kept twice in every entry, and this copy only feeds the
  // write selects, to keep its fanout low.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      count_above[j] = head.count_copy[LANE_W-1:0] > LANE_W'(j);
      count_low[j] = head.count_copy[LANE_W-1:0] == LANE_W'(j);
    end
  end

  // The head moves into the ring in one cycle, all 16 slots of it. Its
  // members are dealt from the next cycle on. The pop is decided a cycle
  // ahead and registered, because it selects every bit of the queue.
  assign corr_level_next = corr_level + 2'(write_corr) - 2'(corr_pop);
  assign pop_next = !level_next[0] && init_next[0] && !ring_full_ahead && (corr_level_next != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pop <= 1'b0;
    end else begin
      pop <= pop_next;
    end
  end

  assign write_corr = pop && head.last && (head.remain != COUNT_W'(head.count));

  // Bank b takes slot s and slot s + 8 of the head, where s is its distance
  // from the write bank. A count of 8 or more fills slot s, and one of 16
  // fills slot s + 8 as well.
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      logic above;
      write_low_ep[b] = '0;
      write_high_ep[b] = '0;
      above = 1'b0;
      for (int s = 0; s < LANES; s++) begin
        write_low_ep[b] = write_low_ep[b] | ({EP_W{write_slots[b][s]}} & head.slots[s * EP_W +: EP_W]);
        write_high_ep[b] = write_high_ep[b] | ({EP_W{write_slots[b][s]}} & head.slots[(s + LANES) * EP_W +: EP_W]);
        above = above | (write_slots[b][s] && count_above[s]);
      end
      low_used[b] = head.count_copy[4] || head.count_copy[3] || above;
      high_used[b] = head.count_copy[4] || (head.count_copy[3] && above);
    end
    write_bank_next = '0;
    for (int b = 0; b < LANES; b++) begin
      for (int c = 0; c < LANES; c++) begin
        write_bank_next[(b + c) % LANES] = write_bank_next[(b + c) % LANES] | (write_bank[b] && count_low[c]);
      end
    end
  end

  // The 16 positions from the write position are written in every cycle with
  // ring room, whether or not the head moves, and only pop sets their valid
  // bits. The positions are free then, so no member is overwritten.
  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (ring_room_bank[b] && write_rows[b][r]) begin
          ring_ep[b][r] <= write_low_ep[b];
          ring_tag[b][r] <= head.tag;
        end else if (ring_room_bank[b] && write_rows[b][(r + ROWS - 1) % ROWS]) begin
          ring_ep[b][r] <= write_high_ep[b];
          ring_tag[b][r] <= head.tag;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (!rst_sync_n) begin
          ring_valid[b][r] <= 1'b0;
        end else if (ring_room_bank[b] && write_rows[b][r]) begin
          ring_valid[b][r] <= pop && low_used[b];
        end else if (ring_room_bank[b] && write_rows[b][(r + ROWS - 1) % ROWS]) begin
          ring_valid[b][r] <= pop && high_used[b];
        end else if (reach[b] && read_rows[b][r]) begin
          ring_valid[b][r] <= 1'b0;
        end
      end
    end
  end

  // Room for the next cycle is taken from the ring as it is now, which holds
  // at most 32 members when the position 31 ahead of the write position is
  // free. A pop in this cycle adds at most 16, so the 16 positions written
  // next cycle are free. This keeps the pop off the room register.
  always_comb begin
    ring_full_ahead = 1'b0;
    for (int b = 0; b < LANES; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        ring_full_ahead = ring_full_ahead | (write_rows[b][r] && ring_valid[b][(r + 3) % ROWS]);
      end
    end
  end

  // deal, from registers only
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      front_valid[b] = 1'b0;
      front_ep[b] = '0;
      front_tag[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        front_valid[b] = front_valid[b] | (read_rows[b][r] && ring_valid[b][r]);
        front_ep[b] = front_ep[b] | ({EP_W{read_rows_data[b][r]}} & ring_ep[b][r]);
        front_tag[b] = front_tag[b] | ({TAG_W{read_rows_data[b][r]}} & ring_tag[b][r]);
      end
    end
  end

  // A lane of rank r takes the member r positions past the read position,
  // when its slice is open and that position holds a member.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_bank[k] = read_bank;
      for (int i = 0; i < LANE_W; i++) begin
        logic [LANES-1:0] turned;
        for (int b = 0; b < LANES; b++) begin
          turned[(b + (1 << i)) % LANES] = lane_bank[k][b];
        end
        if (lane_rank[k][i]) begin
          lane_bank[k] = turned;
        end
      end
      offer_valid[k] = 1'b0;
      offer_ep[k] = '0;
      offer_tag[k] = '0;
      for (int b = 0; b < LANES; b++) begin
        offer_valid[k] = offer_valid[k] | (lane_bank[k][b] && front_valid[b]);
        offer_ep[k] = offer_ep[k] | ({EP_W{lane_bank[k][b]}} & front_ep[b]);
        offer_tag[k] = offer_tag[k] | ({TAG_W{lane_bank[k][b]}} & front_tag[b]);
      end
      lane_take[k] = ready_deal[k % NUM_SLICES] && offer_valid[k];
    end
  end

  // The open lanes take the positions from the read position on, so the
  // banks read form one run that starts at the read bank, and the read bank
  // moves to the end of the run.
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      reach[b] = 1'b0;
      for (int r = 0; r < LANES; r++) begin
        reach[b] = reach[b] | (read_bank[(b + LANES - r) % LANES] && open_above[r]);
      end
      consumed[b] = front_valid[b] && reach[b];
    end
    for (int b = 0; b < LANES; b++) begin
      read_bank_next[b] = (consumed[(b + LANES - 1) % LANES] && !consumed[b])
                          || (read_bank[b] && ((consumed == '0) || (consumed == '1)));
    end
  end

  // Ranks for the next cycle count the open lanes from the lane of the read
  // bank, with the ready that the deal will use. The read bank here is one
  // deal behind, which still starts each deal next to where the last one
  // ended when deals of one size follow each other, and keeps the ranks off
  // the deal's own result.
  function automatic logic [LANE_W-1:0] rank_of(int start, int lane, logic [NUM_SLICES-1:0] ready);
    logic [LANE_W-1:0] rank;
    rank = '0;
    for (int step = 0; step < LANES; step++) begin
      if ((start + step) % LANES == lane) begin
        return rank;
      end
      rank = rank + LANE_W'(ready[(start + step) % NUM_SLICES]);
    end
    return rank;
  endfunction

  // the ranks of every ready pattern are constants, selected by ready_q
  always_comb begin
    logic [(1 << NUM_SLICES)-1:0] pattern;
    for (int o = 0; o < (1 << NUM_SLICES); o++) begin
      pattern[o] = ready_q == NUM_SLICES'(o);
    end
    for (int k = 0; k < LANES; k++) begin
      rank_next[k] = '0;
      for (int p = 0; p < LANES; p++) begin
        logic [LANE_W-1:0] rank;
        rank = '0;
        for (int o = 0; o < (1 << NUM_SLICES); o++) begin
          rank = rank | ({LANE_W{pattern[o]}} & rank_of(p, k, NUM_SLICES'(o)));
        end
        rank_next[k] = rank_next[k] | ({LANE_W{read_bank[p]}} & rank);
      end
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

  // positions
  assign write_after = write_pos + (POS_W + 1)'(head.count);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pos <= '0;
      write_bank <= LANES'(1);
      read_bank <= LANES'(1);
      read_wrap <= '0;
      read_pos <= '0;
      ring_room_bank <= '1;
      for (int b = 0; b < LANES; b++) begin
        write_rows[b] <= ROWS'(1);
        write_slots[b] <= LANES'(1) << b;
        read_rows[b] <= ROWS'(1);
        read_rows_data[b] <= ROWS'(1);
        lane_rank[b] <= '0;

      end
    end else begin
      ring_room_bank <= {LANES{!ring_full_ahead}};
      read_bank <= read_bank_next;
      for (int b = 0; b < LANES; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          logic row_next;
          row_next = (reach[b] && read_rows[b][(r + ROWS - 1) % ROWS] && ring_valid[b][(r + ROWS - 1) % ROWS])
                     || (read_rows[b][r] && !(reach[b] && ring_valid[b][r]));
          read_rows[b][r] <= row_next;
          read_rows_data[b][r] <= row_next;
        end
        read_wrap[b] <= read_wrap[b] ^ (reach[b] && read_rows[b][ROWS-1] && ring_valid[b][ROWS-1]);
      end
      for (int k = 0; k < LANES; k++) begin
        lane_rank[k] <= rank_next[k];
      end

      // read position of this cycle, for the tag ends only
      for (int b = 0; b < LANES; b++) begin
        if (read_bank[b]) begin
          read_pos[LANE_W-1:0] <= LANE_W'(b);
          read_pos[POS_W] <= read_wrap[b];
          for (int r = 0; r < ROWS; r++) begin
            if (read_rows[b][r]) begin
              read_pos[POS_W-1:LANE_W] <= ROW_W'(r);
            end
          end
        end
      end

      if (pop) begin
        write_pos <= write_after;
        write_bank <= write_bank_next;
        for (int b = 0; b < LANES; b++) begin
          for (int s = 0; s < LANES; s++) begin
            write_slots[b][s] <= write_bank_next[(b + LANES - s) % LANES];
          end
          if (high_used[b]) begin
            write_rows[b] <= {write_rows[b][ROWS-3:0], write_rows[b][ROWS-1:ROWS-2]};
          end else if (low_used[b]) begin
            write_rows[b] <= {write_rows[b][ROWS-2:0], write_rows[b][ROWS-1]};
          end
        end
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
      corr_level <= corr_level_next;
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

  // The walker's new_valid arrives late, so it only goes into pkt_valid. A
  // tag sent in the last cycle is masked from the pool here, and dropped
  // from tag_kept at the same edge.
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_free[t] = tag_kept[t] && !(pkt_valid && tag_sent[t]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_sent[t] <= new_tag == TAG_W'(t);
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

  // A tag's members lie below its end position, so it has left the ring once
  // the read position is there. The registered read position trails by up to
  // one deal, so a tag still in the ring is at most 72 positions ahead of it,
  // and one that has left is at most 16 behind.
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      logic [POS_W:0] distance;
      distance = tag_end[t] - read_pos;
      tag_left[t] = (distance == '0) || (distance[POS_W:POS_W-1] == 2'b11);
    end
  end

  // A packet has ended once its last node is in the ring. Its tag drains
  // once no member of it is left there, and is free when no slice reports it
  // busy.
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_acked[t] = init_ack && (init_ack_tag == TAG_W'(t));
      tag_closed[t] = pop && head.last && (head.tag == TAG_W'(t));
      tag_released[t] = tag_draining[t] && !busy_q[t];
    end
  end

  // The init flag is cleared at the release, because no ack of the old
  // packet can follow it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_kept <= '1;
      tag_ended <= '0;
      tag_gone <= '0;
      tag_draining <= '0;
      init_done <= '0;
    end else begin
      tag_kept <= tag_free | tag_released;
      init_done <= (init_done | tag_acked) & ~tag_released;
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
    end
  end

  // a tag is taken only from the pool, and the queue and ring never overflow
  assert property (@(posedge clk) disable iff (!rst_sync_n) new_valid |-> tag_free[new_tag]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) node_push |-> !level[DEPTH]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) write_corr |-> corr_level != 2'd2);

  for (genvar b = 0; b < LANES; b++) begin : g_ring_check
    assert property (@(posedge clk) disable iff (!rst_sync_n)
                     pop |-> (ring_valid[b] & (write_rows[b] | {write_rows[b][ROWS-2:0], write_rows[b][ROWS-1]})) == '0);
  end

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
