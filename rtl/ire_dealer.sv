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
  input  logic [REC_LANES-1:0]              mem_ready,
  input  logic [NUM_SLICES*NUM_TAGS-1:0]    mem_tag_busy
);

  localparam int LANES = REC_LANES;
  localparam int LANE_W = $clog2(LANES);
  localparam int DEPTH = 3;
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  // The member ring has a bank per lane, and a node reaches SPAN rows of a
  // bank. Four banks take 16 rows, so that the ring still holds 64 members.
  localparam int SPAN = (SLOTS + LANES - 1) / LANES;
  localparam int ROWS = (LANES < 8) ? 16 : 8;
  localparam int ROW_W = $clog2(ROWS);
  localparam int POS_W = LANE_W + ROW_W;
  localparam bit BINARY = (LANES & (LANES - 1)) == 0;

  // A pop is let through when the ring holds at most (ROWS - AHEAD - 1) x
  // LANES members, so that the pop already under way and this one find
  // SPAN free rows in every bank.
  localparam int AHEAD = 2 * SPAN - 1;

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
  logic [LANES-1:0]       ready_q;
  logic [LANES-1:0]       ready_deal;
  logic [LANES-1:0]       open_above;
  logic [NUM_TAGS-1:0]    busy_q;

  // node queue, entry 0 is the head
  entry_t                 queue [DEPTH];
  logic [DEPTH-1:0]       queue_init;
  logic [LEVEL_W-1:0]     level;
  logic [LEVEL_W-1:0]     level_next;
  logic [DEPTH-1:0]       init_next;
  entry_t                 incoming;
  logic                   incoming_init;
  entry_t                 head;

  // member ring, bank = position mod LANES, one valid bit per position
  logic [EP_W-1:0]        ring_ep    [LANES][ROWS];
  logic [TAG_W-1:0]       ring_tag   [LANES][ROWS];
  logic [ROWS-1:0]        ring_valid [LANES];
  logic [LANES-1:0]       ring_room_bank;
  logic                   ring_full_ahead;

  logic                   pop;
  logic                   pop_write;
  logic [DEPTH-2:0]       shift;
  logic                   pop_next;
  logic [1:0]             corr_level_next;
  logic                   write_corr;

  // write side
  logic [LANES-1:0]       write_slots [LANES];
  logic [ROWS-1:0]        write_rows [LANES];
  logic [POS_W:0]         write_pos;
  logic [POS_W:0]         write_after;
  logic [LANES-1:0]       write_slots_next [LANES];
  logic [LANES-1:0]       below [LANES];
  logic [SPAN-1:0]        row_used [LANES];
  logic [SPAN-1:0]        row_valid [LANES];
  logic [EP_W-1:0]        write_ep [LANES][SPAN];

  // read side
  logic [ROWS-1:0]        read_rows [LANES];
  logic [LANES-1:0]       read_wrap;
  logic [LANES-1:0]       read_bank;
  logic [LANE_W-1:0]      read_low;
  logic [POS_W-LANE_W:0]  read_high_back [3];
  logic [LANES-1:0]       lane_rank [LANES];
  logic [LANES-1:0]       rank_next [LANES];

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
  logic [NUM_TAGS-1:0]    tag_pool_next;
  logic [NUM_TAGS-1:0]    tag_pool_sent;
  logic [NUM_TAGS-1:0]    tag_ended;
  logic [NUM_TAGS-1:0]    tag_gone;
  logic [NUM_TAGS-1:0]    tag_draining;
  logic [POS_W:0]         tag_end [NUM_TAGS];
  logic [NUM_TAGS-1:0]    closing;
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

  // Each record lane has a ready of its own. Members dealt against an old
  // ready can still reach a station lane at the edge where its mem_ready
  // register falls and at the three edges after. With the edge before,
  // that is a round trip of 5 cycles (slice register, ready_q, rank
  // register, deal, output register), so a station lane must keep 5 free
  // entries when its ready is computed. mem_ready goes
  // straight into ready_q, with no reset gate either, because it arrives
  // late from across the die. Nothing is dealt in reset, since every ring
  // position is empty then.
  always_ff @(posedge clk) begin
    ready_q <= mem_ready;
    ready_deal <= ready_q;
    for (int r = 0; r < LANES; r++) begin
      open_above[r] <= $countones(ready_q) > r;
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      busy_q[t] <= mem_tag_busy[t] || mem_tag_busy[NUM_TAGS + t]
                   || mem_tag_busy[2 * NUM_TAGS + t] || mem_tag_busy[3 * NUM_TAGS + t];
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

  assign node_room = (32'(level) + 32'(node_inflight) + 1) <= DEPTH;
  assign head = queue[0];

  // The walker pushes only while the queue has room, so the first free entry
  // after this cycle's pop takes the incoming node in every cycle, and
  // node_push only counts it. The head is a plain register that shifts down.
  assign level_next = level - LEVEL_W'(pop) + LEVEL_W'(node_push);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (32'(level) - 32'(pop) == e) begin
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
      level <= '0;
    end else begin
      level <= level_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_init <= init_next;
    for (int e = 0; e < DEPTH; e++) begin
      if (32'(level) - 32'(pop) == e) begin
        queue[e] <= incoming;
      end else if ((e + 1 < DEPTH) && shift[e % (DEPTH - 1)]) begin
        queue[e] <= queue[(e + 1) % DEPTH];
      end
    end
  end

  // The head moves into the ring in one cycle, all 16 slots of it. Its
  // members are dealt from the next cycle on. The pop is decided a cycle
  // ahead and registered, because it selects every bit of the queue. The
  // ring's write side and each queue entry take copies of their own.
  assign corr_level_next = corr_level + 2'(write_corr) - 2'(corr_pop);
  assign pop_next = (level_next != '0) && init_next[0] && !ring_full_ahead && (corr_level_next != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pop <= 1'b0;
      pop_write <= 1'b0;
      shift <= '0;
    end else begin
      pop <= pop_next;
      pop_write <= pop_next;
      shift <= {(DEPTH - 1){pop_next}};
    end
  end

  assign write_corr = pop && head.last && (head.remain != COUNT_W'(head.count));

  function automatic logic [ROWS-1:0] rows_turned(logic [ROWS-1:0] rows, int step);
    logic [ROWS-1:0] turned;
    for (int r = 0; r < ROWS; r++) begin
      turned[r] = rows[(r + ROWS - step) % ROWS];
    end
    return turned;
  endfunction

  // Bank b takes slots s, s + LANES and so on of the head, one a row, where s
  // is its distance from the write bank (write_slots[b] is s one-hot).
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      for (int j = 0; j < SPAN; j++) begin
        write_ep[b][j] = '0;
        for (int s = 0; s < LANES; s++) begin
          if (s + j * LANES < SLOTS) begin
            write_ep[b][j] = write_ep[b][j] | ({EP_W{write_slots[b][s]}} & head.slots[(s + j * LANES) * EP_W +: EP_W]);
          end
        end
      end
      for (int j = 0; j < LANES; j++) begin
        below[b][j] = 1'b0;
        for (int s = 0; s < j; s++) begin
          below[b][j] = below[b][j] | write_slots[b][s];
        end
      end

      // the distance falls by the count modulo LANES, a rotation of each bank's own select
      write_slots_next[b] = write_slots[b];
      for (int i = 0; i < 5; i++) begin
        logic [LANES-1:0] turned;
        for (int s = 0; s < LANES; s++) begin
          turned[s] = write_slots_next[b][(s + (1 << i)) % LANES];
        end
        if (((1 << i) % LANES != 0) && head.count[i]) begin
          write_slots_next[b] = turned;
        end
      end
    end
  end

  // Row j of bank b is used when the count holds more than j rounds of the
  // banks, or j rounds and s is below the rest, from a thermometer of s. The
  // row selects and the valid bits each take their own copy of the count.
  // Where a node is exactly two rounds, count bit LANE_W + 1 means two rounds
  // and bit LANE_W one.
  if (2 * LANES == SLOTS) begin : g_two_rounds
    always_comb begin
      for (int b = 0; b < LANES; b++) begin
        row_used[b][0] = head.count[LANE_W+1] || head.count[LANE_W] || below[b][head.count[LANE_W-1:0]];
        row_used[b][1] = head.count[LANE_W+1] || (head.count[LANE_W] && below[b][head.count[LANE_W-1:0]]);
        row_valid[b][0] = head.count_copy[LANE_W+1] || head.count_copy[LANE_W]
                          || below[b][head.count_copy[LANE_W-1:0]];
        row_valid[b][1] = head.count_copy[LANE_W+1] || (head.count_copy[LANE_W] && below[b][head.count_copy[LANE_W-1:0]]);
      end
    end
  end else begin : g_rounds
    logic [4:0]        rounds;
    logic [4:0]        rounds_copy;
    logic [LANE_W-1:0] rest;
    logic [LANE_W-1:0] rest_copy;

    assign rounds = 5'(head.count / LANES);
    assign rounds_copy = 5'(head.count_copy / LANES);
    assign rest = LANE_W'(head.count % LANES);
    assign rest_copy = LANE_W'(head.count_copy % LANES);

    always_comb begin
      for (int b = 0; b < LANES; b++) begin
        for (int j = 0; j < SPAN; j++) begin
          row_used[b][j] = (rounds > 5'(j)) || ((rounds == 5'(j)) && below[b][rest]);
          row_valid[b][j] = (rounds_copy > 5'(j)) || ((rounds_copy == 5'(j)) && below[b][rest_copy]);
        end
      end
    end
  end

  // The SPAN rows from each bank's write row are written in every cycle with
  // ring room, whether or not the head moves, and only pop sets their valid
  // bits. The positions are free then, so no member is overwritten.
  if (SPAN == 2) begin : g_write_two_rows
    always_ff @(posedge clk) begin
      for (int b = 0; b < LANES; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (ring_room_bank[b] && write_rows[b][r]) begin
            ring_ep[b][r] <= write_ep[b][0];
            ring_tag[b][r] <= head.tag;
          end else if (ring_room_bank[b] && write_rows[b][(r + ROWS - 1) % ROWS]) begin
            ring_ep[b][r] <= write_ep[b][1];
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
            ring_valid[b][r] <= pop_write && row_valid[b][0];
          end else if (ring_room_bank[b] && write_rows[b][(r + ROWS - 1) % ROWS]) begin
            ring_valid[b][r] <= pop_write && row_valid[b][1];
          end else if (reach[b] && read_rows[b][r]) begin
            ring_valid[b][r] <= 1'b0;
          end
        end
      end
    end
  end else begin : g_write_rows
    always_ff @(posedge clk) begin
      for (int b = 0; b < LANES; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          for (int j = SPAN - 1; j >= 0; j--) begin
            if (ring_room_bank[b] && write_rows[b][(r + ROWS - j) % ROWS]) begin
              ring_ep[b][r] <= write_ep[b][j];
              ring_tag[b][r] <= head.tag;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < LANES; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (!rst_sync_n) begin
            ring_valid[b][r] <= 1'b0;
          end else begin
            if (reach[b] && read_rows[b][r]) begin
              ring_valid[b][r] <= 1'b0;
            end
            for (int j = SPAN - 1; j >= 0; j--) begin
              if (ring_room_bank[b] && write_rows[b][(r + ROWS - j) % ROWS]) begin
                ring_valid[b][r] <= pop_write && row_valid[b][j];
              end
            end
          end
        end
      end
    end
  end

  // Room for the next cycle is taken from the ring as it is now. With the
  // row AHEAD rows past each bank's write row free, the ring holds at most
  // (ROWS - AHEAD - 1) x LANES members. A pop in this cycle adds at most 16,
  // so the SPAN rows written next cycle are free. This keeps the pop off the
  // room register.
  always_comb begin
    ring_full_ahead = 1'b0;
    for (int b = 0; b < LANES; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        ring_full_ahead = ring_full_ahead | (write_rows[b][r] && ring_valid[b][(r + AHEAD) % ROWS]);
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
        front_ep[b] = front_ep[b] | ({EP_W{read_rows[b][r]}} & ring_ep[b][r]);
        front_tag[b] = front_tag[b] | ({TAG_W{read_rows[b][r]}} & ring_tag[b][r]);
      end
    end
  end

  // A lane of rank r takes the member r positions past the read position,
  // when its slice is open and that position holds a member.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_bank[k] = '0;
      for (int r = 0; r < LANES; r++) begin
        for (int b = 0; b < LANES; b++) begin
          lane_bank[k][(b + r) % LANES] = lane_bank[k][(b + r) % LANES] | (lane_rank[k][r] && read_bank[b]);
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
      lane_take[k] = ready_deal[k] && offer_valid[k];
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
  function automatic logic [LANES-1:0] rank_of(int start, int lane, logic [LANES-1:0] ready);
    logic [LANES-1:0] rank;
    rank = LANES'(1);
    for (int step = 0; step < LANES; step++) begin
      if ((start + step) % LANES == lane) begin
        return rank;
      end
      if (ready[(start + step) % LANES]) begin
        rank = rank << 1;
      end
    end
    return rank;
  endfunction

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rank_next[k] = '0;
      for (int p = 0; p < LANES; p++) begin
        rank_next[k] = rank_next[k] | ({LANES{read_bank[p]}} & rank_of(p, k, ready_q));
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

  // Positions are wrap bit, row and bank. With a power-of-two bank count
  // that is a plain binary number.
  if (BINARY) begin : g_binary_pos
    assign write_after = write_pos + (POS_W + 1)'(head.count);
  end else begin : g_bank_pos
    logic [LANE_W+1:0] bank_sum;

    assign bank_sum = (LANE_W + 2)'(write_pos[LANE_W-1:0]) + (LANE_W + 2)'(head.count);
    assign write_after = {write_pos[POS_W:LANE_W] + (ROW_W + 1)'(bank_sum / LANES), LANE_W'(bank_sum % LANES)};
  end

  // Only the position state itself is reset. Its copies and the selects
  // decoded from it follow it in every cycle, and take it up during reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pos <= '0;
      read_bank <= LANES'(1);
      read_wrap <= '0;
      for (int b = 0; b < LANES; b++) begin
        write_rows[b] <= ROWS'(1);
        write_slots[b] <= LANES'(1) << b;
        read_rows[b] <= ROWS'(1);
      end
    end else begin
      read_bank <= read_bank_next;
      for (int b = 0; b < LANES; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          read_rows[b][r] <= (reach[b] && read_rows[b][(r + ROWS - 1) % ROWS] && ring_valid[b][(r + ROWS - 1) % ROWS])
                             || (read_rows[b][r] && !(reach[b] && ring_valid[b][r]));
        end
        read_wrap[b] <= read_wrap[b] ^ (reach[b] && read_rows[b][ROWS-1] && ring_valid[b][ROWS-1]);
      end
      if (pop_write) begin
        write_pos <= write_after;
        for (int b = 0; b < LANES; b++) begin
          write_slots[b] <= write_slots_next[b];
          if (SPAN == 2) begin
            if (row_used[b][1]) begin
              write_rows[b] <= {write_rows[b][ROWS-3:0], write_rows[b][ROWS-1:ROWS-2]};
            end else if (row_used[b][0]) begin
              write_rows[b] <= {write_rows[b][ROWS-2:0], write_rows[b][ROWS-1]};
            end
          end else begin
            for (int j = 0; j < SPAN; j++) begin
              if (row_used[b][j]) begin
                write_rows[b] <= rows_turned(write_rows[b], j + 1);
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_room_bank <= {LANES{!ring_full_ahead}};
    for (int k = 0; k < LANES; k++) begin
      lane_rank[k] <= rank_next[k];
    end
  end

  // Read position of this cycle, for the tag ends only. The row numbers one
  // and two below it are kept as well. The bank and row selects are one-hot,
  // so each field is an OR of the selected terms and not a priority chain.
  logic [LANE_W-1:0]      read_low_next;
  logic [POS_W-LANE_W:0]  read_high_next [3];

  always_comb begin
    read_low_next = '0;
    for (int back = 0; back < 3; back++) begin
      read_high_next[back] = '0;
    end
    for (int b = 0; b < LANES; b++) begin
      read_low_next = read_low_next | ({LANE_W{read_bank[b]}} & LANE_W'(b));
      for (int back = 0; back < 3; back++) begin
        logic [POS_W-LANE_W:0] high;
        high = '0;
        high[POS_W-LANE_W] = read_wrap[b] ^ ((read_rows[b] & ((ROWS'(1) << back) - 1'b1)) != '0);
        for (int r = 0; r < ROWS; r++) begin
          high[ROW_W-1:0] = high[ROW_W-1:0] | ({ROW_W{read_rows[b][r]}} & ROW_W'((r + ROWS - back) % ROWS));
        end
        read_high_next[back] = read_high_next[back] | ({(POS_W - LANE_W + 1){read_bank[b]}} & high);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_low <= read_low_next;
    for (int back = 0; back < 3; back++) begin
      read_high_back[back] <= read_high_next[back];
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

  // The walker's new_valid arrives late, so it only goes into pkt_valid and
  // the last select of the spare tag registers. A tag sent in the last cycle
  // is masked from the pool here, and dropped from tag_kept at the same edge.
  // The spare tag is registered from both outcomes of this cycle's send,
  // because the walker reads it late in its cycle.
  function automatic logic [TAG_W-1:0] lowest(logic [NUM_TAGS-1:0] pool);
    logic [TAG_W-1:0] tag;
    tag = '0;
    for (int t = NUM_TAGS - 1; t >= 0; t--) begin
      if (pool[t]) begin
        tag = TAG_W'(t);
      end
    end
    return tag;
  endfunction

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_free[t] = tag_kept[t] && !(pkt_valid && tag_sent[t]);
      tag_pool_next[t] = tag_free[t] || tag_released[t];
      tag_pool_sent[t] = tag_pool_next[t] && (new_tag != TAG_W'(t));
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_sent[t] <= new_tag == TAG_W'(t);
    end
    if (!rst_sync_n) begin
      tag_avail <= 1'b1;
      tag_spare <= '0;
    end else if (new_valid) begin
      tag_avail <= tag_pool_sent != '0;
      tag_spare <= lowest(tag_pool_sent);
    end else begin
      tag_avail <= tag_pool_next != '0;
      tag_spare <= lowest(tag_pool_next);
    end
  end

  // A tag's members lie below its end position, so it has left the ring once
  // the read position is there. The registered read position trails by up
  // to one deal and moves at most one row a cycle, so it is found at the end
  // row or one or two rows past it. It is never more than ROWS rows behind,
  // so with the wrap bit it is never taken for one of those. Rows are
  // compared for equality only.
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      logic [POS_W-LANE_W:0] end_high;
      end_high = tag_end[t][POS_W:LANE_W];
      tag_left[t] = ((end_high == read_high_back[0]) && (read_low >= tag_end[t][LANE_W-1:0]))
                    || (end_high == read_high_back[1]) || (end_high == read_high_back[2]);
    end
  end

  // A packet has ended once its last node is in the ring. Its tag drains
  // once no member of it is left there, and is free when no slice reports it
  // busy.
  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_acked[t] = init_ack && (init_ack_tag == TAG_W'(t));
      tag_closed[t] = closing[t];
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
      tag_kept <= tag_pool_next;
      init_done <= (init_done | tag_acked) & ~tag_released;
      tag_ended <= tag_closed | (tag_ended & ~tag_gone);
      tag_gone <= tag_ended & ~tag_gone & tag_left;
      tag_draining <= (tag_draining & ~tag_released) | tag_gone;
    end
  end

  // A closed tag takes write_pos as its end at the next edge, when write_pos
  // has moved past its last node. Its last member is dealt no earlier.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      closing[t] <= pop && head.last && (head.tag == TAG_W'(t));
      if (closing[t]) begin
        tag_end[t] <= write_pos;
      end
    end
  end

  // the read bank is one-hot, and so is each bank's read row below
  assert property (@(posedge clk) disable iff (!rst_sync_n) $onehot(read_bank));

  // a tag is taken only from the pool, and the queue and ring never overflow
  assert property (@(posedge clk) disable iff (!rst_sync_n) new_valid |-> tag_free[new_tag]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) node_push |-> (32'(level) < DEPTH));
  assert property (@(posedge clk) disable iff (!rst_sync_n) write_corr |-> corr_level != 2'd2);

  for (genvar b = 0; b < LANES; b++) begin : g_ring_check
    assert property (@(posedge clk) disable iff (!rst_sync_n) $onehot(read_rows[b]));
    logic [ROWS-1:0] rows_written;

    always_comb begin
      rows_written = '0;
      for (int j = 0; j < SPAN; j++) begin
        rows_written = rows_written | rows_turned(write_rows[b], j);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_sync_n) pop |-> (ring_valid[b] & rows_written) == '0);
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
