module ire_header
  import ire_pkg::*;
  import ire_slice_pkg::*;
(
  input  copy_t             copy,
  input  cfg_t              cfg,
  input  logic [15:0]       cfg_checksum,
  output logic [REC_W-1:0]  record
);

  logic [7:0]  header_byte [HDR_BYTES];
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [15:0] checksum;
  logic [31:0] label_entry;
  logic [31:0] esi_entry;
  rec_t        rec;

  assign total_length = 16'd36 + 16'(copy.length);
  assign udp_length = 16'd16 + 16'(copy.length);
  assign checksum = ~ones_sum2(cfg_checksum, copy.length_ip_sum);
  assign label_entry = {copy.evpn_label, 3'b000, 1'b0, cfg.ttl};
  assign esi_entry = {copy.esi_label, 3'b000, 1'b1, cfg.ttl};

  always_comb begin
    // ethernet
    for (int i = 0; i < 6; i++) begin
      header_byte[i] = copy.nexthop_mac[47-8*i -: 8];
      header_byte[6+i] = cfg.src_mac[47-8*i -: 8];
    end
    header_byte[12] = 8'h08;
    header_byte[13] = 8'h00;

    // ipv4
    header_byte[14] = 8'h45;
    header_byte[15] = {cfg.dscp, 2'b00};
    header_byte[16] = total_length[15:8];
    header_byte[17] = total_length[7:0];
    header_byte[18] = 8'h00;
    header_byte[19] = 8'h00;
    header_byte[20] = 8'h40;
    header_byte[21] = 8'h00;
    header_byte[22] = cfg.ttl;
    header_byte[23] = 8'd17;
    header_byte[24] = checksum[15:8];
    header_byte[25] = checksum[7:0];
    for (int i = 0; i < 4; i++) begin
      header_byte[26+i] = cfg.vtep_ip[31-8*i -: 8];
      header_byte[30+i] = copy.remote_ip[31-8*i -: 8];
    end

    // udp
    header_byte[34] = cfg.udp_sport[15:8];
    header_byte[35] = cfg.udp_sport[7:0];
    header_byte[36] = copy.mpls ? cfg.mpls_dport[15:8] : cfg.vxlan_dport[15:8];
    header_byte[37] = copy.mpls ? cfg.mpls_dport[7:0] : cfg.vxlan_dport[7:0];
    header_byte[38] = udp_length[15:8];
    header_byte[39] = udp_length[7:0];
    header_byte[40] = 8'h00;
    header_byte[41] = 8'h00;

    // vxlan or two mpls label stack entries
    if (copy.mpls) begin
      for (int i = 0; i < 4; i++) begin
        header_byte[42+i] = label_entry[31-8*i -: 8];
        header_byte[46+i] = esi_entry[31-8*i -: 8];
      end
    end else begin
      header_byte[42] = 8'h08;
      header_byte[43] = 8'h00;
      header_byte[44] = 8'h00;
      header_byte[45] = 8'h00;
      header_byte[46] = copy.vni[23:16];
      header_byte[47] = copy.vni[15:8];
      header_byte[48] = copy.vni[7:0];
      header_byte[49] = 8'h00;
    end
  end

  always_comb begin
    rec = '0;
    for (int i = 0; i < HDR_BYTES; i++) begin
      rec.header[8*i +: 8] = header_byte[i];
    end
    rec.ctx = copy.ctx;
    rec.head_cell = copy.head_cell;
    rec.length = copy.length;
    rec.egress_port = copy.egress_port;
    rec.mpls = copy.mpls;
    rec.endpoint = copy.endpoint;
  end

  assign record = rec;

endmodule
