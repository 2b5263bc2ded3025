module ire_table_seq
  import ire_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,

  // register access from the register file
  input  logic                        reg_access,
  input  logic                        reg_write,
  input  logic [3:0]                  reg_index,
  input  logic [31:0]                 reg_wdata,
  output logic [31:0]                 reg_rdata,
  output logic                        reg_err,
  output logic                        busy,

  // configuration copy for the slices
  input  cfg_t                        cfg,
  input  logic                        cfg_push,

  // table port of the heads and member lists
  output logic                        tp_valid,
  output logic                        tp_write,
  output logic                        tp_target,
  output logic [11:0]                 tp_addr,
  output logic [NODE_DATA_W-1:0]      tp_wdata,
  input  logic                        tp_rvalid,
  input  logic [NODE_DATA_W-1:0]      tp_rdata,

  // table bus toward the slices, before the stations
  output logic                        tbl_valid,
  output logic                        tbl_write,
  output logic                        tbl_cfg,
  output logic [NUM_SLICES-1:0]       tbl_read_sel,
  output logic [EP_W-1:0]             tbl_addr,
  output logic [EP_DATA_W-1:0]        tbl_wdata,
  output logic [EP_CHECK_W-1:0]       tbl_flip,

  // read return after the stations, one lane per slice
  input  logic [NUM_SLICES-1:0]       ret_valid,
  input  logic [NUM_SLICES*32-1:0]    ret_data
);

  localparam logic [1:0] TARGET_HEADS = 2'd0;
  localparam logic [1:0] TARGET_NODES = 2'd1;
  localparam logic [1:0] TARGET_ENDPOINTS = 2'd2;

  // a write stays busy until it has passed both table bus stations and the slice's own write stage
  localparam logic [2:0] WRITE_HOLD = 3'd6;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_HOLD,
    SEQ_TP_READ,
    SEQ_EP_READ
  } seq_state_t;

  seq_state_t  state;
  logic [2:0]  hold_count;
  logic [1:0]  word_count;

  logic [1:0]  ctrl_target;
  logic        ctrl_write;
  logic [1:0]  ctrl_slice;
  logic [11:0] addr;
  logic [7:0]  flip;
  logic [31:0] data [8];

  logic        cfg_pending;
  logic        cfg_word;
  logic        sent_word;

  // register decode
  logic write_ctrl;
  logic go;
  logic go_valid;

  assign write_ctrl = reg_access && reg_write && (reg_index == 4'd0);
  assign go = write_ctrl && reg_wdata[31];
  assign busy = state != SEQ_IDLE;
  assign go_valid = go && !busy && (reg_wdata[1:0] != 2'd3);
  assign reg_err = write_ctrl && (busy || (reg_wdata[31] && reg_wdata[1:0] == 2'd3));

  always_comb begin
    reg_rdata = 32'd0;
    case (reg_index)
      4'd0: reg_rdata = {busy, 21'd0, ctrl_slice, 3'd0, ctrl_write, 2'd0, ctrl_target};
      4'd1: reg_rdata = {20'd0, addr};
      4'd2: reg_rdata = {24'd0, flip};
      default: reg_rdata = reg_index[3] ? data[reg_index[2:0]] : 32'd0;
    endcase
  end

  // registers written over AXI
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ctrl_target <= '0;
      ctrl_write <= 1'b0;
      ctrl_slice <= '0;
      addr <= '0;
      flip <= '0;
    end else if (reg_access && reg_write) begin
      if (write_ctrl && !reg_err) begin
        ctrl_target <= reg_wdata[1:0];
        ctrl_write <= reg_wdata[4];
        ctrl_slice <= reg_wdata[9:8];
      end
      if (reg_index == 4'd1) begin
        addr <= reg_wdata[11:0];
      end
      if (reg_index == 4'd2) begin
        flip <= reg_wdata[7:0];
      end
    end
  end

  // data words, written over AXI or loaded by a read
  logic [NODE_DATA_W-1:0] read_words;
  logic                   read_load;
  logic [7:0]             read_mask;

  always_comb begin
    read_load = 1'b0;
    read_mask = 8'd0;
    read_words = tp_rdata;
    if (state == SEQ_TP_READ && tp_rvalid) begin
      read_load = 1'b1;
      read_mask = (ctrl_target == TARGET_HEADS) ? 8'b0000_0011 : 8'b1111_1111;
      if (ctrl_target == TARGET_HEADS) begin
        read_words = NODE_DATA_W'(tp_rdata[HEAD_W-1:0]);
      end
    end
    if (state == SEQ_EP_READ && ret_valid[ctrl_slice]) begin
      read_load = 1'b1;
      read_mask = 8'(1) << word_count;
      read_words = {8{ret_data[32*ctrl_slice +: 32]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 8; i++) begin
        data[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (read_load && read_mask[i]) begin
          data[i] <= read_words[32*i +: 32];
        end else if (reg_access && reg_write && reg_index == 4'(8 + i)) begin
          data[i] <= reg_wdata;
        end
      end
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= SEQ_IDLE;
      hold_count <= '0;
      word_count <= '0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (go_valid) begin
            hold_count <= WRITE_HOLD;
            word_count <= '0;
            if (reg_wdata[4]) begin
              state <= SEQ_HOLD;
            end else if (reg_wdata[1:0] == TARGET_ENDPOINTS) begin
              state <= SEQ_EP_READ;
            end else begin
              state <= SEQ_TP_READ;
            end
          end
        end
        SEQ_HOLD: begin
          hold_count <= hold_count - 3'd1;
          if (hold_count == 3'd1) begin
            state <= SEQ_IDLE;
          end
        end
        SEQ_TP_READ: begin
          if (tp_rvalid) begin
            state <= SEQ_IDLE;
          end
        end
        default: begin
          if (ret_valid[ctrl_slice]) begin
            word_count <= word_count + 2'd1;
            if (word_count == 2'd3) begin
              state <= SEQ_IDLE;
            end
          end
        end
      endcase
    end
  end

  // table port
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tp_valid <= 1'b0;
      tp_write <= 1'b0;
      tp_target <= 1'b0;
    end else begin
      tp_valid <= go_valid && (reg_wdata[1:0] == TARGET_HEADS || reg_wdata[1:0] == TARGET_NODES);
      tp_write <= reg_wdata[4];
      tp_target <= reg_wdata[0];
    end
  end

  assign tp_addr = addr;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tp_wdata[32*i +: 32] = data[i];
    end
  end

  // table bus: an endpoint command wins the cycle, configuration words wait
  logic ep_command;

  assign ep_command = go_valid && (reg_wdata[1:0] == TARGET_ENDPOINTS);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tbl_valid <= 1'b0;
      tbl_write <= 1'b0;
      tbl_cfg <= 1'b0;
      tbl_read_sel <= '0;
      cfg_pending <= 1'b0;
      cfg_word <= 1'b0;
      sent_word <= 1'b0;
    end else begin
      sent_word <= cfg_word;
      tbl_valid <= ep_command || cfg_pending;
      tbl_write <= ep_command ? reg_wdata[4] : 1'b1;
      tbl_cfg <= !ep_command && cfg_pending;
      tbl_read_sel <= '0;
      if (ep_command && !reg_wdata[4]) begin
        tbl_read_sel <= NUM_SLICES'(1) << reg_wdata[9:8];
      end
      if (!ep_command && cfg_pending) begin
        cfg_word <= !cfg_word;
        if (cfg_word) begin
          cfg_pending <= 1'b0;
        end
      end
      if (cfg_push) begin
        cfg_pending <= 1'b1;
        cfg_word <= 1'b0;
      end
    end
  end

  // the word index of a configuration write travels in the address
  always_comb begin
    tbl_addr = addr[EP_W-1:0];
    tbl_wdata = {data[3][23:0], data[2], data[1], data[0]};
    if (tbl_cfg) begin
      tbl_addr = EP_W'(sent_word);
      tbl_wdata = sent_word ? EP_DATA_W'(cfg[CFG_W-1:80]) : EP_DATA_W'(cfg[79:0]);
    end
  end

  assign tbl_flip = flip;

endmodule
