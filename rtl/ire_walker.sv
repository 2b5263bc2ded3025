module ire_walker
  import ire_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,
  input  logic                   hd_valid,
  output logic                   hd_ready,
  input  req_t                   hd_req,
  input  head_t                  hd_head,
  input  logic                   tag_avail,
  input  logic [TAG_W-1:0]       tag_spare,
  output logic                   new_valid,
  output logic [TAG_W-1:0]       new_tag,
  output desc_t                  new_desc,
  input  logic                   node_room,
  output logic                   node_inflight,
  output logic                   node_push,
  output logic [SLOTS*EP_W-1:0]  node_slots,
  output logic [4:0]             node_count,
  output logic                   node_last,
  output logic [COUNT_W-1:0]     node_remain,
  output logic [TAG_W-1:0]       node_tag,
  output logic [CTX_W-1:0]       node_ctx,
  output logic                   init_valid,
  input  logic                   init_ready,
  output logic [CTX_W-1:0]       init_ctx,
  output logic [COUNT_W-1:0]     init_count,
  output logic                   init_ack,
  output logic [TAG_W-1:0]       init_ack_tag,
  input  logic                   tp_valid,
  input  logic                   tp_write,
  input  logic                   tp_target,
  input  logic [NODE_W-1:0]      tp_addr,
  input  logic [NODE_DATA_W-1:0] tp_wdata,
  input  logic                   head_tbl_rvalid,
  input  logic [HEAD_W-1:0]      head_tbl_rdata,
  output logic                   tp_rvalid,
  output logic [NODE_DATA_W-1:0] tp_rdata,
  output logic                   ev_invalid_head,
  output logic                   ev_list_short,
  output logic                   ev_list_long,
  output logic                   ev_slot_over
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    EVAL,
    PEND
  } walk_state_t;

  // walk engines, engine e owns the node read in cycles where phase == e
  walk_state_t              walk_state  [2];
  logic [COUNT_W-1:0]       walk_remain [2];
  logic [NODE_W-1:0]        walk_addr   [2];
  logic [TAG_W-1:0]         walk_tag    [2];
  logic [CTX_W-1:0]         walk_ctx    [2];
  logic [4:0]               walk_count  [2];
  logic [1:0]               walk_end;
  logic [1:0]               walk_short;
  logic [1:0]               walk_long;
  logic [1:0]               walk_over;
  logic                     phase;

  logic                     table_valid;
  logic                     table_write;
  logic [NODE_W-1:0]        table_addr;
  logic [NODE_DATA_W-1:0]   table_wdata;
  logic                     table_read_done;
  logic                     node_tbl_rvalid;
  logic [NODE_DATA_W-1:0]   node_tbl_rdata;

  logic                     read_valid;
  logic                     read_engine;
  logic [1:0]               read_bank;
  logic [3:0]               bank_ce;
  logic                     node_read;
  logic [NODE_W-1:0]        read_addr;
  logic [NODE_DATA_W-1:0]   bank_rdata [4];
  logic [NODE_DATA_W-1:0]   read_data;
  node_t                    node;

  logic [1:0]               init_level;
  logic                     init_write_index;
  logic                     init_read_index;
  logic [CTX_W-1:0]         init_fifo_ctx   [2];
  logic [COUNT_W-1:0]       init_fifo_count [2];
  logic [TAG_W-1:0]         init_fifo_tag   [2];
  logic [1:0]               init_fifo_tagged;
  logic                     init_pop;

  walk_state_t              state;
  logic                     ending;
  logic                     free;
  logic                     wants;
  logic                     can_read;
  logic                     continue_read;
  logic                     start;
  logic                     head_ok;

  logic [COUNT_W-1:0]       arrive_remain;
  logic [4:0]               slots_used;
  logic                     slots_over;
  logic                     covers;
  logic [4:0]               arrive_count;
  logic                     remain_small;
  logic [4:0]               remain_capped;
  logic                     arrive_end;

  // table command station, so the command takes a bank from a register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= tp_valid && tp_target;
    end
  end

  always_ff @(posedge clk) begin
    table_write <= tp_write;
    table_addr <= tp_addr;
    table_wdata <= tp_wdata;
  end

  // this cycle's engine
  assign state = walk_state[phase];
  assign ending = (state == EVAL) && walk_end[phase];
  assign free = (state == IDLE) || ending;
  assign wants = ((state == EVAL) && !walk_end[phase]) || (state == PEND);
  assign can_read = !table_valid && node_room;
  assign continue_read = wants && can_read;
  assign start = free && hd_valid && can_read && tag_avail && (init_level != 2'd2);
  assign hd_ready = start;
  assign head_ok = hd_head.valid && (hd_head.count != '0);

  // The head data goes to the bank pins in the cycle it leaves the head
  // macro, so it enters the address mux last, behind registered selects.
  always_comb begin
    read_addr = table_valid ? table_addr : walk_addr[phase];
    if (start) begin
      read_addr = hd_head.first_node;
    end
  end

  assign node_read = table_valid || continue_read || start;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = node_read && (read_addr[1:0] == 2'(b));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ire_sram_nodes u_bank (
      .clk   (clk),
      .test_enable (scan_en),
      .clock_enable (node_read),
      .ce    (bank_ce[b]),
      .we    (table_valid && table_write),
      .addr  (read_addr[NODE_W-1:2]),
      .wdata (table_wdata),
      .rdata (bank_rdata[b])
    );
  end

  assign read_data = bank_rdata[read_bank];
  assign node = node_t'(read_data);

  // node arrival for the engine that read last cycle
  assign arrive_remain = walk_remain[read_engine];
  assign slots_over = node.slot_count > 5'd16;
  assign slots_used = slots_over ? 5'd16 : node.slot_count;

  // The count of a node is the least of the members left, the slot count and 16. The members left come from a
  // register, so they are capped at 16 ahead of the node data, which then meets a single 5-bit compare.
  assign remain_small = arrive_remain <= COUNT_W'(16);
  assign remain_capped = remain_small ? arrive_remain[4:0] : 5'd16;
  assign covers = remain_small && (arrive_remain[4:0] <= node.slot_count);
  assign arrive_count = (remain_capped <= node.slot_count) ? remain_capped : node.slot_count;
  assign arrive_end = node.last || covers || (node.slot_count == 5'd0);

  assign node_inflight = read_valid;
  assign node_push = read_valid;
  assign node_slots = node.slots;
  assign node_count = arrive_count;
  assign node_last = arrive_end;
  assign node_remain = arrive_remain;
  assign node_tag = walk_tag[read_engine];
  assign node_ctx = walk_ctx[read_engine];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase <= 1'b0;
      read_valid <= 1'b0;
      walk_state[0] <= IDLE;
      walk_state[1] <= IDLE;
      table_read_done <= 1'b0;
      node_tbl_rvalid <= 1'b0;
      ev_invalid_head <= 1'b0;
      ev_list_short <= 1'b0;
      ev_list_long <= 1'b0;
      ev_slot_over <= 1'b0;
    end else begin
      phase <= !phase;
      read_valid <= continue_read || (start && head_ok);
      table_read_done <= table_valid && !table_write;
      node_tbl_rvalid <= table_read_done;

      if (read_valid) begin
        walk_state[read_engine] <= EVAL;
      end

      if (start && head_ok) begin
        walk_state[phase] <= WAIT;
      end else if (start || ending) begin
        walk_state[phase] <= IDLE;
      end else if (continue_read) begin
        walk_state[phase] <= WAIT;
      end else if (state == EVAL) begin
        walk_state[phase] <= PEND;
      end

      ev_invalid_head <= start && !head_ok;
      ev_list_short <= ending && walk_short[phase];
      ev_list_long <= ending && walk_long[phase];
      ev_slot_over <= ending && walk_over[phase];
    end
  end

  always_ff @(posedge clk) begin
    read_engine <= phase;
    read_bank <= read_addr[1:0];

    if (read_valid) begin
      walk_addr[read_engine] <= node.next_node;
      walk_count[read_engine] <= arrive_count;
      walk_end[read_engine] <= arrive_end;
      walk_short[read_engine] <= (node.slot_count == 5'd0) || (node.last && !covers);
      walk_long[read_engine] <= arrive_remain < COUNT_W'(slots_used);
      walk_over[read_engine] <= walk_over[read_engine] || slots_over;
    end

    if (start && head_ok) begin
      walk_remain[phase] <= hd_head.count;
      walk_tag[phase] <= tag_spare;
      walk_ctx[phase] <= hd_req.ctx;
      walk_over[phase] <= 1'b0;
    end else if ((state == EVAL) && !walk_end[phase]) begin
      walk_remain[phase] <= walk_remain[phase] - COUNT_W'(walk_count[phase]);
    end

    if (table_read_done) begin
      node_tbl_rdata <= read_data;
    end
  end

  // descriptor and tag for the slices
  assign new_valid = start && head_ok;
  assign new_tag = tag_spare;
  assign new_desc.evpn_label = hd_head.evpn_label;
  assign new_desc.src_ep = hd_req.src_ep;
  assign new_desc.length = hd_req.length;
  assign new_desc.head_cell = hd_req.head_cell;
  assign new_desc.vni = hd_req.vni;
  assign new_desc.ctx = hd_req.ctx;

  // count init queue, two entries so one init per cycle passes at full rate
  assign init_valid = init_level != 2'd0;
  assign init_pop = init_valid && init_ready;
  assign init_ctx = init_fifo_ctx[init_read_index];
  assign init_count = init_fifo_count[init_read_index];
  assign init_ack = init_pop && init_fifo_tagged[init_read_index];
  assign init_ack_tag = init_fifo_tag[init_read_index];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      init_level <= 2'd0;
      init_write_index <= 1'b0;
      init_read_index <= 1'b0;
    end else begin
      init_level <= init_level + 2'(start) - 2'(init_pop);
      if (start) begin
        init_write_index <= !init_write_index;
      end
      if (init_pop) begin
        init_read_index <= !init_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      init_fifo_ctx[init_write_index] <= hd_req.ctx;
      init_fifo_count[init_write_index] <= head_ok ? hd_head.count : '0;
      init_fifo_tag[init_write_index] <= tag_spare;
      init_fifo_tagged[init_write_index] <= head_ok;
    end
  end

  // table read data, heads and nodes alike, three cycles after the command
  assign tp_rvalid = node_tbl_rvalid || head_tbl_rvalid;
  assign tp_rdata = head_tbl_rvalid ? NODE_DATA_W'(head_tbl_rdata) : node_tbl_rdata;

endmodule
