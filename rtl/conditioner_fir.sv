// Sixteen-tap FIR decimating by four for four channels on one multiplier-accumulator.
module conditioner_fir (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [3:0]  slot,             // free-running, indexes the history
  input  logic        cic_valid,
  input  logic [71:0] cic_values,       // outputs of channels 0 to 3
  input  logic        cic_block_end,
  output logic        fir_valid,
  output logic [1:0]  fir_channel,
  output logic [17:0] fir_value
);

  localparam int CHANNELS = 4;
  localparam int TAPS = 16;
  localparam logic signed [9:0] COEFFICIENTS [TAPS] = '{
    -10'sd35, -10'sd68, -10'sd77, -10'sd32, 10'sd82, 10'sd244, 10'sd405, 10'sd505,
    10'sd505, 10'sd405, 10'sd244, 10'sd82, -10'sd32, -10'sd77, -10'sd68, -10'sd35
  };

  logic [17:0]        history [CHANNELS][TAPS];
  logic               push_pending;
  logic               push;
  logic [3:0]         oldest_slot;                // entry of the oldest output
  logic               running;
  logic [5:0]         tap_index;                  // channel in bits 5:4
  logic [3:0]         tap_age;                    // k of h[k] c(q - k)

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [1:0]         operand_channel;
  logic signed [17:0] operand;
  logic signed [9:0]  coefficient;

  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic [1:0]         partial_channel;
  logic signed [21:0] partial [3];           // by coefficient bits 3:0, 7:4 and 9:8

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_channel;
  logic signed [27:0] product;

  logic               sum_done;
  logic [1:0]         sum_channel;
  logic signed [29:0] accumulator;

  logic               history_clock;
  logic               multiply_enable;
  logic               multiply_clock;
  logic               fir_value_clock;

  // HISTORY
  // Each channel keeps its last sixteen outputs in a static array that is
  // read at entry slot, so the entries pass the multiplier in turn, the
  // oldest when slot equals oldest_slot. A new output waits for that slot and
  // takes the place of the oldest, and oldest_slot moves on by one. A block
  // end then reads the history in the following 64 cycles, oldest first.
  assign push = push_pending & (slot == oldest_slot);

  clock_gate u_history_clock_gate (
    .clock       (clock),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < TAPS; k++) begin
          history[c][k] <= '0;
        end
      end
    end else if (push) begin
      for (int c = 0; c < CHANNELS; c++) begin
        history[c][oldest_slot] <= cic_values[18 * c +: 18];
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      push_pending <= 1'b0;
      oldest_slot <= '0;
      running <= 1'b0;
      tap_index <= '0;
    end else begin
      if (cic_valid) begin
        push_pending <= 1'b1;
      end else if (push) begin
        push_pending <= 1'b0;
      end
      if (push) begin
        oldest_slot <= oldest_slot + 4'd1;
      end
      if (push & cic_block_end) begin
        running <= 1'b1;
      end else if (tap_index == 6'd63) begin
        running <= 1'b0;
      end
      if (running) begin
        tap_index <= tap_index + 6'd1;
      end
    end
  end

  // MULTIPLY
  // The 18 x 10 product takes two stages: three partial products of at most
  // four rows each, then their sum.
  assign tap_age = 4'd15 - tap_index[3:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_channel <= '0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_channel <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_channel <= '0;
      sum_done <= 1'b0;
      sum_channel <= '0;
    end else begin
      operand_valid <= running;
      operand_first <= (tap_index[3:0] == 4'd0);
      operand_last <= (tap_index[3:0] == 4'd15);
      operand_channel <= tap_index[5:4];
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
      partial_channel <= operand_channel;
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
      product_channel <= partial_channel;
      sum_done <= product_valid & product_last;
      sum_channel <= product_channel;
    end
  end

  // Each stage and the accumulator take a value only while one passes.
  assign multiply_enable = running | operand_valid | partial_valid | product_valid;

  clock_gate u_multiply_clock_gate (
    .clock       (clock),
    .enable      (multiply_enable),
    .test_enable (test_enable),
    .gated_clock (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    if (running) begin
      operand <= history[tap_index[5:4]][slot];
      coefficient <= COEFFICIENTS[tap_age];
    end
    if (operand_valid) begin
      partial[0] <= operand * $signed({1'b0, coefficient[3:0]});
      partial[1] <= operand * $signed({1'b0, coefficient[7:4]});
      partial[2] <= operand * $signed(coefficient[9:8]);
    end
    if (partial_valid) begin
      product <= 28'(partial[0]) + (28'(partial[1]) <<< 4) + (28'(partial[2]) <<< 8);
    end
  end

  // ACCUMULATE
  always_ff @(posedge multiply_clock) begin
    if (product_valid) begin
      accumulator <= (product_first ? 30'sd0 : accumulator) + 30'(product);
    end
  end

  // OUTPUT
  clock_gate u_fir_value_clock_gate (
    .clock       (clock),
    .enable      (sum_done),
    .test_enable (test_enable),
    .gated_clock (fir_value_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fir_valid <= 1'b0;
    end else begin
      fir_valid <= sum_done;
    end
  end

  always_ff @(posedge fir_value_clock or negedge reset_n) begin
    if (!reset_n) begin
      fir_channel <= '0;
    end else if (sum_done) begin
      fir_channel <= sum_channel;
    end
  end

  always_ff @(posedge fir_value_clock) begin
    if (sum_done) begin
      if (accumulator[29:28] == 2'b01) begin
        fir_value <= 18'h1ffff;
      end else if (accumulator[29:28] == 2'b10) begin
        fir_value <= 18'h20000;
      end else begin
        fir_value <= accumulator[28:11];
      end
    end
  end

endmodule
