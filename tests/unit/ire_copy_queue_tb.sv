// ire_copy_queue against a scoreboard: every copy taken leaves exactly once and unchanged. Three random runs cover
// mixed traffic, filling the queue behind a blocked output, and the wait bound of stored copies while a new copy
// comes every cycle. In every cycle in_ready must not follow in_valid, a copy taken while the output register is
// empty must pass straight into it, and the register must not stay empty while the queue holds copies.
module ire_copy_queue_tb
  import ire_pkg::*;
  import ire_slice_pkg::*;
;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  always #5 clk = !clk;

  logic  in_valid;
  copy_t in_data;
  logic  in_ready;
  logic  out_valid;
  copy_t out_data;
  logic  out_ready;
  logic  backlog;

  ire_copy_queue u_queue (
    .clk, .rst_sync_n,
    .in_valid, .in_data, .in_ready,
    .out_valid, .out_data, .out_ready,
    .backlog
  );

  // the read of a stored copy takes one cycle and the macro answers in the next
  localparam int EMPTY_LIMIT = 2;

  int seed = 1;
  int only_test = 0;
  int failed_tests = 0;

  // scoreboard
  copy_t expected [int];
  int    taken_cycle [int];
  int    taken_open [int];
  int    taken_held [int];
  int    serial;
  int    taken;
  int    given;
  int    cycle;
  int    open_cycles;
  int    empty_run;
  int    stored_before;
  int    longest_wait;
  int    errors;
  bit    bypass_due;
  int    bypass_serial;
  bit    check_wait;
  string test_name;

  task automatic fail(string what);
    errors++;
    if (errors <= 8) $display("FAIL %s at cycle %0d: %s", test_name, cycle, what);
  endtask

  function automatic copy_t new_copy();
    logic [$bits(copy_t)-1:0] bits;
    copy_t copy;
    for (int i = 0; i < $bits(copy_t); i += 32) begin
      bits = {bits, $urandom()};
    end
    copy = copy_t'(bits);
    copy.remote_ip = serial;
    return copy;
  endfunction

  task automatic start(string name);
    test_name = name;
    errors = 0;
    expected.delete();
    taken_cycle.delete();
    taken_open.delete();
    taken_held.delete();
    serial = 0;
    taken = 0;
    given = 0;
    cycle = 0;
    open_cycles = 0;
    empty_run = 0;
    stored_before = 0;
    longest_wait = 0;
    bypass_due = 1'b0;
    check_wait = 1'b0;
    #1;
    rst_sync_n = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_sync_n = 1'b1;
    @(posedge clk);
  endtask

  // one clock cycle: drives change just after the edge, checks just before the next one
  task automatic step(bit valid, bit ready);
    logic ready_idle;
    int   held;
    int   id;
    int   wait_cycles;
    int   wait_bound;

    #1;
    out_ready = ready;
    in_valid = 1'b0;
    in_data = new_copy();
    #1;
    ready_idle = in_ready;
    in_valid = valid;
    #1;
    held = taken - given;

    // control outputs
    if ($isunknown(in_ready) || $isunknown(out_valid)) fail("in_ready or out_valid unknown");
    if (in_ready !== ready_idle) fail($sformatf("in_ready is %b with in_valid 0 and %b with in_valid 1", ready_idle, in_ready));

    // backlog follows the copies behind the output register one cycle late
    if (backlog !== (stored_before > COPY_CLOSE_LEVEL)) fail($sformatf("backlog is %b after %0d copies behind the output register", backlog, stored_before));
    stored_before = held - int'(out_valid);

    // bypass into the empty register
    if (bypass_due) begin
      if (!out_valid) fail($sformatf("copy %0d was taken into an empty queue, but out_valid is 0 in the next cycle", bypass_serial));
      else if (out_data.remote_ip != bypass_serial) fail($sformatf("copy %0d was taken into an empty queue, but copy %0d is at the output", bypass_serial, out_data.remote_ip));
    end
    bypass_due = in_valid && in_ready && !out_valid && held == 0;
    bypass_serial = serial;

    // output register idle
    if (!out_valid && held > 0) empty_run++;
    else empty_run = 0;
    if (empty_run == EMPTY_LIMIT + 1) fail($sformatf("output register empty for %0d cycles while the queue holds %0d copies", empty_run, held));

    // output transfer
    if (out_valid && out_ready) begin
      id = out_data.remote_ip;
      if (!expected.exists(id)) begin
        if (id < serial) fail($sformatf("copy %0d leaves a second time", id));
        else fail($sformatf("copy %0d leaves but was never taken", id));
      end else begin
        if (out_data !== expected[id]) fail($sformatf("copy %0d leaves with other data", id));
        wait_cycles = open_cycles - taken_open[id];
        wait_bound = COPY_WAIT_LIMIT + 2 * taken_held[id] + 10;
        if (check_wait && wait_cycles > wait_bound) fail($sformatf("copy %0d waited %0d open cycles with %0d copies ahead, bound %0d", id, wait_cycles, taken_held[id], wait_bound));
        if (cycle - taken_cycle[id] > longest_wait) longest_wait = cycle - taken_cycle[id];
        expected.delete(id);
        taken_cycle.delete(id);
        taken_open.delete(id);
        taken_held.delete(id);
        given++;
      end
    end

    // input transfer
    if (in_valid && in_ready) begin
      expected[serial] = in_data;
      taken_cycle[serial] = cycle;
      taken_open[serial] = open_cycles;
      taken_held[serial] = held;
      serial++;
      taken++;
    end

    if (out_ready) open_cycles++;
    cycle++;
    @(posedge clk);
  endtask

  task automatic drain(int limit);
    int start_cycle;
    start_cycle = cycle;
    while (taken != given && cycle - start_cycle < limit) step(1'b0, 1'b1);
    repeat (4) step(1'b0, 1'b1);
    if (out_valid) fail("out_valid after the drain");
    if (taken != given) begin
      errors++;
      foreach (expected[id]) begin
        $display("FAIL %s at cycle %0d: %0d of %0d copies never left, the first of them copy %0d, taken at cycle %0d",
                 test_name, cycle, taken - given, taken, id, taken_cycle[id]);
        break;
      end
    end
  endtask

  task automatic finish(string figures);
    $display("%s: %s", test_name, figures);
    if (errors == 0) begin
      $display("%s: pass", test_name);
    end else begin
      $display("%s: FAIL, %0d errors", test_name, errors);
      failed_tests++;
    end
  endtask

  // random traffic
  task automatic test_random();
    int valid_pct;
    int ready_pct;
    start("random traffic");
    for (int phase = 0; phase < 24; phase++) begin
      valid_pct = $urandom_range(5, 100);
      ready_pct = $urandom_range(0, 100);
      if (phase % 6 == 5) ready_pct = 100;
      if (phase % 6 == 2) valid_pct = 100;
      repeat (250) step($urandom_range(1, 100) <= valid_pct, $urandom_range(1, 100) <= ready_pct);
    end
    drain(200);
    finish($sformatf("%0d copies taken, %0d given, longest stay %0d cycles", taken, given, longest_wait));
  endtask

  // fill while blocked
  task automatic test_fill();
    int valid_pct;
    int held;
    int full_held;
    int least_full = COPY_DEPTH + 2;
    int most_held = 0;
    int refused;
    int fill_start;
    start("fill while blocked");
    for (int round = 0; round < 8; round++) begin
      valid_pct = $urandom_range(30, 90);

      // blocked until in_ready stays low
      refused = 0;
      fill_start = cycle;
      while (refused < 40 && cycle - fill_start < 1000) begin
        step($urandom_range(1, 100) <= valid_pct, 1'b0);
        if (in_valid && !in_ready) refused++;
        else if (in_valid) refused = 0;
        held = taken - given;
        if (held > most_held) most_held = held;
        if (held > COPY_DEPTH + 1) fail($sformatf("queue took %0d copies behind a blocked output, more than %0d", held, COPY_DEPTH + 1));
      end
      full_held = taken - given;
      if (refused < 40) fail($sformatf("in_ready still rises after %0d cycles behind a blocked output, %0d copies held", cycle - fill_start, full_held));
      if (full_held < least_full) least_full = full_held;
      if (full_held < COPY_DEPTH - 1) fail($sformatf("queue refused copies at %0d held, fewer than %0d", full_held, COPY_DEPTH - 1));

      // full and nearly full, one copy out now and then
      repeat (300) begin
        step($urandom_range(1, 100) <= valid_pct, $urandom_range(1, 100) <= 4);
        held = taken - given;
        if (held > most_held) most_held = held;
        if (held > COPY_DEPTH + 1) fail($sformatf("queue holds %0d copies, more than %0d", held, COPY_DEPTH + 1));
      end

      // unblock, partly or fully
      if (round % 2 == 0) begin
        drain(200);
      end else begin
        repeat ($urandom_range(5, 60)) step($urandom_range(1, 100) <= valid_pct, 1'b1);
      end
    end
    drain(200);
    finish($sformatf("%0d copies taken, %0d given, %0d to %0d held when full", taken, given, least_full, most_held));
  endtask

  // wait bound of stored copies
  task automatic test_wait();
    int offered_blocked = 0;
    start("stored copy wait");
    check_wait = 1'b1;
    for (int round = 0; round < 30; round++) begin
      repeat ($urandom_range(1, 3)) begin
        repeat ($urandom_range(1, 6)) begin
          if (out_valid) offered_blocked++;
          step(1'b1, 1'b0);
        end
        repeat ($urandom_range(0, 12)) step(1'b1, 1'b1);
      end
      repeat ($urandom_range(20, 160)) step(1'b1, 1'b1);
    end
    repeat (COPY_WAIT_LIMIT + 200) step(1'b1, 1'b1);
    drain(200);
    if (offered_blocked < 100) fail($sformatf("only %0d copies offered behind a blocked output", offered_blocked));
    if (longest_wait < COPY_WAIT_LIMIT / 2) fail($sformatf("longest stay %0d cycles, so no copy waited in the macro", longest_wait));
    finish($sformatf("%0d copies taken, %0d given, %0d offered while blocked, longest stay %0d cycles", taken, given, offered_blocked, longest_wait));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%d", only_test));
    void'($urandom(seed));
    in_valid = 1'b0;
    out_ready = 1'b0;
    in_data = '0;
    if (only_test == 0 || only_test == 1) test_random();
    if (only_test == 0 || only_test == 2) test_fill();
    if (only_test == 0 || only_test == 3) test_wait();
    if (failed_tests == 0) $display("UNIT PASS");
    $finish;
  end

endmodule
