// Decimates the aligned samples to one buffer word per 256-sample block, or captures them raw.
module conditioner (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,          // opens every clock gate of the unit for scan
  input  logic        sample_valid,
  input  logic [63:0] sample_data,
  input  logic        sample_block_start,
  output logic        sample_ready,
  input  logic        conditioner_enable,
  input  logic        dc_enable,
  input  logic [3:0]  output_shift,
  input  logic        raw_arm,
  input  logic [10:0] raw_count,
  output logic        raw_busy,
  output logic        raw_done,
  output logic [11:0] raw_words,
  output logic        append_valid,
  output logic [31:0] append_data,
  output logic        raw_write_valid,
  output logic [11:0] raw_write_address,
  output logic [31:0] raw_write_data
);

  localparam int CHANNELS = 4;

  logic        accept;
  logic        second_cycle;
  logic [7:0]  next_index;             // place of the next sample in its block
  logic [7:0]  sample_index;
  logic [63:0] sample;
  logic [4:0]  active;                 // integrator stage k is adding in active[k]
  logic [7:1]  decimation_step;
  logic [3:0]  slot;                   // free-running, indexes the delay and history arrays
  logic        decimation_ends_block;

  logic [19:0] chain_low [2];
  logic [19:0] chain_high [2];
  logic [19:0] decimated_low [CHANNELS];
  logic [19:0] decimated_high [CHANNELS];
  logic        sample_clock;
  logic        decimated_low_write;
  logic        decimated_low_clock;
  logic        decimated_high_write;
  logic        decimated_high_clock;

  logic        cic_valid;
  logic [71:0] cic_values;
  logic        cic_block_end;
  logic        fir_valid;
  logic [1:0]  fir_channel;
  logic [17:0] fir_value;
  logic        word_valid;

  logic        raw_take;
  logic        raw_waiting;
  logic        raw_running;
  logic        raw_first_word;
  logic        raw_second_word;

  // INPUT
  // One sample is taken every two cycles at most, because each integrator
  // chain serves two channels.
  assign sample_ready = ~second_cycle;
  assign accept = sample_valid & sample_ready;
  assign sample_index = sample_block_start ? 8'd0 : next_index;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_cycle <= 1'b0;
      slot <= '0;
      next_index <= '0;
      active <= '0;
      decimation_step <= '0;
      decimation_ends_block <= 1'b0;
    end else begin
      second_cycle <= accept;
      slot <= slot + 4'd1;
      active <= {active[3:0], accept | second_cycle};
      decimation_step <= {decimation_step[6:1], accept & (sample_index[5:0] == 6'd63)};
      if (accept) begin
        next_index <= sample_index + 8'd1;
      end
      if (accept & (sample_index[5:0] == 6'd63)) begin
        decimation_ends_block <= (sample_index[7:6] == 2'd3);
      end
    end
  end

  clock_gate u_sample_clock_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (accept) begin
      sample <= sample_data;
    end
  end

  // CIC INTEGRATORS
  // Chain 0 takes lanes 0 and 1, chain 1 lanes 2 and 3. A chain's input and
  // its low result carry the channel that slot[0] selects, and its high
  // result the other one.
  for (genvar g = 0; g < 2; g++) begin : g_chain
    conditioner_integrator u_integrator (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .active      (active),
      .phase       (slot[0]),
      .sample      (sample[32 * g + 16 * slot[0] +: 16]),
      .low_result  (chain_low[g]),
      .high_result (chain_high[g])
    );
  end

  // DECIMATION
  assign decimated_low_write = decimation_step[5] | decimation_step[6];
  assign decimated_high_write = decimation_step[6] | decimation_step[7];

  clock_gate u_decimated_low_clock_gate (
    .clock       (clock),
    .enable      (decimated_low_write),
    .test_enable (test_enable),
    .gated_clock (decimated_low_clock)
  );

  clock_gate u_decimated_high_clock_gate (
    .clock       (clock),
    .enable      (decimated_high_write),
    .test_enable (test_enable),
    .gated_clock (decimated_high_clock)
  );

  always_ff @(posedge decimated_low_clock) begin
    if (decimated_low_write) begin
      for (int g = 0; g < 2; g++) begin
        decimated_low[2 * g + int'(slot[0])] <= chain_low[g];
      end
    end
  end

  always_ff @(posedge decimated_high_clock) begin
    if (decimated_high_write) begin
      for (int g = 0; g < 2; g++) begin
        decimated_high[2 * g + int'(!slot[0])] <= chain_high[g];
      end
    end
  end

  // CIC COMBS
  conditioner_comb u_comb (
    .clock          (clock),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .slot           (slot),
    .start          (decimation_step[7]),
    .block_end      (decimation_ends_block),
    .decimated_low  ({decimated_low[3], decimated_low[2], decimated_low[1], decimated_low[0]}),
    .decimated_high ({decimated_high[3], decimated_high[2], decimated_high[1], decimated_high[0]}),
    .cic_valid      (cic_valid),
    .cic_values     (cic_values),
    .cic_block_end  (cic_block_end)
  );

  // FIR
  conditioner_fir u_fir (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .slot          (slot),
    .cic_valid     (cic_valid),
    .cic_values    (cic_values),
    .cic_block_end (cic_block_end),
    .fir_valid     (fir_valid),
    .fir_channel   (fir_channel),
    .fir_value     (fir_value)
  );

  // DC REMOVAL AND SCALING
  conditioner_output u_output (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .dc_enable    (dc_enable),
    .output_shift (output_shift),
    .fir_valid    (fir_valid),
    .fir_channel  (fir_channel),
    .fir_value    (fir_value),
    .word_valid   (word_valid),
    .word         (append_data)
  );

  // Words that finish while a raw capture is armed or running are dropped.
  assign append_valid = word_valid & conditioner_enable & ~raw_busy;

  // RAW CAPTURE
  // The word counter is also the address of the next raw word, 2m or 2m+1.
  assign raw_take = accept & (raw_running | (raw_waiting & sample_block_start));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      raw_busy <= 1'b0;
      raw_waiting <= 1'b0;
      raw_running <= 1'b0;
      raw_done <= 1'b0;
      raw_words <= '0;
      raw_first_word <= 1'b0;
      raw_second_word <= 1'b0;
    end else begin
      raw_first_word <= raw_take;
      raw_second_word <= raw_first_word;
      if (raw_arm & ~raw_busy) begin
        raw_busy <= 1'b1;
        raw_waiting <= 1'b1;
        raw_done <= 1'b0;
        raw_words <= '0;
      end
      if (raw_take) begin
        raw_waiting <= 1'b0;
        raw_running <= 1'b1;
      end
      if (raw_first_word & (raw_words[11:1] >= raw_count)) begin
        raw_running <= 1'b0;
      end
      if (raw_second_word & ~raw_running) begin
        raw_busy <= 1'b0;
        raw_done <= 1'b1;
      end
      if (raw_write_valid) begin
        raw_words <= raw_words + 12'd1;
      end
    end
  end

  assign raw_write_valid = raw_first_word | raw_second_word;
  assign raw_write_address = raw_words;
  assign raw_write_data = raw_second_word ? sample[63:32] : sample[31:0];

endmodule
