// Detection queue that also tells whether a bin lies next to a queued one.
module detector_queue #(
  parameter int DEPTH = 64
) (
  input  logic        clock,
  input  logic        core_clock,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        reset_n,
  input  logic        push,
  input  logic [8:0]  push_bin,
  input  logic [22:0] push_block,
  input  logic        pop,
  input  logic [8:0]  probe_bin,
  output logic        probe_hit,
  output logic        head_valid,
  output logic [8:0]  head_bin,
  output logic [22:0] head_block,
  output logic [8:0]  count,
  output logic        full,
  output logic        occupied_next
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [8:0]            entry_bin   [DEPTH];
  logic [22:0]           entry_block [DEPTH];
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      near;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic                  accept_push;
  logic                  accept_pop;
  logic [INDEX_BITS:0]   entries;
  logic [INDEX_BITS:0]   entries_next;
  logic                  storage_clock;

  function automatic logic adjacent(input logic [8:0] bin, input logic [8:0] probe);
    logic [8:0] distance;
    distance = bin - probe;
    return distance == 9'd0 || distance == 9'd1 || distance == 9'd511;
  endfunction

  assign full        = entries[INDEX_BITS];
  assign head_valid  = |entries;
  assign accept_push = push && !full;
  assign accept_pop  = pop && head_valid;
  assign entries_next = entries + (INDEX_BITS + 1)'(accept_push) - (INDEX_BITS + 1)'(accept_pop);
  assign count        = 9'(entries);

  assign occupied_next = |entries_next;
  assign head_bin      = entry_bin[head];
  assign head_block    = entry_block[head];

  // STORAGE
  // The entries change only on a push. Their gate takes the free clock and the unit's enable, so that it is
  // never behind the unit's own gate, and the clock stops on every other cycle.
  clock_gate u_storage_clock_gate (
    .clock       (core_clock),
    .enable      (clock_enable & accept_push),
    .test_enable (test_enable),
    .gated_clock (storage_clock)
  );

  always_ff @(posedge storage_clock) begin
    if (accept_push) begin
      entry_bin[tail]   <= push_bin;
      entry_block[tail] <= push_block;
    end
  end

  // POINTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head        <= '0;
      tail        <= '0;
      entries     <= '0;
      entry_valid <= '0;
    end else begin
      if (accept_pop) begin
        head              <= head + 1'b1;
        entry_valid[head] <= 1'b0;
      end
      if (accept_push) begin
        tail              <= tail + 1'b1;
        entry_valid[tail] <= 1'b1;
      end
      entries <= entries_next;
    end
  end

  // PENDING BINS
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      near[entry] = adjacent(entry_bin[entry], probe_bin);
    end
  end

  assign probe_hit = |(near & entry_valid);

endmodule
