// CIC comb section for four channels on one shared subtractor.
module conditioner_comb (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [3:0]  slot,             // free-running, indexes the delay arrays
  input  logic        start,
  input  logic        block_end,
  input  logic [79:0] decimated_low,    // integrator bits 19:0 of channels 0 to 3
  input  logic [79:0] decimated_high,   // integrator bits 39:20 of channels 0 to 3
  output logic        cic_valid,
  output logic [71:0] cic_values,       // outputs of channels 0 to 3
  output logic        cic_block_end
);

  localparam int STEPS = 16;

  logic        waiting;
  logic        low_running;
  logic        high_running;
  logic [3:0]  high_slot;
  logic        pending_block_end;
  logic [19:0] low_delay [STEPS];
  logic [19:0] high_delay [STEPS];
  logic [19:0] low_value;
  logic [19:0] high_value;
  logic        borrow;
  logic [19:0] low_input;
  logic [19:0] high_input;
  logic [20:0] low_difference;
  logic [19:0] high_difference;
  logic        low_clock;
  logic        high_clock;
  logic        cic_values_write;
  logic        cic_values_clock;

  // The sixteen combs (channel in slot bits 3:2, comb in bits 1:0) pass the
  // subtractor in turn, comb s in slot s. A decimation waits for slot 0 and
  // then runs once round. The high half follows one cycle behind the low
  // half. Each half keeps its delays in a static array that is read and
  // written at entry slot, so it is clocked only while a decimation runs.

  // SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      low_running <= 1'b0;
      high_running <= 1'b0;
      high_slot <= '0;
      pending_block_end <= 1'b0;
      cic_valid <= 1'b0;
    end else begin
      if (start) begin
        waiting <= 1'b1;
        pending_block_end <= block_end;
      end else if (slot == 4'd15) begin
        waiting <= 1'b0;
      end
      if (slot == 4'd15) begin
        low_running <= waiting;
      end
      high_running <= low_running;
      high_slot <= slot;
      cic_valid <= high_running & (high_slot == 4'd15);
    end
  end

  // LOW HALF
  assign low_input = (slot[1:0] == 2'd0) ? decimated_low[20 * slot[3:2] +: 20] : low_value;
  assign low_difference = {1'b0, low_input} - {1'b0, low_delay[slot]};

  clock_gate u_low_delay_clock_gate (
    .clock       (clock),
    .enable      (low_running),
    .test_enable (test_enable),
    .gated_clock (low_clock)
  );

  always_ff @(posedge low_clock) begin
    if (low_running) begin
      low_value <= low_difference[19:0];
      borrow <= low_difference[20];
    end
  end

  always_ff @(posedge low_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < STEPS; i++) begin
        low_delay[i] <= '0;
      end
    end else if (low_running) begin
      low_delay[slot] <= low_input;
    end
  end

  // HIGH HALF
  // The array is indexed by slot as well, so comb s of the high half, which
  // passes in high slot s, sits in entry s + 1.
  assign high_input = (high_slot[1:0] == 2'd0) ? decimated_high[20 * high_slot[3:2] +: 20] : high_value;
  assign high_difference = high_input - high_delay[slot] - {19'd0, borrow};

  clock_gate u_high_delay_clock_gate (
    .clock       (clock),
    .enable      (high_running),
    .test_enable (test_enable),
    .gated_clock (high_clock)
  );

  always_ff @(posedge high_clock) begin
    if (high_running) begin
      high_value <= high_difference;
    end
  end

  always_ff @(posedge high_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < STEPS; i++) begin
        high_delay[i] <= '0;
      end
    end else if (high_running) begin
      high_delay[slot] <= high_input;
    end
  end

  // OUTPUT
  assign cic_block_end = pending_block_end;
  assign cic_values_write = high_running & (high_slot[1:0] == 2'd3);

  clock_gate u_cic_values_clock_gate (
    .clock       (clock),
    .enable      (cic_values_write),
    .test_enable (test_enable),
    .gated_clock (cic_values_clock)
  );

  always_ff @(posedge cic_values_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (high_running & (high_slot == 4'(4 * c + 3))) begin
        cic_values[18 * c +: 18] <= high_difference[19:2];
      end
    end
  end

endmodule
