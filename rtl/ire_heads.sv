module ire_heads
  import ire_pkg::*;
(
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic              adm_valid,
  output logic              adm_ready,
  input  req_t              adm_req,
  output logic              hd_valid,
  input  logic              hd_ready,
  output req_t              hd_req,
  output head_t             hd_head,
  input  logic              tp_valid,
  input  logic              tp_write,
  input  logic              tp_target,
  input  logic [BD_W-1:0]   tp_addr,
  input  logic [HEAD_W-1:0] tp_wdata,
  output logic              tbl_rvalid,
  output logic [HEAD_W-1:0] tbl_rdata
);

  logic              table_valid;
  logic              table_write;
  logic [BD_W-1:0]   table_addr;
  logic [HEAD_W-1:0] table_wdata;
  logic              table_read_done;
  logic              table_read_macro;
  logic              fresh;
  logic              held;
  logic              fresh_macro;
  head_t             held_head;
  logic              read;
  logic [1:0]        macro_ce;
  logic [10:0]       macro_addr;
  logic [HEAD_W-1:0] macro_rdata [2];
  logic [HEAD_W-1:0] read_data;

  // table command station, so the command takes the macros from a register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= tp_valid && !tp_target;
    end
  end

  always_ff @(posedge clk) begin
    table_write <= tp_write;
    table_addr <= tp_addr;
    table_wdata <= tp_wdata;
  end

  // head read, issued only when the slot will be free to take its data
  assign hd_valid = fresh || held;
  assign read = adm_valid && !table_valid && (!hd_valid || hd_ready);
  assign adm_ready = read;

  assign macro_addr = table_valid ? table_addr[10:0] : adm_req.bd[10:0];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m] = table_valid ? (table_addr[11] == 1'(m)) : (read && (adm_req.bd[11] == 1'(m)));
    end
  end

  ire_sram_heads u_bank_0 (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (macro_ce[0]),
    .we    (table_valid && table_write),
    .addr  (macro_addr),
    .wdata (table_wdata),
    .rdata (macro_rdata[0])
  );

  ire_sram_heads u_bank_1 (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (macro_ce[1]),
    .we    (table_valid && table_write),
    .addr  (macro_addr),
    .wdata (table_wdata),
    .rdata (macro_rdata[1])
  );

  // head slot: fresh data straight from the macro, or held in a register
  assign read_data = fresh_macro ? macro_rdata[1] : macro_rdata[0];
  assign hd_head = held ? held_head : head_t'(read_data);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fresh <= 1'b0;
      held <= 1'b0;
      table_read_done <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      fresh <= read;
      held <= hd_valid && !hd_ready;
      table_read_done <= table_valid && !table_write;
      tbl_rvalid <= table_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      hd_req <= adm_req;
      fresh_macro <= adm_req.bd[11];
    end
    if (fresh && !hd_ready) begin
      held_head <= head_t'(read_data);
    end
    table_read_macro <= table_addr[11];
    if (table_read_done) begin
      tbl_rdata <= table_read_macro ? macro_rdata[1] : macro_rdata[0];
    end
  end

endmodule
