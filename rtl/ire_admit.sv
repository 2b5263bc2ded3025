module ire_admit
  import ire_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       cfg_enable,
  input  logic [REQ_PORTS-1:0]       q_valid,
  output logic [REQ_PORTS-1:0]       q_ready,
  input  logic [REQ_PORTS*REQ_W-1:0] q_data,
  output logic                       adm_valid,
  input  logic                       adm_ready,
  output req_t                       adm_req,
  output logic                       ev_admit
);

  localparam int PORT_INDEX_W = $clog2(REQ_PORTS);

  logic [PORT_INDEX_W-1:0] last_port;
  logic [REQ_PORTS-1:0]    grant;
  logic [PORT_INDEX_W-1:0] grant_port;
  logic                    load;
  logic                    take;

  assign load = !adm_valid || adm_ready;
  assign take = cfg_enable && load && (q_valid != '0);

  // round robin, starting after the port served last
  always_comb begin
    grant = '0;
    grant_port = last_port;
    for (int step = REQ_PORTS; step >= 1; step--) begin
      if (q_valid[PORT_INDEX_W'((32'(last_port) + step) % REQ_PORTS)]) begin
        grant = '0;
        grant[PORT_INDEX_W'((32'(last_port) + step) % REQ_PORTS)] = 1'b1;
        grant_port = PORT_INDEX_W'((32'(last_port) + step) % REQ_PORTS);
      end
    end
  end

  assign q_ready = take ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      adm_valid <= 1'b0;
      last_port <= PORT_INDEX_W'(REQ_PORTS - 1);
      ev_admit <= 1'b0;
    end else begin
      if (load) begin
        adm_valid <= take;
      end
      if (take) begin
        last_port <= grant_port;
      end
      ev_admit <= take;
    end
  end

  // The word of the granted port is taken whenever the register is free,
  // because adm_valid alone marks it, and the select is an OR of one-hot
  // terms, so neither the grant's priority nor take reaches the 96 enables.
  req_t granted;

  always_comb begin
    granted = '0;
    for (int p = 0; p < REQ_PORTS; p++) begin
      granted = granted | ({REQ_W{grant[p]}} & q_data[p * REQ_W +: REQ_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      adm_req <= granted;
    end
  end

endmodule
