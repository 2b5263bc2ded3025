module ire_copy_queue
  import ire_pkg::*;
  import ire_slice_pkg::*;
(
  input  logic  clk,
  input  logic  rst_sync_n,

  input  logic  in_valid,
  input  copy_t in_data,
  output logic  in_ready,

  output logic  out_valid,
  output copy_t out_data,
  input  logic  out_ready,
  output logic  backlog
);

  localparam int PTR_W = $clog2(COPY_DEPTH);
  localparam int AGED_W = $clog2(COPY_DEPTH + COPY_WAIT_LIMIT) + 1;
  localparam int HISTORY = COPY_WAIT_LIMIT - 1;
  localparam int SLOT_W = $clog2(HISTORY);

  logic             take;
  logic             read_waiting;
  logic             read_take;
  logic             read_hold;
  logic             bypass;
  logic             read_issue;
  logic             write;
  logic             cancel;
  logic             force_read;
  logic [PTR_W:0]   stored;
  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] read_pointer;
  logic [HISTORY-1:0] write_history;
  logic [SLOT_W-1:0]  history_slot;
  logic               history_oldest;
  logic [AGED_W-1:0] aged;
  logic [AGED_W-1:0] aged_kept;
  logic [COPY_WORD_W-1:0] sram_rdata;

  // the output register takes a word read from the macro ahead of a new copy, and the new copy is then written, so
  // neither waits. A copy that arrives while a read word waits for the output register drops the read and is
  // written, and the head is read again later, so a blocked lane keeps taking copies. The forced read takes the
  // macro only while the output register can move.
  always_comb begin
    take = !out_valid || out_ready;
    read_take = read_waiting && take;
    read_hold = read_waiting && !take;
    read_issue = stored != '0 && !read_hold && (!in_valid || (force_read && take));
    bypass = in_valid && take && !read_waiting;
    write = in_valid && !bypass && !read_issue
            && stored != (PTR_W+1)'(read_hold ? COPY_DEPTH - 1 : COPY_DEPTH);
    cancel = read_hold && write;
    in_ready = (take && !read_waiting)
               || (!read_hold && !(force_read && take) && stored != (PTR_W+1)'(COPY_DEPTH))
               || (read_hold && stored != (PTR_W+1)'(COPY_DEPTH - 1));
  end

  // write_history marks the writes of the last COPY_WAIT_LIMIT - 1 cycles, and aged is the stored count less those
  // writes, as a signed difference. The copies leave in order, so aged above zero means that the head was written at
  // least COPY_WAIT_LIMIT cycles ago. force_read is registered, and read_issue enters its compare last.
  // The history is a ring written at a turning slot rather than a shift register, whose chain of flops the placer
  // strung across the slice.
  always_comb begin
    history_oldest = write_history[history_slot];
    aged_kept = aged + AGED_W'(history_oldest);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      read_waiting <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      write_history <= '0;
      history_slot <= '0;
      aged <= '0;
      force_read <= 1'b0;
      backlog <= 1'b0;
    end else begin
      if (read_take || bypass) begin
        out_valid <= 1'b1;
      end else if (take) begin
        out_valid <= 1'b0;
      end
      if (read_issue) begin
        read_waiting <= 1'b1;
      end else if (read_take || cancel) begin
        read_waiting <= 1'b0;
      end
      stored <= stored + (PTR_W+1)'(write) + (PTR_W+1)'(cancel) - (PTR_W+1)'(read_issue);
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end else if (cancel) begin
        read_pointer <= read_pointer - 1'b1;
      end

      write_history[history_slot] <= write;
      history_slot <= (int'(history_slot) == HISTORY - 1) ? '0 : history_slot + 1'b1;
      aged <= aged_kept + AGED_W'(cancel) - AGED_W'(read_issue);
      force_read <= !aged_kept[AGED_W-1] && (cancel || aged_kept > AGED_W'(read_issue));

      // a read word that waits still counts
      backlog <= int'(stored) + int'(read_waiting) > COPY_CLOSE_LEVEL;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      out_data <= sram_rdata[$bits(copy_t)-1:0];
    end else if (bypass) begin
      out_data <= in_data;
    end
  end

  ire_sram_copies u_copies (
    .clk        (clk),
    .enable     (read_issue || write),
    .write      (write),
    .address    (write ? write_pointer : read_pointer),
    .write_data (COPY_WORD_W'(in_data)),
    .read_data  (sram_rdata)
  );

endmodule
