module ire_refcount_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ire_pkg::*;

  localparam int CONTEXTS = 1 << CTX_W;
  localparam int BANKS = 16;
  localparam int WORDS = 64;
  localparam int FREE = 0;
  localparam int OPENING = 1;
  localparam int LIVE = 2;
  localparam int DRAINING = 3;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic scan_en = 1'b0;

  logic [DONE_LANES-1:0]         done_valid = '0;
  logic                          done_ready;
  logic [DONE_LANES*CTX_W-1:0]   done_ctx = '0;
  logic [NUM_SLICES-1:0]         drop_valid = '0;
  logic [NUM_SLICES-1:0]         drop_ready;
  logic [NUM_SLICES*CTX_W-1:0]   drop_ctx = '0;
  logic [NUM_SLICES*COUNT_W-1:0] drop_count = '0;
  logic                          init_valid = 1'b0;
  logic                          init_ready;
  logic [CTX_W-1:0]              init_ctx = '0;
  logic [COUNT_W-1:0]            init_count = '0;
  logic                          corr_valid = 1'b0;
  logic                          corr_ready;
  logic [CTX_W-1:0]              corr_ctx = '0;
  logic [COUNT_W-1:0]            corr_count = '0;
  logic [REL_LANES-1:0]          rel_valid;
  logic [REL_LANES-1:0]          rel_ready = '0;
  logic [REL_LANES*CTX_W-1:0]    rel_ctx;
  logic [3:0]                    ev_underflow;
  logic                          ev_init_nonzero;
  logic                          sweep_busy;

  ire_refcount dut (.*);

  always #5 clk = !clk;

  // count memories seen through the hierarchy
  logic [63:0] peek [BANKS][WORDS];

  for (genvar b = 0; b < BANKS; b++) begin : g_peek
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      assign peek[b][w] = dut.g_bank[b].u_bank.u_sram.mem[w];
    end
  end

  // reference model, updated when an operation is accepted
  int model_count [CONTEXTS];
  int expected_releases [CONTEXTS];
  int remaining [CONTEXTS];
  int state [CONTEXTS];
  int live_list [$];
  int free_list [$];
  int expected_underflow;
  int expected_init_nonzero;
  int seen_underflow;
  int seen_init_nonzero;
  int seen_releases;
  int outstanding_releases;
  int errors;

  // traffic knobs
  int done_percent;
  int drop_percent;
  int corr_percent;
  int init_percent;
  int ready_percent;
  int live_target;
  int same_ctx;
  int same_list [$];
  bit uniform_ctx;
  bit traffic_on;
  int batches_taken;
  real rate;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic int ctx_bank(input int ctx);
    return ctx % BANKS;
  endfunction

  function automatic int stored_count(input int ctx);
    int bank;
    int word;
    int byte_index;
    bank = ctx % BANKS;
    word = (ctx / BANKS) % WORDS;
    byte_index = ctx / (BANKS * WORDS);
    return int'(peek[bank][word][byte_index*8 +: 8]);
  endfunction

  task automatic model_subtract(input int ctx, input int amount);
    if (amount == 0) begin
      return;
    end
    if (model_count[ctx] == 0) begin
      expected_underflow++;
    end else if (amount >= model_count[ctx]) begin
      if (amount > model_count[ctx]) begin
        expected_underflow++;
      end
      model_count[ctx] = 0;
      expected_releases[ctx]++;
      outstanding_releases++;
    end else begin
      model_count[ctx] -= amount;
    end
  endtask

  task automatic model_init(input int ctx, input int amount);
    if (model_count[ctx] != 0) begin
      expected_init_nonzero++;
    end
    model_count[ctx] = amount;
    if (amount == 0) begin
      expected_releases[ctx]++;
      outstanding_releases++;
    end
  endtask

  task automatic model_clear();
    for (int c = 0; c < CONTEXTS; c++) begin
      model_count[c] = 0;
      expected_releases[c] = 0;
      remaining[c] = 0;
      state[c] = FREE;
    end
    outstanding_releases = 0;
    live_list.delete();
    free_list.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      free_list.push_back(c);
    end
  endtask

  // take one unit of a live context's remaining count
  function automatic int pick_live(input int most, output int amount);
    int index;
    int ctx;
    index = $urandom_range(live_list.size() - 1);
    ctx = live_list[index];
    amount = $urandom_range(most, 1);
    if (amount > remaining[ctx]) begin
      amount = remaining[ctx];
    end
    remaining[ctx] -= amount;
    if (remaining[ctx] == 0) begin
      live_list.delete(index);
      state[ctx] = DRAINING;
    end
    return ctx;
  endfunction

  // a release that waits keeps its valid and context
  logic [REL_LANES-1:0]       rel_waiting = '0;
  logic [REL_LANES*CTX_W-1:0] rel_waiting_ctx;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      for (int k = 0; k < REL_LANES; k++) begin
        if (rel_waiting[k] && !(rel_valid[k] && rel_ctx[k*CTX_W +: CTX_W] == rel_waiting_ctx[k*CTX_W +: CTX_W])) begin
          fail($sformatf("release lane %0d changed before its transfer", k));
        end
      end
    end
    rel_waiting <= rst_sync_n ? rel_valid & ~rel_ready : '0;
    rel_waiting_ctx <= rel_ctx;
  end

  // releases
  always @(posedge clk) begin
    if (rst_sync_n) begin
      for (int k = 0; k < REL_LANES; k++) begin
        if (rel_valid[k] && rel_ready[k]) begin
          int ctx;
          ctx = int'(rel_ctx[k*CTX_W +: CTX_W]);
          seen_releases++;
          if (expected_releases[ctx] == 0) begin
            fail($sformatf("unexpected release of context %0d", ctx));
          end else begin
            expected_releases[ctx]--;
            outstanding_releases--;
            if (state[ctx] == DRAINING && model_count[ctx] == 0 && expected_releases[ctx] == 0) begin
              state[ctx] = FREE;
              free_list.push_back(ctx);
            end
          end
        end
      end
      seen_underflow += int'(ev_underflow);
      seen_init_nonzero += int'(ev_init_nonzero);
    end
  end

  // handshakes and new traffic
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      done_valid <= '0;
      drop_valid <= '0;
      init_valid <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      // accepted operations
      if (done_ready && done_valid != '0) begin
        batches_taken++;
        for (int l = 0; l < DONE_LANES; l++) begin
          if (done_valid[l]) begin
            model_subtract(int'(done_ctx[l*CTX_W +: CTX_W]), 1);
          end
        end
        done_valid <= '0;
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (drop_valid[k] && drop_ready[k]) begin
          model_subtract(int'(drop_ctx[k*CTX_W +: CTX_W]), int'(drop_count[k*COUNT_W +: COUNT_W]));
          drop_valid[k] <= 1'b0;
        end
      end
      if (corr_valid && corr_ready) begin
        model_subtract(int'(corr_ctx), int'(corr_count));
        corr_valid <= 1'b0;
      end
      if (init_valid && init_ready) begin
        int ctx;
        ctx = int'(init_ctx);
        model_init(ctx, int'(init_count));
        if (remaining[ctx] == 0) begin
          state[ctx] = DRAINING;
        end else begin
          state[ctx] = LIVE;
          live_list.push_back(ctx);
        end
        init_valid <= 1'b0;
      end

      // new traffic where a lane is free
      if (traffic_on) begin
        if (!(done_valid != '0 && !done_ready)) begin
          logic [DONE_LANES-1:0] lanes;
          lanes = '0;
          if (same_ctx >= 0 && remaining[same_ctx] == 0 && same_list.size() > 0) begin
            same_ctx = same_list.pop_front();
          end
          for (int l = 0; l < DONE_LANES; l++) begin
            int amount;
            int ctx;
            if (uniform_ctx) begin
              lanes[l] = 1'b1;
              done_ctx[l*CTX_W +: CTX_W] <= CTX_W'($urandom_range(CONTEXTS - 1));
            end else if (same_ctx >= 0) begin
              if (remaining[same_ctx] > 0) begin
                remaining[same_ctx]--;
                lanes[l] = 1'b1;
                done_ctx[l*CTX_W +: CTX_W] <= CTX_W'(same_ctx);
              end
            end else if (live_list.size() > 0 && $urandom_range(99) < done_percent) begin
              ctx = pick_live(1, amount);
              lanes[l] = 1'b1;
              done_ctx[l*CTX_W +: CTX_W] <= CTX_W'(ctx);
            end
          end
          done_valid <= lanes;
        end
        for (int k = 0; k < NUM_SLICES; k++) begin
          if (!(drop_valid[k] && !drop_ready[k]) && uniform_ctx && $urandom_range(99) < drop_percent) begin
            drop_valid[k] <= 1'b1;
            drop_ctx[k*CTX_W +: CTX_W] <= CTX_W'($urandom_range(CONTEXTS - 1));
            drop_count[k*COUNT_W +: COUNT_W] <= COUNT_W'(1);
          end else if (!(drop_valid[k] && !drop_ready[k]) && same_ctx < 0 && live_list.size() > 0
              && $urandom_range(99) < drop_percent) begin
            int amount;
            int ctx;
            ctx = pick_live(4, amount);
            drop_valid[k] <= 1'b1;
            drop_ctx[k*CTX_W +: CTX_W] <= CTX_W'(ctx);
            drop_count[k*COUNT_W +: COUNT_W] <= COUNT_W'(amount);
          end
        end
        if (!(corr_valid && !corr_ready) && same_ctx < 0 && !uniform_ctx && live_list.size() > 0
            && $urandom_range(99) < corr_percent) begin
          int amount;
          int ctx;
          ctx = pick_live(3, amount);
          corr_valid <= 1'b1;
          corr_ctx <= CTX_W'(ctx);
          corr_count <= COUNT_W'(amount);
        end
        if (!(init_valid && !init_ready) && !uniform_ctx && free_list.size() > 0 && live_list.size() < live_target
            && $urandom_range(99) < init_percent) begin
          int index;
          int ctx;
          int amount;
          index = $urandom_range(free_list.size() - 1);
          ctx = free_list[index];
          free_list.delete(index);
          amount = ($urandom_range(9) == 0) ? 0 : $urandom_range(255, 1);
          state[ctx] = OPENING;
          remaining[ctx] = amount;
          init_valid <= 1'b1;
          init_ctx <= CTX_W'(ctx);
          init_count <= COUNT_W'(amount);
        end
      end
      rel_ready[0] <= $urandom_range(99) < ready_percent;
      rel_ready[1] <= $urandom_range(99) < ready_percent;
    end
  end

  // ready signals stay low through reset and sweep
  always @(posedge clk) begin
    if (sweep_busy && (done_ready || init_ready || corr_ready || drop_ready != '0)) begin
      fail("a ready is high during reset or sweep");
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset();
    int busy_cycles;
    rst_sync_n = 1'b0;
    cycles(8);
    if (!sweep_busy) begin
      fail("sweep_busy low during reset");
    end
    model_clear();
    @(negedge clk);
    rst_sync_n = 1'b1;
    busy_cycles = 0;
    while (sweep_busy) begin
      @(posedge clk);
      #1;
      busy_cycles++;
    end
    if (busy_cycles != WORDS) begin
      fail($sformatf("sweep took %0d cycles", busy_cycles));
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (peek[b][w] != 64'd0) begin
          fail($sformatf("bank %0d word %0d not cleared by the sweep", b, w));
        end
      end
    end
  endtask

  task automatic wait_all_released(input int limit);
    int waited;
    waited = 0;
    while (outstanding_releases != 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (outstanding_releases != 0) begin
      fail($sformatf("%0d releases missing", outstanding_releases));
    end
  endtask

  task automatic check_memory();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (stored_count(c) != model_count[c]) begin
        fail($sformatf("context %0d holds %0d, model %0d", c, stored_count(c), model_count[c]));
      end
    end
  endtask

  task automatic check_events();
    if (seen_underflow != expected_underflow) begin
      fail($sformatf("underflow events %0d, expected %0d", seen_underflow, expected_underflow));
    end
    if (seen_init_nonzero != expected_init_nonzero) begin
      fail($sformatf("init_nonzero events %0d, expected %0d", seen_init_nonzero, expected_init_nonzero));
    end
  endtask

  // every context is quiet after a drain, so all are free again
  task automatic rebuild_free();
    live_list.delete();
    free_list.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      remaining[c] = 0;
      state[c] = FREE;
      free_list.push_back(c);
    end
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    cycles(4);
    while (done_valid != '0 || drop_valid != '0 || init_valid || corr_valid) begin
      cycles(1);
    end
    ready_percent = 100;
    wait_all_released(2000);
    cycles(8);
    rebuild_free();
  endtask

  task automatic send_init(input int ctx, input int amount);
    @(negedge clk);
    init_valid = 1'b1;
    init_ctx = CTX_W'(ctx);
    init_count = COUNT_W'(amount);
    @(posedge clk);
    while (!init_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    init_valid = 1'b0;
  endtask

  task automatic send_drop(input int slice, input int ctx, input int amount);
    @(negedge clk);
    drop_valid[slice] = 1'b1;
    drop_ctx[slice*CTX_W +: CTX_W] = CTX_W'(ctx);
    drop_count[slice*COUNT_W +: COUNT_W] = COUNT_W'(amount);
    @(posedge clk);
    while (!drop_ready[slice]) begin
      @(posedge clk);
    end
    @(negedge clk);
    drop_valid[slice] = 1'b0;
  endtask

  task automatic send_corr(input int ctx, input int amount);
    @(negedge clk);
    corr_valid = 1'b1;
    corr_ctx = CTX_W'(ctx);
    corr_count = COUNT_W'(amount);
    @(posedge clk);
    while (!corr_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    corr_valid = 1'b0;
  endtask

  task automatic send_done(input int ctx, input int lanes);
    @(negedge clk);
    for (int l = 0; l < DONE_LANES; l++) begin
      done_valid[l] = l < lanes;
      done_ctx[l*CTX_W +: CTX_W] = CTX_W'(ctx);
    end
    @(posedge clk);
    while (!done_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    done_valid = '0;
  endtask

  task automatic directed();
    int released_before;
    ready_percent = 100;
    // decrement in the cycle after the init handshake, on every lane kind
    send_init(100, 5);
    send_drop(2, 100, 1);
    send_done(100, 2);
    send_corr(100, 1);
    send_done(100, 1);
    cycles(10);
    // done on a zero count
    send_done(100, 1);
    // subtract larger than the count
    send_init(201, 3);
    send_drop(0, 201, 5);
    // init on a nonzero count
    send_init(302, 4);
    send_init(302, 2);
    send_corr(302, 2);
    // init of zero releases at once
    send_init(403, 0);
    // eight returns of one context in one batch
    send_init(504, 8);
    send_done(504, 8);
    // combined returns beyond the count underflow once for each done past zero
    send_init(706, 1);
    send_done(706, 3);
    send_done(706, 4);
    send_drop(3, 706, 6);
    // Five inits of zero fill both release lanes and the release queue of
    // bank 7 while releases are held, a sixth waits at the head, and the init
    // of 605 waits behind it. The drop of 605 must wait for its init.
    released_before = seen_releases;
    @(negedge clk);
    rel_ready = '0;
    ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      send_init(16 * i + 7, 0);
    end
    send_init(605, 1);
    fork
      send_drop(1, 605, 1);
      begin
        cycles(30);
        if (seen_releases != released_before) begin
          fail("release passed a lane that was not ready");
        end
        if (drop_valid[1] == 1'b0) begin
          fail("drop of 605 taken before its init");
        end
        ready_percent = 100;
      end
    join
    ready_percent = 100;
    wait_all_released(500);
    cycles(10);
    rebuild_free();
    check_memory();
    check_events();
  endtask

  task automatic random_phase(input int length, input int ready, input int drops);
    done_percent = 70;
    drop_percent = drops;
    corr_percent = 5;
    init_percent = 60;
    ready_percent = ready;
    live_target = 400;
    same_ctx = -1;
    traffic_on = 1'b1;
    cycles(length);
    drain();
    check_memory();
    check_events();
  endtask

  // Every context starts at 255, then each of the eight lanes carries a
  // uniformly random context every cycle, with drops at a light load.
  task automatic rate_random(input int length);
    int start;
    for (int c = 0; c < CONTEXTS; c++) begin
      send_init(c, 255);
    end
    cycles(4);
    done_percent = 100;
    drop_percent = 2;
    corr_percent = 0;
    init_percent = 0;
    ready_percent = 100;
    same_ctx = -1;
    uniform_ctx = 1'b1;
    traffic_on = 1'b1;
    cycles(100);
    start = batches_taken;
    cycles(length);
    rate = real'(batches_taken - start) / real'(length);
    $display("FIGURE random_done_rate %0.4f", rate);
    if (rate < 0.995) begin
      fail($sformatf("random contexts take %0.4f of the full done rate", rate));
    end
    traffic_on = 1'b0;
    cycles(4);
    uniform_ctx = 1'b0;
    drain();
    check_memory();
    check_events();
  endtask

  // All eight lanes on one context every cycle, moving on to the next context of
  // the same bank without a gap. Pairs of contexts share a word.
  task automatic rate_same(input int contexts);
    int start;
    int offered;
    ready_percent = 100;
    init_percent = 0;
    for (int i = 0; i < contexts; i++) begin
      int ctx;
      ctx = 5 + 16 * (i / 2) + 1024 * (i % 2);
      send_init(ctx, 248);
      remaining[ctx] = 248;
      state[ctx] = DRAINING;
      same_list.push_back(ctx);
    end
    cycles(4);
    same_ctx = same_list.pop_front();
    start = batches_taken;
    offered = 0;
    traffic_on = 1'b1;
    while (remaining[same_ctx] > 0 || same_list.size() > 0) begin
      @(posedge clk);
      offered += int'(done_valid != '0);
    end
    traffic_on = 1'b0;
    while (done_valid != '0) begin
      @(posedge clk);
      offered += int'(done_valid != '0);
    end
    same_ctx = -1;
    rate = real'(batches_taken - start) / real'(offered);
    $display("FIGURE same_context_done_rate %0.4f", rate);
    if (batches_taken - start != offered || offered != 31 * contexts) begin
      fail($sformatf("one context took %0d batches in %0d cycles", batches_taken - start, offered));
    end
    drain();
    check_memory();
    check_events();
  endtask

  // garbage in the count memories before the first reset
  for (genvar b = 0; b < BANKS; b++) begin : g_fill
    initial begin
      for (int w = 0; w < WORDS; w++) begin
        dut.g_bank[b].u_bank.u_sram.mem[w] = {$urandom, $urandom};
      end
    end
  end

  initial begin
    errors = 0;
    traffic_on = 1'b0;
    uniform_ctx = 1'b0;
    same_ctx = -1;
    ready_percent = 100;
    model_clear();
    apply_reset();
    $display("phase directed");
    directed();
    $display("phase random");
    random_phase(4000, 100, 10);
    $display("phase release back-pressure");
    random_phase(4000, 20, 20);
    $display("phase same context");
    rate_same(24);
    $display("phase rate");
    rate_random(20000);
    $display("phase reset in traffic");
    done_percent = 80;
    drop_percent = 20;
    corr_percent = 5;
    init_percent = 60;
    ready_percent = 50;
    live_target = 300;
    traffic_on = 1'b1;
    cycles(700);
    traffic_on = 1'b0;
    expected_underflow = 0;
    expected_init_nonzero = 0;
    apply_reset();
    seen_underflow = 0;
    seen_init_nonzero = 0;
    random_phase(2000, 60, 10);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $display("TEST PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
