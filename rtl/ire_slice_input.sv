module ire_slice_input
  import ire_pkg::*;
  import ire_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     pos_east,

  input  logic                     w_pkt_valid,
  input  logic [TAG_W-1:0]         w_pkt_tag,
  input  logic [DESC_W-1:0]        w_pkt_desc,
  input  logic [CL-1:0]            w_mem_valid,
  input  logic [CL*EP_W-1:0]       w_mem_ep,
  input  logic [CL*TAG_W-1:0]      w_mem_tag,
  input  logic                     w_drop_ready,
  input  logic                     w_tbl_valid,
  input  logic                     w_tbl_write,
  input  logic                     w_tbl_cfg,
  input  logic                     w_tbl_read_sel,
  input  logic [EP_W-1:0]          w_tbl_addr,
  input  logic [EP_DATA_W-1:0]     w_tbl_wdata,
  input  logic [EP_CHECK_W-1:0]    w_tbl_flip,

  input  logic                     e_pkt_valid,
  input  logic [TAG_W-1:0]         e_pkt_tag,
  input  logic [DESC_W-1:0]        e_pkt_desc,
  input  logic [CL-1:0]            e_mem_valid,
  input  logic [CL*EP_W-1:0]       e_mem_ep,
  input  logic [CL*TAG_W-1:0]      e_mem_tag,
  input  logic                     e_drop_ready,
  input  logic                     e_tbl_valid,
  input  logic                     e_tbl_write,
  input  logic                     e_tbl_cfg,
  input  logic                     e_tbl_read_sel,
  input  logic [EP_W-1:0]          e_tbl_addr,
  input  logic [EP_DATA_W-1:0]     e_tbl_wdata,
  input  logic [EP_CHECK_W-1:0]    e_tbl_flip,

  output logic                     drop_ready,
  output logic                     tbl_valid,
  output logic                     tbl_write,
  output logic                     tbl_cfg,
  output logic                     tbl_read_sel,
  output logic [EP_W-1:0]          tbl_addr,
  output logic [EP_DATA_W-1:0]     tbl_wdata,
  output logic [EP_CHECK_W-1:0]    tbl_flip,

  output logic                     src_valid,
  output logic [EP_W-1:0]          src_ep,
  output logic [TAG_W-1:0]         src_tag,
  input  logic                     src_hit,
  input  src_fields_t              src_hit_fields,
  input  logic                     src_done_valid,
  input  logic [TAG_W-1:0]         src_done_tag,
  input  src_fields_t              src_done_fields,

  output logic [CL-1:0]            mem_valid,
  output member_t [CL-1:0]         mem_member,
  input  logic [CL-1:0]            mem_accept,
  input  logic [CL-1:0]            header_blocked,
  input  logic [CL-1:0]            copy_backlog,

  output logic [1:0][CL-1:0]       mem_ready,
  output logic [1:0][NUM_TAGS-1:0] mem_tag_busy
);

  localparam int STATION_PTR_W = $clog2(STATION_DEPTH);

  // spine input registers, behind the copy select alone except the descriptor's. Their valid bits have no reset and
  // are masked by the reset after the register, which keeps the reset gate off the port paths.
  logic                pkt_in_valid;
  logic                mem_in_any [CL];
  logic [CL-1:0]       mem_in_valid;
  logic [EP_W-1:0]     mem_in_ep  [CL];
  logic [TAG_W-1:0]    mem_in_tag [CL];
  logic                tbl_in_valid;
  desc_t               west_desc;
  desc_t               east_desc;
  desc_t               pkt_desc;

  always_ff @(posedge clk) begin
    pkt_in_valid <= pos_east ? w_pkt_valid : e_pkt_valid;
    src_tag <= pos_east ? w_pkt_tag : e_pkt_tag;
    drop_ready <= pos_east ? w_drop_ready : e_drop_ready;
    for (int j = 0; j < CL; j++) begin
      mem_in_any[j] <= pos_east ? w_mem_valid[j] : e_mem_valid[j];
      mem_in_ep[j] <= pos_east ? w_mem_ep[EP_W*j +: EP_W] : e_mem_ep[EP_W*j +: EP_W];
      mem_in_tag[j] <= pos_east ? w_mem_tag[TAG_W*j +: TAG_W] : e_mem_tag[TAG_W*j +: TAG_W];
    end
    tbl_in_valid <= pos_east ? w_tbl_valid : e_tbl_valid;
    tbl_write <= pos_east ? w_tbl_write : e_tbl_write;
    tbl_cfg <= pos_east ? w_tbl_cfg : e_tbl_cfg;
    tbl_read_sel <= pos_east ? w_tbl_read_sel : e_tbl_read_sel;
    tbl_addr <= pos_east ? w_tbl_addr : e_tbl_addr;
    tbl_wdata <= pos_east ? w_tbl_wdata : e_tbl_wdata;
    tbl_flip <= pos_east ? w_tbl_flip : e_tbl_flip;
  end

  assign src_valid = pkt_in_valid && rst_sync_n;
  assign tbl_valid = tbl_in_valid && rst_sync_n;

  // The descriptor is registered at both edges and selected after the registers. Its wide fanout pulled a single
  // register into the slice, and the wire from the far pin then took the port's input budget.
  always_ff @(posedge clk) begin
    west_desc <= w_pkt_desc;
    east_desc <= e_pkt_desc;
  end

  assign pkt_desc = pos_east ? west_desc : east_desc;
  assign src_ep = pkt_desc.src_ep;

  always_comb begin
    for (int j = 0; j < CL; j++) begin
      mem_in_valid[j] = mem_in_any[j] && rst_sync_n;
    end
  end

  // descriptor table
  pkt_fields_t           table_pkt    [NUM_TAGS];
  logic [EP_W-1:0]       table_src_ep [NUM_TAGS];
  src_fields_t           table_src    [NUM_TAGS];
  logic [NUM_TAGS-1:0]   src_ready;
  logic [NUM_TAGS-1:0]   src_ready_next;

  always_comb begin
    src_ready_next = src_ready;
    if (src_done_valid) begin
      src_ready_next[src_done_tag] = 1'b1;
    end
    if (src_valid) begin
      src_ready_next[src_tag] = src_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      src_ready <= '1;
    end else begin
      src_ready <= src_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (src_valid) begin
      table_pkt[src_tag].evpn_label <= pkt_desc.evpn_label;
      table_pkt[src_tag].length <= pkt_desc.length;
      table_pkt[src_tag].head_cell <= pkt_desc.head_cell;
      table_pkt[src_tag].vni <= pkt_desc.vni;
      table_pkt[src_tag].ctx <= pkt_desc.ctx;
      table_src_ep[src_tag] <= pkt_desc.src_ep;
    end
    if (src_done_valid) begin
      table_src[src_done_tag] <= src_done_fields;
    end
    if (src_valid && src_hit) begin
      table_src[src_tag] <= src_hit_fields;
    end
  end

  // member station, one queue per lane
  logic [EP_W-1:0]          station_ep   [CL][STATION_DEPTH];
  logic [TAG_W-1:0]         station_tag  [CL][STATION_DEPTH];
  logic [STATION_DEPTH-1:0] station_held [CL];
  logic [STATION_PTR_W-1:0] station_head [CL];
  logic [STATION_PTR_W-1:0] station_tail [CL];
  logic [STATION_PTR_W:0]   station_count [CL];
  logic [STATION_DEPTH-1:0] station_held_next [CL];
  logic [TAG_W-1:0]         head_tag [CL];
  logic [EP_W-1:0]          head_ep  [CL];
  logic [CL-1:0]            attach;
  pkt_fields_t              attach_pkt    [CL];
  src_fields_t              attach_src    [CL];
  logic [EP_W-1:0]          attach_ep     [CL];
  logic [EP_W-1:0]          attach_src_ep [CL];

  function automatic logic [STATION_PTR_W-1:0] station_step(input logic [STATION_PTR_W-1:0] pointer);
    return (int'(pointer) == STATION_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // the head member takes its packet and source fields when the source entry is in, and moves to the attach
  // register whenever that is empty or being taken
  always_comb begin
    for (int j = 0; j < CL; j++) begin
      head_tag[j] = station_tag[j][station_head[j]];
      head_ep[j] = station_ep[j][station_head[j]];
      attach[j] = station_count[j] != '0 && src_ready[head_tag[j]] && (!mem_valid[j] || mem_accept[j]);

      station_held_next[j] = station_held[j];
      if (attach[j]) begin
        station_held_next[j][station_head[j]] = 1'b0;
      end
      if (mem_in_valid[j]) begin
        station_held_next[j][station_tail[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int j = 0; j < CL; j++) begin
        station_head[j] <= '0;
        station_tail[j] <= '0;
        station_count[j] <= '0;
        station_held[j] <= '0;
        mem_valid[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < CL; j++) begin
        if (mem_in_valid[j]) begin
          station_tail[j] <= station_step(station_tail[j]);
        end
        if (attach[j]) begin
          station_head[j] <= station_step(station_head[j]);
        end
        station_count[j] <= station_count[j] + (STATION_PTR_W+1)'(mem_in_valid[j]) - (STATION_PTR_W+1)'(attach[j]);
        station_held[j] <= station_held_next[j];
        if (attach[j]) begin
          mem_valid[j] <= 1'b1;
        end else if (mem_accept[j]) begin
          mem_valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CL; j++) begin
      if (mem_in_valid[j]) begin
        station_ep[j][station_tail[j]] <= mem_in_ep[j];
        station_tag[j][station_tail[j]] <= mem_in_tag[j];
      end
      if (attach[j]) begin
        attach_pkt[j] <= table_pkt[head_tag[j]];
        attach_src[j] <= table_src[head_tag[j]];
        attach_ep[j] <= head_ep[j];
        attach_src_ep[j] <= table_src_ep[head_tag[j]];
      end
    end
  end

  // the source compare follows the attach register, where it only feeds the reorder buffer's data
  always_comb begin
    for (int j = 0; j < CL; j++) begin
      mem_member[j].pkt = attach_pkt[j];
      mem_member[j].src = attach_src[j];
      mem_member[j].ep = attach_ep[j];
      mem_member[j].same_ep = attach_ep[j] == attach_src_ep[j];
    end
  end

  // a lane holds the members in its station and input register, and each lane has its own ready, so that a
  // blocked record lane does not stop the other lane's members. Ready and busy leave out this cycle's departures,
  // which keeps the allocation off their paths and errs on the safe side by one cycle.
  logic [CL-1:0]       mem_ready_next;
  logic [NUM_TAGS-1:0] tag_busy_next;
  logic [CL-1:0]       attach_stalled;
  logic [BLOCK_W-1:0]  blocked_cycles [CL];
  logic [CL-1:0]       lane_blocked;

  // A member that waits in the station keeps its packet's tag busy. A lane therefore also closes while its attach
  // register waits, while its copy queue has a backlog, and once its header stage has been blocked for BLOCK_LIMIT
  // cycles in a row, so that the members of a long block drain into the copy queue and the other lanes keep the tags.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      attach_stalled <= '0;
      lane_blocked <= '0;
      for (int j = 0; j < CL; j++) begin
        blocked_cycles[j] <= '0;
      end
    end else begin
      attach_stalled <= mem_valid & ~mem_accept;
      for (int j = 0; j < CL; j++) begin
        if (!header_blocked[j]) begin
          blocked_cycles[j] <= '0;
        end else if (int'(blocked_cycles[j]) != BLOCK_LIMIT - 1) begin
          blocked_cycles[j] <= blocked_cycles[j] + 1'b1;
        end
        lane_blocked[j] <= header_blocked[j] && int'(blocked_cycles[j]) == BLOCK_LIMIT - 1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CL; j++) begin
      mem_ready_next[j] = station_count[j] + (STATION_PTR_W+1)'(mem_in_valid[j])
                          <= (STATION_PTR_W+1)'(STATION_READY_LIMIT)
                          && !attach_stalled[j] && !lane_blocked[j] && !copy_backlog[j];
    end

    tag_busy_next = ~src_ready_next;
    for (int j = 0; j < CL; j++) begin
      if (mem_in_valid[j]) begin
        tag_busy_next[mem_in_tag[j]] = 1'b1;
      end
      for (int q = 0; q < STATION_DEPTH; q++) begin
        if (station_held[j][q]) begin
          tag_busy_next[station_tag[j][q]] = 1'b1;
        end
      end
    end
  end

  // one register per pin copy, so that each sits at its own edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mem_ready <= '0;
      mem_tag_busy <= '0;
    end else begin
      mem_ready <= {2{mem_ready_next}};
      mem_tag_busy <= {2{tag_busy_next}};
    end
  end

  for (genvar j = 0; j < CL; j++) begin : g_station_check
    station_overflow : assert property (@(posedge clk) disable iff (!rst_sync_n)
                                        mem_in_valid[j] && !attach[j] |-> int'(station_count[j]) < STATION_DEPTH);
  end

endmodule
