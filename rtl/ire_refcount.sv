module ire_refcount
  import ire_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  input  logic [DONE_LANES-1:0]         done_valid,
  output logic                          done_ready,
  input  logic [DONE_LANES*CTX_W-1:0]   done_ctx,

  input  logic [NUM_SLICES-1:0]         drop_valid,
  output logic [NUM_SLICES-1:0]         drop_ready,
  input  logic [NUM_SLICES*CTX_W-1:0]   drop_ctx,
  input  logic [NUM_SLICES*COUNT_W-1:0] drop_count,

  input  logic                          init_valid,
  output logic                          init_ready,
  input  logic [CTX_W-1:0]              init_ctx,
  input  logic [COUNT_W-1:0]            init_count,

  input  logic                          corr_valid,
  output logic                          corr_ready,
  input  logic [CTX_W-1:0]              corr_ctx,
  input  logic [COUNT_W-1:0]            corr_count,

  output logic [REL_LANES-1:0]          rel_valid,
  input  logic [REL_LANES-1:0]          rel_ready,
  output logic [REL_LANES*CTX_W-1:0]    rel_ctx,

  output logic [3:0]                    ev_underflow,
  output logic                          ev_init_nonzero,
  output logic                          sweep_busy
);

  localparam int BANKS = 16;
  localparam int BANK_W = 4;
  localparam int WORD_W = 6;
  localparam int BYTE_W = 3;
  localparam int RF_W = 64;
  localparam int GROUPS = 4;
  localparam int GROUP_W = 2;
  localparam int GROUP_BANKS = BANKS / GROUPS;
  localparam int LOW_W = BANK_W - GROUP_W;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_PTR_W = 2;
  localparam int QUEUE_COUNT_W = 3;
  localparam int SUM_W = 3;
  localparam int QUEUE_ENTRY_W = CTX_W - BANK_W + LOW_W;
  localparam int LANE_W = 3;
  localparam int TURN_W = 7;
  localparam int UNDERFLOW_W = 4;
  localparam int PAIRS = DONE_LANES * (DONE_LANES - 1) / 2;
  localparam int MISC_LANES = NUM_SLICES + 1;
  localparam int ADDR_W = WORD_W + BYTE_W;
  localparam int CARRY_W = 11;
  localparam int CHOICE_W = SUM_W + ADDR_W;
  localparam int PARTS = 4;
  localparam int PART_BANKS = BANKS / PARTS;
  localparam int PART_W = 6;
  localparam int RELEASE_DEPTH = 3;

  function automatic int pair_index(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  // count sweep after reset

  logic [WORD_W-1:0] sweep_word;
  logic              sweep_last;
  logic              station_rst_n;
  logic              local_rst_n;
  logic              issue_enable_next;

  assign sweep_last = sweep_busy && (&sweep_word);
  assign station_rst_n = rst_sync_n && !sweep_busy;
  assign issue_enable_next = rst_sync_n && (!sweep_busy || sweep_last);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sweep_busy <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_busy) begin
      sweep_word <= sweep_word + 1'b1;
      sweep_busy <= !sweep_last;
    end
  end

  // The queues and banks take the reset one cycle late from a local flop, to
  // keep the port off their wide reset net. They are idle until the sweep
  // ends, so the extra cycle is never seen.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_sync_n;
  end

  // init queue, two entries, entry 0 is the head

  logic [1:0]         init_held;
  logic [1:0]         init_held_next;
  logic [CTX_W-1:0]   init_held_ctx [2];
  logic [COUNT_W-1:0] init_held_count [2];
  logic               init_push;
  logic               init_pop;
  logic               init_push_to_second;

  assign init_push = init_valid && init_ready;
  assign init_push_to_second = init_pop ? init_held[1] : init_held[0];

  always_comb begin
    init_held_next = init_pop ? {1'b0, init_held[1]} : init_held;
    if (init_push) begin
      init_held_next[init_push_to_second] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      init_held <= '0;
      init_ready <= 1'b0;
    end else begin
      init_held <= init_held_next;
      init_ready <= (!sweep_busy || sweep_last) && !init_held_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (init_pop) begin
      init_held_ctx[0] <= init_held_ctx[1];
      init_held_count[0] <= init_held_count[1];
    end
    if (init_push) begin
      init_held_ctx[init_push_to_second] <= init_ctx;
      init_held_count[init_push_to_second] <= init_count;
    end
  end

  // banks of the held inits, decoded into registers for the issue logic
  logic [BANKS-1:0]  init_hit;
  logic [BANKS-1:0]  init_hit_next;
  logic [BANKS-1:0]  init_wait_next;
  logic [BANK_W-1:0] init_next_bank [2];

  always_comb begin
    init_next_bank[0] = init_pop ? init_held_ctx[1][BANK_W-1:0] : init_held_ctx[0][BANK_W-1:0];
    init_next_bank[1] = init_held_ctx[1][BANK_W-1:0];
    if (init_push) begin
      init_next_bank[init_push_to_second] = init_ctx[BANK_W-1:0];
    end
    init_hit_next = init_held_next[0] ? BANKS'(1) << init_next_bank[0] : '0;
    init_wait_next = init_held_next[1] ? BANKS'(1) << init_next_bank[1] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      init_hit <= '0;
    end else begin
      init_hit <= init_hit_next;
    end
  end

  // correction station, then corrections and drops form the other lanes

  logic                       corr_held_valid;
  logic                       corr_held_ready;
  logic [CTX_W+COUNT_W-1:0]   corr_held_data;

  ire_skid #(
    .WIDTH (CTX_W + COUNT_W)
  ) u_corr_skid (
    .clk        (clk),
    .rst_sync_n (station_rst_n),
    .in_valid   (corr_valid),
    .in_ready   (corr_ready),
    .in_data    ({corr_count, corr_ctx}),
    .out_valid  (corr_held_valid),
    .out_ready  (corr_held_ready),
    .out_data   (corr_held_data)
  );

  logic [MISC_LANES-1:0] misc_valid;
  logic [MISC_LANES-1:0] misc_take;
  logic [CTX_W-1:0]      misc_ctx [MISC_LANES];
  logic [COUNT_W-1:0]    misc_count [MISC_LANES];

  always_comb begin
    misc_valid[0] = corr_held_valid;
    misc_ctx[0] = corr_held_data[CTX_W-1:0];
    misc_count[0] = corr_held_data[CTX_W+COUNT_W-1:CTX_W];
    for (int k = 0; k < NUM_SLICES; k++) begin
      misc_valid[k+1] = drop_valid[k];
      misc_ctx[k+1] = drop_ctx[k*CTX_W +: CTX_W];
      misc_count[k+1] = drop_count[k*COUNT_W +: COUNT_W];
    end
  end

  assign corr_held_ready = misc_take[0];
  assign drop_ready = misc_take[MISC_LANES-1:1];

  // done batch: combine returns of one context, keeping the count less one

  logic [CTX_W-1:0]      batch_ctx [DONE_LANES];
  logic [PAIRS-1:0]      batch_same_ctx;
  logic [DONE_LANES-1:0] batch_keep;
  logic [SUM_W-1:0]      batch_sum [DONE_LANES];

  always_comb begin
    for (int i = 0; i < DONE_LANES; i++) begin
      batch_ctx[i] = done_ctx[i*CTX_W +: CTX_W];
    end
    for (int i = 1; i < DONE_LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        batch_same_ctx[pair_index(i, j)] = batch_ctx[i] == batch_ctx[j];
      end
    end
    for (int i = 0; i < DONE_LANES; i++) begin
      batch_keep[i] = done_valid[i];
      batch_sum[i] = '0;
      for (int j = 0; j < i; j++) begin
        if (done_valid[j] && batch_same_ctx[pair_index(i, j)]) begin
          batch_keep[i] = 1'b0;
        end
      end
      for (int j = i + 1; j < DONE_LANES; j++) begin
        if (done_valid[j] && batch_same_ctx[pair_index(j, i)]) begin
          batch_sum[i] = batch_sum[i] + SUM_W'(1);
        end
      end
    end
  end

  // Done queues, one per done lane and bank group (context bits 3:2). A lane
  // writes only its own queues, so no crossbar sits in front of them, and each
  // bank reads the eight heads of its group. The bank of each head is kept
  // decoded in a register, so the bank choice starts from flops.

  logic [DONE_LANES-1:0]    queue_push [GROUPS];
  logic [DONE_LANES-1:0]    queue_pop [GROUPS];
  logic [QUEUE_ENTRY_W-1:0] queue_entry [GROUPS][DONE_LANES][QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0]   queue_head [GROUPS][DONE_LANES];
  logic [QUEUE_PTR_W-1:0]   queue_tail [GROUPS][DONE_LANES];
  logic [QUEUE_COUNT_W-1:0] queue_count [GROUPS][DONE_LANES];
  logic [QUEUE_COUNT_W-1:0] queue_count_next [GROUPS][DONE_LANES];
  logic [QUEUE_ENTRY_W-1:0] queue_front [GROUPS][DONE_LANES];
  logic [SUM_W-1:0]         queue_front_sum [GROUPS][DONE_LANES];
  logic [GROUP_BANKS-1:0]   queue_target [GROUPS][DONE_LANES];
  logic [GROUP_BANKS-1:0]   queue_target_next [GROUPS][DONE_LANES];
  logic [DONE_LANES-1:0]    queue_urgent [GROUPS];
  logic [DONE_LANES-1:0]    queue_urgent_next [GROUPS];
  logic [QUEUE_ENTRY_W-1:0] batch_entry [DONE_LANES];
  logic [DONE_LANES-1:0]    queue_stays_full [GROUPS];
  logic                     batch_intake;
  logic                     queues_open;

  assign batch_intake = done_ready && (|done_valid);

  always_comb begin
    for (int l = 0; l < DONE_LANES; l++) begin
      batch_entry[l] = {batch_ctx[l][CTX_W-1:BANK_W], batch_ctx[l][LOW_W-1:0]};
    end
    queues_open = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < DONE_LANES; l++) begin
        queue_push[g][l] = batch_intake && batch_keep[l] && batch_ctx[l][LOW_W +: GROUP_W] == GROUP_W'(g);
        queue_front[g][l] = queue_entry[g][l][queue_head[g][l]];
        queue_stays_full[g][l] = !queue_pop[g][l]
                                 && (queue_count[g][l] == QUEUE_COUNT_W'(QUEUE_DEPTH)
                                     || (queue_count[g][l] == QUEUE_COUNT_W'(QUEUE_DEPTH - 1) && queue_push[g][l]));
        if (queue_stays_full[g][l]) begin
          queues_open = 1'b0;
        end
      end
    end
  end

  // Next state of each queue, for a pop and for none. The pop comes late from
  // the bank choice and only selects between the two.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < DONE_LANES; l++) begin
        logic [QUEUE_COUNT_W-1:0] count_plus;
        logic [GROUP_BANKS-1:0]   pushed_target;
        logic [GROUP_BANKS-1:0]   second_target;
        logic [GROUP_BANKS-1:0]   stay_target;
        logic [GROUP_BANKS-1:0]   move_target;
        count_plus = queue_count[g][l] + QUEUE_COUNT_W'(queue_push[g][l]);
        pushed_target = queue_push[g][l] ? GROUP_BANKS'(1) << batch_ctx[l][LOW_W-1:0] : '0;
        second_target = GROUP_BANKS'(1) << queue_entry[g][l][queue_head[g][l] + 1'b1][LOW_W-1:0];
        stay_target = queue_count[g][l] == '0 ? pushed_target : queue_target[g][l];
        move_target = queue_count[g][l] == QUEUE_COUNT_W'(1) ? pushed_target : second_target;
        if (queue_pop[g][l]) begin
          queue_count_next[g][l] = count_plus - 1'b1;
          queue_urgent_next[g][l] = count_plus >= QUEUE_COUNT_W'(QUEUE_DEPTH);
          queue_target_next[g][l] = move_target;
        end else begin
          queue_count_next[g][l] = count_plus;
          queue_urgent_next[g][l] = count_plus >= QUEUE_COUNT_W'(QUEUE_DEPTH - 1);
          queue_target_next[g][l] = stay_target;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < DONE_LANES; l++) begin
        if (!local_rst_n) begin
          queue_head[g][l] <= '0;
          queue_tail[g][l] <= '0;
          queue_count[g][l] <= '0;
          queue_target[g][l] <= '0;
          queue_urgent[g][l] <= 1'b0;
        end else begin
          queue_count[g][l] <= queue_count_next[g][l];
          queue_target[g][l] <= queue_target_next[g][l];
          queue_urgent[g][l] <= queue_urgent_next[g][l];
          if (queue_push[g][l]) begin
            queue_tail[g][l] <= queue_tail[g][l] + 1'b1;
          end
          if (queue_pop[g][l]) begin
            queue_head[g][l] <= queue_head[g][l] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < DONE_LANES; l++) begin
        if (queue_push[g][l]) begin
          queue_entry[g][l][queue_tail[g][l]] <= batch_entry[l];
        end
      end
    end
  end

  // Combined counts are stored apart, as wide as the lane needs, because a
  // lane can only combine with the lanes above it.
  for (genvar l = 0; l < DONE_LANES; l++) begin : g_lane_sum
    localparam int WIDTH = $clog2(DONE_LANES - l);
    if (WIDTH > 0) begin : g_stored
      logic [WIDTH-1:0] stored [GROUPS][QUEUE_DEPTH];

      always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (queue_push[g][l]) begin
            stored[g][queue_tail[g][l]] <= batch_sum[l][WIDTH-1:0];
          end
        end
      end

      always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
          queue_front_sum[g][l] = SUM_W'(stored[g][queue_head[g][l]]);
        end
      end
    end else begin : g_none
      always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
          queue_front_sum[g][l] = '0;
        end
      end
    end
  end

  // done_ready is a register, so it falls while any queue could overflow next cycle
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done_ready <= 1'b0;
    end else begin
      done_ready <= (!sweep_busy || sweep_last) && queues_open;
    end
  end

  // lane priority

  // A queue one entry short of full goes first, so that done_ready stays high,
  // and the lowest lane goes first within each class. Two cycles in sixteen the
  // lane named by the upper bits of the turn counter wins outright, so that a
  // head behind lanes that always win still gets its bank.
  logic [TURN_W-1:0]     turn;
  logic [DONE_LANES-1:0] guard_lane;
  logic                  guard_on;
  logic                  misc_first;

  logic [TURN_W-1:0]     turn_next;

  // the guard is decoded into registers to keep it off the bank choice
  assign turn_next = turn + 1'b1;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      turn <= '0;
      guard_lane <= DONE_LANES'(1);
      guard_on <= 1'b1;
    end else begin
      turn <= turn_next;
      guard_lane <= DONE_LANES'(1) << turn_next[TURN_W-1 -: LANE_W];
      guard_on <= turn_next[LANE_W:1] == '0;
    end
  end

  assign misc_first = turn[0];

  function automatic logic [DONE_LANES-1:0] lowest(input logic [DONE_LANES-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  logic [DONE_LANES-1:0] bank_request [BANKS];
  logic [DONE_LANES-1:0] bank_pick [BANKS];
  logic [BANKS-1:0]      pool_has;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [DONE_LANES-1:0] urgent;
      for (int l = 0; l < DONE_LANES; l++) begin
        bank_request[b][l] = queue_target[b / GROUP_BANKS][l][b % GROUP_BANKS];
      end
      urgent = bank_request[b] & queue_urgent[b / GROUP_BANKS];
      if (guard_on && (bank_request[b] & guard_lane) != '0) begin
        bank_pick[b] = guard_lane;
      end else if (urgent != '0) begin
        bank_pick[b] = lowest(urgent);
      end else begin
        bank_pick[b] = lowest(bank_request[b]);
      end
      pool_has[b] = bank_request[b] != '0;
    end
  end

  // first correction or drop lane of each bank

  logic [BANKS-1:0]      misc_has;
  logic [MISC_LANES-1:0] misc_first_lane;
  logic [BANKS-1:0]      misc_lane_bank [MISC_LANES];

  always_comb begin
    misc_has = '0;
    for (int k = 0; k < MISC_LANES; k++) begin
      misc_first_lane[k] = misc_valid[k];
      for (int j = 0; j < k; j++) begin
        if (misc_valid[j] && misc_ctx[j][BANK_W-1:0] == misc_ctx[k][BANK_W-1:0]) begin
          misc_first_lane[k] = 1'b0;
        end
      end
      misc_lane_bank[k] = BANKS'(1) << misc_ctx[k][BANK_W-1:0];
      if (misc_valid[k]) begin
        misc_has[misc_ctx[k][BANK_W-1:0]] = 1'b1;
      end
    end
  end

  // A correction or drop that has waited a cycle takes priority over the done
  // queues on alternate cycles, so that neither starves the other in a bank
  // that both keep busy. A lane that waits stays valid, so a flag implies a
  // request.
  logic [BANKS-1:0] misc_priority_next;
  logic [BANKS-1:0] misc_taken;

  assign misc_priority_next = misc_first ? '0 : misc_has & ~misc_taken;

  // bank issue

  // Each bank takes its next done from the queue heads one cycle ahead and
  // holds it in its choice register, so the queue pop and done_ready depend
  // only on registers and the bank's read address comes from a flop. A bank
  // with an init waiting behind the head issues nothing else, because a
  // decrement of that context must never pass its init. Whether a bank may
  // issue, and which kind of operation has its turn, is decided a cycle ahead
  // into registers, to keep drop_ready and the queue pops short.
  logic [BANKS-1:0]         can_issue;
  logic [BANKS-1:0]         release_room;
  logic [BANKS-1:0]         pool_turn;
  logic [BANKS-1:0]         choice_valid_next;
  logic [BANKS-1:0]         choose_misc;
  logic [BANKS-1:0]         choose_pool;
  logic [BANKS-1:0]         pool_open;
  logic [BANKS-1:0]         misc_turn;
  logic [BANKS-1:0]         misc_open;
  logic [BANKS-1:0]         choice_valid;
  logic [BANKS-1:0]         choice_free;
  logic [CHOICE_W-1:0]      choice_entry [BANKS];
  logic [CHOICE_W-1:0]      pool_entry [BANKS];
  logic [BANKS-1:0]         issue;
  logic [BANKS-1:0]         issue_init;
  logic [BANKS-1:0]         issue_done;
  logic [WORD_W-1:0]        issue_word [BANKS];
  logic [BYTE_W-1:0]        issue_byte [BANKS];
  logic [COUNT_W-1:0]       issue_count [BANKS];
  logic [WORD_W-1:0]        misc_word [BANKS];
  logic [BYTE_W-1:0]        misc_byte [BANKS];
  logic [COUNT_W-1:0]       misc_sum [BANKS];
  logic [1:0]               release_held [BANKS];
  logic [BANKS-1:0]         release_pop;
  logic [BANKS-1:0]         pending;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      misc_open[b] = can_issue[b] && misc_turn[b];
      choose_misc[b] = misc_has[b] && misc_turn[b];
      pool_open[b] = can_issue[b] && pool_turn[b];
      choose_pool[b] = choice_valid[b] && pool_open[b];
      choice_free[b] = !choice_valid[b] || pool_open[b];
      choice_valid_next[b] = choice_free[b] ? pool_has[b] : choice_valid[b];
      issue[b] = can_issue[b] && (init_hit[b] || choose_misc[b] || choose_pool[b]);
      misc_taken[b] = can_issue[b] && choose_misc[b];
      issue_init[b] = init_hit[b];
      issue_done[b] = !init_hit[b] && !choose_misc[b];
    end
  end

  // The release queue of a bank must have room for the operations in flight
  // and one more. The count taken here assumes that the pending operation
  // releases, so it may stop a bank for a cycle that had room. The pop and
  // the issue come late, so they only select among limits on the count of
  // the held and pending entries. A bank pops only while it holds a release.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] taken;
      taken = 3'(release_held[b]) + 3'(pending[b]);
      case ({release_pop[b], issue[b]})
        2'b00: release_room[b] = taken <= 3'(RELEASE_DEPTH - 1);
        2'b01: release_room[b] = taken <= 3'(RELEASE_DEPTH - 2);
        2'b10: release_room[b] = taken <= 3'(RELEASE_DEPTH);
        default: release_room[b] = taken <= 3'(RELEASE_DEPTH - 1);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    can_issue <= issue_enable_next ? release_room : '0;
    if (!local_rst_n) begin
      misc_turn <= '0;
      pool_turn <= '0;
    end else begin
      misc_turn <= ~init_hit_next & ~init_wait_next & (misc_priority_next | ~choice_valid_next);
      pool_turn <= ~init_hit_next & ~init_wait_next & ~misc_priority_next;
    end
  end

  // choice registers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pool_entry[b] = '0;
      for (int l = 0; l < DONE_LANES; l++) begin
        if (bank_pick[b][l]) begin
          pool_entry[b] = pool_entry[b] | {queue_front_sum[b / GROUP_BANKS][l], queue_front[b / GROUP_BANKS][l][QUEUE_ENTRY_W-1:LOW_W]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!local_rst_n) begin
        choice_valid[b] <= 1'b0;
      end else begin
        choice_valid[b] <= choice_valid_next[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (choice_free[b]) begin
        choice_entry[b] <= pool_entry[b];
      end
    end
  end

  // operand select per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      misc_word[b] = '0;
      misc_byte[b] = '0;
      misc_sum[b] = '0;
      for (int k = MISC_LANES - 1; k >= 0; k--) begin
        if (misc_valid[k] && misc_lane_bank[k][b]) begin
          misc_word[b] = misc_ctx[k][BANK_W +: WORD_W];
          misc_byte[b] = misc_ctx[k][BANK_W+WORD_W +: BYTE_W];
          misc_sum[b] = misc_count[k];
        end
      end
      if (init_hit[b]) begin
        issue_word[b] = init_held_ctx[0][BANK_W +: WORD_W];
        issue_byte[b] = init_held_ctx[0][BANK_W+WORD_W +: BYTE_W];
        issue_count[b] = init_held_count[0];
      end else if (choose_misc[b]) begin
        issue_word[b] = misc_word[b];
        issue_byte[b] = misc_byte[b];
        issue_count[b] = misc_sum[b];
      end else begin
        issue_word[b] = choice_entry[b][WORD_W-1:0];
        issue_byte[b] = choice_entry[b][WORD_W +: BYTE_W];
        issue_count[b] = COUNT_W'(choice_entry[b][CHOICE_W-1 -: SUM_W]) + 1'b1;
      end
    end
  end

  // grants
  always_comb begin
    init_pop = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (init_hit[b] && can_issue[b]) begin
        init_pop = 1'b1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      queue_pop[g] = '0;
      for (int i = 0; i < GROUP_BANKS; i++) begin
        if (choice_free[g * GROUP_BANKS + i]) begin
          queue_pop[g] = queue_pop[g] | bank_pick[g * GROUP_BANKS + i];
        end
      end
    end
    for (int k = 0; k < MISC_LANES; k++) begin
      misc_take[k] = misc_first_lane[k] && (misc_open & misc_lane_bank[k]) != '0;
    end
  end

  // count banks: read in the issue cycle, modify and write in the next

  logic [BANKS-1:0]  release_push;
  logic [ADDR_W-1:0] release_address [BANKS];
  logic [UNDERFLOW_W-1:0] bank_underflow [BANKS];
  logic [BANKS-1:0]  bank_init_nonzero;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic               pending_init;
    logic               pending_done;
    logic [WORD_W-1:0]  pending_word;
    logic [BYTE_W-1:0]  pending_byte;
    logic [COUNT_W-1:0] pending_count;
    logic               last_valid;
    logic [WORD_W-1:0]  last_word;
    logic [BYTE_W-1:0]  last_byte;
    logic [COUNT_W-1:0] last_value;
    logic [COUNT_W-1:0] older_value;
    logic [RF_W-1:0]    read_data;
    logic               forward_last;
    logic               forward_older;
    logic [COUNT_W-1:0] old_value;
    logic [COUNT_W-1:0] new_value;
    logic               above;
    logic               write_enable;
    logic [WORD_W-1:0]  write_address;
    logic [RF_W-1:0]    write_data;
    logic [RF_W-1:0]    write_mask;
    logic [1:0]         release_read;
    logic [1:0]         release_write;
    logic [ADDR_W-1:0]  release_entry [RELEASE_DEPTH];

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        pending[b] <= 1'b0;
        last_valid <= 1'b0;
      end else begin
        pending[b] <= issue[b];
        last_valid <= pending[b];
      end
    end

    // The operand registers load in every cycle, since they are read only
    // while pending is set. The sweep writes last_value, so it is held at zero
    // until the sweep ends.
    always_ff @(posedge clk) begin
      pending_init <= issue_init[b];
      pending_done <= issue_done[b];
      pending_word <= issue_word[b];
      pending_byte <= issue_byte[b];
      pending_count <= issue_count[b];
      last_word <= pending_word;
      last_byte <= pending_byte;
      last_value <= sweep_busy ? '0 : new_value;
      older_value <= last_value;
    end

    ire_rf_counts u_bank (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (issue[b]),
      .read_address  (issue_word[b]),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    // The count is written one cycle after it is computed, to keep the macro's
    // setup off the read path. A read therefore misses the writes of the two
    // operations ahead of it, and their counts are forwarded, the later first.
    // The address matches are taken at issue.
    always_ff @(posedge clk) begin
      forward_last <= pending[b] && pending_word == issue_word[b] && pending_byte == issue_byte[b];
      forward_older <= last_valid && last_word == issue_word[b] && last_byte == issue_byte[b];
    end

    always_comb begin
      if (forward_last) begin
        old_value = last_value;
      end else if (forward_older) begin
        old_value = older_value;
      end else begin
        old_value = read_data[pending_byte*COUNT_W +: COUNT_W];
      end
    end
    assign above = old_value > pending_count;

    always_comb begin
      if (pending_init) begin
        new_value = pending_count;
      end else if (above) begin
        new_value = old_value - pending_count;
      end else begin
        new_value = '0;
      end
    end

    assign release_push[b] = pending[b] && (pending_init ? pending_count == '0 : (old_value != '0 && !above));

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        bank_underflow[b] <= '0;
        bank_init_nonzero[b] <= 1'b0;
      end else begin
        bank_underflow[b] <= '0;
        if (pending[b] && !pending_init && pending_count > old_value) begin
          bank_underflow[b] <= pending_done ? UNDERFLOW_W'(pending_count - old_value) : UNDERFLOW_W'(1);
        end
        bank_init_nonzero[b] <= pending[b] && pending_init && old_value != '0;
      end
    end

    // write port, the sweep clears whole words
    always_comb begin
      write_enable = sweep_busy || last_valid;
      write_address = sweep_busy ? sweep_word : last_word;
      write_data = {(RF_W / COUNT_W){last_value}};
      write_mask = {{(RF_W - COUNT_W){1'b0}}, {COUNT_W{1'b1}}} << (last_byte * COUNT_W);
      if (sweep_busy) begin
        write_mask = '1;
      end
    end

    // release queue of the bank
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        release_held[b] <= '0;
        release_read <= '0;
        release_write <= '0;
      end else begin
        if (release_push[b]) begin
          release_held[b] <= release_held[b] - 2'(release_pop[b]) + 1'b1;
        end else begin
          release_held[b] <= release_held[b] - 2'(release_pop[b]);
        end
        if (release_push[b]) begin
          release_write <= release_write == 2'(RELEASE_DEPTH - 1) ? '0 : release_write + 1'b1;
        end
        if (release_pop[b]) begin
          release_read <= release_read == 2'(RELEASE_DEPTH - 1) ? '0 : release_read + 1'b1;
        end
      end
    end

    // Every operation writes its address into the free entry, and only a
    // release moves the write position, so the zero detect is kept off the
    // entry enables. Issue leaves room for the operation, so the entry is free.
    always_ff @(posedge clk) begin
      if (pending[b]) begin
        release_entry[release_write] <= {pending_byte, pending_word};
      end
    end

    assign release_address[b] = release_entry[release_read];

    release_room : assert property (@(posedge clk) disable iff (!local_rst_n)
      !(release_push[b] && !release_pop[b] && release_held[b] == 2'(RELEASE_DEPTH)));

    release_entry_free : assert property (@(posedge clk) disable iff (!local_rst_n)
      pending[b] |-> release_held[b] != 2'(RELEASE_DEPTH));
  end

  // release lanes: lane 0 scans up from the pointer, lane 1 down from below it

  // Each lane's output is a register that is reloaded when empty or taken, so
  // the ports toward the release station start at flops.
  logic [BANK_W-1:0]    release_pointer;
  logic [BANKS-1:0]     release_waiting;
  logic [BANKS-1:0]     upper_mask;
  logic [BANKS-1:0]     upper_waiting;
  logic [BANKS-1:0]     lower_waiting;
  logic [BANK_W-1:0]    up_pick;
  logic [BANK_W-1:0]    down_pick;
  logic                 any_waiting;
  logic [REL_LANES-1:0] release_open;
  logic [REL_LANES-1:0] release_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      release_waiting[b] = release_held[b] != 2'd0;
    end
    upper_mask = {BANKS{1'b1}} << release_pointer;
    upper_waiting = release_waiting & upper_mask;
    lower_waiting = release_waiting & ~upper_mask;
    any_waiting = |release_waiting;

    up_pick = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (upper_waiting != '0 ? upper_waiting[b] : release_waiting[b]) begin
        up_pick = BANK_W'(b);
      end
    end
    down_pick = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (lower_waiting != '0 ? lower_waiting[b] : release_waiting[b]) begin
        down_pick = BANK_W'(b);
      end
    end

    release_open = ~rel_valid | rel_ready;
    release_grant[0] = release_open[0] && any_waiting;
    release_grant[1] = release_open[1] && any_waiting && !(release_grant[0] && down_pick == up_pick);

    release_pop = '0;
    if (release_grant[0]) begin
      release_pop[up_pick] = 1'b1;
    end
    if (release_grant[1]) begin
      release_pop[down_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rel_valid <= '0;
    end else begin
      for (int k = 0; k < REL_LANES; k++) begin
        if (release_open[k]) begin
          rel_valid[k] <= release_grant[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_grant[0]) begin
      rel_ctx[CTX_W-1:0] <= {release_address[up_pick], up_pick};
    end
    if (release_grant[1]) begin
      rel_ctx[CTX_W +: CTX_W] <= {release_address[down_pick], down_pick};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      release_pointer <= '0;
    end else if (release_grant[0]) begin
      release_pointer <= up_pick + 1'b1;
    end else if (release_grant[1]) begin
      release_pointer <= down_pick;
    end
  end

  // event counts, summed over two cycles

  // A cycle with more than 15 underflows carries the rest over. The four parts are added in a cycle of
  // their own, so that only one add meets the carry.
  logic [PART_W-1:0]  underflow_part [PARTS];
  logic [PART_W+1:0]  underflow_parts;
  logic [CARRY_W-1:0] underflow_carry;
  logic [CARRY_W-1:0] underflow_total;
  logic               init_nonzero_seen;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      init_nonzero_seen <= 1'b0;
      for (int p = 0; p < PARTS; p++) begin
        underflow_part[p] <= '0;
      end
    end else begin
      init_nonzero_seen <= |bank_init_nonzero;
      for (int p = 0; p < PARTS; p++) begin
        underflow_part[p] <= PART_W'(bank_underflow[PART_BANKS*p]) + PART_W'(bank_underflow[PART_BANKS*p+1])
                             + PART_W'(bank_underflow[PART_BANKS*p+2]) + PART_W'(bank_underflow[PART_BANKS*p+3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      underflow_parts <= '0;
    end else begin
      underflow_parts <= ((PART_W + 2)'(underflow_part[0]) + (PART_W + 2)'(underflow_part[1]))
                         + ((PART_W + 2)'(underflow_part[2]) + (PART_W + 2)'(underflow_part[3]));
    end
  end

  assign underflow_total = underflow_carry + CARRY_W'(underflow_parts);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ev_underflow <= '0;
      ev_init_nonzero <= 1'b0;
      underflow_carry <= '0;
    end else begin
      ev_init_nonzero <= init_nonzero_seen;
      if (underflow_total > CARRY_W'(15)) begin
        ev_underflow <= 4'd15;
        underflow_carry <= underflow_total - CARRY_W'(15);
      end else begin
        ev_underflow <= underflow_total[3:0];
        underflow_carry <= '0;
      end
    end
  end

  // invariants

  one_init_issue : assert property (@(posedge clk) disable iff (!rst_sync_n)
    $onehot0(init_hit & can_issue));

  no_issue_in_sweep : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(sweep_busy && (issue != '0)));

  queue_room : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(done_ready && done_valid[0] && queue_count[done_ctx[LOW_W +: GROUP_W]][0] == QUEUE_COUNT_W'(QUEUE_DEPTH)));

endmodule
