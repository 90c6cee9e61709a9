// State of the 64 soft-bit slots, kept in a ring that brings one slot to its head every cycle.
module demodulator_slots (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [9:0]  block,
  input  logic [9:0]  frame_timeout,
  output logic [5:0]  head,

  // CONTROLLER
  input  logic [5:0]  slot_index,
  input  logic        check,
  input  logic [2:0]  copy_bit,
  input  logic        finish,
  output logic        duplicate,
  output logic        start,

  // FRAME OUTPUT
  input  logic        free,
  input  logic [5:0]  free_index,
  output logic [2:0]  head_received,
  output logic        head_waiting,
  output logic        any_open
);

  // RING
  // Entry i holds slot head + i. Every change to a slot is made as it leaves the head, so a free, a copy's
  // header check and the timeout check meet in one place, in that order.
  logic [2:0]  received [64];          // copies recorded, bit i for copy i+1; zero when the slot is free
  logic [63:0] waiting;                // the frame waits to be sent
  logic [1:0]  active [64];            // copies still in their payload
  logic [9:0]  opened [64];            // low bits of the block in which the slot opened
  logic [63:0] expired;                // the timeout has passed since the slot opened

  logic        freed;
  logic [2:0]  received_free;
  logic        waiting_free;
  logic        accept;
  logic        finished;
  logic [2:0]  received_next;
  logic [1:0]  active_next;
  logic [9:0]  elapsed;
  logic        expired_next;
  logic        waiting_next;
  logic        open_next;

  assign head_received = received[0];
  assign head_waiting = waiting[0];

  // HEAD
  assign freed = free && (head == free_index);
  assign received_free = freed ? 3'd0 : received[0];
  assign waiting_free = freed ? 1'b0 : waiting[0];

  assign duplicate = waiting_free || ((received_free & copy_bit) != 3'd0);
  assign accept = check && (head == slot_index) && !duplicate;
  assign start = accept && (received_free == 3'd0);
  assign finished = finish && (head == slot_index);

  assign received_next = accept ? received_free | copy_bit : received_free;
  assign active_next = start ? 2'd1 : accept ? active[0] + 2'd1 : finished ? active[0] - 2'd1 : active[0];
  assign elapsed = block - opened[0];
  assign expired_next = !start && (expired[0] || elapsed >= frame_timeout);
  assign waiting_next = (received_next != 3'd0) && (active_next == 2'd0) && (expired_next || received_next == 3'b111);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      for (int position = 0; position < 64; position++) begin
        received[position] <= '0;
        active[position] <= '0;
        opened[position] <= '0;
      end
      waiting <= '0;
      expired <= '0;
    end else begin
      head <= head + 6'd1;
      for (int position = 0; position < 63; position++) begin
        received[position] <= received[position + 1];
        active[position] <= active[position + 1];
        opened[position] <= opened[position + 1];
      end
      received[63] <= received_next;
      active[63] <= active_next;
      opened[63] <= start ? block : opened[0];
      waiting <= {waiting_next, waiting[63:1]};
      expired <= {expired_next, expired[63:1]};
    end
  end

  // OPEN SLOTS
  always_comb begin
    open_next = 1'b0;
    for (int position = 0; position < 64; position++) begin
      open_next = open_next | (received[position] != 3'd0);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      any_open <= 1'b0;
    end else begin
      any_open <= open_next;
    end
  end

endmodule
