// ire_port_queue against ire_skid, cycle by cycle: both take the same random input and output handshakes, and
// their ready, valid and (while valid) data must agree in every cycle. A second pair runs with a width that is
// no multiple of the group width. Random resets fall in the middle of traffic.
module ire_port_queue_tb;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  always #5 clk = !clk;

  localparam int WIDE = 96;
  localparam int NARROW = 13;

  logic              in_valid;
  logic              out_ready;
  logic [WIDE-1:0]   in_data;

  logic              q_in_ready, s_in_ready, n_in_ready, m_in_ready;
  logic              q_out_valid, s_out_valid, n_out_valid, m_out_valid;
  logic [WIDE-1:0]   q_out_data, s_out_data;
  logic [NARROW-1:0] n_out_data, m_out_data;

  ire_port_queue #(.WIDTH(WIDE)) u_queue (
    .clk, .rst_sync_n, .in_valid, .in_ready(q_in_ready), .in_data,
    .out_valid(q_out_valid), .out_ready, .out_data(q_out_data)
  );
  ire_skid #(.WIDTH(WIDE)) u_skid (
    .clk, .rst_sync_n, .in_valid, .in_ready(s_in_ready), .in_data,
    .out_valid(s_out_valid), .out_ready, .out_data(s_out_data)
  );
  ire_port_queue #(.WIDTH(NARROW), .GROUP_W(4)) u_queue_narrow (
    .clk, .rst_sync_n, .in_valid, .in_ready(n_in_ready), .in_data(in_data[NARROW-1:0]),
    .out_valid(n_out_valid), .out_ready, .out_data(n_out_data)
  );
  ire_skid #(.WIDTH(NARROW), .SPARE_FOLLOWS_INPUT(1'b1)) u_skid_narrow (
    .clk, .rst_sync_n, .in_valid, .in_ready(m_in_ready), .in_data(in_data[NARROW-1:0]),
    .out_valid(m_out_valid), .out_ready, .out_data(m_out_data)
  );

  int errors = 0;
  int taken = 0;
  int given = 0;
  int full_cycles = 0;
  int seed = 1;
  int valid_pct;
  int ready_pct;

  task automatic mismatch(string what);
    errors++;
    if (errors <= 10) $display("FAIL at %0t: %s", $time, what);
  endtask

  // drives change just after the edge, checks just before the next one
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    in_valid = 1'b0;
    out_ready = 1'b0;
    in_data = '0;
    repeat (3) @(posedge clk);
    #1 rst_sync_n = 1'b1;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      // phases of heavy and light traffic on each side
      if (cycle % 1000 == 0) begin
        valid_pct = 10 + $urandom_range(0, 90);
        ready_pct = 10 + $urandom_range(0, 90);
        if (cycle % 5000 == 0) ready_pct = 100;
      end
      #1;
      in_valid = ($urandom_range(1, 100) <= valid_pct);
      out_ready = ($urandom_range(1, 100) <= ready_pct);
      in_data = {$urandom(), $urandom(), $urandom()};
      if (cycle % 7919 == 7000) rst_sync_n = 1'b0;
      if (cycle % 7919 == 7003) rst_sync_n = 1'b1;
      #3;
      if (q_in_ready !== s_in_ready) mismatch($sformatf("in_ready %b against %b", q_in_ready, s_in_ready));
      if (q_out_valid !== s_out_valid) mismatch($sformatf("out_valid %b against %b", q_out_valid, s_out_valid));
      if (s_out_valid && q_out_data !== s_out_data) mismatch($sformatf("out_data %h against %h", q_out_data, s_out_data));
      if (n_in_ready !== m_in_ready) mismatch("narrow in_ready");
      if (n_out_valid !== m_out_valid) mismatch("narrow out_valid");
      if (m_out_valid && n_out_data !== m_out_data) mismatch("narrow out_data");
      if (rst_sync_n && in_valid && q_in_ready) taken++;
      if (rst_sync_n && q_out_valid && out_ready) given++;
      if (ready_pct == 100 && valid_pct == 100 && q_in_ready && q_out_valid) full_cycles++;
      @(posedge clk);
    end
    $display("words taken %0d, given %0d, mismatches %0d", taken, given, errors);
    if (taken < 10000 || given < 10000) begin
      $display("FAIL: too little traffic");
      errors++;
    end
    if (errors == 0) $display("UNIT PASS");
    $finish;
  end

endmodule
