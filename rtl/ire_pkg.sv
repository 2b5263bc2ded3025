package ire_pkg;

  // size; the testbench runs other lane counts by defining IRE_COPY_LANES
`ifdef IRE_COPY_LANES
  localparam int COPY_LANES = `IRE_COPY_LANES;
`else
  localparam int COPY_LANES = 2;
`endif
  localparam int NUM_SLICES = 4;
  localparam int REC_LANES = NUM_SLICES * COPY_LANES;
  localparam int REQ_PORTS = 4;
  localparam int DONE_LANES = 8;
  localparam int REL_LANES = 2;
  localparam int SCAN_CHAINS_SLICE = 8;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS = NUM_SLICES * SCAN_CHAINS_SLICE + SCAN_CHAINS_TOP;

  // field widths
  localparam int BD_W = 12;
  localparam int EP_W = 11;
  localparam int VNI_W = 24;
  localparam int CTX_W = 13;
  localparam int CELL_W = 22;
  localparam int LEN_W = 14;
  localparam int NODE_W = 10;
  localparam int LABEL_W = 20;
  localparam int COUNT_W = 8;
  localparam int TAG_W = 4;
  localparam int NUM_TAGS = 16;
  localparam int SLOTS = 16;
  localparam int SHG_W = 8;
  localparam int PORT_W = 10;

  // request word
  localparam int REQ_W = 96;
  typedef struct packed {
    logic [LEN_W-1:0]  length;
    logic [CELL_W-1:0] head_cell;
    logic [CTX_W-1:0]  ctx;
    logic [VNI_W-1:0]  vni;
    logic [EP_W-1:0]   src_ep;
    logic [BD_W-1:0]   bd;
  } req_t;

  // packet descriptor, broadcast to the slices
  localparam int DESC_W = 104;
  typedef struct packed {
    logic [LABEL_W-1:0] evpn_label;
    logic [EP_W-1:0]    src_ep;
    logic [LEN_W-1:0]   length;
    logic [CELL_W-1:0]  head_cell;
    logic [VNI_W-1:0]   vni;
    logic [CTX_W-1:0]   ctx;
  } desc_t;

  // flood-list head, 39 bits
  localparam int HEAD_W = 39;
  typedef struct packed {
    logic               valid;
    logic [COUNT_W-1:0] count;
    logic [NODE_W-1:0]  first_node;
    logic [LABEL_W-1:0] evpn_label;
  } head_t;

  // member node, 256 bits, of which 192 are used
  localparam int NODE_DATA_W = 256;
  localparam int SLOT_COUNT_W = 5;
  typedef struct packed {
    logic [63:0]             reserved;
    logic                    last;
    logic [NODE_W-1:0]       next_node;
    logic [SLOT_COUNT_W-1:0] slot_count;
    logic [SLOTS*EP_W-1:0]   slots;
  } node_t;

  // endpoint entry, 120 data bits and 8 check bits
  localparam int EP_DATA_W = 120;
  localparam int EP_CHECK_W = 8;
  localparam int EP_WORD_W = EP_DATA_W + EP_CHECK_W;
  typedef struct packed {
    logic               valid;
    logic               mpls;
    logic [PORT_W-1:0]  egress_port;
    logic [LABEL_W-1:0] esi_label;
    logic [SHG_W-1:0]   shg;
    logic [47:0]        nexthop_mac;
    logic [31:0]        remote_ip;
  } ep_entry_t;

  // copy record, 512 bits: the outer header in bytes 0 to 49, byte 0 in bits 7:0
  localparam int REC_W = 512;
  localparam int HDR_BYTES = 50;
  typedef struct packed {
    logic [40:0]        reserved;
    logic [EP_W-1:0]    endpoint;
    logic               mpls;
    logic [PORT_W-1:0]  egress_port;
    logic [LEN_W-1:0]   length;
    logic [CELL_W-1:0]  head_cell;
    logic [CTX_W-1:0]   ctx;
    logic [HDR_BYTES*8-1:0] header;
  } rec_t;

  // configuration that the slices read
  typedef struct packed {
    logic [5:0]  dscp;
    logic [7:0]  ttl;
    logic [15:0] mpls_dport;
    logic [15:0] vxlan_dport;
    logic [15:0] udp_sport;
    logic [47:0] src_mac;
    logic [31:0] vtep_ip;
  } cfg_t;
  localparam int CFG_W = $bits(cfg_t);

  // endpoint table bank: xor of index bits, so that strided lists spread
  function automatic logic [2:0] ep_bank(input logic [EP_W-1:0] ep);
    return ep[2:0] ^ ep[5:3] ^ ep[8:6] ^ {1'b0, ep[10:9]};
  endfunction

  function automatic logic [7:0] ep_row(input logic [EP_W-1:0] ep);
    return ep[10:3];
  endfunction

endpackage
