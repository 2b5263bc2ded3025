module ire_regfile
  import ire_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      axi_rst_sync_n,

  // four-phase register access from the AXI domain
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [13:0]               reg_word,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic                      reg_err,
  output logic [31:0]               reg_rdata,

  // table sequencer registers
  output logic                      tbl_reg_access,
  output logic                      tbl_reg_write,
  output logic [3:0]                tbl_reg_index,
  output logic [31:0]               tbl_reg_wdata,
  input  logic [31:0]               tbl_reg_rdata,
  input  logic                      tbl_reg_err,

  // configuration
  output logic                      cfg_enable,
  output cfg_t                      cfg,
  output logic                      cfg_push,
  output logic                      irq_level,

  // events
  input  logic [3:0]                ev_underflow,
  input  logic                      ev_init_nonzero,
  input  logic [1:0]                ev_release,
  input  logic                      ev_admit,
  input  logic                      ev_list_short,
  input  logic                      ev_list_long,
  input  logic                      ev_slot_over,
  input  logic                      ev_invalid_head,
  input  logic [NUM_SLICES*8-1:0]   drop_stat,
  input  logic [9:0]                drop_copies,
  input  logic [REC_LANES-1:0]      rec_fire
);

  localparam int NUM_COUNTERS = 9;
  localparam int ERR_BITS = 9;

  localparam int CNT_REQ = 0;
  localparam int CNT_COPY = 1;
  localparam int CNT_DROP = 2;
  localparam int CNT_RELEASE = 3;
  localparam int CNT_UNDERFLOW = 4;
  localparam int CNT_INIT_ERR = 5;
  localparam int CNT_LIST_ERR = 6;
  localparam int CNT_ECC_CORR = 7;
  localparam int CNT_ECC_UNCORR = 8;

  // word addresses
  localparam logic [13:0] WORD_CTRL = 14'h0002;
  localparam logic [13:0] WORD_VTEP_IP = 14'h0004;
  localparam logic [13:0] WORD_SMAC_LO = 14'h0005;
  localparam logic [13:0] WORD_SMAC_HI = 14'h0006;
  localparam logic [13:0] WORD_UDP_SPORT = 14'h0007;
  localparam logic [13:0] WORD_UDP_DPORT = 14'h0008;
  localparam logic [13:0] WORD_IP_HDR = 14'h0009;
  localparam logic [13:0] WORD_ERR_STATUS = 14'h000C;
  localparam logic [13:0] WORD_IRQ_ENABLE = 14'h000D;
  localparam logic [13:0] WORD_COUNTER_0 = 14'h0010;
  localparam logic [13:0] WORD_TABLE = 14'h0040;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODED,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;

  // decoded access
  logic        access_write;
  logic [31:0] access_wdata;
  logic        sel_ctrl;
  logic        sel_vtep_ip;
  logic        sel_smac_lo;
  logic        sel_smac_hi;
  logic        sel_udp_sport;
  logic        sel_udp_dport;
  logic        sel_ip_hdr;
  logic        sel_err_status;
  logic        sel_irq_enable;
  logic        sel_counter;
  logic [3:0]  sel_counter_index;
  logic        sel_table;
  logic [3:0]  sel_table_index;

  logic        start;

  assign start = (access_state == ACCESS_IDLE) && reg_req && axi_rst_sync_n;

  // stage 1: capture and decode
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= reg_write;
      access_wdata <= reg_wdata;
      sel_ctrl <= reg_word == WORD_CTRL;
      sel_vtep_ip <= reg_word == WORD_VTEP_IP;
      sel_smac_lo <= reg_word == WORD_SMAC_LO;
      sel_smac_hi <= reg_word == WORD_SMAC_HI;
      sel_udp_sport <= reg_word == WORD_UDP_SPORT;
      sel_udp_dport <= reg_word == WORD_UDP_DPORT;
      sel_ip_hdr <= reg_word == WORD_IP_HDR;
      sel_err_status <= reg_word == WORD_ERR_STATUS;
      sel_irq_enable <= reg_word == WORD_IRQ_ENABLE;
      sel_counter <= (reg_word[13:4] == WORD_COUNTER_0[13:4]) && (reg_word[3:0] < 4'(NUM_COUNTERS));
      sel_counter_index <= reg_word[3:0];
      sel_table <= (reg_word[13:4] == WORD_TABLE[13:4]) && (reg_word[3] || reg_word[3:0] <= 4'd2);
      sel_table_index <= reg_word[3:0];
    end
  end

  logic sel_config;
  logic sel_writable;
  logic sel_readable;
  logic access_err;
  logic access_go;

  assign access_go = access_state == ACCESS_DECODED;
  assign sel_config = sel_vtep_ip || sel_smac_lo || sel_smac_hi || sel_udp_sport || sel_udp_dport || sel_ip_hdr;
  assign sel_writable = sel_ctrl || sel_config || sel_err_status || sel_irq_enable || sel_table;
  assign sel_readable = sel_writable || sel_counter;
  assign access_err = access_write ? !sel_writable || (sel_table && tbl_reg_err) : !sel_readable;

  // table registers are answered by the sequencer in the decoded cycle
  assign tbl_reg_access = access_go && sel_table;
  assign tbl_reg_write = access_write;
  assign tbl_reg_index = sel_table_index;
  assign tbl_reg_wdata = access_wdata;

  // stage 2: perform and answer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_state <= ACCESS_IDLE;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (start) begin
            access_state <= ACCESS_DECODED;
          end
        end
        ACCESS_DECODED: begin
          access_state <= ACCESS_ACK;
          reg_ack <= 1'b1;
          reg_err <= access_err;
        end
        default: begin
          if (!reg_req) begin
            access_state <= ACCESS_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // configuration, reset by the main reset only
  logic [ERR_BITS-1:0] err_status;
  logic [ERR_BITS-1:0] irq_enable;
  logic [ERR_BITS-1:0] err_events;
  logic [31:0]         counter [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_enable <= 1'b0;
      cfg.vtep_ip <= 32'd0;
      cfg.src_mac <= 48'd0;
      cfg.udp_sport <= 16'hC000;
      cfg.vxlan_dport <= 16'd4789;
      cfg.mpls_dport <= 16'd6635;
      cfg.ttl <= 8'd64;
      cfg.dscp <= 6'd0;
      irq_enable <= '0;
      cfg_push <= 1'b0;
    end else begin
      cfg_push <= access_go && access_write && sel_config;
      if (access_go && access_write) begin
        if (sel_ctrl) begin
          cfg_enable <= access_wdata[0];
        end
        if (sel_vtep_ip) begin
          cfg.vtep_ip <= access_wdata;
        end
        if (sel_smac_lo) begin
          cfg.src_mac[31:0] <= access_wdata;
        end
        if (sel_smac_hi) begin
          cfg.src_mac[47:32] <= access_wdata[15:0];
        end
        if (sel_udp_sport) begin
          cfg.udp_sport <= access_wdata[15:0];
        end
        if (sel_udp_dport) begin
          cfg.vxlan_dport <= access_wdata[15:0];
          cfg.mpls_dport <= access_wdata[31:16];
        end
        if (sel_ip_hdr) begin
          cfg.ttl <= access_wdata[7:0];
          cfg.dscp <= access_wdata[13:8];
        end
        if (sel_irq_enable) begin
          irq_enable <= access_wdata[ERR_BITS-1:0];
        end
      end
    end
  end

  // read data
  logic [31:0] read_word;
  logic [31:0] counter_word;

  always_comb begin
    counter_word = 32'd0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (sel_counter_index == 4'(i)) begin
        counter_word = counter[i];
      end
    end
  end

  always_comb begin
    read_word = 32'd0;
    if (sel_ctrl) begin
      read_word = {31'd0, cfg_enable};
    end
    if (sel_vtep_ip) begin
      read_word = cfg.vtep_ip;
    end
    if (sel_smac_lo) begin
      read_word = cfg.src_mac[31:0];
    end
    if (sel_smac_hi) begin
      read_word = {16'd0, cfg.src_mac[47:32]};
    end
    if (sel_udp_sport) begin
      read_word = {16'd0, cfg.udp_sport};
    end
    if (sel_udp_dport) begin
      read_word = {cfg.mpls_dport, cfg.vxlan_dport};
    end
    if (sel_ip_hdr) begin
      read_word = {18'd0, cfg.dscp, cfg.ttl};
    end
    if (sel_err_status) begin
      read_word = {{(32-ERR_BITS){1'b0}}, err_status};
    end
    if (sel_irq_enable) begin
      read_word = {{(32-ERR_BITS){1'b0}}, irq_enable};
    end
    if (sel_counter) begin
      read_word = counter_word;
    end
    if (sel_table) begin
      read_word = tbl_reg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_go) begin
      reg_rdata <= (access_write || access_err) ? 32'd0 : read_word;
    end
  end

  // event capture
  logic [3:0]                  underflow_q;
  logic                        init_nonzero_q;
  logic [1:0]                  release_q;
  logic                        admit_q;
  logic                        list_short_q;
  logic                        list_long_q;
  logic                        slot_over_q;
  logic                        invalid_head_q;
  logic [NUM_SLICES*8-1:0]     drop_stat_q;
  logic [9:0]                  drop_copies_q;
  logic [REC_LANES-1:0]        rec_fire_q;

  // The events come from across the die, so they pass two plain registers before they are summed, and
  // the placer can set the first of them anywhere along the way.
  localparam int EVENT_W = 4 + 1 + 2 + 1 + 1 + 1 + 1 + 1 + NUM_SLICES * 8 + 10 + REC_LANES;

  logic [EVENT_W-1:0] event_far;
  logic [EVENT_W-1:0] event_near;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_far <= '0;
      event_near <= '0;
    end else begin
      event_far <= {ev_underflow, ev_init_nonzero, ev_release, ev_admit, ev_list_short, ev_list_long, ev_slot_over,
                    ev_invalid_head, drop_stat, drop_copies, rec_fire};
      event_near <= event_far;
    end
  end

  assign {underflow_q, init_nonzero_q, release_q, admit_q, list_short_q, list_long_q, slot_over_q,
          invalid_head_q, drop_stat_q, drop_copies_q, rec_fire_q} = event_near;

  // per-cycle sums
  logic [5:0] invalid_ep_sum;
  logic [5:0] corrected_sum;
  logic [5:0] uncorrectable_sum;
  logic [3:0] copy_sum;

  always_comb begin
    invalid_ep_sum = '0;
    corrected_sum = '0;
    uncorrectable_sum = '0;
    copy_sum = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      invalid_ep_sum = invalid_ep_sum + 6'(drop_stat_q[8*s+2 +: 2]);
      corrected_sum = corrected_sum + 6'(drop_stat_q[8*s+4 +: 2]);
      uncorrectable_sum = uncorrectable_sum + 6'(drop_stat_q[8*s+6 +: 2]);
    end
    for (int k = 0; k < REC_LANES; k++) begin
      copy_sum = copy_sum + 4'(rec_fire_q[k]);
    end
  end

  logic       inc_req;
  logic [3:0] inc_copy;
  logic [9:0] inc_drop;
  logic [1:0] inc_release;
  logic [3:0] inc_underflow;
  logic       inc_init_err;
  logic       inc_list_err;
  logic [3:0] inc_ecc_corr;
  logic [3:0] inc_ecc_uncorr;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      inc_req <= 1'b0;
      inc_copy <= '0;
      inc_drop <= '0;
      inc_release <= '0;
      inc_underflow <= '0;
      inc_init_err <= 1'b0;
      inc_list_err <= 1'b0;
      inc_ecc_corr <= '0;
      inc_ecc_uncorr <= '0;
      err_events <= '0;
    end else begin
      inc_req <= admit_q;
      inc_copy <= copy_sum;
      inc_drop <= drop_copies_q;
      inc_release <= release_q;
      inc_underflow <= underflow_q;
      inc_init_err <= init_nonzero_q;
      inc_list_err <= list_short_q || list_long_q || slot_over_q;
      inc_ecc_corr <= corrected_sum[3:0];
      inc_ecc_uncorr <= uncorrectable_sum[3:0];
      err_events <= {
        invalid_ep_sum != 6'd0,
        uncorrectable_sum != 6'd0,
        corrected_sum != 6'd0,
        invalid_head_q,
        slot_over_q,
        list_long_q,
        list_short_q,
        init_nonzero_q,
        underflow_q != 4'd0
      };
    end
  end

  // Counters wrap. Each is added in two halves, the upper one a cycle behind the lower one with its carry
  // registered between them, and a read takes the lower half of the cycle before, so the 32 bits it returns
  // are the count of one cycle.
  localparam int HALF = 16;

  logic [HALF-1:0] increment [NUM_COUNTERS];
  logic [HALF-1:0] count_low [NUM_COUNTERS];
  logic [HALF-1:0] count_low_seen [NUM_COUNTERS];
  logic [HALF-1:0] count_high [NUM_COUNTERS];
  logic            count_carry [NUM_COUNTERS];

  assign increment[CNT_REQ] = HALF'(inc_req);
  assign increment[CNT_COPY] = HALF'(inc_copy);
  assign increment[CNT_DROP] = HALF'(inc_drop);
  assign increment[CNT_RELEASE] = HALF'(inc_release);
  assign increment[CNT_UNDERFLOW] = HALF'(inc_underflow);
  assign increment[CNT_INIT_ERR] = HALF'(inc_init_err);
  assign increment[CNT_LIST_ERR] = HALF'(inc_list_err);
  assign increment[CNT_ECC_CORR] = HALF'(inc_ecc_corr);
  assign increment[CNT_ECC_UNCORR] = HALF'(inc_ecc_uncorr);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        count_low[i] <= '0;
        count_low_seen[i] <= '0;
        count_high[i] <= '0;
        count_carry[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        {count_carry[i], count_low[i]} <= (HALF + 1)'(count_low[i]) + (HALF + 1)'(increment[i]);
        count_low_seen[i] <= count_low[i];
        count_high[i] <= count_high[i] + HALF'(count_carry[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counter[i] = {count_high[i], count_low_seen[i]};
    end
  end

  // error status, a new event wins over a clear in the same cycle
  logic [ERR_BITS-1:0] err_clear;

  assign err_clear = (access_go && access_write && sel_err_status) ? access_wdata[ERR_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      err_status <= '0;
      irq_level <= 1'b0;
    end else begin
      err_status <= (err_status & ~err_clear) | err_events;
      irq_level <= |(err_status & irq_enable);
    end
  end

endmodule
