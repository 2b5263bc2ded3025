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

  // The last member of a tag is dealt in cycle d and reaches the slice's
  // station at the end of d + 1. The slice's busy register shows it from
  // d + 3 and the input register here from d + 4. The drain is seen in
  // d + 1, so the busy bits are first read DRAIN_WAIT cycles after that.
  localparam int DRAIN_WAIT = 2;
  localparam int WAIT_W = $clog2(DRAIN_WAIT + 1);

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

  // node queue ahead of the ring
  entry_t                 queue [DEPTH];
  logic [LEVEL_W-1:0]     level;
  entry_t                 incoming;

  // member ring, bank = position mod LANES, so a deal reads one row per bank
  logic [EP_W-1:0]        ring_ep  [LANES][ROWS];
  logic [TAG_W-1:0]       ring_tag [LANES][ROWS];
  logic [POS_W:0]         read_pos;
  logic [POS_W:0]         write_pos;
  logic [POS_W:0]         held_count;
  logic [LANE_W-1:0]      pointer;

  logic                   ring_room;
  logic                   corr_room;
  logic                   pop;
  logic [4:0]             written;
  logic                   write_corr;

  logic [LANE_W-1:0]      read_bank;
  logic [ROW_W-1:0]       read_row;
  logic [EP_W-1:0]        front_ep  [LANES];
  logic [TAG_W-1:0]       front_tag [LANES];
  logic [EP_W-1:0]        offer_ep  [LANES];
  logic [TAG_W-1:0]       offer_tag [LANES];
  logic [POS_W:0]         available;
  logic [LANES-1:0]       lane_take;
  logic [LANE_W-1:0]      lane_rank [LANES];
  logic [LANE_W:0]        open_count;
  logic [POS_W:0]         dealt;
  logic [LANE_W-1:0]      pointer_next;

  logic [LANE_W-1:0]      write_bank;
  logic [ROW_W-1:0]       write_row;

  logic [NUM_TAGS-1:0]    tag_free;
  logic [NUM_TAGS-1:0]    tag_ended;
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
    end else begin
      level <= level - LEVEL_W'(pop) + LEVEL_W'(node_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (node_push && (32'(level) - 32'(pop) == i)) begin
        queue[i] <= incoming;
      end else if (pop && (i + 1 < DEPTH)) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  // The queue head moves into the ring in one cycle, all 16 slots of it, so
  // the ring keeps 16 free positions. Its members can be dealt in that same
  // cycle, behind the ones already held.
  assign ring_room = held_count <= (POS_W + 1)'(RING - SLOTS);
  assign corr_room = corr_level != 2'd2;
  assign pop = (level != '0) && init_done[queue[0].tag] && ring_room && corr_room;
  assign written = pop ? queue[0].count : 5'd0;
  assign available = held_count + (POS_W + 1)'(written);
  assign write_corr = pop && queue[0].last && (queue[0].remain != COUNT_W'(queue[0].count));

  // ring write
  assign write_bank = write_pos[LANE_W-1:0];
  assign write_row = write_pos[POS_W-1:LANE_W];

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      logic [LANE_W-1:0] slot;
      logic [ROW_W-1:0]  row;
      slot = LANE_W'(b) - write_bank;
      row = write_row + ROW_W'(LANE_W'(b) < write_bank);
      if (pop) begin
        ring_ep[b][row] <= queue[0].slots[32'(slot) * EP_W +: EP_W];
        ring_ep[b][ROW_W'(row + 1'b1)] <= queue[0].slots[(32'(slot) + LANES) * EP_W +: EP_W];
        ring_tag[b][row] <= queue[0].tag;
        ring_tag[b][ROW_W'(row + 1'b1)] <= queue[0].tag;
      end
    end
  end

  // deal, from registers only
  assign read_bank = read_pos[LANE_W-1:0];
  assign read_row = read_pos[POS_W-1:LANE_W];

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      logic [ROW_W-1:0] row;
      row = read_row + ROW_W'(LANE_W'(b) < read_bank);
      front_ep[b] = ring_ep[b][row];
      front_tag[b] = ring_tag[b][row];
    end
  end

  // a lane of rank r takes the r-th member from the read position, from the
  // ring while it holds that many and from the queue head after them
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if ((POS_W + 1)'(lane_rank[k]) < held_count) begin
        offer_ep[k] = front_ep[LANE_W'(read_bank + lane_rank[k])];
        offer_tag[k] = front_tag[LANE_W'(read_bank + lane_rank[k])];
      end else begin
        offer_ep[k] = queue[0].slots[32'(LANE_W'(lane_rank[k] - LANE_W'(held_count))) * EP_W +: EP_W];
        offer_tag[k] = queue[0].tag;
      end
    end
  end

  // Lanes are served in order from the pointer, and a lane whose slice is
  // not ready is passed over, so one slow slice does not hold the others.
  always_comb begin
    open_count = '0;
    pointer_next = pointer;
    for (int step = 0; step < LANES; step++) begin
      logic [LANE_W-1:0] lane;
      lane = pointer + LANE_W'(step);
      lane_rank[lane] = open_count[LANE_W-1:0];
      lane_take[lane] = ready_q[32'(lane) % NUM_SLICES] && ((POS_W + 1)'(open_count) < available);
      if (lane_take[lane]) begin
        pointer_next = lane + 1'b1;
      end
      open_count = open_count + (LANE_W + 1)'(ready_q[32'(lane) % NUM_SLICES]);
    end
    dealt = ((POS_W + 1)'(open_count) < available) ? (POS_W + 1)'(open_count) : available;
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

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pos <= '0;
      write_pos <= '0;
      held_count <= '0;
      pointer <= '0;
    end else begin
      read_pos <= read_pos + dealt;
      write_pos <= write_pos + (POS_W + 1)'(written);
      held_count <= available - dealt;
      pointer <= pointer_next;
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
      corr_fifo_ctx[corr_write_index] <= queue[0].ctx;
      corr_fifo_count[corr_write_index] <= queue[0].remain - COUNT_W'(queue[0].count);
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
      tag_closed[t] = pop && queue[0].last && (queue[0].tag == TAG_W'(t));
      tag_released[t] = tag_draining[t] && (drain_count[t] == '0) && !busy_q[t];
    end
  end

  // the walker's late new_valid only clears bits, as the last gate
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_free <= '1;
      tag_ended <= '0;
      tag_draining <= '0;
      init_done <= '0;
    end else begin
      tag_free <= (tag_free | tag_released) & ~({NUM_TAGS{new_valid}} & tag_taken);
      init_done <= (init_done | tag_acked) & ~({NUM_TAGS{new_valid}} & tag_taken);
      tag_ended <= tag_closed | (tag_ended & ~tag_left);
      tag_draining <= (tag_draining & ~tag_released) | (tag_ended & tag_left);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (tag_closed[t]) begin
        tag_end[t] <= write_pos + (POS_W + 1)'(queue[0].count);
      end
      if (tag_ended[t] && tag_left[t]) begin
        drain_count[t] <= WAIT_W'(DRAIN_WAIT);
      end else if (drain_count[t] != '0) begin
        drain_count[t] <= drain_count[t] - 1'b1;
      end
    end
  end

  // a tag is taken only from the pool, and the queue and ring never overflow
  assert property (@(posedge clk) disable iff (!rst_sync_n) new_valid |-> tag_free[new_tag]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) node_push |-> (32'(level) - 32'(pop) < DEPTH));
  assert property (@(posedge clk) disable iff (!rst_sync_n) pop |-> 32'(held_count) + SLOTS <= RING);
  assert property (@(posedge clk) disable iff (!rst_sync_n) write_corr |-> corr_level != 2'd2);

  // a tag is never broadcast while a member of it may still wait in a slice
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag_check
    logic                  dealt_here;
    logic                  sent_here;
    logic [DRAIN_WAIT+2:1] dealt_before;

    always_comb begin
      dealt_here = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        dealt_here = dealt_here || (lane_take[k] && (offer_tag[k] == TAG_W'(t)));
      end
    end

    always_ff @(posedge clk) begin
      dealt_before <= {dealt_before[DRAIN_WAIT+1:1], dealt_here};
    end

    assign sent_here = new_valid && (new_tag == TAG_W'(t));

    assert property (@(posedge clk) disable iff (!rst_sync_n) sent_here |-> !dealt_here && (dealt_before == '0));
    assert property (@(posedge clk) disable iff (!rst_sync_n) sent_here |-> !busy_q[t]);
  end

endmodule
