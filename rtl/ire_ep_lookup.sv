module ire_ep_lookup
  import ire_pkg::*;
  import ire_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,

  input  logic                  tbl_ep_write,
  input  logic                  tbl_ep_read,
  input  logic [EP_W-1:0]       tbl_addr,
  input  logic [EP_DATA_W-1:0]  tbl_wdata,
  input  logic [EP_CHECK_W-1:0] tbl_flip,
  output logic [1:0]            tbl_rvalid,
  output logic [1:0][31:0]      tbl_rdata,

  input  logic                  src_valid,
  input  logic [EP_W-1:0]       src_ep,
  input  logic [TAG_W-1:0]      src_tag,
  output logic                  src_hit,
  output src_fields_t           src_hit_fields,
  output logic                  src_done_valid,
  output logic [TAG_W-1:0]      src_done_tag,
  output src_fields_t           src_done_fields,

  input  logic [CL-1:0]         mem_valid,
  input  member_t [CL-1:0]      mem_member,
  output logic [CL-1:0]         mem_accept,

  output logic [CL-1:0]         ret_valid,
  output member_t [CL-1:0]      ret_member,
  output ep_entry_t [CL-1:0]    ret_entry,
  output logic [CL-1:0]         ret_uncorrectable,
  input  logic [CL-1:0]         ret_ready,

  output logic [2:0]            ev_corrected,
  output logic [2:0]            ev_uncorrectable
);

  localparam int QUEUE_PTR_W = $clog2(BANK_QUEUE_DEPTH);
  localparam int HOLD_W = $clog2(RETIRE_HOLD + 1);
  localparam int SOURCE_PTR_W = $clog2(SOURCE_CACHE_ENTRIES);
  localparam int SOURCE_QUEUE_DEPTH = 4;

  // table command, registered after the check bits next to the banks. It takes its bank a cycle after it arrives,
  // and the cache rules below all follow the registered command.
  logic                  command_write;
  logic                  command_read;
  logic [EP_W-1:0]       command_addr;
  logic [BANKS-1:0]      tbl_bank_oh;
  logic [EP_CHECK_W-1:0] tbl_check;
  logic [127:0]          bank_wdata;

  ire_secded u_encode (
    .enc_data     (tbl_wdata),
    .enc_check    (tbl_check),
    .syn_word     ('0),
    .syn_out      (),
    .cor_word     ('0),
    .cor_syndrome ('0),
    .cor_data     (),
    .cor_single   (),
    .cor_double   ()
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
      tbl_bank_oh <= '0;
    end else begin
      command_write <= tbl_ep_write;
      command_read <= tbl_ep_read;
      tbl_bank_oh <= '0;
      if (tbl_ep_write || tbl_ep_read) begin
        tbl_bank_oh[ep_bank(tbl_addr)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    command_addr <= tbl_addr;
    bank_wdata <= {tbl_check ^ tbl_flip, tbl_wdata};
  end

  // cache state
  logic [CACHE_ENTRIES-1:0] cache_valid;
  logic [EP_W-1:0]          cache_ep   [CACHE_ENTRIES];
  ep_entry_t                cache_data [CACHE_ENTRIES];

  // Source entries also go into a cache of their own, which member reads never evict. A stream of member misses
  // would otherwise push the few sources out of the shared cache, and every packet would read its source in each
  // slice ahead of the members in that bank.
  logic [SOURCE_CACHE_ENTRIES-1:0] source_valid;
  logic [EP_W-1:0]                 source_ep  [SOURCE_CACHE_ENTRIES];
  logic [LABEL_W-1:0]              source_esi [SOURCE_CACHE_ENTRIES];
  logic [SHG_W-1:0]                source_shg [SOURCE_CACHE_ENTRIES];

  // source lookup in both caches
  logic [CACHE_ENTRIES-1:0]        src_match;
  logic [SOURCE_CACHE_ENTRIES-1:0] src_source_match;
  ep_entry_t                       src_cached;
  logic [LABEL_W-1:0]              src_source_esi;
  logic [SHG_W-1:0]                src_source_shg;

  always_comb begin
    src_cached = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      src_match[e] = cache_valid[e] && cache_ep[e] == src_ep;
      if (src_match[e]) begin
        src_cached = src_cached | cache_data[e];
      end
    end
    src_source_esi = '0;
    src_source_shg = '0;
    for (int e = 0; e < SOURCE_CACHE_ENTRIES; e++) begin
      src_source_match[e] = source_valid[e] && source_ep[e] == src_ep;
      if (src_source_match[e]) begin
        src_source_esi = src_source_esi | source_esi[e];
        src_source_shg = src_source_shg | source_shg[e];
      end
    end
  end

  assign src_hit = src_valid && ((|src_match) || (|src_source_match));
  assign src_hit_fields.uncorrectable = 1'b0;
  assign src_hit_fields.esi_label = (|src_match) ? src_cached.esi_label : src_source_esi;
  assign src_hit_fields.shg = (|src_match) ? src_cached.shg : src_source_shg;

  // source misses, held while a table command owns their bank
  logic [EP_W-1:0]  source_queue_ep  [SOURCE_QUEUE_DEPTH];
  logic [TAG_W-1:0] source_queue_tag [SOURCE_QUEUE_DEPTH];
  logic [1:0]       source_queue_head;
  logic [1:0]       source_queue_tail;
  logic [2:0]       source_queue_count;
  logic             src_miss;
  logic             src_from_queue;
  logic             src_candidate;
  logic [EP_W-1:0]  src_read_ep;
  logic [TAG_W-1:0] src_read_tag;
  logic [BANKS-1:0] src_bank_oh;
  logic             src_issue;
  logic [BANKS-1:0] src_steer;
  logic [BANKS-1:0] src_issue_oh;
  logic             source_queue_push;
  logic             source_queue_pop;
  logic [BANKS-1:0] bank_wanted;

  // A new source miss gives way to member reads waiting for its bank and is read from the queue next cycle, where
  // it goes first. The members' records are due at once, while the source has the descriptor's lead.
  // The source steers its bank's address and the member grants before the cache compare is known. A bank that a
  // new source steers has no member reads waiting, so it stays idle if the source hits, and only its enable and
  // the read lane wait for the compare.
  always_comb begin
    src_miss = src_valid && !(|src_match) && !(|src_source_match);
    src_from_queue = source_queue_count != '0;
    src_candidate = src_from_queue || src_miss;
    src_read_ep = src_from_queue ? source_queue_ep[source_queue_head] : src_ep;
    src_read_tag = src_from_queue ? source_queue_tag[source_queue_head] : src_tag;
    src_bank_oh = '0;
    src_bank_oh[ep_bank(src_read_ep)] = 1'b1;
    src_steer = src_bank_oh & ~tbl_bank_oh & (src_from_queue ? '1 : ~bank_wanted);
    src_issue = src_candidate && src_steer != '0;
    src_issue_oh = src_issue ? src_bank_oh : '0;
    source_queue_pop = src_from_queue && src_issue;
    source_queue_push = src_miss && (src_from_queue || !src_issue);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      source_queue_head <= '0;
      source_queue_tail <= '0;
      source_queue_count <= '0;
    end else begin
      if (source_queue_push) begin
        source_queue_tail <= source_queue_tail + 2'd1;
      end
      if (source_queue_pop) begin
        source_queue_head <= source_queue_head + 2'd1;
      end
      source_queue_count <= source_queue_count + 3'(source_queue_push) - 3'(source_queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (source_queue_push) begin
      source_queue_ep[source_queue_tail] <= src_ep;
      source_queue_tag[source_queue_tail] <= src_tag;
    end
  end

  // member lookup in the cache at allocation
  logic [CACHE_ENTRIES-1:0] mem_match  [CL];
  logic [CL-1:0]            mem_hit;
  ep_entry_t                mem_cached [CL];
  logic [2:0]               mem_bank   [CL];
  logic [CL-1:0]            rob_room;
  logic [CL-1:0]            queue_room [BANKS];
  logic [CL-1:0]            mem_push;

  always_comb begin
    for (int j = 0; j < CL; j++) begin
      mem_cached[j] = '0;
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        mem_match[j][e] = cache_valid[e] && cache_ep[e] == mem_member[j].ep;
        if (mem_match[j][e]) begin
          mem_cached[j] = mem_cached[j] | cache_data[e];
        end
      end
      mem_hit[j] = |mem_match[j];
      mem_bank[j] = ep_bank(mem_member[j].ep);
      mem_accept[j] = mem_valid[j] && rob_room[j]
                      && (mem_hit[j] || queue_room[mem_bank[j]][j]);
      mem_push[j] = mem_accept[j] && !mem_hit[j];
    end
  end

  // request queues, one per bank and lane, so that a lane's entry goes to its tail without looking at the others
  logic [EP_W-1:0]        queue_ep    [BANKS][CL][BANK_QUEUE_DEPTH];
  logic [ROB_INDEX_W-1:0] queue_index [BANKS][CL][BANK_QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] queue_head  [BANKS][CL];
  logic [QUEUE_PTR_W-1:0] queue_tail  [BANKS][CL];
  logic [QUEUE_PTR_W:0]   queue_count [BANKS][CL];
  logic [ROB_INDEX_W-1:0] rob_tail    [CL];

  // banks with member reads waiting
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wanted[b] = 1'b0;
      for (int j = 0; j < CL; j++) begin
        bank_wanted[b] = bank_wanted[b] || queue_count[b][j] != '0;
      end
    end
  end

  // issue: table command, then source read, then up to READS member reads
  logic [LANE_W-1:0]      queue_turn  [BANKS];
  logic [LANE_W-1:0]      queue_pick  [BANKS];
  logic [EP_W-1:0]        pick_ep     [BANKS];
  logic [OWNER_W-1:0]     pick_owner  [BANKS];
  logic [BANKS-1:0]       mem_request;
  logic [3:0]             request_position [BANKS];
  logic [BANKS-1:0]       mem_grant;
  logic [BANKS-1:0]       read_lane_oh [READS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_pick[b] = queue_turn[b];
      mem_request[b] = 1'b0;
      for (int step = CL - 1; step >= 0; step--) begin
        for (int j = 0; j < CL; j++) begin
          if (int'(queue_turn[b]) == (j + CL - step) % CL && queue_count[b][j] != '0) begin
            queue_pick[b] = LANE_W'(j);
            mem_request[b] = !tbl_bank_oh[b];
          end
        end
      end
      pick_ep[b] = queue_ep[b][queue_pick[b]][queue_head[b][queue_pick[b]]];
      pick_owner[b] = {queue_pick[b], queue_index[b][queue_pick[b]][queue_head[b][queue_pick[b]]]};
    end
    request_position[0] = '0;
    for (int b = 1; b < BANKS; b++) begin
      request_position[b] = request_position[b-1] + 4'(mem_request[b-1]);
    end
    for (int b = 0; b < BANKS; b++) begin
      mem_grant[b] = mem_request[b] && request_position[b] < 4'(READS) && !src_steer[b];
    end
    for (int k = 0; k < READS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        read_lane_oh[k][b] = mem_grant[b] && request_position[b] == 4'(k);
      end
    end
  end

  logic [CL-1:0]          queue_push [BANKS];
  logic [CL-1:0]          queue_pop  [BANKS];
  logic [QUEUE_PTR_W:0]   queue_count_next [BANKS][CL];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < CL; j++) begin
        queue_push[b][j] = mem_push[j] && mem_bank[j] == 3'(b);
        queue_pop[b][j] = mem_grant[b] && queue_pick[b] == LANE_W'(j);
        queue_count_next[b][j] = queue_count[b][j] + (QUEUE_PTR_W+1)'(queue_push[b][j])
                                 - (QUEUE_PTR_W+1)'(queue_pop[b][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int b = 0; b < BANKS; b++) begin
        queue_turn[b] <= '0;
        for (int j = 0; j < CL; j++) begin
          queue_head[b][j] <= '0;
          queue_tail[b][j] <= '0;
          queue_count[b][j] <= '0;
          queue_room[b][j] <= 1'b1;
        end
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (mem_grant[b]) begin
          queue_turn[b] <= (int'(queue_pick[b]) == CL - 1) ? '0 : queue_pick[b] + 1'b1;
        end
        for (int j = 0; j < CL; j++) begin
          if (queue_push[b][j]) begin
            queue_tail[b][j] <= queue_tail[b][j] + 1'b1;
          end
          if (queue_pop[b][j]) begin
            queue_head[b][j] <= queue_head[b][j] + 1'b1;
          end
          queue_count[b][j] <= queue_count_next[b][j];
          queue_room[b][j] <= queue_count_next[b][j] < (QUEUE_PTR_W+1)'(BANK_QUEUE_DEPTH);
        end
      end
    end
  end

  // the tail slot is free, so it is written every cycle and counts only once the tail moves
  always_ff @(posedge clk) begin
    for (int j = 0; j < CL; j++) begin
      if (queue_room[mem_bank[j]][j]) begin
        queue_ep[mem_bank[j]][j][queue_tail[mem_bank[j]][j]] <= mem_member[j].ep;
        queue_index[mem_bank[j]][j][queue_tail[mem_bank[j]][j]] <= rob_tail[j];
      end
    end
  end

  // endpoint banks
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_address [BANKS];
  logic [127:0]     bank_rdata   [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = tbl_bank_oh[b] || src_issue_oh[b] || mem_grant[b];
      bank_write[b] = tbl_bank_oh[b] && command_write;
      if (tbl_bank_oh[b]) begin
        bank_address[b] = ep_row(command_addr);
      end else if (src_steer[b]) begin
        bank_address[b] = ep_row(src_read_ep);
      end else begin
        bank_address[b] = ep_row(pick_ep[b]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ire_sram_endpoints u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_wdata),
      .read_data  (bank_rdata[b])
    );
  end

  // read lanes, issue stage
  logic [READ_LANES-1:0] read_valid;
  logic [BANKS-1:0]      read_bank_oh [READ_LANES];
  logic [EP_W-1:0]       read_ep      [READ_LANES];
  logic [OWNER_W-1:0]    read_owner   [READ_LANES];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= '0;
    end else begin
      for (int k = 0; k < READS; k++) begin
        read_valid[k] <= |read_lane_oh[k];
      end
      read_valid[SOURCE_LANE] <= src_issue;
    end
  end

  logic [EP_W-1:0]    grant_ep    [READS];
  logic [OWNER_W-1:0] grant_owner [READS];

  always_comb begin
    for (int k = 0; k < READS; k++) begin
      grant_ep[k] = '0;
      grant_owner[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_lane_oh[k][b]) begin
          grant_ep[k] = grant_ep[k] | pick_ep[b];
          grant_owner[k] = grant_owner[k] | pick_owner[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < READS; k++) begin
      read_bank_oh[k] <= read_lane_oh[k];
      read_ep[k] <= grant_ep[k];
      read_owner[k] <= grant_owner[k];
    end
    read_bank_oh[SOURCE_LANE] <= src_issue_oh;
    read_ep[SOURCE_LANE] <= src_read_ep;
    read_owner[SOURCE_LANE] <= OWNER_W'(src_read_tag);
  end

  // read word per lane
  logic [EP_WORD_W-1:0]  lane_word  [READ_LANES];
  logic [READ_LANES-1:0] data_valid;
  logic [EP_WORD_W-1:0]  data_word  [READ_LANES];
  logic [EP_W-1:0]       data_ep    [READ_LANES];
  logic [OWNER_W-1:0]    data_owner [READ_LANES];
  logic [READ_LANES-1:0] data_stale;

  always_comb begin
    for (int k = 0; k < READ_LANES; k++) begin
      lane_word[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_bank_oh[k][b]) begin
          lane_word[k] = lane_word[k] | bank_rdata[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= read_valid;
    end
  end

  // a table write while the read is on its way keeps the old word out of the cache
  always_ff @(posedge clk) begin
    for (int k = 0; k < READ_LANES; k++) begin
      data_word[k] <= lane_word[k];
      data_ep[k] <= read_ep[k];
      data_owner[k] <= read_owner[k];
      data_stale[k] <= command_write && command_addr == read_ep[k];
    end
  end

  // syndrome and correction
  ep_entry_t             fixed_entry [READ_LANES];
  logic [READ_LANES-1:0] fixed_single;
  logic [READ_LANES-1:0] fixed_double;

  for (genvar k = 0; k < READ_LANES; k++) begin : g_correct
    logic [EP_CHECK_W-1:0] syndrome;
    logic [EP_DATA_W-1:0]  corrected;

    ire_secded u_syndrome (
      .enc_data     ('0),
      .enc_check    (),
      .syn_word     (data_word[k]),
      .syn_out      (syndrome),
      .cor_word     ('0),
      .cor_syndrome ('0),
      .cor_data     (),
      .cor_single   (),
      .cor_double   ()
    );

    ire_secded u_correct (
      .enc_data     ('0),
      .enc_check    (),
      .syn_word     ('0),
      .syn_out      (),
      .cor_word     (data_word[k]),
      .cor_syndrome (syndrome),
      .cor_data     (corrected),
      .cor_single   (fixed_single[k]),
      .cor_double   (fixed_double[k])
    );

    assign fixed_entry[k] = corrected;
  end

  // the events are registered per lane before they are counted, so the syndrome reaches only flops
  logic [READ_LANES-1:0] event_single;
  logic [READ_LANES-1:0] event_double;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_single <= '0;
      event_double <= '0;
    end else begin
      event_single <= data_valid & fixed_single;
      event_double <= data_valid & fixed_double;
    end
  end

  always_comb begin
    ev_corrected = '0;
    ev_uncorrectable = '0;
    for (int k = 0; k < READ_LANES; k++) begin
      ev_corrected = ev_corrected + 3'(event_single[k]);
      ev_uncorrectable = ev_uncorrectable + 3'(event_double[k]);
    end
  end

  assign src_done_valid = data_valid[SOURCE_LANE];
  assign src_done_tag = data_owner[SOURCE_LANE][TAG_W-1:0];
  assign src_done_fields.uncorrectable = fixed_double[SOURCE_LANE];
  assign src_done_fields.esi_label = fixed_entry[SOURCE_LANE].esi_label;
  assign src_done_fields.shg = fixed_entry[SOURCE_LANE].shg;

  // corrected words wait a cycle before they fill the cache. A write to their index while the read was in the bank
  // or in either of these cycles drops them. Their slots are chosen first, so a word dropped in the fill cycle takes
  // its slot but leaves it invalid.
  logic [READ_LANES-1:0] data_held;
  logic [READ_LANES-1:0] fill_valid;
  logic [EP_W-1:0]       fill_ep    [READ_LANES];
  ep_entry_t             fill_entry [READ_LANES];

  // an entry already cached is not filled twice; a copy filled in the same cycle is harmless, as both hold one word
  always_comb begin
    for (int k = 0; k < READ_LANES; k++) begin
      data_held[k] = 1'b0;
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        data_held[k] = data_held[k] || (cache_valid[e] && cache_ep[e] == data_ep[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_valid <= '0;
    end else begin
      for (int k = 0; k < READ_LANES; k++) begin
        fill_valid[k] <= data_valid[k] && !fixed_double[k] && !data_stale[k] && !data_held[k]
                         && !(command_write && command_addr == data_ep[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < READ_LANES; k++) begin
      fill_ep[k] <= data_ep[k];
      fill_entry[k] <= fixed_entry[k];
    end
  end

  // cache fill
  logic [2:0] fill_slot [READ_LANES];
  logic [2:0] fill_pointer;
  logic [2:0] fill_pointer_next;

  always_comb begin
    fill_pointer_next = fill_pointer;
    for (int k = 0; k < READ_LANES; k++) begin
      fill_slot[k] = fill_pointer_next;
      fill_pointer_next = fill_pointer_next + 3'(fill_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cache_valid <= '0;
      fill_pointer <= '0;
    end else begin
      fill_pointer <= fill_pointer_next;
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        if (command_write && cache_ep[e] == command_addr) begin
          cache_valid[e] <= 1'b0;
        end
        for (int k = 0; k < READ_LANES; k++) begin
          if (fill_valid[k] && fill_slot[k] == 3'(e)) begin
            cache_valid[e] <= !(command_write && command_addr == fill_ep[k]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      for (int k = 0; k < READ_LANES; k++) begin
        if (fill_valid[k] && fill_slot[k] == 3'(e)) begin
          cache_ep[e] <= fill_ep[k];
          cache_data[e] <= fill_entry[k];
        end
      end
    end
  end

  // source cache fill, with the shared cache's rules for words that a write has made stale
  logic                    source_held;
  logic [SOURCE_PTR_W-1:0] source_pointer;

  always_comb begin
    source_held = 1'b0;
    for (int e = 0; e < SOURCE_CACHE_ENTRIES; e++) begin
      source_held = source_held || (source_valid[e] && source_ep[e] == data_ep[SOURCE_LANE]);
    end
  end

  logic source_fill_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      source_fill_valid <= 1'b0;
    end else begin
      source_fill_valid <= data_valid[SOURCE_LANE] && !fixed_double[SOURCE_LANE] && !data_stale[SOURCE_LANE]
                           && !source_held && !(command_write && command_addr == data_ep[SOURCE_LANE]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      source_valid <= '0;
      source_pointer <= '0;
    end else begin
      if (source_fill_valid) begin
        source_pointer <= source_pointer + 1'b1;
      end
      for (int e = 0; e < SOURCE_CACHE_ENTRIES; e++) begin
        if (command_write && source_ep[e] == command_addr) begin
          source_valid[e] <= 1'b0;
        end
        if (source_fill_valid && source_pointer == SOURCE_PTR_W'(e)) begin
          source_valid[e] <= !(command_write && command_addr == fill_ep[SOURCE_LANE]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SOURCE_CACHE_ENTRIES; e++) begin
      if (source_fill_valid && source_pointer == SOURCE_PTR_W'(e)) begin
        source_ep[e] <= fill_ep[SOURCE_LANE];
        source_esi[e] <= fill_entry[SOURCE_LANE].esi_label;
        source_shg[e] <= fill_entry[SOURCE_LANE].shg;
      end
    end
  end

  // Reorder buffers, one per copy lane. Copy order is free within a lane, so an entry retires in any order once its
  // word is in. An entry accepted behind others is held until RETIRE_SLACK cycles after its read would return
  // without a conflict. A lane that takes a member every cycle then has that many cycles of slack for bank
  // conflicts before it misses a record slot. The entry that opens an empty lane is not held, which keeps the first
  // record's latency. Once the lane has run for the hold time, an entry whose word is in may go early in a cycle that
  // no due entry fills, so a gap in the members coming in is bridged from the slack and not passed on to the port.
  // The next entry to retire and the next free entry are chosen a cycle ahead, from both outcomes of this cycle's
  // retirement and cache hit, so the late handshakes only select between them. The head is held one-hot, beside
  // masks of the entries after it and after the last one retired, and the entries whose word is in (early) and
  // those of them that are due (waiting) are registered too, so the choice starts from registers and needs no index
  // arithmetic.
  member_t                rob_member [CL][ROB_DEPTH];
  ep_entry_t              rob_entry  [CL][ROB_DEPTH];
  logic [ROB_DEPTH-1:0]   rob_used   [CL];
  logic [ROB_DEPTH-1:0]   rob_ready  [CL];
  logic [ROB_DEPTH-1:0]   rob_uncorrectable [CL];
  logic [ROB_DEPTH-1:0]   rob_head   [CL];
  logic [ROB_DEPTH-1:0]   rob_head_after [CL];
  logic [CL-1:0]          rob_head_valid;
  logic [ROB_DEPTH-1:0]   rob_turn   [CL];
  logic [ROB_DEPTH-1:0]   rob_returned [CL];
  logic [ROB_DEPTH-1:0]   rob_early  [CL];
  logic [ROB_DEPTH-1:0]   rob_waiting [CL];

  logic [ROB_DEPTH-1:0]   rob_tail_oh   [CL];
  logic [ROB_DEPTH-1:0]   rob_returning [CL];
  logic [ROB_DEPTH-1:0]   rob_used_next  [CL];
  logic [ROB_DEPTH-1:0]   rob_ready_next [CL];
  logic [ROB_DEPTH-1:0]   rob_early_next [CL];
  logic [ROB_DEPTH-1:0]   rob_due_next   [CL];
  logic [2*ROB_DEPTH-1:0] rob_retire_due   [CL];
  logic [2*ROB_DEPTH-1:0] rob_retire_early [CL];
  logic [2*ROB_DEPTH-1:0] rob_idle_due     [CL];
  logic [2*ROB_DEPTH-1:0] rob_idle_early   [CL];
  logic [2*ROB_DEPTH-1:0] rob_retire_next  [CL];
  logic [2*ROB_DEPTH-1:0] rob_idle_next    [CL];
  logic [2*ROB_DEPTH-1:0] rob_tail_next    [CL];
  logic [ROB_DEPTH-1:0]   rob_choice_retire [CL];
  logic [ROB_DEPTH-1:0]   rob_choice_idle   [CL];
  logic [CL-1:0]          rob_retire_settled;
  logic [CL-1:0]          rob_idle_settled;
  logic [HOLD_W:0]        rob_settle    [CL];
  logic [CL-1:0]          rob_retire;
  logic [CL-1:0]          rob_hit_taken;
  logic [CL-1:0]          rob_empty;
  logic [HOLD_W-1:0]      rob_hold [CL][ROB_DEPTH];

  // Entries below each position, from groups of three, so that synthesis keeps every bit two levels deep and does not
  // chain them through each other.
  localparam int ROB_GROUPS = (ROB_DEPTH + 2) / 3;

  function automatic logic [ROB_DEPTH-1:0] rob_below(input logic [ROB_DEPTH-1:0] mask);
    logic [ROB_GROUPS-1:0] group;
    logic [ROB_DEPTH-1:0]  below;
    for (int g = 0; g < ROB_GROUPS; g++) begin
      group[g] = 1'b0;
      for (int e = 3 * g; e < 3 * g + 3 && e < ROB_DEPTH; e++) begin
        group[g] = group[g] || mask[e];
      end
    end
    for (int e = 0; e < ROB_DEPTH; e++) begin
      below[e] = 1'b0;
      for (int g = 0; g < e / 3; g++) begin
        below[e] = below[e] || group[g];
      end
      for (int i = 3 * (e / 3); i < e; i++) begin
        below[e] = below[e] || mask[i];
      end
    end
    return below;
  endfunction

  // first set bit of mask at or after the first bit of from, in circular order, one-hot below the entries after it
  function automatic logic [2*ROB_DEPTH-1:0] rob_first(input logic [ROB_DEPTH-1:0] mask,
                                                       input logic [ROB_DEPTH-1:0] from);
    logic [ROB_DEPTH-1:0] upper;
    logic [ROB_DEPTH-1:0] upper_below;
    logic [ROB_DEPTH-1:0] mask_below;
    upper = mask & from;
    upper_below = rob_below(upper);
    mask_below = rob_below(mask);
    if (upper != '0) begin
      return {upper_below, upper & ~upper_below};
    end
    return {mask_below, mask & ~mask_below};
  endfunction

  // first free entry
  function automatic logic [ROB_INDEX_W-1:0] rob_free(input logic [ROB_DEPTH-1:0] mask);
    logic [ROB_INDEX_W-1:0] index;
    index = '0;
    for (int e = ROB_DEPTH - 1; e >= 0; e--) begin
      if (mask[e]) begin
        index = ROB_INDEX_W'(e);
      end
    end
    return index;
  endfunction

  // words that return in the next cycle
  always_comb begin
    for (int j = 0; j < CL; j++) begin
      rob_returning[j] = '0;
      for (int k = 0; k < READS; k++) begin
        if (read_valid[k] && read_owner[k][OWNER_W-1:ROB_INDEX_W] == LANE_W'(j)) begin
          rob_returning[j][read_owner[k][ROB_INDEX_W-1:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int j = 0; j < CL; j++) begin
        rob_returned[j] <= '0;
      end
    end else begin
      for (int j = 0; j < CL; j++) begin
        rob_returned[j] <= rob_returning[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CL; j++) begin
      ret_valid[j] = rob_head_valid[j];
      ret_member[j] = '0;
      ret_entry[j] = '0;
      ret_uncorrectable[j] = 1'b0;
      for (int e = 0; e < ROB_DEPTH; e++) begin
        if (rob_head[j][e]) begin
          ret_member[j] = ret_member[j] | rob_member[j][e];
          ret_entry[j] = ret_entry[j] | rob_entry[j][e];
          ret_uncorrectable[j] = ret_uncorrectable[j] | rob_uncorrectable[j][e];
        end
      end

      rob_tail_oh[j] = ROB_DEPTH'(1) << rob_tail[j];
      rob_empty[j] = rob_used[j] == '0;
      rob_retire[j] = ret_valid[j] && ret_ready[j];
      rob_hit_taken[j] = mem_accept[j] && mem_hit[j] && rob_empty[j];

      // entry state of the next cycle, with a hold that ends there due
      rob_used_next[j] = (rob_used[j] | (mem_accept[j] ? rob_tail_oh[j] : '0)) & ~(rob_retire[j] ? rob_head[j] : '0);
      rob_ready_next[j] = rob_ready[j] | rob_returned[j];
      if (mem_accept[j]) begin
        rob_ready_next[j][rob_tail[j]] = mem_hit[j];
      end
      rob_early_next[j] = (rob_used_next[j] & rob_ready_next[j]) | rob_returning[j];
      for (int e = 0; e < ROB_DEPTH; e++) begin
        if (mem_accept[j] && rob_tail[j] == ROB_INDEX_W'(e)) begin
          rob_due_next[j][e] = rob_empty[j] || RETIRE_HOLD <= 1;
        end else begin
          rob_due_next[j][e] = rob_hold[j][e] <= HOLD_W'(2);
        end
      end

      // due entries first, early ones once the lane has settled. Both picks are made and the masks only select.
      rob_retire_settled[j] = (rob_waiting[j] & ~rob_head[j]) != '0 || rob_settle[j] != '0;
      rob_idle_settled[j] = rob_waiting[j] != '0 || rob_settle[j] != '0;
      rob_choice_retire[j] = rob_retire_settled[j] ? rob_waiting[j] & ~rob_head[j] : rob_early[j] & ~rob_head[j];
      rob_choice_idle[j] = rob_idle_settled[j] ? rob_waiting[j] : rob_early[j];
      rob_retire_due[j] = rob_first(rob_waiting[j] & ~rob_head[j], rob_head_after[j]);
      rob_retire_early[j] = rob_first(rob_early[j] & ~rob_head[j], rob_head_after[j]);
      rob_idle_due[j] = rob_first(rob_waiting[j], rob_turn[j]);
      rob_idle_early[j] = rob_first(rob_early[j], rob_turn[j]);
      rob_retire_next[j] = rob_retire_settled[j] ? rob_retire_due[j] : rob_retire_early[j];
      rob_idle_next[j] = rob_idle_settled[j] ? rob_idle_due[j] : rob_idle_early[j];
      rob_tail_next[j] = rob_first(rob_tail_oh[j], '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int j = 0; j < CL; j++) begin
        rob_used[j] <= '0;
        rob_ready[j] <= '0;
        rob_early[j] <= '0;
        rob_waiting[j] <= '0;
        rob_head[j] <= '0;
        rob_head_after[j] <= '0;
        rob_head_valid[j] <= 1'b0;
        rob_turn[j] <= '0;
        rob_settle[j] <= '0;
        for (int e = 0; e < ROB_DEPTH; e++) begin
          rob_hold[j][e] <= '0;
        end
        rob_tail[j] <= '0;
        rob_room[j] <= 1'b1;
      end
    end else begin
      for (int j = 0; j < CL; j++) begin
        rob_used[j] <= rob_used_next[j];
        rob_ready[j] <= rob_ready_next[j];
        rob_early[j] <= rob_early_next[j];
        rob_waiting[j] <= rob_early_next[j] & rob_due_next[j];
        for (int e = 0; e < ROB_DEPTH; e++) begin
          if (mem_accept[j] && rob_tail[j] == ROB_INDEX_W'(e)) begin
            rob_hold[j][e] <= rob_empty[j] ? '0 : HOLD_W'(RETIRE_HOLD);
          end else if (rob_hold[j][e] != '0) begin
            rob_hold[j][e] <= rob_hold[j][e] - 1'b1;
          end
        end

        // next entry to retire
        if (rob_retire[j]) begin
          rob_turn[j] <= rob_head_after[j];
          {rob_head_after[j], rob_head[j]} <= rob_retire_next[j];
          rob_head_valid[j] <= rob_choice_retire[j] != '0;
        end else if (!rob_head_valid[j]) begin
          // an empty lane has nothing else to choose, so a cache hit into it heads the buffer, and the late hit
          // only sets the valid bit
          if (rob_empty[j]) begin
            {rob_head_after[j], rob_head[j]} <= rob_tail_next[j];
            rob_head_valid[j] <= rob_hit_taken[j];
          end else begin
            {rob_head_after[j], rob_head[j]} <= rob_idle_next[j];
            rob_head_valid[j] <= rob_choice_idle[j] != '0;
          end
        end

        // settling time from the entry that opened the lane until the first held entry is due
        if (mem_accept[j] && rob_empty[j]) begin
          rob_settle[j] <= (HOLD_W+1)'(RETIRE_HOLD + 1);
        end else if (rob_settle[j] != '0) begin
          rob_settle[j] <= rob_settle[j] - 1'b1;
        end

        // next free entry. An entry retired in this cycle is free for the choice a cycle later.
        if (mem_accept[j]) begin
          rob_tail[j] <= rob_free(~(rob_used[j] | rob_tail_oh[j]));
          rob_room[j] <= ~(rob_used[j] | rob_tail_oh[j]) != '0;
        end else if (!rob_room[j]) begin
          rob_tail[j] <= rob_free(~rob_used[j]);
          rob_room[j] <= ~rob_used[j] != '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CL; j++) begin
      if (rob_room[j]) begin
        rob_member[j][rob_tail[j]] <= mem_member[j];
        rob_entry[j][rob_tail[j]] <= mem_cached[j];
        rob_uncorrectable[j][rob_tail[j]] <= 1'b0;
      end
      for (int k = 0; k < READS; k++) begin
        if (data_valid[k] && data_owner[k][OWNER_W-1:ROB_INDEX_W] == LANE_W'(j)) begin
          rob_entry[j][data_owner[k][ROB_INDEX_W-1:0]] <= fixed_entry[k];
          rob_uncorrectable[j][data_owner[k][ROB_INDEX_W-1:0]] <= fixed_double[k];
        end
      end
    end
  end

  // table reads return the stored word, 32 bits a cycle
  logic             table_read_pending;
  logic [BANKS-1:0] table_read_bank_oh;
  logic [95:0]      table_read_rest;
  logic [1:0]       table_read_left;
  logic [127:0]     table_read_word;

  always_comb begin
    table_read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (table_read_bank_oh[b]) begin
        table_read_word = table_read_word | bank_rdata[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_read_pending <= 1'b0;
      table_read_left <= '0;
      tbl_rvalid <= '0;
    end else begin
      table_read_pending <= command_read;
      if (table_read_pending) begin
        tbl_rvalid <= 2'b11;
        table_read_left <= 2'd3;
      end else if (table_read_left != '0) begin
        tbl_rvalid <= 2'b11;
        table_read_left <= table_read_left - 2'd1;
      end else begin
        tbl_rvalid <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_read_bank_oh <= tbl_bank_oh;
    if (table_read_pending) begin
      tbl_rdata <= {2{table_read_word[31:0]}};
      table_read_rest <= table_read_word[127:32];
    end else begin
      tbl_rdata <= {2{table_read_rest[31:0]}};
      table_read_rest <= {32'd0, table_read_rest[95:32]};
    end
  end

endmodule
