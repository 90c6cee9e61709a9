// CIC comb section for four channels on one shared subtractor.
module conditioner_comb (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [3:0]  slot,             // free-running, paces the delay rings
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

  // The delays of the sixteen combs (channel in slot bits 3:2, comb in bits
  // 1:0) turn through a ring every cycle, so the delay of comb s passes the
  // subtractor in slot s. A decimation waits for slot 0 and then runs once
  // round. The high half follows one cycle behind the low half.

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
  assign low_difference = {1'b0, low_input} - {1'b0, low_delay[0]};

  always_ff @(posedge clock) begin
    low_value <= low_difference[19:0];
    borrow <= low_difference[20];
  end

  // HIGH HALF
  assign high_input = (high_slot[1:0] == 2'd0) ? decimated_high[20 * high_slot[3:2] +: 20] : high_value;
  assign high_difference = high_input - high_delay[0] - {19'd0, borrow};

  always_ff @(posedge clock) begin
    high_value <= high_difference;
  end

  // DELAY RINGS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < STEPS; i++) begin
        low_delay[i] <= '0;
        high_delay[i] <= '0;
      end
    end else begin
      for (int i = 0; i < STEPS - 1; i++) begin
        low_delay[i] <= low_delay[i + 1];
        high_delay[i] <= high_delay[i + 1];
      end
      low_delay[STEPS - 1] <= low_running ? low_input : low_delay[0];
      high_delay[STEPS - 1] <= high_running ? high_input : high_delay[0];
    end
  end

  // OUTPUT
  assign cic_block_end = pending_block_end;

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      if (high_running & (high_slot == 4'(4 * c + 3))) begin
        cic_values[18 * c +: 18] <= high_difference[19:2];
      end
    end
  end

endmodule
