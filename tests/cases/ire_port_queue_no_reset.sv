// A two-entry queue at a slice port, with the port behaviour of ire_skid: ready is a register, a word sent
// while it falls is kept, and a word reaches the output in the cycle after it is taken. The input's valid and
// the output's ready reach control registers only. Each entry follows the input while it holds no word, so its
// load enable comes from a register, and the output is the entry at the head, chosen by copies of the head
// pointer, one for each group of bits. The output valid is a register of its own.
module ire_port_queue #(
  parameter int WIDTH = 8,
  parameter int GROUP_W = 8
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUPS = (WIDTH + GROUP_W - 1) / GROUP_W;

  logic [1:0]       held;      // entry k holds a word
  logic             head;      // the entry at the head of the queue
  logic             tail;      // the entry that the next word goes to
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  // The next state as a function of the two late port signals: its four cofactors come from registers alone,
  // with the reset folded in, and are kept apart, so that in_valid and out_ready each meet one choice between
  // them ahead of the control registers.
  typedef struct packed {
    logic [1:0] held;
    logic       tail;
    logic       head;
    logic       out_valid;
    logic       in_ready;
  } state_t;

  function automatic state_t step(logic valid, logic ready);
    state_t next;
    logic   push;
    logic   pop;
    push = valid && in_ready;
    pop = out_valid && ready;
    for (int k = 0; k < 2; k++) begin
      next.held[k] = rst_sync_n && ((push && tail == k[0]) || (held[k] && !(pop && head == k[0])));
    end
    next.tail      = rst_sync_n && (tail ^ push);
    next.head      = rst_sync_n && (head ^ pop);
    next.out_valid = rst_sync_n && (push || (held[0] && held[1]) || ((held[0] != held[1]) && !pop));
    next.in_ready  = rst_sync_n && !((held[0] && held[1] && !pop) || ((held[0] != held[1]) && push && !pop));
    return next;
  endfunction

  (* keep *) state_t next_idle;       // neither a word in nor one out
  (* keep *) state_t next_out;        // only the output takes a word
  (* keep *) state_t next_in;         // only a word in
  (* keep *) state_t next_in_out;     // both
  state_t next;

  // always_comb, not assign: the function reads the state, which an assign with constant arguments never sees
  always_comb begin
    next_idle   = step(1'b0, 1'b0);
    next_out    = step(1'b0, 1'b1);
    next_in     = step(1'b1, 1'b0);
    next_in_out = step(1'b1, 1'b1);
  end
  assign next = in_valid ? (out_ready ? next_in_out : next_in) : (out_ready ? next_out : next_idle);

  // the head moves only with the output, the tail only with the input
  logic next_head;
  logic next_tail;
  assign next_head = out_ready ? next_out.head : next_idle.head;
  assign next_tail = in_valid ? next_in.tail : next_idle.tail;

  always_ff @(posedge clk) begin
    // the fault: held is left out of the reset, so it keeps its unknown start until a word is sent or taken
    if (rst_sync_n) begin
      held    <= next.held;
    end
    tail      <= next_tail;
    head      <= next_head;
    out_valid <= next.out_valid;
    in_ready  <= next.in_ready;
  end

  // an entry follows the input while it holds no word
  always_ff @(posedge clk) begin
    if (!held[0]) begin
      entry0 <= in_data;
    end
    if (!held[1]) begin
      entry1 <= in_data;
    end
  end

  // a copy of the head pointer for each group of output bits
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP_W;
    localparam int SIZE = (WIDTH - LOW < GROUP_W) ? WIDTH - LOW : GROUP_W;

    logic head_copy;

    always_ff @(posedge clk) begin
      head_copy <= next_head;
    end

    assign out_data[LOW +: SIZE] = head_copy ? entry1[LOW +: SIZE] : entry0[LOW +: SIZE];
  end

  // a word is taken only into an entry that holds none, and the output valid says that the head holds one
  assert property (@(posedge clk) disable iff (!rst_sync_n) (in_valid && in_ready) |-> !held[tail]);
  assert property (@(posedge clk) disable iff (!rst_sync_n) out_valid == held[head]);

endmodule
