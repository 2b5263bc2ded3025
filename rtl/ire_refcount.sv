module ire_refcount
  import ire_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,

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
  localparam int BATCH_SLOTS = 5;
  localparam int BATCH_COUNT_W = 3;
  localparam int SUM_W = 3;
  localparam int PAIRS = DONE_LANES * (DONE_LANES - 1) / 2;
  localparam int MISC_LANES = NUM_SLICES + 1;
  localparam int ADDR_W = WORD_W + BYTE_W;
  localparam int CARRY_W = 7;

  function automatic int pair_index(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  // count sweep after reset

  logic [WORD_W-1:0] sweep_word;
  logic              sweep_last;
  logic              station_rst_n;

  assign sweep_last = sweep_busy && (&sweep_word);
  assign station_rst_n = rst_sync_n && !sweep_busy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sweep_busy <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_busy) begin
      sweep_word <= sweep_word + 1'b1;
      sweep_busy <= !sweep_last;
    end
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
  logic [PAIRS-1:0]      batch_same_bank;
  logic [DONE_LANES-1:0] batch_keep;
  logic [SUM_W-1:0]      batch_sum [DONE_LANES];

  always_comb begin
    for (int i = 0; i < DONE_LANES; i++) begin
      batch_ctx[i] = done_ctx[i*CTX_W +: CTX_W];
    end
    for (int i = 1; i < DONE_LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        batch_same_ctx[pair_index(i, j)] = batch_ctx[i] == batch_ctx[j];
        batch_same_bank[pair_index(i, j)] = batch_ctx[i][BANK_W-1:0] == batch_ctx[j][BANK_W-1:0];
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

  // batch slots, oldest first

  logic [BATCH_SLOTS-1:0]        slot_head;
  logic [BATCH_SLOTS-1:0]        slot_tail;
  logic [BATCH_COUNT_W-1:0] slot_count;
  logic [BATCH_COUNT_W-1:0] slot_count_next;
  logic [DONE_LANES-1:0]   lane_valid [BATCH_SLOTS];
  logic [WORD_W-1:0]       lane_word [BATCH_SLOTS][DONE_LANES];
  logic [BYTE_W-1:0]       lane_byte [BATCH_SLOTS][DONE_LANES];
  logic [BANK_W-1:0]       lane_bank [BATCH_SLOTS][DONE_LANES];
  logic [SUM_W-1:0]        lane_sum [BATCH_SLOTS][DONE_LANES];
  logic [PAIRS-1:0]        lane_same_bank [BATCH_SLOTS];

  logic [DONE_LANES-1:0]   lane_first [BATCH_SLOTS];
  logic [DONE_LANES-1:0]   lane_take [BATCH_SLOTS];
  logic [BANKS-1:0]        slot_has [BATCH_SLOTS];
  logic [BANKS-1:0]        slot_wins [BATCH_SLOTS];
  logic [BATCH_SLOTS-1:0]        slot_older [BATCH_SLOTS];
  logic [BANKS-1:0]        pool_has;
  logic                    batch_intake;
  logic                    head_retire;

  // requests of each slot and bank
  always_comb begin
    for (int s = 0; s < BATCH_SLOTS; s++) begin
      slot_has[s] = '0;
      for (int l = 0; l < DONE_LANES; l++) begin
        lane_first[s][l] = lane_valid[s][l];
        for (int j = 0; j < l; j++) begin
          if (lane_valid[s][j] && lane_same_bank[s][pair_index(l, j)]) begin
            lane_first[s][l] = 1'b0;
          end
        end
        if (lane_valid[s][l]) begin
          slot_has[s][lane_bank[s][l]] = 1'b1;
        end
      end
    end
  end

  // age order from the head
  always_comb begin
    for (int s = 0; s < BATCH_SLOTS; s++) begin
      slot_older[s] = '0;
      for (int t = 0; t < BATCH_SLOTS; t++) begin
        for (int h = 0; h < BATCH_SLOTS; h++) begin
          if (slot_head[h] && ((t - h + BATCH_SLOTS) % BATCH_SLOTS) < ((s - h + BATCH_SLOTS) % BATCH_SLOTS)) begin
            slot_older[s][t] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    pool_has = '0;
    for (int s = 0; s < BATCH_SLOTS; s++) begin
      slot_wins[s] = slot_has[s];
      for (int t = 0; t < BATCH_SLOTS; t++) begin
        if (slot_older[s][t]) begin
          slot_wins[s] = slot_wins[s] & ~slot_has[t];
        end
      end
      pool_has = pool_has | slot_has[s];
    end
  end

  // first correction or drop lane of each bank

  logic [BANKS-1:0] misc_has;
  logic [BANKS-1:0] misc_wins [MISC_LANES];

  always_comb begin
    misc_has = '0;
    for (int k = 0; k < MISC_LANES; k++) begin
      misc_wins[k] = '0;
      if (misc_valid[k] && !misc_has[misc_ctx[k][BANK_W-1:0]]) begin
        misc_wins[k][misc_ctx[k][BANK_W-1:0]] = 1'b1;
      end
      if (misc_valid[k]) begin
        misc_has[misc_ctx[k][BANK_W-1:0]] = 1'b1;
      end
    end
  end

  // A correction or drop that has waited a cycle takes priority over the done
  // pool on alternate cycles, so that neither starves the other in a bank that
  // both keep busy. The waiting flags are registers to keep the drop lanes off
  // the path to done_ready. A lane that waits stays valid, so a flag implies a
  // request.
  logic             misc_first;
  logic [BANKS-1:0] misc_waiting;
  logic [BANKS-1:0] misc_taken;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      misc_first <= 1'b0;
      misc_waiting <= '0;
    end else begin
      misc_first <= !misc_first;
      misc_waiting <= misc_has & ~misc_taken;
    end
  end

  // bank issue

  // A bank with an init waiting behind the head issues nothing else, because a
  // decrement of that context must never pass its init.
  logic [BANKS-1:0]   init_hit;
  logic [BANKS-1:0]   init_wait;
  logic [BANKS-1:0]   can_issue;
  logic [BANKS-1:0]   choose_misc;
  logic [BANKS-1:0]   choose_pool;
  logic [BANKS-1:0]   pool_open;
  logic [BANKS-1:0]   issue;
  logic [BANKS-1:0]   issue_init;
  logic [WORD_W-1:0]  issue_word [BANKS];
  logic [BYTE_W-1:0]  issue_byte [BANKS];
  logic [COUNT_W-1:0] issue_count [BANKS];
  logic [WORD_W-1:0]  pool_word [BANKS];
  logic [BYTE_W-1:0]  pool_byte [BANKS];
  logic [SUM_W-1:0]   pool_sum [BANKS];
  logic [WORD_W-1:0]  misc_word [BANKS];
  logic [BYTE_W-1:0]  misc_byte [BANKS];
  logic [COUNT_W-1:0] misc_sum [BANKS];
  logic [1:0]         release_held [BANKS];
  logic [BANKS-1:0]   pending;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      init_hit[b] = init_held[0] && init_held_ctx[0][BANK_W-1:0] == BANK_W'(b);
      init_wait[b] = init_held[1] && init_held_ctx[1][BANK_W-1:0] == BANK_W'(b);
      can_issue[b] = !sweep_busy && (release_held[b] == 2'd0 || (release_held[b] == 2'd1 && !pending[b]));
      choose_misc[b] = !init_hit[b] && !init_wait[b] && misc_has[b] && ((misc_first && misc_waiting[b]) || !pool_has[b]);
      pool_open[b] = can_issue[b] && !init_hit[b] && !init_wait[b] && !(misc_first && misc_waiting[b]);
      choose_pool[b] = pool_has[b] && pool_open[b];
      issue[b] = can_issue[b] && (init_hit[b] || choose_misc[b] || choose_pool[b]);
      misc_taken[b] = can_issue[b] && choose_misc[b];
      issue_init[b] = init_hit[b];
    end
  end

  // operand select per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pool_word[b] = '0;
      pool_byte[b] = '0;
      pool_sum[b] = '0;
      for (int s = 0; s < BATCH_SLOTS; s++) begin
        for (int l = 0; l < DONE_LANES; l++) begin
          if (lane_first[s][l] && slot_wins[s][b] && lane_bank[s][l] == BANK_W'(b)) begin
            pool_word[b] = pool_word[b] | lane_word[s][l];
            pool_byte[b] = pool_byte[b] | lane_byte[s][l];
            pool_sum[b] = pool_sum[b] | lane_sum[s][l];
          end
        end
      end
      misc_word[b] = '0;
      misc_byte[b] = '0;
      misc_sum[b] = '0;
      for (int k = 0; k < MISC_LANES; k++) begin
        if (misc_wins[k][b]) begin
          misc_word[b] = misc_word[b] | misc_ctx[k][BANK_W +: WORD_W];
          misc_byte[b] = misc_byte[b] | misc_ctx[k][BANK_W+WORD_W +: BYTE_W];
          misc_sum[b] = misc_sum[b] | misc_count[k];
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
        issue_word[b] = pool_word[b];
        issue_byte[b] = pool_byte[b];
        issue_count[b] = COUNT_W'(pool_sum[b]) + 1'b1;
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
    for (int s = 0; s < BATCH_SLOTS; s++) begin
      for (int l = 0; l < DONE_LANES; l++) begin
        lane_take[s][l] = lane_first[s][l] && slot_wins[s][lane_bank[s][l]] && pool_open[lane_bank[s][l]];
      end
    end
    for (int k = 0; k < MISC_LANES; k++) begin
      misc_take[k] = misc_wins[k][misc_ctx[k][BANK_W-1:0]] && can_issue[misc_ctx[k][BANK_W-1:0]]
                     && choose_misc[misc_ctx[k][BANK_W-1:0]];
    end
  end

  // slot bookkeeping

  // The head slot holds the oldest batch and wins every bank it asks for, so its
  // retirement is found without the age order, which is the longer path.
  logic [BATCH_SLOTS-1:0] retire_if_head;

  always_comb begin
    head_retire = 1'b0;
    for (int s = 0; s < BATCH_SLOTS; s++) begin
      retire_if_head[s] = 1'b1;
      for (int l = 0; l < DONE_LANES; l++) begin
        if (lane_valid[s][l] && !(lane_first[s][l] && pool_open[lane_bank[s][l]])) begin
          retire_if_head[s] = 1'b0;
        end
      end
      if (slot_head[s] && slot_count != '0 && retire_if_head[s]) begin
        head_retire = 1'b1;
      end
    end
  end

  assign batch_intake = done_ready && (|done_valid);

  always_comb begin
    slot_count_next = slot_count;
    if (batch_intake && !head_retire) begin
      slot_count_next = slot_count + 1'b1;
    end else if (!batch_intake && head_retire) begin
      slot_count_next = slot_count - 1'b1;
    end
  end

  // done_ready is a register, so a slot freed in this cycle is offered in the next
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_head <= BATCH_SLOTS'(1);
      slot_tail <= BATCH_SLOTS'(1);
      slot_count <= '0;
      done_ready <= 1'b0;
    end else begin
      if (head_retire) begin
        slot_head <= {slot_head[BATCH_SLOTS-2:0], slot_head[BATCH_SLOTS-1]};
      end
      if (batch_intake) begin
        slot_tail <= {slot_tail[BATCH_SLOTS-2:0], slot_tail[BATCH_SLOTS-1]};
      end
      slot_count <= slot_count_next;
      done_ready <= (!sweep_busy || sweep_last) && slot_count_next != BATCH_COUNT_W'(BATCH_SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BATCH_SLOTS; s++) begin
      if (!rst_sync_n) begin
        lane_valid[s] <= '0;
      end else if (batch_intake && slot_tail[s]) begin
        lane_valid[s] <= batch_keep;
      end else begin
        lane_valid[s] <= lane_valid[s] & ~lane_take[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BATCH_SLOTS; s++) begin
      if (batch_intake && slot_tail[s]) begin
        lane_same_bank[s] <= batch_same_bank;
        for (int l = 0; l < DONE_LANES; l++) begin
          lane_word[s][l] <= batch_ctx[l][BANK_W +: WORD_W];
          lane_byte[s][l] <= batch_ctx[l][BANK_W+WORD_W +: BYTE_W];
          lane_bank[s][l] <= batch_ctx[l][BANK_W-1:0];
          lane_sum[s][l] <= batch_sum[l];
        end
      end
    end
  end

  // count banks: read in the issue cycle, modify and write in the next

  logic [BANKS-1:0]  release_push;
  logic [BANKS-1:0]  release_pop;
  logic [ADDR_W-1:0] release_address [BANKS];
  logic [BANKS-1:0]  bank_underflow;
  logic [BANKS-1:0]  bank_init_nonzero;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic               pending_init;
    logic [WORD_W-1:0]  pending_word;
    logic [BYTE_W-1:0]  pending_byte;
    logic [COUNT_W-1:0] pending_count;
    logic               last_valid;
    logic [WORD_W-1:0]  last_word;
    logic [BYTE_W-1:0]  last_byte;
    logic [COUNT_W-1:0] last_value;
    logic               older_valid;
    logic [WORD_W-1:0]  older_word;
    logic [BYTE_W-1:0]  older_byte;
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
    logic               release_read;
    logic               release_write;
    logic [ADDR_W-1:0]  release_entry [2];

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        pending[b] <= 1'b0;
        last_valid <= 1'b0;
        older_valid <= 1'b0;
      end else begin
        pending[b] <= issue[b];
        last_valid <= pending[b];
        older_valid <= last_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (issue[b]) begin
        pending_init <= issue_init[b];
        pending_word <= issue_word[b];
        pending_byte <= issue_byte[b];
        pending_count <= issue_count[b];
      end
      last_word <= pending_word;
      last_byte <= pending_byte;
      last_value <= new_value;
      older_word <= last_word;
      older_byte <= last_byte;
      older_value <= last_value;
    end

    ire_rf_counts u_bank (
      .clk           (clk),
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
    assign forward_last = last_valid && last_word == pending_word && last_byte == pending_byte;
    assign forward_older = older_valid && older_word == pending_word && older_byte == pending_byte;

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
      if (!rst_sync_n) begin
        bank_underflow[b] <= 1'b0;
        bank_init_nonzero[b] <= 1'b0;
      end else begin
        bank_underflow[b] <= pending[b] && !pending_init && pending_count > old_value;
        bank_init_nonzero[b] <= pending[b] && pending_init && old_value != '0;
      end
    end

    // write port, the sweep clears whole words
    always_comb begin
      write_enable = sweep_busy || last_valid;
      write_address = sweep_busy ? sweep_word : last_word;
      write_data = sweep_busy ? '0 : {(RF_W / COUNT_W){last_value}};
      write_mask = '0;
      write_mask[last_byte*COUNT_W +: COUNT_W] = '1;
      if (sweep_busy) begin
        write_mask = '1;
      end
    end

    // release queue of the bank
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        release_held[b] <= '0;
        release_read <= 1'b0;
        release_write <= 1'b0;
      end else begin
        release_held[b] <= release_held[b] + 2'(release_push[b]) - 2'(release_pop[b]);
        if (release_push[b]) begin
          release_write <= !release_write;
        end
        if (release_pop[b]) begin
          release_read <= !release_read;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (release_push[b]) begin
        release_entry[release_write] <= {pending_byte, pending_word};
      end
    end

    assign release_address[b] = release_entry[release_read];

    release_room : assert property (@(posedge clk) disable iff (!rst_sync_n)
      !(release_push[b] && !release_pop[b] && release_held[b] == 2'd2));
  end

  // release lanes: lane 0 scans up from the pointer, lane 1 down from below it

  logic [BANK_W-1:0] release_pointer;
  logic [BANKS-1:0]  release_waiting;
  logic [BANKS-1:0]  upper_mask;
  logic [BANKS-1:0]  upper_waiting;
  logic [BANKS-1:0]  lower_waiting;
  logic [BANK_W-1:0] up_pick;
  logic [BANK_W-1:0] down_pick;
  logic              any_waiting;
  logic [1:0]        release_grant;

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

    release_grant[0] = rel_ready[0] && any_waiting;
    release_grant[1] = rel_ready[1] && any_waiting && !(release_grant[0] && down_pick == up_pick);

    release_pop = '0;
    if (release_grant[0]) begin
      release_pop[up_pick] = 1'b1;
    end
    if (release_grant[1]) begin
      release_pop[down_pick] = 1'b1;
    end
  end

  assign rel_valid = release_grant;
  assign rel_ctx = {release_address[down_pick], down_pick, release_address[up_pick], up_pick};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_pointer <= '0;
    end else if (release_grant[0]) begin
      release_pointer <= up_pick + 1'b1;
    end else if (release_grant[1]) begin
      release_pointer <= down_pick;
    end
  end

  // event counts; a cycle with more than 15 underflows carries the rest over

  logic [CARRY_W-1:0] underflow_carry;
  logic [CARRY_W-1:0] underflow_total;

  always_comb begin
    underflow_total = underflow_carry;
    for (int b = 0; b < BANKS; b++) begin
      underflow_total = underflow_total + CARRY_W'(bank_underflow[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ev_underflow <= '0;
      ev_init_nonzero <= 1'b0;
      underflow_carry <= '0;
    end else begin
      ev_init_nonzero <= |bank_init_nonzero;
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

  slot_count_range : assert property (@(posedge clk) disable iff (!rst_sync_n)
    slot_count <= BATCH_COUNT_W'(BATCH_SLOTS));

endmodule
