package ire_slice_pkg;

  import ire_pkg::*;

  // slice sizes
  localparam int CL = COPY_LANES;
  localparam int BANKS = 8;
  localparam int READS = 2 * COPY_LANES;
  localparam int READ_LANES = READS + 1;
  localparam int SOURCE_LANE = READS;
  localparam int CACHE_ENTRIES = 8;
  localparam int SOURCE_CACHE_ENTRIES = 8;
  // A held reorder entry becomes due RETIRE_HOLD cycles after its member is accepted, which is the conflict-free
  // read of 3 cycles plus the slack. A lane in steady flow then keeps eight entries in use, counting the free one
  // chosen ahead, and the ninth takes a read that returns later than the slack without closing the lane.
  localparam int ROB_DEPTH = 9;
  localparam int RETIRE_SLACK = 3;
  localparam int RETIRE_HOLD = 3 + RETIRE_SLACK;
  // a member is sampled MEM_ROUND_TRIP + 1 edges after the mem_ready value that let it be dealt, and passes the input register
  // before the station. Ready is computed from what the lane holds in both, so the lane holds at most
  // STATION_READY_LIMIT + 1 members when ready falls and takes MEM_ROUND_TRIP + 1 more after that. Ready stays up
  // while the lane holds at most MEM_ROUND_TRIP + 3 members, enough to attach one member every cycle until members
  // sent after ready rises reach the station.
  localparam int MEM_ROUND_TRIP = 5;
  localparam int STATION_READY_LIMIT = MEM_ROUND_TRIP + 3;
  localparam int STATION_DEPTH = STATION_READY_LIMIT + MEM_ROUND_TRIP + 2;
  localparam int BANK_QUEUE_DEPTH = (COPY_LANES > 2) ? 8 : 4;
  localparam int COPY_DEPTH = 64;
  localparam int COPY_WAIT_LIMIT = 64;
  // A lane closes once its header stage has been blocked for BLOCK_LIMIT cycles, longer than the short rec_ready
  // gaps that the copy queue absorbs, and while its copy queue holds more than COPY_CLOSE_LEVEL copies. A lane holds
  // at most LANE_HOLD members ahead of the queue (input register, station, attach register, reorder buffer and the
  // prune stage's output), and the close takes two registered cycles, in which the queue can take two more copies.
  // Whatever the lane holds when it closes therefore fits into COPY_DEPTH, and a blocked lane's station drains.
  localparam int BLOCK_LIMIT = 32;
  localparam int LANE_HOLD = STATION_DEPTH + ROB_DEPTH + 3;
  localparam int COPY_CLOSE_LEVEL = COPY_DEPTH - LANE_HOLD - 3;
  localparam int BLOCK_W = $clog2(BLOCK_LIMIT);
  localparam int DROP_ENTRIES = COPY_LANES + 2;
  localparam int LANE_W = (COPY_LANES > 1) ? $clog2(COPY_LANES) : 1;
  localparam int ROB_INDEX_W = $clog2(ROB_DEPTH);
  localparam int OWNER_W = LANE_W + ROB_INDEX_W;
  localparam int COPY_WORD_W = 256;

  // packet fields attached to every member
  typedef struct packed {
    logic [LABEL_W-1:0] evpn_label;
    logic [LEN_W-1:0]   length;
    logic [CELL_W-1:0]  head_cell;
    logic [VNI_W-1:0]   vni;
    logic [CTX_W-1:0]   ctx;
  } pkt_fields_t;

  // source entry fields attached to every member
  typedef struct packed {
    logic               uncorrectable;
    logic [LABEL_W-1:0] esi_label;
    logic [SHG_W-1:0]   shg;
  } src_fields_t;

  typedef struct packed {
    pkt_fields_t     pkt;
    src_fields_t     src;
    logic            same_ep;
    logic [EP_W-1:0] ep;
  } member_t;

  // what the header stage needs, stored in the copy queue
  typedef struct packed {
    logic [LABEL_W-1:0] evpn_label;
    logic [LABEL_W-1:0] esi_label;
    logic [VNI_W-1:0]   vni;
    logic [CTX_W-1:0]   ctx;
    logic [CELL_W-1:0]  head_cell;
    logic [LEN_W-1:0]   length;
    logic [EP_W-1:0]    endpoint;
    logic [PORT_W-1:0]  egress_port;
    logic               mpls;
    logic [47:0]        nexthop_mac;
    logic [31:0]        remote_ip;
    logic [15:0]        length_ip_sum;
  } copy_t;

  // ones' complement sum of four words; the carry out of bit 15 wraps into bit 0
  function automatic logic [15:0] ones_sum4(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c,
    input logic [15:0] d
  );
    logic [15:0] sum_1;
    logic [15:0] carry_1;
    logic [15:0] sum_2;
    logic [15:0] carry_2;
    logic [16:0] total;
    logic [16:0] total_plus;
    sum_1 = a ^ b ^ c;
    carry_1 = (a & b) | (a & c) | (b & c);
    carry_1 = {carry_1[14:0], carry_1[15]};
    sum_2 = sum_1 ^ carry_1 ^ d;
    carry_2 = (sum_1 & carry_1) | (sum_1 & d) | (carry_1 & d);
    carry_2 = {carry_2[14:0], carry_2[15]};
    total = {1'b0, sum_2} + {1'b0, carry_2};
    total_plus = {1'b0, sum_2} + {1'b0, carry_2} + 17'd1;
    return total[16] ? total_plus[15:0] : total[15:0];
  endfunction

  // ones' complement sum of two words, with both carry-in cases added at once
  function automatic logic [15:0] ones_sum2(
    input logic [15:0] a,
    input logic [15:0] b
  );
    logic [16:0] total;
    logic [16:0] total_plus;
    total = {1'b0, a} + {1'b0, b};
    total_plus = {1'b0, a} + {1'b0, b} + 17'd1;
    return total[16] ? total_plus[15:0] : total[15:0];
  endfunction

endpackage
