module ire_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ire_pkg::*;
  import ire_model_pkg::*;

  // ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [REQ_PORTS-1:0] req_valid;
  logic [REQ_PORTS-1:0] req_ready;
  logic [REQ_PORTS*REQ_W-1:0] req_data;
  logic [REC_LANES-1:0] rec_valid;
  logic [REC_LANES-1:0] rec_ready;
  logic [REC_LANES*REC_W-1:0] rec_data;
  logic [DONE_LANES-1:0] done_valid;
  logic [DONE_LANES-1:0] done_ready;
  logic [DONE_LANES*CTX_W-1:0] done_ctx;
  logic [REL_LANES-1:0] rel_valid;
  logic [REL_LANES-1:0] rel_ready;
  logic [REL_LANES*CTX_W-1:0] rel_ctx;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ire_engine dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_ctx(done_ctx),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_ctx(rel_ctx),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint axi_cycle;
  longint cycle_limit;
  int errors;
  bit checks_on;
  bit axi_checks_on;
  bit drivers_on;
  int rst_epoch;
  int axi_rst_epoch;
  longint sweep_guard_until;

  // The AXI master's drives take effect 5 ps after the clock edge, as a master's clock-to-output delay would. In a
  // netlist whose cells have no delay, the slave's registers sit behind clock buffers, and drives made at the edge
  // itself reached them at that same edge: tables_axi then failed on both netlists, the slave taking a B or R
  // transfer one edge after the master. With the skew, each of the bench's runs passed on engine_route_1's routed
  // netlist from two random starts. The requests, done returns and releases, driven from always blocks at the edge,
  // passed on both netlists without it and keep their drives at the edge.
  localparam realtime AXI_DRIVE_SKEW = 0.005;

  // clocks: axi_clk toggles on every rising clk edge, so rising edges coincide
  realtime half_high;
  realtime half_low;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 0.6779;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    half_low = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - half_high;
    forever begin
      #(half_low);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_high);
      clk = 1'b0;
    end
  end

  // traffic state
  request_c active [int];
  bit ctx_busy [NUM_CTX];
  int ctx_next;
  req_t port_q [REQ_PORTS][$];
  int offer_pct;
  bit offering [REQ_PORTS];

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic stale;
  } done_t;

  done_t done_bucket [64][$];
  done_t done_pending [$];
  done_t done_lane [DONE_LANES];
  int done_delay_min;
  int done_delay_max;
  int done_offer_pct;
  bit tm_hold;
  int rel_ready_pct;
  int rec_ready_pct [REC_LANES];
  longint rec_low_until [REC_LANES];
  int rec_ready_every [REC_LANES];

  // steady feed of the request ports, and gaps on one record lane
  bit feed_on;
  int feed_depth;
  int feed_bds [$];
  int feed_sources [$];
  int feed_source_index;
  int gap_lane;
  int gap_timer;
  int gap_left;

  // a feed that replays bridge domain choices drawn ahead, each port from its own list
  bit feed_replay;
  int feed_order [REQ_PORTS][$];
  int feed_step [REQ_PORTS];

  // model counters since the last main reset, and error bits since the last clear
  longint exp_req;
  longint exp_copy;
  longint exp_drop;
  longint exp_drop_pruned;
  longint exp_drop_invalid;
  longint exp_drop_uncorrectable;
  longint exp_release;
  longint exp_underflow;
  longint exp_init_err;
  longint exp_list_err;
  longint corr_max;
  longint uncorr_max;
  bit corr_seen [int];
  bit uncorr_seen [int];
  logic [ERR_BITS-1:0] err_must;
  logic [ERR_BITS-1:0] err_may;
  realtime counter_epoch;
  realtime err_epoch;
  realtime ep_written_at [NUM_EPS];
  realtime trans_clear_at;
  bit trans_clear_pending;
  bit expect_no_drops;

  // contexts whose dones the traffic manager returns ahead of their records, and whether each was released
  int early_dones [int];
  bit early_released [int];

  // copy queue of a lane, and the rec_ready gaps that fill it
  localparam int COPY_DEPTH = 64;
  localparam int COPY_WAIT_LIMIT = 64;
  localparam int SHORT_GAP = 4;
  localparam int LONG_GAP = 100;

  // bursts in the latency run, each followed by a lone member on every lane
  localparam int BURSTS = 30;

  // throughput window
  bit meas_on;
  int fill_cycles;
  int window_cycles;
  longint meas_records;
  longint meas_lane_cycles;
  int meas_idle [REC_LANES];
  longint phase_records;
  longint first_latency [$];
  int first_lane [$];

  // request-to-record time of every record while timing is on
  bit time_records;
  longint record_wait_max;
  int record_wait_lane;
  longint record_wait_bound;
  longint record_wait_over;

  // per-edge state
  logic [REC_LANES-1:0] prev_rec_valid;
  logic [REC_LANES-1:0] prev_rec_ready;
  logic [REC_LANES*REC_W-1:0] prev_rec_data;
  logic [REL_LANES-1:0] prev_rel_valid;
  logic [REL_LANES-1:0] prev_rel_ready;
  logic [REL_LANES*CTX_W-1:0] prev_rel_ctx;
  int prev_rst_epoch;
  logic prev_bvalid;
  logic prev_bready;
  logic [1:0] prev_bresp;
  logic prev_rvalid;
  logic prev_rready;
  logic [33:0] prev_rword;
  int prev_axi_epoch;

  // The design's assertions are held off until the first main reset has been low for six clk edges. From a
  // random start state the synchronous resets can read released before any reset arrives, and by the sixth edge
  // the top's and the slices' synchronizers and the count banks' local reset have all acted.
  int reset_low_edges = 0;
  bit assertions_on = 1'b0;

  initial $assertoff;

  always @(posedge clk) begin
    if (!assertions_on) begin
      reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
      if (reset_low_edges == 6) begin
        assertions_on = 1'b1;
        $asserton;
      end
    end
  end

  // main clock edge: check what transferred, then drive the next values
  always @(posedge clk) begin
    bit gated;
    bit transferred [REQ_PORTS];
    bit done_taken [DONE_LANES];
    int start;
    int l;
    cycle++;
    if (cycle >= cycle_limit && cycle_limit > 0) begin
      bench::fail("watchdog: run exceeded its cycle limit");
      bench::finish_run();
    end

    if (trans_clear_pending && $realtime > trans_clear_at) begin
      trans_ep = -1;
      trans_clear_pending = 0;
    end

    for (int p = 0; p < REQ_PORTS; p++) transferred[p] = 0;
    for (int i = 0; i < DONE_LANES; i++) done_taken[i] = 0;

    if (checks_on) begin
      gated = (!rst_n && !scan_mode) || rst_epoch != prev_rst_epoch;

      for (int i = 0; i < REL_LANES; i++) begin
        if (rel_valid[i] && rel_ready[i]) begin
          if (gated) bench::fail($sformatf("release lane %0d transferred while the main reset was asserted", i));
          bench::on_release(i, int'(rel_ctx[CTX_W*i +: CTX_W]));
        end
      end
      for (int k = 0; k < REC_LANES; k++) begin
        if (rec_valid[k] && rec_ready[k]) begin
          if (gated) bench::fail($sformatf("record lane %0d transferred while the main reset was asserted", k));
          bench::on_record(k, rec_t'(rec_data[REC_W*k +: REC_W]));
        end
      end
      for (int i = 0; i < DONE_LANES; i++) begin
        if (done_valid[i] && done_ready[i]) begin
          if (gated) bench::fail($sformatf("done lane %0d transferred while the main reset was asserted", i));
          bench::on_done(i);
          done_taken[i] = 1;
        end
      end
      for (int p = 0; p < REQ_PORTS; p++) begin
        if (req_valid[p] && req_ready[p]) begin
          if (gated) bench::fail($sformatf("request port %0d transferred while the main reset was asserted", p));
          bench::on_request(p);
          transferred[p] = 1;
        end
      end

      if (gated || cycle <= sweep_guard_until) begin
        if (req_ready != 0) bench::fail($sformatf("req_ready %b during main reset or count sweep", req_ready));
        if (done_ready != 0) bench::fail($sformatf("done_ready %b during main reset or count sweep", done_ready));
      end
      if (!rst_n && !scan_mode) begin
        if (rec_valid != 0) bench::fail($sformatf("rec_valid %b during main reset", rec_valid));
        if (rel_valid != 0) bench::fail($sformatf("rel_valid %b during main reset", rel_valid));
      end

      // outputs hold until taken
      if ((rst_n || scan_mode) && rst_epoch == prev_rst_epoch) begin
        for (int k = 0; k < REC_LANES; k++) begin
          if (prev_rec_valid[k] && !prev_rec_ready[k]) begin
            if (!rec_valid[k] || rec_data[REC_W*k +: REC_W] !== prev_rec_data[REC_W*k +: REC_W])
              bench::fail($sformatf("record lane %0d changed before it was taken", k));
          end
        end
        for (int i = 0; i < REL_LANES; i++) begin
          if (prev_rel_valid[i] && !prev_rel_ready[i]) begin
            if (!rel_valid[i] || rel_ctx[CTX_W*i +: CTX_W] !== prev_rel_ctx[CTX_W*i +: CTX_W])
              bench::fail($sformatf("release lane %0d changed before it was taken", i));
          end
        end
      end

      if (meas_on) begin
        for (int k = 0; k < REC_LANES; k++) begin
          if (rec_ready[k]) meas_lane_cycles++;
          if (rec_valid[k] && rec_ready[k]) meas_records++;
          if (!rec_valid[k] && rec_ready[k]) meas_idle[k]++;
        end
      end
      for (int k = 0; k < REC_LANES; k++) if (rec_valid[k] && rec_ready[k]) phase_records++;
    end
    prev_rec_valid = rec_valid;
    prev_rec_ready = rec_ready;
    prev_rec_data = rec_data;
    prev_rel_valid = rel_valid;
    prev_rel_ready = rel_ready;
    prev_rel_ctx = rel_ctx;
    prev_rst_epoch = rst_epoch;

    if (feed_on) begin
      for (int p = 0; p < REQ_PORTS; p++) begin
        while (port_q[p].size() < feed_depth) begin
          if (feed_replay) begin
            bench::queue_request(p, feed_bds[feed_order[p][feed_step[p] % feed_order[p].size()]],
                                 feed_sources[feed_step[p] % feed_sources.size()]);
            feed_step[p]++;
          end else begin
            bench::queue_request(p, feed_bds[$urandom_range(0, feed_bds.size() - 1)],
                          feed_sources[feed_source_index % feed_sources.size()]);
            feed_source_index++;
          end
        end
      end
    end

    if (drivers_on) begin
      // requests
      for (int p = 0; p < REQ_PORTS; p++) begin
        if (transferred[p]) offering[p] = 0;
        if (!offering[p]) begin
          if (port_q[p].size() > 0 && $urandom_range(0, 99) < offer_pct) begin
            req_valid[p] <= 1'b1;
            req_data[REQ_W*p +: REQ_W] <= port_q[p][0];
            offering[p] = 1;
          end else begin
            req_valid[p] <= 1'b0;
          end
        end
      end

      // record lanes
      if (gap_lane >= 0 && gap_left == 0) begin
        gap_timer++;
        if (gap_timer % 23 == 0) gap_left = 1;
        if (gap_timer % 97 == 50) gap_left = 10;
      end
      for (int k = 0; k < REC_LANES; k++) begin
        rec_ready[k] <= (cycle + 1 >= rec_low_until[k]) && ($urandom_range(0, 99) < rec_ready_pct[k]) &&
                        (cycle + 1) % rec_ready_every[k] == 0 && !(k == gap_lane && gap_left > 0);
      end
      if (gap_left > 0) gap_left--;

      // traffic manager dones
      while (done_bucket[cycle % 64].size() > 0) done_pending.push_back(done_bucket[cycle % 64].pop_front());
      start = $urandom_range(0, DONE_LANES - 1);
      for (int i = 0; i < DONE_LANES; i++) begin
        l = (start + i) % DONE_LANES;
        if (done_valid[l] && !done_taken[l]) continue;
        if (!tm_hold && done_pending.size() > 0 && $urandom_range(0, 99) < done_offer_pct) begin
          done_lane[l] = done_pending.pop_front();
          done_valid[l] <= 1'b1;
          done_ctx[CTX_W*l +: CTX_W] <= done_lane[l].ctx;
        end else begin
          done_valid[l] <= 1'b0;
        end
      end

      for (int i = 0; i < REL_LANES; i++) rel_ready[i] <= $urandom_range(0, 99) < rel_ready_pct;
    end
  end

  // axi clock edge: no transfer in reset, responses hold until taken
  always @(posedge axi_clk) begin
    bit gated;
    axi_cycle++;
    if (axi_checks_on) begin
      gated = (!axi_rst_n && !scan_mode) || axi_rst_epoch != prev_axi_epoch;
      if (gated) begin
        if (s_axi_awvalid && s_axi_awready) bench::fail("AW transferred while the AXI reset was asserted");
        if (s_axi_wvalid && s_axi_wready) bench::fail("W transferred while the AXI reset was asserted");
        if (s_axi_arvalid && s_axi_arready) bench::fail("AR transferred while the AXI reset was asserted");
        if (s_axi_bvalid && s_axi_bready) bench::fail("B transferred while the AXI reset was asserted");
        if (s_axi_rvalid && s_axi_rready) bench::fail("R transferred while the AXI reset was asserted");
      end else begin
        if (prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp !== prev_bresp))
          bench::fail("B response changed before it was taken");
        if (prev_rvalid && !prev_rready && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== prev_rword))
          bench::fail("R response changed before it was taken");
      end
    end
    prev_bvalid = s_axi_bvalid && (axi_rst_n || scan_mode);
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid && (axi_rst_n || scan_mode);
    prev_rready = s_axi_rready;
    prev_rword = {s_axi_rresp, s_axi_rdata};
    prev_axi_epoch = axi_rst_epoch;
  end

  // AXI4-Lite master
  bit axi_random;

  // register access
  logic [31:0] data_shadow [8];
  bit data_shadow_valid [8];
  logic [31:0] addr_shadow;
  logic [31:0] flip_shadow;
  bit addr_shadow_valid;
  bit flip_shadow_valid;

  // main reset: packets in flight are lost, counters and configuration return to reset values
  int done_keep_pct;

  // tables for the runs
  int ep_pool [$];
  int node_low_next;
  int node_high_next;


  // registers and tables over AXI
  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] reset;
  } reg_desc_t;

  // main reset alone, in mid traffic
  bit probe_done;
  logic [1:0] probe_resp;
  logic [31:0] probe_data;
  realtime probe_time;
  realtime reset_time;

  // static methods, which the simulator compiles once instead of inlining them at every call
  class bench;

    static function automatic void fail(input string text);
      errors++;
      if (errors <= 40) $display("ERROR %s t=%0t cycle=%0d: %s", test_name, $realtime, cycle, text);
    endfunction

    static function automatic void note(input string text);
      $display("%s cycle=%0d: %s", test_name, cycle, text);
    endfunction

    static task automatic finish_run();
      $display("%s: %0d errors, %0d model errors, %0d cycles", test_name, errors, bench_errors, cycle);
      if (errors == 0 && bench_errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    static function automatic void bench_init();
      cycle = 0;
      axi_cycle = 0;
      errors = 0;
      checks_on = 0;
      axi_checks_on = 0;
      drivers_on = 0;
      rst_epoch = 0;
      axi_rst_epoch = 0;
      sweep_guard_until = 0;
      ctx_next = 0;
      offer_pct = 100;
      for (int i = 0; i < NUM_CTX; i++) ctx_busy[i] = 0;
      for (int p = 0; p < REQ_PORTS; p++) offering[p] = 0;
      for (int i = 0; i < 64; i++) done_bucket[i].delete();
      done_pending.delete();
      for (int l = 0; l < DONE_LANES; l++) done_lane[l] = '0;
      done_delay_min = 1;
      done_delay_max = 24;
      done_offer_pct = 100;
      tm_hold = 0;
      rel_ready_pct = 100;
      for (int k = 0; k < REC_LANES; k++) begin
        rec_ready_pct[k] = 100;
        rec_low_until[k] = 0;
        rec_ready_every[k] = 1;
      end
      for (int i = 0; i < NUM_EPS; i++) ep_written_at[i] = 0;
      trans_clear_pending = 0;
      trans_clear_at = 0;
      expect_no_drops = 0;
      early_dones.delete();
      early_released.delete();
      meas_on = 0;
      meas_records = 0;
      meas_lane_cycles = 0;
      phase_records = 0;
      first_latency.delete();
      first_lane.delete();
      time_records = 0;
      record_wait_max = 0;
      record_wait_over = 0;
      feed_on = 0;
      feed_depth = 2;
      feed_source_index = 0;
      feed_replay = 0;
      gap_lane = -1;
      gap_timer = 0;
      gap_left = 0;
      prev_rec_valid = '0;
      prev_rel_valid = '0;
      prev_bvalid = 0;
      prev_rvalid = 0;
      prev_rst_epoch = 0;
      prev_axi_epoch = 0;
      clear_counters_model();
      err_must = '0;
      err_may = '0;
      err_epoch = 0;
    endfunction

    static function automatic void clear_counters_model();
      exp_req = 0;
      exp_copy = 0;
      exp_drop = 0;
      exp_drop_pruned = 0;
      exp_drop_invalid = 0;
      exp_drop_uncorrectable = 0;
      exp_release = 0;
      exp_underflow = 0;
      exp_init_err = 0;
      exp_list_err = 0;
      corr_max = 0;
      uncorr_max = 0;
      corr_seen.delete();
      uncorr_seen.delete();
      counter_epoch = $realtime;
    endfunction

    // scoreboard
    static function automatic void on_request(input int port);
      req_t r;
      request_c q;
      if (port_q[port].size() == 0) begin
        fail($sformatf("request transferred on port %0d while none was offered", port));
        return;
      end
      r = port_q[port].pop_front();
      q = model::expect_request(r);
      q.handshake_cycle = cycle;
      q.handshake_time = $realtime;
      if (active.exists(int'(r.ctx))) model::bench_error($sformatf("ctx %0d reused while in flight", r.ctx));
      active[int'(r.ctx)] = q;
      exp_req++;
      exp_drop += q.drops;
      exp_drop_pruned += q.drops_pruned;
      exp_drop_invalid += q.drops_invalid;
      exp_drop_uncorrectable += q.drops_uncorrectable;
      if (expect_no_drops && q.drops != 0) model::bench_error($sformatf("copy dropped in a throughput phase, ctx %0d", r.ctx));
      if (q.end_ambiguous) model::bench_error($sformatf("list of bd %0d ends at its count on a node without last", r.bd));
      if (model::list_error(q)) exp_list_err++;
      if (q.list_short) err_must[ERR_LIST_SHORT] = 1;
      if (q.list_long) err_must[ERR_LIST_LONG] = 1;
      if (q.slot_over) err_must[ERR_SLOT_OVER] = 1;
      if (q.invalid_head) err_must[ERR_INVALID_HEAD] = 1;
      if (q.invalid_ep_must) err_must[ERR_INVALID_ENDPOINT] = 1;
      if (q.invalid_ep_may) err_may[ERR_INVALID_ENDPOINT] = 1;
      corr_max += q.corr_reads_max;
      uncorr_max += q.uncorr_reads_max;
      if (q.corr_reads_max > 0) err_may[ERR_ECC_CORRECTED] = 1;
      if (q.uncorr_reads_max > 0) err_may[ERR_ECC_UNCORRECTABLE] = 1;
      foreach (q.corr_entries[i]) begin
        if (ep_written_at[q.corr_entries[i]] >= counter_epoch) corr_seen[q.corr_entries[i]] = 1;
        if (ep_written_at[q.corr_entries[i]] >= err_epoch) err_must[ERR_ECC_CORRECTED] = 1;
      end
      foreach (q.uncorr_entries[i]) begin
        if (ep_written_at[q.uncorr_entries[i]] >= counter_epoch) uncorr_seen[q.uncorr_entries[i]] = 1;
        if (ep_written_at[q.uncorr_entries[i]] >= err_epoch) err_must[ERR_ECC_UNCORRECTABLE] = 1;
      end
    endfunction

    static function automatic void schedule_done(input int ctx);
      done_t d;
      int delay;
      d.ctx = CTX_W'(ctx);
      d.stale = 0;
      delay = $urandom_range(done_delay_min, done_delay_max);
      done_bucket[(cycle + delay) % 64].push_back(d);
    endfunction

    static function automatic void on_record(input int lane, input rec_t rec);
      request_c q;
      int ctx;
      int ep;
      bit allowed;
      ctx = int'(rec.ctx);
      ep = int'(rec.endpoint);
      exp_copy++;
      if (!active.exists(ctx)) begin
        fail($sformatf("record on lane %0d for ctx %0d endpoint %0d, which is not in flight", lane, ctx, ep));
        return;
      end
      q = active[ctx];
      if (!q.remaining.exists(ep) || q.remaining[ep] == 0) begin
        fail($sformatf("record on lane %0d for ctx %0d endpoint %0d was not expected (bd %0d)", lane, ctx, ep, q.req.bd));
        return;
      end
      allowed = (rec === q.expected[ep]);
      if (q.alternates.exists(ep)) foreach (q.alternates[ep][i]) if (rec === q.alternates[ep][i]) allowed = 1;
      if (!allowed) begin
        fail($sformatf("record on lane %0d ctx %0d endpoint %0d (request at cycle %0d%s):%s", lane, ctx, ep,
                       q.handshake_cycle, q.alternates.exists(ep) ? ", an older entry allowed" : "",
                       model::describe_record(rec, q.expected[ep])));
      end
      q.remaining[ep]--;
      q.seen++;
      if (time_records) begin
        if (cycle - q.handshake_cycle > record_wait_max) begin
          record_wait_max = cycle - q.handshake_cycle;
          record_wait_lane = lane;
        end
        if (cycle - q.handshake_cycle > record_wait_bound) record_wait_over++;
      end
      if (q.seen == 1) begin
        first_latency.push_back(cycle - q.handshake_cycle);
        first_lane.push_back(lane);
      end
      if (!early_dones.exists(ctx)) schedule_done(ctx);
      else if (early_released.exists(ctx) && q.seen == q.record_count) active.delete(ctx);
    endfunction

    static function automatic void on_release(input int lane, input int ctx);
      request_c q;
      exp_release++;
      if (!active.exists(ctx)) begin
        fail($sformatf("release on lane %0d of ctx %0d, which is not in flight", lane, ctx));
        return;
      end
      q = active[ctx];

      // the count reaches 0 at the last early done, while records may still be on their way
      if (early_dones.exists(ctx)) begin
        if (early_released.exists(ctx)) fail($sformatf("ctx %0d released twice", ctx));
        if (q.dones != early_dones[ctx])
          fail($sformatf("release of ctx %0d after %0d of its %0d early dones", ctx, q.dones, early_dones[ctx]));
        early_released[ctx] = 1;
        if (q.seen == q.record_count) active.delete(ctx);
        return;
      end
      if (q.seen != q.record_count || q.dones != q.record_count) begin
        fail($sformatf("release of ctx %0d after %0d of %0d records and %0d dones", ctx, q.seen, q.record_count,
                       q.dones));
      end
      active.delete(ctx);
      ctx_busy[ctx] = 0;
    endfunction

    static function automatic void on_done(input int lane);
      done_t d;
      d = done_lane[lane];
      done_lane[lane] = '0;
      if (d.stale) begin
        exp_underflow++;
        err_must[ERR_UNDERFLOW] = 1;
        err_may[ERR_UNDERFLOW] = 1;
      end else if (active.exists(int'(d.ctx))) begin
        active[int'(d.ctx)].dones++;
      end
    endfunction

    static task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp,
                             output bit completed);
      int order;
      int timeout;
      bit aw_done;
      bit w_done;
      completed = 0;
      resp = 2'b11;
      order = axi_random ? $urandom_range(0, 2) : 0;
      s_axi_awaddr <= #(AXI_DRIVE_SKEW) addr;
      s_axi_awprot <= #(AXI_DRIVE_SKEW) axi_random ? 3'($urandom) : 3'b000;
      s_axi_wdata <= #(AXI_DRIVE_SKEW) data;
      s_axi_wstrb <= #(AXI_DRIVE_SKEW) axi_random ? 4'($urandom) : 4'hF;
      s_axi_awvalid <= #(AXI_DRIVE_SKEW) (order != 2);
      s_axi_wvalid <= #(AXI_DRIVE_SKEW) (order != 1);
      s_axi_bready <= #(AXI_DRIVE_SKEW) !axi_random || $urandom_range(0, 1) == 1;
      aw_done = 0;
      w_done = 0;
      timeout = 0;
      forever begin
        @(posedge axi_clk);
        if (!axi_rst_n && !scan_mode) begin
          s_axi_awvalid <= #(AXI_DRIVE_SKEW) 1'b0;
          s_axi_wvalid <= #(AXI_DRIVE_SKEW) 1'b0;
          s_axi_bready <= #(AXI_DRIVE_SKEW) 1'b0;
          return;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (!(aw_done && w_done)) fail($sformatf("write response to %h before its address and data", addr));
          resp = s_axi_bresp;
          completed = 1;
          s_axi_bready <= #(AXI_DRIVE_SKEW) 1'b0;
          return;
        end
        if (s_axi_awvalid && s_axi_awready) begin
          aw_done = 1;
          s_axi_awvalid <= #(AXI_DRIVE_SKEW) 1'b0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_done = 1;
          s_axi_wvalid <= #(AXI_DRIVE_SKEW) 1'b0;
        end
        if (!aw_done && !s_axi_awvalid) s_axi_awvalid <= #(AXI_DRIVE_SKEW) 1'b1;
        if (!w_done && !s_axi_wvalid) s_axi_wvalid <= #(AXI_DRIVE_SKEW) 1'b1;
        if (!s_axi_bready) s_axi_bready <= #(AXI_DRIVE_SKEW) !axi_random || $urandom_range(0, 1) == 1;
        timeout++;
        if (timeout > 400) begin
          fail($sformatf("write to %h got no response", addr));
          s_axi_awvalid <= #(AXI_DRIVE_SKEW) 1'b0;
          s_axi_wvalid <= #(AXI_DRIVE_SKEW) 1'b0;
          return;
        end
      end
    endtask

    static task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            output bit completed);
      int timeout;
      bit ar_done;
      completed = 0;
      resp = 2'b11;
      data = '0;
      s_axi_araddr <= #(AXI_DRIVE_SKEW) addr;
      s_axi_arprot <= #(AXI_DRIVE_SKEW) axi_random ? 3'($urandom) : 3'b000;
      s_axi_arvalid <= #(AXI_DRIVE_SKEW) 1'b1;
      s_axi_rready <= #(AXI_DRIVE_SKEW) !axi_random || $urandom_range(0, 1) == 1;
      ar_done = 0;
      timeout = 0;
      forever begin
        @(posedge axi_clk);
        if (!axi_rst_n && !scan_mode) begin
          s_axi_arvalid <= #(AXI_DRIVE_SKEW) 1'b0;
          s_axi_rready <= #(AXI_DRIVE_SKEW) 1'b0;
          return;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (!ar_done && !(s_axi_arvalid && s_axi_arready)) fail($sformatf("read data for %h before its address", addr));
          data = s_axi_rdata;
          resp = s_axi_rresp;
          completed = 1;
          s_axi_rready <= #(AXI_DRIVE_SKEW) 1'b0;
          if (s_axi_arvalid && s_axi_arready) s_axi_arvalid <= #(AXI_DRIVE_SKEW) 1'b0;
          return;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_done = 1;
          s_axi_arvalid <= #(AXI_DRIVE_SKEW) 1'b0;
        end
        if (!s_axi_rready) s_axi_rready <= #(AXI_DRIVE_SKEW) !axi_random || $urandom_range(0, 1) == 1;
        timeout++;
        if (timeout > 400) begin
          fail($sformatf("read of %h got no response", addr));
          s_axi_arvalid <= #(AXI_DRIVE_SKEW) 1'b0;
          return;
        end
      end
    endtask

    static function automatic void forget_table_registers();
      for (int i = 0; i < 8; i++) data_shadow_valid[i] = 0;
      addr_shadow_valid = 0;
      flip_shadow_valid = 0;
    endfunction

    static function automatic void note_config_write(input logic [15:0] addr, input logic [31:0] data);
      bit was_enabled;
      was_enabled = cfg_enable;
      model::cfg_register_write(addr, data);
      if (addr != REG_CTRL && addr != REG_IRQ_ENABLE && addr >= REG_VTEP_IP && addr <= REG_IP_HDR) begin
        if (was_enabled && active.size() > 0) model::bench_error("configuration written while requests are in flight");
        foreach (active[c]) begin
          if (active[c].seen == 0) model::refresh_request(active[c]);
        end
      end
    endfunction

    static task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
      logic [1:0] resp;
      bit completed;
      axi_write(addr, data, resp, completed);
      if (!completed) begin
        fail($sformatf("write %h to %h did not complete", data, addr));
        return;
      end
      if (resp != 2'b00) fail($sformatf("write %h to %h: response %0d", data, addr, resp));
      else note_config_write(addr, data);
    endtask

    static task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      bit completed;
      axi_read(addr, data, resp, completed);
      if (!completed) fail($sformatf("read of %h did not complete", addr));
      else if (resp != 2'b00) fail($sformatf("read of %h: response %0d", addr, resp));
    endtask

    static task automatic reg_check(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] want);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, want, mask));
    endtask

    static task automatic expect_slverr_read(input logic [15:0] addr);
      logic [31:0] data;
      logic [1:0] resp;
      bit completed;
      axi_read(addr, data, resp, completed);
      if (!completed) fail($sformatf("read of %h did not complete", addr));
      else if (resp != 2'b10 || data != 0) fail($sformatf("read of %h: response %0d data %h, expected SLVERR and 0",
                                                          addr, resp, data));
    endtask

    static task automatic expect_slverr_write(input logic [15:0] addr, input logic [31:0] value);
      logic [1:0] resp;
      bit completed;
      axi_write(addr, value, resp, completed);
      if (!completed) fail($sformatf("write to %h did not complete", addr));
      else if (resp != 2'b10) fail($sformatf("write to %h: response %0d, expected SLVERR", addr, resp));
    endtask

    static task automatic wait_main_ready();
      logic [31:0] status;
      for (int i = 0; i < 400; i++) begin
        reg_read(REG_STATUS, status);
        if (status[0]) return;
      end
      fail("STATUS.main_ready never rose");
    endtask

    // table access
    static task automatic wait_table_idle();
      logic [31:0] value;
      for (int i = 0; i < 200; i++) begin
        reg_read(REG_TBL_CTRL, value);
        if (!value[31]) return;
      end
      fail("TBL_CTRL.go stayed busy");
    endtask

    static task automatic set_data_word(input int index, input logic [31:0] value);
      if (!data_shadow_valid[index] || data_shadow[index] != value) begin
        reg_write(REG_TBL_DATA0 + 16'(4 * index), value);
        data_shadow[index] = value;
        data_shadow_valid[index] = 1;
      end
    endtask

    static task automatic set_table_address(input int index, input logic [7:0] flip);
      if (!addr_shadow_valid || addr_shadow != 32'(index)) begin
        reg_write(REG_TBL_ADDR, 32'(index));
        addr_shadow = 32'(index);
        addr_shadow_valid = 1;
      end
      if (!flip_shadow_valid || flip_shadow != 32'(flip)) begin
        reg_write(REG_TBL_FLIP, 32'(flip));
        flip_shadow = 32'(flip);
        flip_shadow_valid = 1;
      end
    endtask

    static task automatic write_endpoint(input int index, input ep_entry_t entry, input logic [7:0] flip);
      logic [EP_DATA_W-1:0] data;
      data = EP_DATA_W'(entry);
      for (int i = 0; i < 3; i++) set_data_word(i, data[32*i +: 32]);
      set_data_word(3, {8'h00, data[119:96]});
      set_table_address(index, flip);

      // requests in flight may see either word until the write is seen complete
      if (ep_known[index]) begin
        trans_old = ep_table[index];
        trans_ep = index;
        trans_clear_pending = 0;
        ep_table[index] = model::secded_encode(data, flip);
        foreach (active[c]) model::add_alternate(active[c], 0);
      end
      ep_table[index] = model::secded_encode(data, flip);
      ep_known[index] = 1;
      ep_written_at[index] = $realtime;

      reg_write(REG_TBL_CTRL, 32'h8000_0012);
      wait_table_idle();
      if (trans_ep == index) begin
        trans_clear_at = $realtime;
        trans_clear_pending = 1;
      end
    endtask

    static task automatic write_node(input int index, input node_t node);
      logic [NODE_DATA_W-1:0] word;
      int used_slots;
      word = NODE_DATA_W'(node);
      used_slots = node.slot_count > SLOTS ? SLOTS : int'(node.slot_count);
      for (int i = 0; i < 8; i++) begin
        // words holding only unused slots keep what the register holds
        if (i < 5 && 32 * i >= EP_W * used_slots && data_shadow_valid[i]) word[32*i +: 32] = data_shadow[i];
        set_data_word(i, word[32*i +: 32]);
      end
      set_table_address(index, flip_shadow_valid ? flip_shadow[7:0] : 8'h00);
      node_table[index] = node_t'(word);
      node_known[index] = 1;
      reg_write(REG_TBL_CTRL, 32'h8000_0011);
      wait_table_idle();
    endtask

    static task automatic write_head(input int bd, input head_t head);
      logic [63:0] word;
      word = 64'(head);
      set_data_word(0, word[31:0]);
      set_data_word(1, word[63:32]);
      set_table_address(bd, flip_shadow_valid ? flip_shadow[7:0] : 8'h00);
      head_table[bd] = head;
      head_known[bd] = 1;
      reg_write(REG_TBL_CTRL, 32'h8000_0010);
      wait_table_idle();
    endtask

    static task automatic read_table(input int target, input int index, input int slice, input int words,
                              output logic [NODE_DATA_W-1:0] entry);
      logic [31:0] value;
      entry = '0;
      reg_write(REG_TBL_ADDR, 32'(index));
      addr_shadow = 32'(index);
      addr_shadow_valid = 1;
      reg_write(REG_TBL_CTRL, 32'h8000_0000 | (32'(slice) << 8) | 32'(target));
      wait_table_idle();
      for (int i = 0; i < words; i++) begin
        reg_read(REG_TBL_DATA0 + 16'(4 * i), value);
        entry[32*i +: 32] = value;
        data_shadow[i] = value;
        data_shadow_valid[i] = 1;
      end
    endtask

    // counters and error bits at a quiet point
    static task automatic check_counters(input string where);
      logic [31:0] value;
      reg_read(REG_REQ_COUNT, value);
      if (value != 32'(exp_req)) fail($sformatf("%s: REQ_COUNT %0d, expected %0d", where, value, exp_req));
      reg_read(REG_COPY_COUNT, value);
      if (value != 32'(exp_copy)) fail($sformatf("%s: COPY_COUNT %0d, expected %0d", where, value, exp_copy));
      reg_read(REG_DROP_COUNT, value);
      if (value != 32'(exp_drop)) fail($sformatf("%s: DROP_COUNT %0d, expected %0d (%0d pruned, %0d invalid, %0d uncorrectable)", where,
                       value, exp_drop, exp_drop_pruned, exp_drop_invalid, exp_drop_uncorrectable));
      reg_read(REG_RELEASE_COUNT, value);
      if (value != 32'(exp_release))
        fail($sformatf("%s: RELEASE_COUNT %0d, expected %0d", where, value, exp_release));
      reg_read(REG_UNDERFLOW_COUNT, value);
      if (value != 32'(exp_underflow))
        fail($sformatf("%s: UNDERFLOW_COUNT %0d, expected %0d", where, value, exp_underflow));
      reg_read(REG_INIT_ERR_COUNT, value);
      if (value != 32'(exp_init_err))
        fail($sformatf("%s: INIT_ERR_COUNT %0d, expected %0d", where, value, exp_init_err));
      reg_read(REG_LIST_ERR_COUNT, value);
      if (value != 32'(exp_list_err))
        fail($sformatf("%s: LIST_ERR_COUNT %0d, expected %0d", where, value, exp_list_err));
      reg_read(REG_ECC_CORR_COUNT, value);
      if (value < 32'(corr_seen.size()) || value > 32'(corr_max))
        fail($sformatf("%s: ECC_CORR_COUNT %0d, expected %0d to %0d", where, value, corr_seen.size(), corr_max));
      reg_read(REG_ECC_UNCORR_COUNT, value);
      if (value < 32'(uncorr_seen.size()) || value > 32'(uncorr_max))
        fail($sformatf("%s: ECC_UNCORR_COUNT %0d, expected %0d to %0d", where, value, uncorr_seen.size(), uncorr_max));
      check_errors(where);
    endtask

    static task automatic check_errors(input string where);
      logic [31:0] value;
      logic [ERR_BITS-1:0] may;
      may = err_may | err_must;
      reg_read(REG_ERR_STATUS, value);
      for (int b = 0; b < ERR_BITS; b++) begin
        if (err_must[b] && !value[b]) fail($sformatf("%s: ERR_STATUS bit %0d clear, expected set (%h)", where, b, value));
        if (!may[b] && value[b]) fail($sformatf("%s: ERR_STATUS bit %0d set, expected clear (%h)", where, b, value));
      end
      if (value[31:ERR_BITS] != 0) fail($sformatf("%s: ERR_STATUS %h has bits above the defined ones", where, value));
      repeat (3) @(posedge axi_clk);
      if (irq !== |(value[ERR_BITS-1:0] & irq_enable))
        fail($sformatf("%s: irq %b with ERR_STATUS %h and IRQ_ENABLE %h", where, irq, value, irq_enable));
    endtask

    static task automatic clear_errors();
      logic [31:0] value;
      reg_write(REG_ERR_STATUS, 32'h0000_01FF);
      err_must = '0;
      err_may = '0;
      err_epoch = $realtime;
      reg_read(REG_ERR_STATUS, value);
      if (value != 0) fail($sformatf("ERR_STATUS %h after writing ones to clear it", value));
    endtask

    // traffic
    static function automatic int alloc_ctx();
      for (int i = 0; i < NUM_CTX; i++) begin
        ctx_next = (ctx_next + 1) % NUM_CTX;
        if (!ctx_busy[ctx_next]) begin
          ctx_busy[ctx_next] = 1;
          return ctx_next;
        end
      end
      model::bench_error("no free context");
      return 0;
    endfunction

    static function automatic void queue_request(input int port, input int bd, input int src);
      req_t r;
      r.bd = BD_W'(bd);
      r.src_ep = EP_W'(src);
      r.vni = VNI_W'($urandom);
      r.ctx = CTX_W'(alloc_ctx());
      r.head_cell = CELL_W'($urandom);
      r.length = LEN_W'($urandom_range(46, 9216));
      if ($urandom_range(0, 15) == 0) r.length = LEN_W'($urandom);
      port_q[port].push_back(r);
    endfunction

    static function automatic bit traffic_idle();
      if (active.size() != 0 || done_pending.size() != 0) return 0;
      for (int p = 0; p < REQ_PORTS; p++) if (port_q[p].size() != 0) return 0;
      for (int i = 0; i < 64; i++) if (done_bucket[i].size() != 0) return 0;
      for (int l = 0; l < DONE_LANES; l++) if (done_valid[l]) return 0;
      return 1;
    endfunction

    static task automatic wait_quiet(input string where, input int limit);
      int n;
      n = 0;
      while (!traffic_idle()) begin
        @(posedge clk);
        n++;
        if (n > limit) begin
          fail($sformatf("%s: traffic did not drain, %0d contexts in flight", where, active.size()));
          foreach (active[c]) begin
            if (n > limit + 8) break;
            note($sformatf("ctx %0d bd %0d: %0d of %0d records, %0d dones", c, active[c].req.bd, active[c].seen,
                           active[c].record_count, active[c].dones));
            n++;
          end
          active.delete();
          for (int p = 0; p < REQ_PORTS; p++) port_q[p].delete();
          done_pending.delete();
          for (int i = 0; i < 64; i++) done_bucket[i].delete();
          return;
        end
      end
      repeat (4) @(posedge clk);
    endtask

    // resets
    static task automatic assert_main_reset(input realtime offset);
      @(posedge clk);
      #(offset);
      rst_n = 1'b0;
      rst_epoch++;
      lose_traffic();
    endtask

    static task automatic release_main_reset(input int cycles, input realtime offset);
      repeat (cycles) @(posedge clk);
      #(offset);
      rst_n = 1'b1;
      sweep_guard_until = cycle + 64;
    endtask

    static task automatic assert_axi_reset(input realtime offset);
      @(posedge axi_clk);
      #(offset);
      axi_rst_n = 1'b0;
      axi_rst_epoch++;
    endtask

    static task automatic release_axi_reset(input int axi_cycles, input realtime offset);
      repeat (axi_cycles) @(posedge axi_clk);
      #(offset);
      axi_rst_n = 1'b1;
    endtask

    static task automatic lose_traffic();
      done_t kept [$];
      foreach (active[c]) begin
        // lost contexts stay out of use, so that stale dones cannot meet a new packet
        ctx_busy[c] = 1;
      end
      active.delete();
      for (int i = 0; i < 64; i++) begin
        while (done_bucket[i].size() > 0) done_pending.push_back(done_bucket[i].pop_front());
      end
      foreach (done_pending[i]) begin
        if ($urandom_range(0, 99) < done_keep_pct) begin
          kept.push_back(done_pending[i]);
          kept[$].stale = 1;
        end
      end
      done_pending = kept;
      for (int l = 0; l < DONE_LANES; l++) begin
        if (done_valid[l] && done_keep_pct > 0) begin
          done_lane[l].stale = 1;
        end else begin
          done_valid[l] <= 1'b0;
          done_lane[l] = '0;
        end
      end
      model::main_reset();
      clear_counters_model();
      err_must = '0;
      err_may = '0;
      err_epoch = $realtime;
      if (trans_ep >= 0) trans_clear_pending = 0;
      forget_table_registers();
    endtask

    static task automatic reset_all_start();
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      rst_epoch++;
      axi_rst_epoch++;
      checks_on = 1;
      axi_checks_on = 1;
      drivers_on = 1;
      repeat (10) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      sweep_guard_until = cycle + 64;
      @(posedge axi_clk);
    endtask

    static function automatic ep_entry_t random_entry(input int index, input bit mpls, input logic [7:0] shg);
      ep_entry_t e;
      e.remote_ip = {8'd10, 5'($urandom), index[10:0], 8'($urandom)};
      e.nexthop_mac = {16'h02be, 5'($urandom), index[10:0], 16'($urandom)};
      e.shg = shg;
      e.esi_label = LABEL_W'($urandom);
      e.egress_port = PORT_W'($urandom);
      e.mpls = mpls;
      e.valid = 1'b1;
      return e;
    endfunction

    // workload entries share their upper words, so that loading needs fewer writes
    static function automatic ep_entry_t profile_entry(input int index, input int profile);
      ep_entry_t e;
      e.remote_ip = {8'd10, 5'($urandom), index[10:0], 8'($urandom)};
      e.nexthop_mac = {16'h02be, 5'($urandom), index[10:0], 16'($urandom)};
      e.shg = 8'(profile % 3);
      e.esi_label = LABEL_W'(20'h51000 + profile);
      e.egress_port = PORT_W'(100 + profile);
      e.mpls = profile[0];
      e.valid = 1'b1;
      return e;
    endfunction

    static function automatic int alloc_node(input bit low);
      int n;
      if (low) begin
        n = node_low_next;
        node_low_next++;
        if (node_low_next >= 256) model::bench_error("low node pool exhausted");
      end else begin
        n = node_high_next;
        node_high_next++;
        if (node_high_next >= NUM_NODES) model::bench_error("node pool exhausted");
      end
      return n;
    endfunction

    static function automatic node_t make_node(input int members [$], input int first, input int count, input int next,
                                        input bit last);
      node_t n;
      n = '0;
      for (int i = 0; i < count; i++) n.slots[EP_W*i +: EP_W] = EP_W'(members[first + i]);
      n.slot_count = SLOT_COUNT_W'(count);
      n.next_node = NODE_W'(next);
      n.last = last;
      n.reserved = {$urandom, $urandom};
      return n;
    endfunction

    // list of full nodes except the last, written tail first so that no head sees a missing node
    static task automatic load_list(input int bd, input int members [$], input bit low_nodes, input int per_node);
      int nodes [$];
      int count;
      int first;
      head_t head;
      count = (members.size() + per_node - 1) / per_node;
      for (int i = 0; i < count; i++) nodes.push_back(alloc_node(low_nodes));
      for (int i = count - 1; i >= 0; i--) begin
        first = i * per_node;
        write_node(nodes[i], make_node(members, first, (i == count - 1) ? members.size() - first : per_node,
                                       (i == count - 1) ? int'(NODE_W'($urandom)) : nodes[i + 1], i == count - 1));
      end
      head.valid = 1'b1;
      head.count = COUNT_W'(members.size());
      head.first_node = NODE_W'(nodes[0]);
      head.evpn_label = LABEL_W'($urandom);
      write_head(bd, head);
    endtask

    static function automatic void random_members(ref int members [$], input int count, input int pool [$]);
      members.delete();
      for (int i = 0; i < count; i++) members.push_back(pool[$urandom_range(0, pool.size() - 1)]);
    endfunction

    static task automatic random_config();
      reg_write(REG_VTEP_IP, $urandom);
      reg_write(REG_SMAC_LO, $urandom);
      reg_write(REG_SMAC_HI, $urandom);
      reg_write(REG_UDP_SPORT, $urandom);
      reg_write(REG_UDP_DPORT, $urandom);
      reg_write(REG_IP_HDR, {18'h0, 6'($urandom), 8'($urandom_range(1, 255))});
    endtask

    static task automatic bring_up();
      reset_all_start();
      wait_main_ready();
      random_config();
      reg_write(REG_CTRL, 32'h1);
    endtask

    static task automatic start_feed(input int bds [$], input int sources [$], input int depth);
      feed_bds = bds;
      feed_sources = sources;
      feed_source_index = 0;
      for (int p = 0; p < REQ_PORTS; p++) feed_step[p] = 0;
      feed_depth = depth;
      feed_on = 1;
    endtask

    static function automatic void draw_feed_order(input int choices, input int length);
      for (int p = 0; p < REQ_PORTS; p++) begin
        feed_order[p].delete();
        repeat (length) feed_order[p].push_back($urandom_range(0, choices - 1));
      end
    endfunction

    static task automatic run_phase(input string name, input int bds [$], input int sources [$], input int lane,
                             input int rewrite_ep, output real figure);
      int waited;
      ep_entry_t entry;
      expect_no_drops = 1;
      phase_records = 0;
      meas_records = 0;
      meas_lane_cycles = 0;
      for (int k = 0; k < REC_LANES; k++) meas_idle[k] = 0;
      gap_timer = 0;
      gap_left = 0;
      gap_lane = lane;
      start_feed(bds, sources, 3);
      waited = 0;
      while (phase_records == 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      repeat (fill_cycles) @(posedge clk);
      meas_on = 1;
      repeat (window_cycles) @(posedge clk);
      meas_on = 0;
      figure = meas_lane_cycles == 0 ? 0.0 : real'(REC_LANES) * real'(meas_records) / real'(meas_lane_cycles);
      $display("phase %s copies_per_cycle %0.2f (%0d records over %0d lane cycles)", name, figure, meas_records,
               meas_lane_cycles);
      if (meas_records < meas_lane_cycles)
        $display("phase %s idle ready cycles by lane: %p", name, meas_idle);

      // a write to an endpoint that the slices hold in their caches, under traffic
      if (rewrite_ep >= 0) begin
        entry = ep_entry_t'(model::secded_correct(ep_table[rewrite_ep]));
        entry.remote_ip = $urandom;
        entry.nexthop_mac[31:0] = $urandom;
        write_endpoint(rewrite_ep, entry, 8'h00);
        repeat (150) @(posedge clk);
      end

      feed_on = 0;
      gap_lane = -1;
      wait_quiet(name, 6000);
      expect_no_drops = 0;
    endtask

    // Every record lane is held for a short gap and, 20 cycles later, for one long enough to fill its copy queue, so
    // that the queue fills again soon after it has emptied. The lanes then stay ready while the feed goes on. A stored
    // copy is read at the latest once it has waited COPY_WAIT_LIMIT cycles for each copy stored ahead of it, so every
    // request sent before the gaps ended has its records out after COPY_DEPTH such waits.
    static task automatic run_stored_copies(input int bds [$], input int sources [$]);
      longint gaps_end;
      longint deadline;
      int waiting;
      int late;
      expect_no_drops = 1;
      phase_records = 0;
      start_feed(bds, sources, 3);
      while (phase_records == 0) @(posedge clk);
      repeat (fill_cycles) @(posedge clk);

      for (int k = 0; k < REC_LANES; k++) begin
        rec_low_until[k] = cycle + 1 + SHORT_GAP;
        repeat (2) @(posedge clk);
      end
      repeat (SHORT_GAP + 20) @(posedge clk);
      for (int k = 0; k < REC_LANES; k++) begin
        rec_low_until[k] = cycle + 1 + LONG_GAP;
        repeat (2) @(posedge clk);
      end
      while (cycle < rec_low_until[REC_LANES - 1]) @(posedge clk);
      gaps_end = cycle;
      phase_records = 0;
      waiting = 0;
      foreach (active[c]) if (active[c].seen < active[c].record_count) waiting++;
      if (waiting == 0) fail("stored copies: no request waited for records when the gaps ended");

      // 400 cycles for the pipeline ahead of the copy queue
      deadline = gaps_end + COPY_WAIT_LIMIT * COPY_DEPTH + 400;
      while (cycle < deadline) @(posedge clk);
      late = 0;
      foreach (active[c]) begin
        if (active[c].handshake_cycle < gaps_end && active[c].seen < active[c].record_count) begin
          late++;
          if (late <= 4)
            fail($sformatf("ctx %0d, sent at cycle %0d, has %0d of %0d records %0d cycles after the gaps ended", c,
                           active[c].handshake_cycle, active[c].seen, active[c].record_count, cycle - gaps_end));
        end
      end
      if (phase_records < 4 * (deadline - gaps_end))
        fail($sformatf("stored copies: %0d records in %0d cycles, the feed did not keep the lanes busy",
                       phase_records, deadline - gaps_end));
      note($sformatf("stored copies: %0d requests waited at cycle %0d, %0d records up to cycle %0d", waiting, gaps_end,
                     phase_records, deadline));

      feed_on = 0;
      wait_quiet("stored copies", 6000);
      expect_no_drops = 0;
    endtask

    static task automatic test_workload();
      int general [$];
      int strided [int];
      int stride_lists [3][$];
      int sources [$];
      int members [$];
      int mixed_bds [$];
      int low_bds [$];
      int stride_bds [$];
      int profile_of [int];
      bit used [NUM_EPS];
      int index;
      int src_one;
      int src_a;
      int src_b;
      int pair_bd;
      int one_bd;
      int pair_members [$];
      real figure;
      real worst;
      real floor;
      ep_entry_t entry;

      cycle_limit = 300000;
      done_delay_min = 4;
      done_delay_max = 40;
      bring_up();
      for (int i = 0; i < NUM_EPS; i++) used[i] = 0;

      // endpoints: a general pool below 1024, strided lists from 1024, sources from 1600
      while (general.size() < 64) begin
        index = $urandom_range(0, 1023);
        if (!used[index]) begin
          used[index] = 1;
          general.push_back(index);
        end
      end
      for (int s = 0; s < 3; s++) begin
        for (int i = 0; i < 32; i++) begin
          index = 1024 + (2 << s) * i;
          stride_lists[s].push_back(index);
          strided[index] = 1;
          used[index] = 1;
        end
      end
      foreach (general[i]) profile_of[general[i]] = $urandom_range(0, 5);
      foreach (strided[i]) profile_of[i] = $urandom_range(0, 5);
      for (int profile = 0; profile < 6; profile++) begin
        foreach (profile_of[i]) begin
          if (profile_of[i] == profile) write_endpoint(i, profile_entry(i, profile), 8'h00);
        end
      end

      src_one = 1601;
      src_a = 1700;
      src_b = 1701;
      while (ep_bank(EP_W'(src_b)) != ep_bank(EP_W'(src_a))) src_b++;
      sources = '{src_one, src_a, src_b, 1610, 1620};
      foreach (sources[i]) begin
        entry = random_entry(sources[i], $urandom_range(0, 1), (i % 2) ? 8'd200 : 8'd0);
        write_endpoint(sources[i], entry, 8'h00);
      end

      // lists
      for (int i = 0; i < 10; i++) begin
        mixed_bds.push_back((i % 2) ? 2148 + i : 100 + i);
        random_members(members, $urandom_range(8, 64), general);
        load_list(mixed_bds[$], members, 0, SLOTS);
      end
      for (int i = 0; i < 5; i++) begin
        low_bds.push_back(500 + i);
        random_members(members, $urandom_range(8, 64), general);
        load_list(low_bds[$], members, 1, SLOTS);
      end
      for (int s = 0; s < 3; s++) begin
        stride_bds.push_back(400 + s);
        load_list(stride_bds[$], stride_lists[s], 0, SLOTS);
      end
      one_bd = 2600;
      random_members(members, 8, general);
      load_list(one_bd, members, 0, SLOTS);

      // members four lanes apart share an endpoint bank
      pair_bd = 300;
      for (int i = 0; i < 4; i++) pair_members.push_back(general[i]);
      for (int i = 0; i < 4; i++) begin
        foreach (general[j]) begin
          if (j >= 4 && ep_bank(EP_W'(general[j])) == ep_bank(EP_W'(pair_members[i])) &&
              !(general[j] inside {pair_members})) begin
            pair_members.push_back(general[j]);
            break;
          end
        end
      end
      if (pair_members.size() != 8) model::bench_error("no bank pairs in the general pool");
      load_list(pair_bd, pair_members, 0, SLOTS);

      worst = 99.0;
      run_phase("mixed", mixed_bds, sources, -1, -1, figure);
      if (figure < worst) worst = figure;
      run_phase("one_bd_one_source", '{one_bd}, '{src_one}, -1, -1, figure);
      if (figure < worst) worst = figure;
      run_phase("two_sources_one_bank", mixed_bds, '{src_a, src_b}, -1, -1, figure);
      if (figure < worst) worst = figure;
      run_phase("repeated_list_bank_pairs", '{pair_bd}, '{src_one}, -1, pair_members[5], figure);
      if (figure < worst) worst = figure;
      run_phase("strided_2_4_8", stride_bds, sources, -1, -1, figure);
      if (figure < worst) worst = figure;
      run_phase("nodes_below_256", low_bds, sources, -1, -1, figure);
      if (figure < worst) worst = figure;

      // short rec_ready gaps on each record lane in turn, which its station must ride out without closing
      for (int k = 0; k < REC_LANES; k++) begin
        run_phase($sformatf("rec_ready_gaps_lane%0d", k), mixed_bds, sources, k, -1, figure);
        if (figure < worst) worst = figure;
      end
      run_stored_copies(mixed_bds, sources);

      // every lane full, up to the 8 members a cycle that one request a cycle of the shortest lists supplies
      floor = REC_LANES < 8 ? real'(REC_LANES) : 8.0;
      $display("FIGURE copies_per_cycle %0.2f", worst);
      if (worst < floor) fail($sformatf("sustained copies per cycle %0.2f, below %0.1f", worst, floor));
      check_counters("workload end");
      $display("FIGURE cycles %0d", cycle);
    endtask

    // sixteen lists of exactly eight members, with sources that prune none of them
    static task automatic setup_eight_member_lists(output int bds [$], output int sources [$]);
      int pool [$];
      int members [$];
      for (int i = 0; i < 32; i++) begin
        pool.push_back(64 * i + 5);
        write_endpoint(pool[i], profile_entry(pool[i], i % 6), 8'h00);
      end
      sources = '{1903, 1957};
      foreach (sources[i]) write_endpoint(sources[i], random_entry(sources[i], i % 2, 8'd0), 8'h00);
      for (int b = 0; b < 16; b++) begin
        pool.shuffle();
        members = pool[0:7];
        bds.push_back((b % 2) ? 2400 + b : 700 + b);
        load_list(bds[$], members, b % 4 == 3, SLOTS);
      end
    endtask

    // A copy stored in the copy queue leaves once it has waited 64 cycles there. Under this load a record takes at
    // most about 40 cycles from request to port without gaps (printed below as the wait before the gaps), the three
    // 2-cycle gaps store up to 6 copies of lane 4, and each leaves at most a cycle behind the one ahead of it:
    // 40 + 64 + 6 = 110 cycles, and the bound keeps 10 more. With 4 record lanes the lists supply twice what the lanes
    // carry, requests queue ahead of admission and the wait before the gaps is about 70 cycles, so the bound is 150.
    static task automatic stored_copy_wait(input int bds [$], input int sources [$]);
      longint before_gaps;
      longint gaps_end;
      expect_no_drops = 1;
      phase_records = 0;
      start_feed(bds, sources, 3);
      while (phase_records == 0) @(posedge clk);
      repeat (200) @(posedge clk);

      record_wait_max = 0;
      record_wait_over = 0;
      record_wait_bound = REC_LANES < 8 ? 150 : 120;
      time_records = 1;
      repeat (200) @(posedge clk);
      before_gaps = record_wait_max;
      record_wait_max = 0;
      for (int period = 0; period < 3; period++) begin
        rec_low_until[4 % REC_LANES] = cycle + 1 + 2;
        repeat (10) @(posedge clk);
      end
      gaps_end = cycle;
      phase_records = 0;
      repeat (2400) @(posedge clk);
      feed_on = 0;
      wait_quiet("stored copy wait", 6000);
      time_records = 0;
      note($sformatf("stored copy wait: longest request-to-record time %0d cycles before the gaps, %0d after them (lane %0d), %0d records over %0d, %0d records in the 2400 cycles",
                     before_gaps, record_wait_max, record_wait_lane, record_wait_over, record_wait_bound,
                     phase_records));
      $display("FIGURE stored_copy_wait_cycles %0d", record_wait_max);
      if (record_wait_over != 0)
        fail($sformatf("stored copy wait: %0d records took more than %0d cycles from request to port, the longest %0d on lane %0d",
                       record_wait_over, record_wait_bound, record_wait_max, record_wait_lane));
      if (phase_records < ((REC_LANES < 8 ? REC_LANES : 8) - 1) * 2400)
        fail($sformatf("stored copy wait: %0d records in 2400 cycles with every lane ready", phase_records));
      expect_no_drops = 0;
    endtask

    // One record lane held closed for 1,200 cycles, copy lane 0 of every slice and copy lane 1 of one in turn. Admission supplies 8 members a cycle and each of the seven open
    // lanes carries at most one record a cycle, so at their full rate they carry 7. The bound of 6.9 leaves room for
    // a bank conflict now and then; a closed lane whose station keeps its members, one tag from each packet, leaves
    // them about 6.5.
    static task automatic blocked_lane(input int bds [$], input int sources [$], input int lane);
      real rate;
      real floor;
      expect_no_drops = 1;
      phase_records = 0;
      start_feed(bds, sources, 3);
      while (phase_records == 0) @(posedge clk);
      repeat (100) @(posedge clk);

      rec_low_until[lane] = cycle + 1 + 1200;
      repeat (300) @(posedge clk);
      meas_records = 0;
      meas_lane_cycles = 0;
      for (int k = 0; k < REC_LANES; k++) meas_idle[k] = 0;
      meas_on = 1;
      repeat (900) @(posedge clk);
      meas_on = 0;
      rate = real'(meas_records) / 900.0;
      $display("blocked lane %0d: the other lanes carry %0.2f records a cycle (%0d records over 900 cycles)", lane, rate,
               meas_records);
      $display("FIGURE blocked_lane%0d_records_per_cycle %0.2f", lane, rate);
      floor = real'((REC_LANES < 8 ? REC_LANES : 8) - 1) - 0.1;
      if (rate < floor)
        fail($sformatf("blocked lane %0d: the other lanes carry %0.2f records a cycle, below %0.1f", lane, rate, floor));
      while (cycle < rec_low_until[lane]) @(posedge clk);
      repeat (50) @(posedge clk);
      feed_on = 0;
      wait_quiet($sformatf("blocked lane %0d", lane), 6000);
      expect_no_drops = 0;
    endtask

    // 96 endpoints and two sources that prune none of them
    static task automatic setup_mixed_endpoints(output int pool [$], output int sources [$]);
      for (int i = 0; i < 96; i++) begin
        pool.push_back(16 * i + 9);
        write_endpoint(pool[i], profile_entry(pool[i], i % 6), 8'h00);
      end
      sources = '{1911, 1975};
      foreach (sources[i]) write_endpoint(sources[i], random_entry(sources[i], i % 2, 8'd0), 8'h00);
    endtask

    // sixteen lists of 1 to 16 members, each written on fresh nodes
    static task automatic load_mixed_lists(input int pool [$], output int bds [$]);
      int members [$];
      int count;
      for (int b = 0; b < 16; b++) begin
        pool.shuffle();
        count = $urandom_range(1, 16);
        members = pool[0:count-1];
        bds.push_back((b % 2) ? 3000 + b : 1000 + b);
        load_list(bds[$], members, 0, SLOTS);
      end
    endtask

    // The lanes beside a closed lane must keep the rate that every lane carries open on the same requests, up to their
    // own number. Both phases start from an idle engine, so that the two windows are offered the same lists.
    static task automatic blocked_lane_mixed_lists(input int bds [$], input int sources [$], input int draw);
      real open_rate;
      real blocked_rate;
      real bound;
      int others;
      string name;
      name = $sformatf("mixed lists %0d", draw);
      expect_no_drops = 1;

      // the same bridge domains in both phases
      draw_feed_order(bds.size(), 2000);
      feed_replay = 1;

      // every lane open
      start_feed(bds, sources, 3);
      repeat (300) @(posedge clk);
      meas_records = 0;
      meas_on = 1;
      repeat (900) @(posedge clk);
      meas_on = 0;
      open_rate = real'(meas_records) / 900.0;
      feed_on = 0;
      wait_quiet(name, 6000);
      check_counters(name);

      // lane 0 closed
      rec_low_until[0] = cycle + 1 + 1200;
      start_feed(bds, sources, 3);
      repeat (300) @(posedge clk);
      meas_records = 0;
      meas_on = 1;
      repeat (900) @(posedge clk);
      meas_on = 0;
      blocked_rate = real'(meas_records) / 900.0;
      feed_on = 0;
      feed_replay = 0;

      others = REC_LANES - 1;
      bound = 0.95 * (real'(others) < open_rate ? real'(others) : open_rate);
      $display("mixed lists %0d: %0.2f records a cycle with every lane open, %0.2f with lane 0 closed, bound %0.2f",
               draw, open_rate, blocked_rate, bound);
      $display("FIGURE mixed_lists%0d_open_records_per_cycle %0.2f", draw, open_rate);
      $display("FIGURE mixed_lists%0d_blocked_records_per_cycle %0.2f", draw, blocked_rate);
      if (blocked_rate < bound)
        fail($sformatf("mixed lists %0d: the lanes beside closed lane 0 carry %0.2f records a cycle, below %0.2f = 0.95 x min(%0d, %0.2f with every lane open)",
                       draw, blocked_rate, bound, others, open_rate));

      while (cycle < rec_low_until[0]) @(posedge clk);
      wait_quiet(name, 6000);
      check_counters(name);
      expect_no_drops = 0;
    endtask

    // A lane that takes a record one cycle in four for 400 cycles and is then closed for 1,200 must leave the other
    // lanes the rate that every lane carries open on the same requests, up to their own number. The slow cycles fill
    // its copy queue, so the members that it holds when it closes must still drain and free their tags.
    static task automatic slow_lane_mixed_lists(input int bds [$], input int sources [$], input int draw,
                                                input int lane);
      real open_rate;
      real blocked_rate;
      real bound;
      longint open_records;
      int others;
      string name;
      name = $sformatf("slow lane %0d lists %0d", lane, draw);
      expect_no_drops = 1;

      // the same bridge domains in both phases
      draw_feed_order(bds.size(), 2000);
      feed_replay = 1;

      // every lane open
      start_feed(bds, sources, 3);
      repeat (700) @(posedge clk);
      meas_records = 0;
      meas_on = 1;
      repeat (900) @(posedge clk);
      meas_on = 0;
      open_records = meas_records;
      open_rate = real'(meas_records) / 900.0;
      feed_on = 0;
      wait_quiet(name, 6000);
      check_counters(name);

      // slow, then closed
      rec_ready_every[lane] = 4;
      start_feed(bds, sources, 3);
      repeat (400) @(posedge clk);
      rec_ready_every[lane] = 1;
      rec_low_until[lane] = cycle + 1 + 1200;
      repeat (300) @(posedge clk);
      meas_records = 0;
      meas_on = 1;
      repeat (900) @(posedge clk);
      meas_on = 0;
      blocked_rate = real'(meas_records) / 900.0;
      feed_on = 0;
      feed_replay = 0;

      others = REC_LANES - 1;
      bound = 0.95 * (real'(others) < open_rate ? real'(others) : open_rate);
      $display("%s: %0.2f records a cycle open (%0d in 900 cycles), %0.2f on the other lanes (%0d), bound %0.2f", name,
               open_rate, open_records, blocked_rate, meas_records, bound);
      $display("FIGURE slow_lane%0d_lists%0d_open_records_per_cycle %0.2f", lane, draw, open_rate);
      $display("FIGURE slow_lane%0d_lists%0d_blocked_records_per_cycle %0.2f", lane, draw, blocked_rate);
      if (blocked_rate < bound)
        fail($sformatf("%s: the other lanes carry %0.2f records a cycle, below %0.2f = 0.95 x min(%0d, %0.2f open)",
                       name, blocked_rate, bound, others, open_rate));

      while (cycle < rec_low_until[lane]) @(posedge clk);
      wait_quiet(name, 6000);
      check_counters(name);
      expect_no_drops = 0;
    endtask

    // full request rate on lists of eight, dones 3 cycles after their records
    static task automatic test_throughput();
      int bds [$];
      int sources [$];
      int lanes [$];
      int pool [$];
      int mixed_bds [$];
      int mixed_sources [$];
      cycle_limit = 120000;
      done_delay_min = 3;
      done_delay_max = 3;
      bring_up();
      setup_eight_member_lists(bds, sources);
      stored_copy_wait(bds, sources);
      lanes = '{0, 1, 2, 3, 6};
      foreach (lanes[i]) blocked_lane(bds, sources, lanes[i] % REC_LANES);

      // the loss beside a closed lane depends on the mix of list lengths, so four draws are taken
      setup_mixed_endpoints(pool, mixed_sources);
      for (int draw = 0; draw < 4; draw++) begin
        load_mixed_lists(pool, mixed_bds);
        blocked_lane_mixed_lists(mixed_bds, mixed_sources, draw);
      end

      // four more draws, each with a slow lane on the west side and one on the east side. They follow the closed-lane
      // draws rather than share them, so that those keep the lists that they drew before.
      for (int draw = 0; draw < 4; draw++) begin
        load_mixed_lists(pool, mixed_bds);
        slow_lane_mixed_lists(mixed_bds, mixed_sources, draw, 1);
        slow_lane_mixed_lists(mixed_bds, mixed_sources, draw, REC_LANES - 1);
      end
      check_counters("throughput end");
    endtask

    // one uncontended request at a time
    static task automatic test_latency();
      int pool [$];
      int members [$];
      int src;
      longint worst;
      int bds [4];
      int probe_pool [$];
      int burst_pool [$];
      bit lane_probed [REC_LANES];
      int limit;
      cycle_limit = 60000;
      bring_up();
      for (int i = 0; i < 12; i++) begin
        pool.push_back(40 * i + 7);
        write_endpoint(pool[i], random_entry(pool[i], i % 2, 8'd0), 8'h00);
      end
      src = 1999;
      write_endpoint(src, random_entry(src, 1, 8'd0), 8'h00);
      bds = '{10, 11, 2059, 12};
      random_members(members, 8, pool);
      load_list(bds[0], members, 0, SLOTS);
      random_members(members, 1, pool);
      load_list(bds[1], members, 0, SLOTS);
      random_members(members, 2, pool);
      load_list(bds[2], members, 1, SLOTS);
      random_members(members, 16, pool);
      load_list(bds[3], members, 0, SLOTS);

      worst = 0;
      for (int i = 0; i < 16; i++) begin
        wait_quiet("latency", 2000);
        repeat (30) @(posedge clk);
        first_latency.delete();
        queue_request(i % REQ_PORTS, bds[(i / 4) % 4], src);
        wait_quiet("latency", 2000);
        if (first_latency.size() != 1) begin
          fail("no record seen for the latency request");
        end else begin
          $display("latency port %0d bd %0d: %0d cycles", i % REQ_PORTS, bds[(i / 4) % 4], first_latency[0]);
          if (first_latency[0] > worst) worst = first_latency[0];
        end
      end

      // A burst leaves the reorder buffers with their next free entries anywhere, and lone members that miss the
      // caches then open the lanes one after the other at those entries. Each lone member starts where the one
      // before ended, so one for each lane reaches every lane.
      for (int i = 0; i < REC_LANES; i++) begin
        probe_pool.push_back(1200 + 23 * i);
        write_endpoint(probe_pool[i], random_entry(probe_pool[i], i % 2, 8'd0), 8'h00);
        load_list(1200 + i, probe_pool[i:i], i % 2, SLOTS);
      end
      for (int i = 0; i < 24; i++) begin
        burst_pool.push_back(600 + 17 * i);
        write_endpoint(burst_pool[i], random_entry(burst_pool[i], i % 2, 8'd0), 8'h00);
      end
      for (int i = 0; i < 3; i++) begin
        random_members(members, 24 + 20 * i, burst_pool);
        load_list(1300 + i, members, 0, SLOTS);
      end
      for (int burst = 0; burst < BURSTS; burst++) begin
        for (int r = 0; r < 3 + burst % 5; r++) queue_request(r % REQ_PORTS, 1300 + (burst + r) % 3, src);
        wait_quiet("burst", 4000);
        for (int i = 0; i < REC_LANES; i++) begin
          repeat (8) @(posedge clk);
          first_latency.delete();
          first_lane.delete();
          queue_request(i % REQ_PORTS, 1200 + i, src);
          wait_quiet("lone member after a burst", 2000);
          if (first_latency.size() != 1) begin
            fail("no record seen for a lone member after a burst");
          end else begin
            limit = (first_lane[0] % NUM_SLICES >= 2) ? 17 : 18;
            if (first_latency[0] > worst) worst = first_latency[0];
            if (first_latency[0] > limit)
              fail($sformatf("lone member after a burst: %0d cycles on lane %0d, above %0d", first_latency[0],
                             first_lane[0], limit));
            lane_probed[first_lane[0]] = 1;
          end
        end
      end
      for (int k = 0; k < REC_LANES; k++) if (!lane_probed[k]) fail($sformatf("no lone member reached lane %0d", k));

      $display("FIGURE latency_cycles %0d", worst);
      if (worst > 18) fail($sformatf("latency %0d cycles, above the limit of 18", worst));
      check_counters("latency end");
    endtask

    // short lists mixed with long ones, and every walk end
    static task automatic test_lists();
      int pool [$];
      int sources [$];
      int members [$];
      int small_bds [$];
      int long_bds [$];
      int special_bds [$];
      int single_bds [$];
      int shuffled [$];
      int all_bds [$];
      int nodes [$];
      node_t node;
      head_t head;
      int n;
      cycle_limit = 200000;
      done_delay_min = 1;
      done_delay_max = 30;
      bring_up();
      reg_write(REG_IRQ_ENABLE, 32'h1FF);
      for (int i = 0; i < 32; i++) begin
        pool.push_back(60 * i + 11);
        write_endpoint(pool[i], random_entry(pool[i], $urandom_range(0, 1), 8'($urandom_range(0, 3))), 8'h00);
      end
      sources = '{1990, 1991, 2040};
      foreach (sources[i]) write_endpoint(sources[i], random_entry(sources[i], 1, i == 1 ? 8'd99 : 8'd0), 8'h00);

      small_bds = '{60, 61, 2110, 63};
      random_members(members, 1, pool);
      load_list(60, members, 0, SLOTS);
      random_members(members, 2, pool);
      load_list(61, members, 1, SLOTS);
      random_members(members, 3, pool);
      load_list(2110, members, 0, SLOTS);
      random_members(members, 5, pool);
      load_list(63, members, 0, SLOTS);
      long_bds = '{2160, 2161};
      random_members(members, 8, pool);
      load_list(2160, members, 0, SLOTS);
      random_members(members, 8, pool);
      load_list(2161, members, 1, SLOTS);

      // invalid heads
      head = '0;
      head.valid = 1'b0;
      head.count = 8'd5;
      head.first_node = NODE_W'(node_high_next - 1);
      write_head(50, head);
      head.valid = 1'b1;
      head.count = 8'd0;
      write_head(2099, head);

      // head count above the list's length
      random_members(members, 5, pool);
      load_list(52, members, 0, SLOTS);
      head = head_table[52];
      head.count = 8'd9;
      write_head(52, head);

      // head count below the list's length, cut inside a node
      random_members(members, 20, pool);
      load_list(53, members, 0, SLOTS);
      head = head_table[53];
      head.count = 8'd10;
      write_head(53, head);

      // zeroed node
      n = alloc_node(0);
      write_node(n, node_t'('0));
      head = '0;
      head.valid = 1'b1;
      head.count = 8'd6;
      head.first_node = NODE_W'(n);
      head.evpn_label = LABEL_W'($urandom);
      write_head(54, head);

      // self loop
      n = alloc_node(1);
      random_members(members, 3, pool);
      node = make_node(members, 0, 3, n, 1'b0);
      write_node(n, node);
      head.count = 8'd10;
      head.first_node = NODE_W'(n);
      write_head(2103, head);

      // slot count of 20
      n = alloc_node(0);
      random_members(members, 16, pool);
      node = make_node(members, 0, 16, 0, 1'b1);
      node.slot_count = 5'd20;
      write_node(n, node);
      head.count = 8'd16;
      head.first_node = NODE_W'(n);
      write_head(56, head);

      // slot count of 17, then a node of 4
      nodes = '{alloc_node(0), alloc_node(0)};
      random_members(members, 4, pool);
      write_node(nodes[1], make_node(members, 0, 4, 0, 1'b1));
      random_members(members, 16, pool);
      node = make_node(members, 0, 16, nodes[1], 1'b0);
      node.slot_count = 5'd17;
      write_node(nodes[0], node);
      head.count = 8'd20;
      head.first_node = NODE_W'(nodes[0]);
      write_head(57, head);

      // partly filled nodes
      random_members(members, 15, pool);
      nodes = '{alloc_node(1), alloc_node(0), alloc_node(1)};
      write_node(nodes[2], make_node(members, 12, 3, 0, 1'b1));
      write_node(nodes[1], make_node(members, 5, 7, nodes[2], 1'b0));
      write_node(nodes[0], make_node(members, 0, 5, nodes[1], 1'b0));
      head.count = 8'd15;
      head.first_node = NODE_W'(nodes[0]);
      write_head(58, head);

      // count of 255 on a list of 40
      random_members(members, 40, pool);
      load_list(59, members, 0, SLOTS);
      head = head_table[59];
      head.count = 8'd255;
      write_head(59, head);

      special_bds = '{50, 2099, 52, 53, 54, 2103, 56, 57, 58, 59};

      // lists of 1 to 24 distinct members, one request at a time, in shuffled rounds so that each starts on several lanes
      for (int n = 1; n <= 24; n++) begin
        shuffled = pool;
        shuffled.shuffle();
        single_bds.push_back((n % 2) ? 3000 + n : 1000 + n);
        load_list(single_bds[$], shuffled[0:n-1], n % 3 == 0, (n % 4 == 3) ? 6 : SLOTS);
      end
      for (int round = 0; round < 4 && errors == 0; round++) begin
        single_bds.shuffle();
        foreach (single_bds[i]) begin
          queue_request((round + i) % REQ_PORTS, single_bds[i], sources[0]);
          wait_quiet($sformatf("one request of %0d members", head_table[single_bds[i]].count), 1000);
          if (errors != 0) break;
        end
      end
      check_counters("lists one at a time");

      // mixed traffic from all ports
      offer_pct = 90;
      rel_ready_pct = 80;
      for (int k = 0; k < REC_LANES; k++) rec_ready_pct[k] = 85;
      for (int i = 0; i < 260; i++) begin
        case ($urandom_range(0, 9))
          0: all_bds.push_back(special_bds[$urandom_range(0, special_bds.size() - 1)]);
          1, 2, 3, 4: all_bds.push_back(long_bds[$urandom_range(0, 1)]);
          default: all_bds.push_back(small_bds[$urandom_range(0, small_bds.size() - 1)]);
        endcase
        queue_request($urandom_range(0, REQ_PORTS - 1), all_bds[$], sources[$urandom_range(0, sources.size() - 1)]);
      end
      foreach (special_bds[i]) queue_request(i % REQ_PORTS, special_bds[i], sources[0]);
      wait_quiet("lists mixed", 20000);
      check_counters("lists mixed");
      clear_errors();
      check_errors("lists after clear");

      // one port, so that admission order walks the start lane through every value
      offer_pct = 100;
      for (int k = 0; k < REC_LANES; k++) rec_ready_pct[k] = 100;
      foreach (small_bds[s]) begin
        for (int i = 0; i < 8; i++) begin
          queue_request(0, small_bds[s], sources[0]);
          queue_request(0, long_bds[i % 2], sources[2]);
        end
      end
      queue_request(0, 54, sources[0]);
      queue_request(0, 2103, sources[0]);
      wait_quiet("lists ordered", 20000);
      check_counters("lists ordered");
    endtask

    // pruning, both headers and check-bit errors
    static task automatic test_prune_ecc();
      int pool [$];
      int members [$];
      int sources [$];
      int bds [$];
      ep_entry_t entry;
      int groups [4];
      logic [31:0] reads_before;
      logic [31:0] reads_after;
      cycle_limit = 200000;
      groups = '{0, 7, 9, 3};
      bring_up();
      reg_write(REG_IRQ_ENABLE, 32'h1C0);

      // sources with no group, and with groups 7 and 9
      sources = '{1500, 1501, 1502};
      write_endpoint(1500, random_entry(1500, 1, 8'd0), 8'h00);
      write_endpoint(1501, random_entry(1501, 1, 8'd7), 8'h00);
      write_endpoint(1502, random_entry(1502, 0, 8'd9), 8'h00);
      for (int i = 0; i < 24; i++) begin
        pool.push_back(37 * i + 5);
        entry = random_entry(pool[i], $urandom_range(0, 1), 8'(groups[i % 4]));
        if (i == 22 || i == 23) entry.valid = 1'b0;
        write_endpoint(pool[i], entry, 8'h00);
      end

      members = pool[0:15];
      members.push_back(1501);
      members.push_back(1502);
      load_list(70, members, 0, SLOTS);
      members = '{};
      for (int i = 0; i < 8; i++) members.push_back(pool[4 * (i % 5) + 1]);
      load_list(71, members, 1, SLOTS);
      members = pool[8:23];
      load_list(2120, members, 0, SLOTS);
      bds = '{70, 71, 2120};

      for (int i = 0; i < 90; i++) queue_request($urandom_range(0, 3), bds[i % 3], sources[(i / 3) % 3]);
      wait_quiet("pruning", 20000);
      check_counters("pruning");
      clear_errors();

      // single errors on every check bit, members and a source
      for (int b = 0; b < 8; b++) begin
        entry = ep_entry_t'(model::secded_correct(ep_table[pool[b]]));
        write_endpoint(pool[b], entry, 8'(1 << b));
      end
      entry = ep_entry_t'(model::secded_correct(ep_table[1500]));
      write_endpoint(1500, entry, 8'h20);
      for (int i = 0; i < 60; i++) queue_request($urandom_range(0, 3), bds[i % 3], sources[(i / 3) % 3]);
      wait_quiet("single errors", 20000);
      check_counters("single errors");
      clear_errors();

      // double errors on a member and on a source
      entry = ep_entry_t'(model::secded_correct(ep_table[pool[12]]));
      write_endpoint(pool[12], entry, 8'h03);
      entry = ep_entry_t'(model::secded_correct(ep_table[1502]));
      write_endpoint(1502, entry, 8'h81);
      entry = ep_entry_t'(model::secded_correct(ep_table[pool[9]]));
      write_endpoint(pool[9], entry, 8'h48);
      for (int i = 0; i < 60; i++) queue_request($urandom_range(0, 3), bds[i % 3], sources[(i / 3) % 3]);
      wait_quiet("double errors", 20000);
      check_counters("double errors");
      clear_errors();

      // clean again
      for (int i = 0; i < 24; i++) begin
        if (model::secded_class(ep_table[pool[i]]) != ECC_CLEAN) begin
          entry = ep_entry_t'(model::secded_correct(ep_table[pool[i]]));
          write_endpoint(pool[i], entry, 8'h00);
        end
      end
      foreach (sources[i]) begin
        entry = ep_entry_t'(model::secded_correct(ep_table[sources[i]]));
        write_endpoint(sources[i], entry, 8'h00);
      end
      for (int i = 0; i < 30; i++) queue_request($urandom_range(0, 3), bds[i % 3], sources[(i / 3) % 3]);
      wait_quiet("clean", 20000);
      check_counters("clean");
      clear_errors();

      // odd-weight flips whose syndrome names a data bit: that bit is inverted as read. Members lose bit 0 or 3 of
      // their remote address, and source 1501 reads group 3 in place of 7, so it prunes other members
      entry = ep_entry_t'(model::secded_correct(ep_table[pool[5]]));
      write_endpoint(pool[5], entry, 8'h83);
      entry = ep_entry_t'(model::secded_correct(ep_table[pool[12]]));
      write_endpoint(pool[12], entry, 8'h07);
      entry = ep_entry_t'(model::secded_correct(ep_table[1501]));
      write_endpoint(1501, entry, 8'hDA);
      for (int i = 0; i < 45; i++) queue_request($urandom_range(0, 3), bds[i % 3], sources[(i / 3) % 3]);
      wait_quiet("miscorrected", 20000);
      check_counters("miscorrected");
      clear_errors();

      // Every data bit in turn is named by a flip of the check bits that its own column sets, so each position
      // compare of the decoders has to invert exactly its bit.
      for (int round = 0; round < 5; round++) begin
        for (int i = 0; i < 24; i++) begin
          entry = ep_entry_t'(model::secded_correct(ep_table[pool[i]]));
          write_endpoint(pool[i], entry, model::secded_check(EP_DATA_W'(1) << (24 * round + i)));
        end
        for (int i = 0; i < 45; i++) queue_request($urandom_range(0, 3), bds[i % 3], sources[(i / 3) % 3]);
        wait_quiet("data bits named", 20000);
        check_counters("data bits named");
        clear_errors();
      end

      // Seven members, each with a correctable error, in four lists of one bridge domain's kind. Once every slice
      // has read every member, the eight-entry caches serve all lookups, and ECC_CORR_COUNT, which counts bank
      // reads only, stays still. The lists differ in length so that each member reaches every lane.
      members = '{};
      for (int i = 0; i < 7; i++) begin
        members.push_back(1800 + 9 * i);
        write_endpoint(members[i], random_entry(members[i], i % 2, 8'd0), 8'(1 << i));
      end
      load_list(72, members, 0, SLOTS);
      load_list(73, members[0:0], 0, SLOTS);
      load_list(74, members[3:5], 0, SLOTS);
      load_list(75, members[1:6], 0, SLOTS);
      for (int i = 0; i < 96; i++) queue_request(i % 4, 72 + $urandom_range(0, 3), 1500);
      wait_quiet("repeated lists, first reads", 20000);
      reg_read(REG_ECC_CORR_COUNT, reads_before);
      for (int i = 0; i < 192; i++) queue_request(i % 4, 72 + $urandom_range(0, 3), 1500);
      wait_quiet("repeated lists", 20000);
      reg_read(REG_ECC_CORR_COUNT, reads_after);
      if (reads_after != reads_before)
        fail($sformatf("repeated lists of seven members read the banks %0d times after every slice had read them",
                       reads_after - reads_before));
      check_counters("repeated lists");
      clear_errors();

      // every entry uncorrectable, so that none is cached and each slice reads at its full rate
      for (int i = 0; i < 24; i++) begin
        entry = ep_entry_t'(model::secded_correct(ep_table[pool[i]]));
        write_endpoint(pool[i], entry, 8'h03);
      end
      foreach (sources[i]) begin
        entry = ep_entry_t'(model::secded_correct(ep_table[sources[i]]));
        write_endpoint(sources[i], entry, 8'h05);
      end
      for (int i = 0; i < 120; i++) queue_request(i % 4, bds[(i / 4) % 3], sources[i % 3]);
      wait_quiet("uncorrectable at full rate", 20000);
      check_counters("uncorrectable at full rate");
    endtask

    // reference counts that the traffic manager drives to 0 ahead of the engine, and dones for idle contexts
    static task automatic test_count_errors();
      int pool [$];
      int members [$];
      int nodes [$];
      int idle [$];
      int bank_ctx [16][$];
      int src;
      int ctx;
      int bank;
      int run;
      node_t node;
      head_t head;
      done_t d;
      logic [31:0] value;
      cycle_limit = 100000;
      done_delay_min = 2;
      done_delay_max = 20;
      bring_up();
      reg_write(REG_IRQ_ENABLE, 32'h1 << ERR_UNDERFLOW);
      for (int i = 0; i < 8; i++) begin
        pool.push_back(150 * i + 21);
        write_endpoint(pool[i], random_entry(pool[i], i % 2, 8'd0), 8'h00);
      end
      src = 2021;
      write_endpoint(src, random_entry(src, 0, 8'd0), 8'h00);

      // 100 nodes of one member each under a head count of 255, so the walk takes at least 200 cycles and ends
      // short by 155
      random_members(members, 100, pool);
      for (int i = 0; i < members.size(); i++) nodes.push_back(alloc_node(0));
      for (int i = members.size() - 1; i >= 0; i--) begin
        node = make_node(members, i, 1, (i == members.size() - 1) ? 0 : nodes[i + 1], i == members.size() - 1);
        node.reserved = '0;
        write_node(nodes[i], node);
      end
      head.valid = 1'b1;
      head.count = 8'd255;
      head.first_node = NODE_W'(nodes[0]);
      head.evpn_label = LABEL_W'($urandom);
      write_head(90, head);

      // All 255 dones return once the request is admitted. The count reaches 0 while the walk runs, which
      // releases the context, and the shortfall correction then finds 0: exactly one underflow.
      queue_request(0, 90, src);
      ctx = int'(port_q[0][0].ctx);
      early_dones[ctx] = 255;
      while (!active.exists(ctx)) @(posedge clk);
      value = 0;
      for (int i = 0; i < 20 && value != 32'(exp_req); i++) reg_read(REG_REQ_COUNT, value);
      if (value != 32'(exp_req))
        fail($sformatf("REQ_COUNT %0d, expected %0d once ctx %0d is admitted", value, exp_req, ctx));
      d.ctx = CTX_W'(ctx);
      d.stale = 0;
      repeat (255) done_pending.push_back(d);
      exp_underflow++;
      err_must[ERR_UNDERFLOW] = 1;
      wait_quiet("early dones", 4000);
      if (!early_released.exists(ctx)) fail($sformatf("ctx %0d was not released after its early dones", ctx));
      check_counters("early dones");
      clear_errors();

      // dones for idle contexts at the full rate of the done port: each is ignored and counted
      for (int i = 0; i < 128; i++) idle.push_back(alloc_ctx());
      foreach (idle[i]) bank_ctx[idle[i] % 16].push_back(idle[i]);
      tm_hold = 1;
      d.stale = 1;

      // eight of one context a cycle, bank after bank
      for (int b = 0; b < 16; b++) begin
        d.ctx = CTX_W'(bank_ctx[b][0]);
        repeat (8) done_pending.push_back(d);
      end

      // eight contexts of one bank a cycle, the banks taken across the groups
      for (int i = 0; i < 16; i++) begin
        bank = 4 * (i % 4) + i / 4;
        foreach (bank_ctx[bank][k]) begin
          d.ctx = CTX_W'(bank_ctx[bank][k]);
          done_pending.push_back(d);
        end
      end
      tm_hold = 0;
      wait_quiet("dones for idle contexts", 4000);
      repeat (20) @(posedge clk);
      check_counters("dones for idle contexts");

      // Releases of invalid heads held back by rel_ready until every count bank has stopped, and dones for idle
      // contexts queued behind them. Once rel_ready rises, the banks start again together with full queues.
      head.valid = 1'b0;
      write_head(91, head);
      rel_ready_pct = 0;
      for (int i = 0; i < 64; i++) queue_request(i % REQ_PORTS, 91, src);
      repeat (120) @(posedge clk);
      for (int i = 0; i < 32; i++) begin
        bank = 4 * (i % 4) + (i / 4) % 4;
        d.ctx = CTX_W'(bank_ctx[bank][i / 16]);
        repeat (8) done_pending.push_back(d);
      end
      for (int i = 0; i < 100; i++) begin
        d.ctx = CTX_W'(idle[$urandom_range(0, idle.size() - 1)]);
        run = $urandom_range(1, 8);
        repeat (run) done_pending.push_back(d);
      end
      repeat (150) @(posedge clk);
      rel_ready_pct = 100;
      wait_quiet("releases held back", 4000);
      repeat (20) @(posedge clk);
      check_counters("releases held back");
    endtask

    static task automatic test_tables_axi();
      reg_desc_t rw [$];
      logic [15:0] ro [$];
      logic [15:0] unmapped [$];
      logic [31:0] value;
      logic [31:0] status;
      logic [NODE_DATA_W-1:0] entry_read;
      logic [NODE_DATA_W-1:0] word;
      head_t head;
      node_t node;
      ep_entry_t entry;
      int index;
      int pool [$];
      int members [$];
      int target_ep;
      int src;
      int busy_seen;
      logic [1:0] resp;
      bit completed;
      cycle_limit = 200000;
      axi_random = 1;
      reset_all_start();
      wait_main_ready();

      // reset values
      rw = '{'{REG_CTRL, 32'h1, 32'h0}, '{REG_VTEP_IP, 32'hFFFF_FFFF, 32'h0}, '{REG_SMAC_LO, 32'hFFFF_FFFF, 32'h0},
             '{REG_SMAC_HI, 32'hFFFF, 32'h0}, '{REG_UDP_SPORT, 32'hFFFF, 32'hC000},
             '{REG_UDP_DPORT, 32'hFFFF_FFFF, 32'h19EB_12B5}, '{REG_IP_HDR, 32'h3FFF, 32'h40},
             '{REG_IRQ_ENABLE, 32'h1FF, 32'h0}, '{REG_TBL_ADDR, 32'hFFF, 32'h0}, '{REG_TBL_FLIP, 32'hFF, 32'h0}};
      for (int i = 0; i < 8; i++) rw.push_back('{REG_TBL_DATA0 + 16'(4 * i), 32'hFFFF_FFFF, 32'h0});
      reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      reg_check(REG_STATUS, 32'h3, 32'h1);
      reg_check(REG_TBL_CTRL, 32'h8000_0313, 32'h0);
      reg_check(REG_ERR_STATUS, 32'h1FF, 32'h0);

      // a go for target 3 is refused and leaves every field of TBL_CTRL as it was
      reg_write(REG_TBL_CTRL, 32'h0000_0201);
      expect_slverr_write(REG_TBL_CTRL, 32'h8000_0013);
      reg_check(REG_TBL_CTRL, 32'hFFFF_FFFF, 32'h0000_0201);
      reg_write(REG_TBL_CTRL, 32'h0000_0112);
      expect_slverr_write(REG_TBL_CTRL, 32'h8000_0303);
      reg_check(REG_TBL_CTRL, 32'hFFFF_FFFF, 32'h0000_0112);
      reg_check(REG_STATUS, 32'h2, 32'h0);
      reg_write(REG_TBL_CTRL, 32'h0000_0000);
      foreach (rw[i]) reg_check(rw[i].addr, rw[i].mask, rw[i].reset);
      ro = '{REG_ID, REG_STATUS, REG_REQ_COUNT, REG_COPY_COUNT, REG_DROP_COUNT, REG_RELEASE_COUNT,
             REG_UNDERFLOW_COUNT, REG_INIT_ERR_COUNT, REG_LIST_ERR_COUNT, REG_ECC_CORR_COUNT, REG_ECC_UNCORR_COUNT};
      foreach (ro[i]) begin
        if (i >= 2) reg_check(ro[i], 32'hFFFF_FFFF, 32'h0);
      end

      // read and write back every writable register
      for (int pass = 0; pass < 3; pass++) begin
        foreach (rw[i]) begin
          value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : $urandom;
          if (rw[i].addr == REG_CTRL) value[0] = 1'b0;
          reg_write(rw[i].addr, value);
          reg_check(rw[i].addr, rw[i].mask, value);
        end
      end
      reg_write(REG_TBL_CTRL, 32'h0000_0312);
      reg_check(REG_TBL_CTRL, 32'h8000_0313, 32'h0000_0312);
      reg_write(REG_TBL_CTRL, 32'h0000_0000);
      forget_table_registers();

      // writes to read-only and unmapped addresses
      foreach (ro[i]) begin
        expect_slverr_write(ro[i], $urandom);
        if (i >= 2) reg_check(ro[i], 32'hFFFF_FFFF, 32'h0);
      end
      reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h0038, 16'h0064, 16'h00FC, 16'h010C, 16'h0110, 16'h0140,
                   16'h0200, 16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        expect_slverr_read(unmapped[i]);
        expect_slverr_write(unmapped[i], $urandom);
      end
      random_config();
      reg_write(REG_CTRL, 32'h1);

      // heads, nodes and endpoints written and read back
      for (int i = 0; i < 4; i++) begin
        index = (i % 2) ? 2048 + $urandom_range(0, 2047) : $urandom_range(0, 2047);
        head = head_t'($urandom ^ {$urandom, 7'h0});
        write_head(index, head);
        read_table(TARGET_HEADS, index, 0, 2, entry_read);
        if (entry_read[HEAD_W-1:0] !== HEAD_W'(head))
          fail($sformatf("head %0d reads %h, written %h", index, entry_read[HEAD_W-1:0], head));
      end
      for (int i = 0; i < 4; i++) begin
        index = 256 * i + $urandom_range(0, 255);
        for (int w = 0; w < 8; w++) word[32*w +: 32] = $urandom;
        node = node_t'(word);
        node.slot_count = 5'd16;
        forget_table_registers();
        write_node(index, node);
        read_table(TARGET_NODES, index, 0, 8, entry_read);
        if (entry_read !== NODE_DATA_W'(node_table[index]))
          fail($sformatf("node %0d reads %h, written %h", index, entry_read, node_table[index]));
      end
      for (int i = 0; i < 6; i++) begin
        index = $urandom_range(0, NUM_EPS - 1);
        entry = random_entry(index, $urandom_range(0, 1), 8'($urandom));
        write_endpoint(index, entry, i < 4 ? 8'h00 : 8'($urandom));
        for (int s = 0; s < NUM_SLICES; s++) begin
          read_table(TARGET_ENDPOINTS, index, s, 4, entry_read);
          if (entry_read[EP_WORD_W-1:0] !== ep_table[index])
            fail($sformatf("endpoint %0d in slice %0d reads %h, expected %h (check bits %h, expected %h)", index, s,
                           entry_read[EP_WORD_W-1:0], ep_table[index], entry_read[127:120], ep_table[index][127:120]));
        end
      end

      // row pairs that differ in one address bit, in every bank: bit 4 and the bank's own number
      for (int b = 0; b < 8; b++) begin
        for (int r = 0; r < 2; r++) begin
          int row_bit;
          int low;
          int high;
          row_bit = r == 0 ? 4 : b;
          if (r == 1 && b == 4) continue;
          do low = $urandom_range(0, NUM_EPS - 1);
          while (ep_bank(EP_W'(low)) != 3'(b) || low[row_bit + 3]);
          high = low ^ (1 << (row_bit + 3)) ^ (1 << ((row_bit + 3) % 3));
          write_endpoint(low, random_entry(low, $urandom_range(0, 1), 8'($urandom)), 8'h00);
          write_endpoint(high, random_entry(high, $urandom_range(0, 1), 8'($urandom)), 8'h00);
          for (int s = 0; s < NUM_SLICES; s++) begin
            for (int i = 0; i < 2; i++) begin
              index = i == 0 ? low : high;
              read_table(TARGET_ENDPOINTS, index, s, 4, entry_read);
              if (entry_read[EP_WORD_W-1:0] !== ep_table[index])
                fail($sformatf("endpoint %0d (bank %0d, pair %0d and %0d) in slice %0d reads %h, expected %h",
                               index, b, low, high, s, entry_read[EP_WORD_W-1:0], ep_table[index]));
            end
          end
        end
      end

      // a go while busy is refused and ignored: the second go is a head write of the endpoint read's index
      busy_seen = 0;
      for (int i = 0; i < 8; i++) begin
        head = head_t'({$urandom, $urandom});
        write_head(i, head);
        axi_write(REG_TBL_CTRL, 32'h8000_0002 | (32'(i % 4) << 8), resp, completed);
        axi_write(REG_TBL_CTRL, 32'h8000_0010, resp, completed);
        wait_table_idle();
        forget_table_registers();
        read_table(TARGET_HEADS, i, 0, 2, entry_read);
        if (resp == 2'b10) begin
          busy_seen++;
          if (entry_read[HEAD_W-1:0] !== HEAD_W'(head))
            fail($sformatf("head %0d changed by a go refused with SLVERR", i));
        end else begin
          head_table[i] = head_t'(entry_read[HEAD_W-1:0]);
        end
        reg_check(REG_STATUS, 32'h2, 32'h0);
      end
      forget_table_registers();
      note($sformatf("go while busy refused %0d times of 8", busy_seen));

      // a write to an endpoint around its lookup; every later request sees the new entry
      axi_random = 0;
      for (int i = 0; i < 10; i++) begin
        pool.push_back(100 * i + 3);
        write_endpoint(pool[i], random_entry(pool[i], $urandom_range(0, 1), 8'd0), 8'h00);
      end
      target_ep = pool[4];
      src = 1234;
      write_endpoint(src, random_entry(src, 1, 8'd0), 8'h00);
      random_members(members, 7, pool[5:9]);
      members.push_back(target_ep);
      load_list(80, members, 0, SLOTS);
      members = '{target_ep, pool[0], pool[1], target_ep, pool[2], pool[3], pool[5], pool[6], target_ep};
      load_list(81, members, 1, SLOTS);
      for (int k = 0; k < 24; k++) begin
        entry = random_entry(target_ep, $urandom_range(0, 1), 8'd0);
        queue_request(0, (k % 2) ? 81 : 80, (k % 3 == 2) ? target_ep : src);
        repeat (k) @(posedge clk);
        write_endpoint(target_ep, entry, 8'h00);
        note($sformatf("endpoint %0d rewritten %0d cycles after a request", target_ep, k));
        queue_request(1, 80, src);
        queue_request(2, 81, target_ep);
        queue_request(3, 80, target_ep);
        wait_quiet("rewrite", 4000);
      end
      start_feed('{80, 81}, '{src, target_ep, pool[9]}, 2);
      for (int k = 0; k < 6; k++) begin
        entry = random_entry(target_ep, $urandom_range(0, 1), 8'd0);
        write_endpoint(target_ep, entry, 8'h00);
        repeat ($urandom_range(0, 20)) @(posedge clk);
      end
      feed_on = 0;
      wait_quiet("rewrite under traffic", 6000);
      check_counters("tables end");
    endtask

    static task automatic probe_read(input logic [15:0] addr);
      bit completed;
      probe_done = 0;
      axi_read(addr, probe_data, probe_resp, completed);
      probe_time = $realtime;
      probe_done = 1;
      if (!completed) fail($sformatf("read of %h pending at the main reset did not complete", addr));
    endtask

    static task automatic setup_small_tables(output int bds [$], output int sources [$]);
      int pool [$];
      int members [$];
      for (int i = 0; i < 16; i++) begin
        pool.push_back(120 * i + 9);
        write_endpoint(pool[i], random_entry(pool[i], $urandom_range(0, 1), 8'd0), 8'h00);
      end
      sources = '{2001, 2002};
      write_endpoint(2001, random_entry(2001, 1, 8'd0), 8'h00);
      write_endpoint(2002, random_entry(2002, 0, 8'd5), 8'h00);
      bds = '{20, 21, 2070, 23};
      random_members(members, 8, pool);
      load_list(20, members, 0, SLOTS);
      random_members(members, 24, pool);
      load_list(21, members, 1, SLOTS);
      random_members(members, 3, pool);
      load_list(2070, members, 0, SLOTS);
      random_members(members, 40, pool);
      load_list(23, members, 0, SLOTS);
    endtask

    // after a main reset: registers at reset values, then configured again
    static task automatic recover_main(input bit full_check, input bit configure);
      wait_main_ready();
      reg_check(REG_CTRL, 32'h1, 32'h0);
      reg_check(REG_VTEP_IP, 32'hFFFF_FFFF, 32'h0);
      if (full_check) begin
        reg_check(REG_SMAC_LO, 32'hFFFF_FFFF, 32'h0);
        reg_check(REG_SMAC_HI, 32'hFFFF, 32'h0);
        reg_check(REG_UDP_SPORT, 32'hFFFF, 32'hC000);
        reg_check(REG_UDP_DPORT, 32'hFFFF_FFFF, 32'h19EB_12B5);
        reg_check(REG_IP_HDR, 32'h3FFF, 32'h40);
        reg_check(REG_IRQ_ENABLE, 32'h1FF, 32'h0);
        check_errors("after main reset");
        reg_check(REG_RELEASE_COUNT, 32'hFFFF_FFFF, 32'h0);
        reg_check(REG_COPY_COUNT, 32'hFFFF_FFFF, 32'h0);
      end
      if (configure) random_config();
      reg_write(REG_CTRL, 32'h1);
    endtask

    static task automatic test_reset_main();
      int bds [$];
      int sources [$];
      int mode;
      int target_ep;
      ep_entry_t entry;
      logic [EP_WORD_W-1:0] old_word;
      logic [EP_WORD_W-1:0] new_word;
      logic [NODE_DATA_W-1:0] seen [NUM_SLICES];
      logic [1:0] resp;
      bit completed;
      logic [31:0] value;
      realtime axi_period;
      cycle_limit = 200000;
      axi_period = 2.0 * period_ns;
      done_delay_min = 8;
      done_delay_max = 40;
      bring_up();
      setup_small_tables(bds, sources);

      for (int it = 0; it < 10; it++) begin
        mode = it % 3;
        done_keep_pct = mode == 0 ? 0 : mode == 1 ? 50 : 100;
        start_feed(bds, sources, 2);
        repeat ($urandom_range(20, 60)) @(posedge clk);
        feed_on = 0;
        for (int p = 0; p < REQ_PORTS; p++) if (port_q[p].size() == 0) queue_request(p, bds[p], sources[0]);

        // an access pending at the reset, or a table write in progress
        if (it == 4 || it == 9) begin
          target_ep = 120 * (it % 16) + 9;
          old_word = ep_table[target_ep];
          entry = random_entry(target_ep, 1, 8'd0);
          for (int i = 0; i < 3; i++) set_data_word(i, entry[32*i +: 32]);
          set_data_word(3, {8'h00, entry[119:96]});
          set_table_address(target_ep, 8'h00);
          new_word = model::secded_encode(EP_DATA_W'(entry), 8'h00);
          probe_done = 0;
          fork
            begin
              axi_write(REG_TBL_CTRL, 32'h8000_0012, resp, completed);
              probe_done = 1;
            end
          join_none
          repeat (it == 4 ? 1 : 3) @(posedge clk);
        end else if (it % 2 == 1) begin
          fork
            probe_read(REG_VTEP_IP);
          join_none
          repeat ($urandom_range(0, 3)) @(posedge clk);
        end else begin
          probe_done = 1;
          probe_time = $realtime;
        end

        assert_main_reset(period_ns * (2 * it + 1) / 20.0);
        reset_time = $realtime;
        release_main_reset(8 + ((it % 2) ? 0 : $urandom_range(0, 4)), period_ns * $urandom_range(1, 9) / 10.0);

        // the first access after the reset still finds the main domain in reset
        if (probe_done) begin
          expect_slverr_read(REG_CTRL);
          reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
          reg_check(REG_STATUS, 32'h1, 32'h0);
        end
        wait (probe_done);
        if (it % 2 == 1 && !(it == 9) && probe_time > reset_time) begin
          if (probe_resp != 2'b10) fail($sformatf("read pending at the main reset: response %0d, expected SLVERR",
                                                  probe_resp));
          if (probe_time - reset_time > 4.0 * axi_period + 0.001)
            fail($sformatf("read pending at the main reset completed %0.3f ns after it", probe_time - reset_time));
        end

        recover_main(mode == 0, it % 2 == 1);

        // a table write cut by the reset is done in every slice or in none
        if (it == 4 || it == 9) begin
          for (int s = 0; s < NUM_SLICES; s++) read_table(TARGET_ENDPOINTS, target_ep, s, 4, seen[s]);
          for (int s = 0; s < NUM_SLICES; s++) begin
            if (seen[s][EP_WORD_W-1:0] !== seen[0][EP_WORD_W-1:0])
              fail($sformatf("endpoint %0d differs between slices after a reset during its write", target_ep));
          end
          if (seen[0][EP_WORD_W-1:0] !== old_word && seen[0][EP_WORD_W-1:0] !== new_word)
            fail($sformatf("endpoint %0d reads %h after a reset during its write, neither old nor new", target_ep,
                           seen[0][EP_WORD_W-1:0]));
          ep_table[target_ep] = seen[0][EP_WORD_W-1:0];
          trans_ep = -1;
        end

        start_feed(bds, sources, 2);
        repeat (40) @(posedge clk);
        feed_on = 0;
        wait_quiet("after main reset", 6000);
        check_counters($sformatf("main reset %0d", it));
      end
      done_keep_pct = 0;

      // in scan_mode both resets are ignored: the ports keep moving and nothing is cleared
      scan_mode = 1'b1;
      start_feed(bds, sources, 2);
      repeat (30) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      begin
        int requests_taken;
        int records_taken;
        requests_taken = 0;
        records_taken = 0;
        fork
          reg_check(REG_CTRL, 32'h1, 32'h1);
          repeat (60) begin
            @(posedge clk);
            if ((req_valid & req_ready) != 0) requests_taken++;
            if ((rec_valid & rec_ready) != 0) records_taken++;
          end
        join
        note($sformatf("resets in scan_mode: requests taken in %0d and records in %0d of 60 cycles", requests_taken,
                       records_taken));
        if (requests_taken < 20 || records_taken < 20) fail("resets in scan_mode stopped the ports");
      end
      repeat (10) @(posedge clk);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      repeat (10) @(posedge clk);
      scan_mode = 1'b0;
      feed_on = 0;
      wait_quiet("resets in scan_mode", 6000);
      check_counters("resets in scan_mode");
    endtask

    // AXI reset alone: traffic and configuration carry on
    static task automatic test_reset_axi();
      int pool [$];
      int members [$];
      int sources [$];
      int bds [$];
      int spare_ep;
      logic [31:0] irq_before;
      logic [31:0] value;
      logic [31:0] new_enable;
      logic [NODE_DATA_W-1:0] seen;
      logic [EP_WORD_W-1:0] old_word;
      logic [EP_WORD_W-1:0] new_word;
      ep_entry_t entry;
      logic [1:0] resp;
      bit completed;
      realtime axi_period;
      head_t head;
      cycle_limit = 200000;
      axi_period = 2.0 * period_ns;
      bring_up();
      for (int i = 0; i < 24; i++) begin
        pool.push_back(80 * i + 13);
        write_endpoint(pool[i], random_entry(pool[i], $urandom_range(0, 1), 8'd0), 8'h00);
      end
      sources = '{1777, 1778};
      write_endpoint(1777, random_entry(1777, 1, 8'd0), 8'h00);
      write_endpoint(1778, random_entry(1778, 0, 8'd0), 8'h00);
      random_members(members, 255, pool);
      load_list(30, members, 0, SLOTS);
      random_members(members, 8, pool);
      load_list(31, members, 1, SLOTS);
      random_members(members, 5, pool);
      load_list(33, members, 0, SLOTS);
      head = head_table[33];
      head.count = 8'd9;
      write_head(33, head);
      spare_ep = 2047;
      write_endpoint(spare_ep, random_entry(spare_ep, 0, 8'd0), 8'h00);

      // an error bit with its interrupt enabled, so irq is high before each reset
      reg_write(REG_IRQ_ENABLE, 32'h1 << ERR_LIST_SHORT);
      queue_request(0, 33, sources[0]);
      wait_quiet("irq setup", 2000);
      check_errors("irq setup");

      for (int k = 0; k < 10; k++) begin
        queue_request(k % 4, 30, sources[k % 2]);
        queue_request((k + 1) % 4, 31, sources[0]);
        repeat (5 * k + 2) @(posedge clk);

        // an access in progress when the reset asserts
        @(posedge axi_clk);
        case (k % 3)
          0: begin
            new_enable = irq_enable ^ 32'h100;
            fork
              axi_write(REG_IRQ_ENABLE, new_enable, resp, completed);
            join_none
          end
          1: begin
            fork
              axi_read(REG_REQ_COUNT, value, resp, completed);
            join_none
          end
          default: begin
            old_word = ep_table[spare_ep];
            entry = random_entry(spare_ep, 0, 8'd0);
            for (int i = 0; i < 3; i++) set_data_word(i, entry[32*i +: 32]);
            set_data_word(3, {8'h00, entry[119:96]});
            set_table_address(spare_ep, 8'h00);
            new_word = model::secded_encode(EP_DATA_W'(entry), 8'h00);
            @(posedge axi_clk);
            fork
              axi_write(REG_TBL_CTRL, 32'h8000_0012, resp, completed);
            join_none
          end
        endcase
        #(axi_period * (2 * k + 1) / 20.0);
        axi_rst_n = 1'b0;
        axi_rst_epoch++;
        release_axi_reset(4 + (k % 3), axi_period * $urandom_range(1, 9) / 10.0);
        if (irq !== 1'b0) fail("irq high at the end of an AXI reset");

        // the first access after the reset is served
        reg_check(REG_VTEP_IP, 32'hFFFF_FFFF, cfg.vtep_ip);
        if (k % 3 == 0) begin
          reg_read(REG_IRQ_ENABLE, value);
          if (value[ERR_BITS-1:0] !== irq_enable && value[ERR_BITS-1:0] !== new_enable[ERR_BITS-1:0])
            fail($sformatf("IRQ_ENABLE reads %h after an AXI reset during its write", value));
          irq_enable = value[ERR_BITS-1:0];
        end
        if (k % 3 == 2) begin
          wait_table_idle();
          read_table(TARGET_ENDPOINTS, spare_ep, k % 4, 4, seen);
          if (seen[EP_WORD_W-1:0] !== old_word && seen[EP_WORD_W-1:0] !== new_word)
            fail($sformatf("endpoint %0d reads %h after an AXI reset during its write", spare_ep, seen[EP_WORD_W-1:0]));
          ep_table[spare_ep] = seen[EP_WORD_W-1:0];
        end
        wait_quiet("after AXI reset", 6000);
        check_errors($sformatf("AXI reset %0d", k));
      end

      // an AXI reset while the east port is held off
      for (int l = 0; l < REC_LANES; l++) rec_low_until[l] = cycle + 150;
      queue_request(0, 30, sources[1]);
      queue_request(1, 31, sources[0]);
      queue_request(2, 31, sources[1]);
      repeat (60) @(posedge clk);
      assert_axi_reset(axi_period * 0.35);
      release_axi_reset(4, axi_period * 0.5);
      reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      wait_quiet("AXI reset with the east port held", 6000);
      check_counters("reset_axi end");
    endtask

    // both resets, from a random start
    static task automatic random_inputs();
      req_valid <= 4'($urandom);
      req_data <= {12{$urandom}};
      rec_ready <= REC_LANES'($urandom);
      done_valid <= 8'($urandom);
      done_ctx <= {4{$urandom}};
      rel_ready <= 2'($urandom);
      s_axi_awvalid <= #(AXI_DRIVE_SKEW) 1'($urandom);
      s_axi_awaddr <= #(AXI_DRIVE_SKEW) 16'($urandom);
      s_axi_wvalid <= #(AXI_DRIVE_SKEW) 1'($urandom);
      s_axi_wdata <= #(AXI_DRIVE_SKEW) $urandom;
      s_axi_bready <= #(AXI_DRIVE_SKEW) 1'($urandom);
      s_axi_arvalid <= #(AXI_DRIVE_SKEW) 1'($urandom);
      s_axi_araddr <= #(AXI_DRIVE_SKEW) 16'($urandom);
      s_axi_rready <= #(AXI_DRIVE_SKEW) 1'($urandom);
    endtask

    static task automatic idle_inputs();
      req_valid <= '0;
      done_valid <= '0;
      s_axi_awvalid <= #(AXI_DRIVE_SKEW) 1'b0;
      s_axi_wvalid <= #(AXI_DRIVE_SKEW) 1'b0;
      s_axi_arvalid <= #(AXI_DRIVE_SKEW) 1'b0;
      s_axi_bready <= #(AXI_DRIVE_SKEW) 1'b0;
      s_axi_rready <= #(AXI_DRIVE_SKEW) 1'b0;
      for (int p = 0; p < REQ_PORTS; p++) offering[p] = 0;
      for (int l = 0; l < DONE_LANES; l++) done_lane[l] = '0;
    endtask

    static task automatic test_reset_both();
      int bds [$];
      int sources [$];
      realtime axi_period;
      int main_cycles;
      int axi_cycles;
      cycle_limit = 200000;
      axi_period = 2.0 * period_ns;
      done_delay_min = 4;
      done_delay_max = 30;

      // random inputs with both resets released, then both resets at their minimum lengths
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      repeat (20) begin
        @(posedge clk);
        random_inputs();
      end
      @(posedge axi_clk);
      #(axi_period * 0.45);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      rst_epoch++;
      axi_rst_epoch++;
      checks_on = 1;
      axi_checks_on = 1;
      @(posedge axi_clk);
      idle_inputs();
      drivers_on = 1;
      repeat (3) @(posedge axi_clk);
      #(axi_period * 0.2);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      sweep_guard_until = cycle + 64;
      queue_request(0, 0, 0);
      port_q[0].delete();
      reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      expect_slverr_read(REG_VTEP_IP);
      recover_main(1, 1);
      setup_small_tables(bds, sources);

      for (int it = 0; it < 10; it++) begin
        done_keep_pct = (it % 2) ? 100 : 0;
        start_feed(bds, sources, 2);
        repeat ($urandom_range(20, 50)) @(posedge clk);
        feed_on = 0;
        for (int p = 0; p < REQ_PORTS; p++) if (port_q[p].size() == 0) queue_request(p, bds[p], sources[1]);

        // both asserted together, at ten offsets across the two clk cycles of an axi_clk cycle
        @(posedge axi_clk);
        #(axi_period * (2 * it + 1) / 20.0);
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        rst_epoch++;
        axi_rst_epoch++;
        lose_traffic();
        reset_time = $realtime;
        main_cycles = (it % 3 == 1) ? 8 : 12;
        axi_cycles = (it % 3 == 2) ? 4 : 6;
        if (it % 3 == 0) begin
          main_cycles = 8;
          axi_cycles = 4;
        end
        fork
          begin
            repeat (main_cycles) @(posedge clk);
            #(period_ns * $urandom_range(1, 9) / 10.0);
            rst_n = 1'b1;
            sweep_guard_until = cycle + 64;
          end
          begin
            repeat (axi_cycles) @(posedge axi_clk);
            #(period_ns * $urandom_range(1, 9) / 10.0 + ((it % 2) ? period_ns : 0.0));
            axi_rst_n = 1'b1;
          end
        join

        // first access after both have ended
        if (it % 2) expect_slverr_read(REG_IP_HDR);
        else reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
        recover_main(it % 3 == 0, it % 2 == 0);
        start_feed(bds, sources, 2);
        repeat (30) @(posedge clk);
        feed_on = 0;
        wait_quiet("after both resets", 6000);
        check_counters($sformatf("both resets %0d", it));
      end
    endtask

  endclass

  initial begin
    bench::bench_init();
    model::model_init();
    bench::forget_table_registers();
    node_low_next = 0;
    node_high_next = 256;
    done_keep_pct = 0;
    axi_random = 0;
    cycle_limit = 400000;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    req_valid <= '0;
    req_data <= '0;
    rec_ready <= '0;
    done_valid <= '0;
    done_ctx <= '0;
    rel_ready <= '0;
    s_axi_awvalid <= #(AXI_DRIVE_SKEW) 1'b0;
    s_axi_awaddr <= #(AXI_DRIVE_SKEW) '0;
    s_axi_awprot <= #(AXI_DRIVE_SKEW) '0;
    s_axi_wvalid <= #(AXI_DRIVE_SKEW) 1'b0;
    s_axi_wdata <= #(AXI_DRIVE_SKEW) '0;
    s_axi_wstrb <= #(AXI_DRIVE_SKEW) '0;
    s_axi_bready <= #(AXI_DRIVE_SKEW) 1'b0;
    s_axi_arvalid <= #(AXI_DRIVE_SKEW) 1'b0;
    s_axi_araddr <= #(AXI_DRIVE_SKEW) '0;
    s_axi_arprot <= #(AXI_DRIVE_SKEW) '0;
    s_axi_rready <= #(AXI_DRIVE_SKEW) 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fill_cycles = 128;
    window_cycles = 512;
    void'($value$plusargs("fill=%d", fill_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));

    case (test_name)
      "workload": bench::test_workload();
      "latency": bench::test_latency();
      "throughput": bench::test_throughput();
      "lists": bench::test_lists();
      "prune_ecc": bench::test_prune_ecc();
      "count_errors": bench::test_count_errors();
      "tables_axi": bench::test_tables_axi();
      "reset_main": bench::test_reset_main();
      "reset_axi": bench::test_reset_axi();
      "reset_both": bench::test_reset_both();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
