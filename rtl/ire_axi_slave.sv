module ire_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_sync_n,
  input  logic        rst_gate_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // main domain levels, read here as timed paths
  input  logic        main_rst_sync_n,
  input  logic        main_sweep_busy,
  input  logic        main_table_busy,
  input  logic        main_irq,

  // four-phase register access toward the main domain
  output logic        reg_req,
  output logic        reg_write,
  output logic [13:0] reg_word,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4952_4501;

  // protection, strobes and the byte offset are ignored: every access is a full word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] unused_prot;
  logic [3:0] unused_strb;
  logic [3:0] unused_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_prot = s_axi_awprot | s_axi_arprot;
  assign unused_strb = s_axi_wstrb;
  assign unused_offset = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  logic        aw_held;
  logic [13:0] aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic        b_valid;
  logic        b_err;
  logic        ar_held;
  logic [13:0] ar_word;
  logic        r_valid;
  logic [31:0] r_data;
  logic        r_err;
  logic        last_write;
  logic        irq_q;

  // channel state
  logic main_ready;
  logic write_pending;
  logic read_pending;
  logic write_local;
  logic read_local;
  logic write_forward;
  logic read_forward;
  logic issue_write;
  logic issue_read;
  logic main_done;
  logic main_abort;
  logic [31:0] status_word;

  assign main_ready = main_rst_sync_n && !main_sweep_busy;

  assign write_pending = aw_held && w_held && !b_valid;
  assign read_pending = ar_held && !r_valid;

  // ID and STATUS are words 0 and 1
  assign write_local = aw_word[13:1] == 13'd0;
  assign read_local = ar_word[13:1] == 13'd0;

  assign write_forward = write_pending && !write_local && !(reg_req && reg_write);
  assign read_forward = read_pending && !read_local && !(reg_req && !reg_write);

  // one access at a time toward the main domain, alternating when both wait
  always_comb begin
    issue_write = 1'b0;
    issue_read = 1'b0;
    if (!reg_req && !reg_ack && main_ready) begin
      if (write_forward && (!read_forward || !last_write)) begin
        issue_write = 1'b1;
      end else if (read_forward) begin
        issue_read = 1'b1;
      end
    end
  end

  assign main_done = reg_req && reg_ack;
  assign main_abort = reg_req && !reg_ack && !main_ready;

  assign status_word = {30'd0, main_table_busy, main_ready};

  // address and data capture
  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[15:2];
    end
  end

  // write channel
  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
      b_err <= 1'b0;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        b_valid <= 1'b0;
      end else begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_held <= 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_held <= 1'b1;
        end
        if (write_pending && write_local) begin
          b_valid <= 1'b1;
          b_err <= 1'b1;
        end else if (write_pending && !main_ready) begin
          b_valid <= 1'b1;
          b_err <= 1'b1;
        end else if (main_done && reg_write) begin
          b_valid <= 1'b1;
          b_err <= reg_err;
        end
      end
    end
  end

  // read channel
  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      ar_held <= 1'b0;
      r_valid <= 1'b0;
      r_data <= 32'd0;
      r_err <= 1'b0;
    end else begin
      if (s_axi_rvalid && s_axi_rready) begin
        ar_held <= 1'b0;
        r_valid <= 1'b0;
      end else begin
        if (s_axi_arvalid && s_axi_arready) begin
          ar_held <= 1'b1;
        end
        if (read_pending && read_local) begin
          r_valid <= 1'b1;
          r_data <= ar_word[0] ? status_word : ID_VALUE;
          r_err <= 1'b0;
        end else if (read_pending && !main_ready) begin
          r_valid <= 1'b1;
          r_data <= 32'd0;
          r_err <= 1'b1;
        end else if (main_done && !reg_write) begin
          r_valid <= 1'b1;
          r_data <= reg_err ? 32'd0 : reg_rdata;
          r_err <= reg_err;
        end
      end
    end
  end

  // request toward the main domain
  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      last_write <= 1'b0;
    end else begin
      if (issue_write || issue_read) begin
        reg_req <= 1'b1;
        reg_write <= issue_write;
        last_write <= issue_write;
      end else if (main_done || main_abort) begin
        reg_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue_write) begin
      reg_word <= aw_word;
      reg_wdata <= w_data;
    end else if (issue_read) begin
      reg_word <= ar_word;
    end
  end

  // interrupt
  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= main_irq;
    end
  end

  // the register clears only two edges into the reset, so the gate drops irq at once
  assign irq = irq_q && rst_gate_n;

  // handshake outputs
  assign s_axi_awready = rst_gate_n && !aw_held;
  assign s_axi_wready = rst_gate_n && !w_held;
  assign s_axi_bvalid = rst_gate_n && b_valid;
  assign s_axi_bresp = {b_err, 1'b0};
  assign s_axi_arready = rst_gate_n && !ar_held;
  assign s_axi_rvalid = rst_gate_n && r_valid;
  assign s_axi_rdata = r_data;
  assign s_axi_rresp = {r_err, 1'b0};

endmodule
