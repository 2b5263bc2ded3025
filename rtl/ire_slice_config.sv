module ire_slice_config
  import ire_pkg::*;
  import ire_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 tbl_valid,
  input  logic                 tbl_write,
  input  logic                 tbl_cfg,
  input  logic                 tbl_word,
  input  logic [EP_DATA_W-1:0] tbl_wdata,
  output cfg_t                 cfg_header,
  output logic [15:0]          cfg_checksum
);

  cfg_t cfg;

  // configuration words
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg.dscp <= 6'd0;
      cfg.ttl <= 8'd64;
      cfg.mpls_dport <= 16'd6635;
      cfg.vxlan_dport <= 16'd4789;
      cfg.udp_sport <= 16'hC000;
      cfg.src_mac <= 48'd0;
      cfg.vtep_ip <= 32'd0;
    end else if (tbl_valid && tbl_write && tbl_cfg) begin
      if (!tbl_word) begin
        cfg.src_mac <= tbl_wdata[79:32];
        cfg.vtep_ip <= tbl_wdata[31:0];
      end else begin
        cfg.dscp <= tbl_wdata[61:56];
        cfg.ttl <= tbl_wdata[55:48];
        cfg.mpls_dport <= tbl_wdata[47:32];
        cfg.vxlan_dport <= tbl_wdata[31:16];
        cfg.udp_sport <= tbl_wdata[15:0];
      end
    end
  end

  // the checksum part of the configuration is summed over two cycles, and the header stage reads the fields two
  // cycles behind the registers as well, so that fields and sum always come from one configuration.
  // 16'h8535 = 16'h4500 (version, IHL) + 16'h4000 (DF) + 16'h0011 (UDP) + 36 (outer length beyond the payload)
  cfg_t        cfg_delayed;
  logic [15:0] address_sum;
  logic [15:0] constant_sum;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_delayed.dscp <= 6'd0;
      cfg_delayed.ttl <= 8'd64;
      cfg_delayed.mpls_dport <= 16'd6635;
      cfg_delayed.vxlan_dport <= 16'd4789;
      cfg_delayed.udp_sport <= 16'hC000;
      cfg_delayed.src_mac <= 48'd0;
      cfg_delayed.vtep_ip <= 32'd0;
      address_sum <= 16'd0;
      constant_sum <= ones_sum2(16'h8535, {8'd64, 6'd0, 2'b00});
      cfg_header.dscp <= 6'd0;
      cfg_header.ttl <= 8'd64;
      cfg_header.mpls_dport <= 16'd6635;
      cfg_header.vxlan_dport <= 16'd4789;
      cfg_header.udp_sport <= 16'hC000;
      cfg_header.src_mac <= 48'd0;
      cfg_header.vtep_ip <= 32'd0;
      cfg_checksum <= ones_sum2(16'h8535, {8'd64, 6'd0, 2'b00});
    end else begin
      cfg_delayed <= cfg;
      address_sum <= ones_sum2(cfg.vtep_ip[31:16], cfg.vtep_ip[15:0]);
      constant_sum <= ones_sum2(16'h8535, {cfg.ttl, cfg.dscp, 2'b00});
      cfg_header <= cfg_delayed;
      cfg_checksum <= ones_sum2(address_sum, constant_sum);
    end
  end

endmodule
