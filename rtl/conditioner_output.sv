// DC removal, rounding shift and 8-bit saturation of the filter outputs into one buffer word.
module conditioner_output (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        dc_enable,
  input  logic [3:0]  output_shift,
  input  logic        fir_valid,
  input  logic [1:0]  fir_channel,
  input  logic [17:0] fir_value,
  output logic        word_valid,
  output logic [31:0] word
);

  localparam int CHANNELS = 4;

  logic [27:0]        dc_level [CHANNELS];   // entry 0 belongs to the channel in progress
  logic [17:0]        dc_mean;
  logic               error_valid;
  logic               error_dc;
  logic [1:0]         error_channel;
  logic signed [19:0] error;
  logic               rounded_valid;
  logic [1:0]         rounded_channel;
  logic [3:0]         rounded_shift;
  logic [19:0]        half_step;
  logic signed [19:0] rounded;
  logic signed [19:0] shifted;
  logic [7:0]         saturated;
  logic               error_clock;
  logic               dc_level_clock;
  logic               word_clock;

  // DC REMOVAL
  assign dc_mean = dc_level[0][27:10];

  clock_gate u_error_clock_gate (
    .clock       (clock),
    .enable      (fir_valid),
    .test_enable (test_enable),
    .gated_clock (error_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= fir_valid;
    end
  end

  always_ff @(posedge error_clock or negedge reset_n) begin
    if (!reset_n) begin
      error_dc <= 1'b0;
      error_channel <= '0;
    end else if (fir_valid) begin
      error_dc <= dc_enable;
      error_channel <= fir_channel;
    end
  end

  always_ff @(posedge error_clock) begin
    if (fir_valid) begin
      if (dc_enable) begin
        error <= {{2{fir_value[17]}}, fir_value} - {{2{dc_mean[17]}}, dc_mean};
      end else begin
        error <= {{2{fir_value[17]}}, fir_value};
      end
    end
  end

  clock_gate u_dc_level_clock_gate (
    .clock       (clock),
    .enable      (error_valid),
    .test_enable (test_enable),
    .gated_clock (dc_level_clock)
  );

  // The four DC states turn once per block, one place per channel.

  always_ff @(posedge dc_level_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        dc_level[c] <= '0;
      end
    end else if (error_valid) begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        dc_level[c] <= dc_level[c + 1];
      end
      dc_level[CHANNELS - 1] <= error_dc ? dc_level[0] + {{8{error[19]}}, error} : dc_level[0];
    end
  end

  // ROUNDING
  assign half_step = (20'd1 << output_shift) >> 1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= error_valid;
    end
  end

  // The rounding stage shares the gate of the DC states.
  always_ff @(posedge dc_level_clock or negedge reset_n) begin
    if (!reset_n) begin
      rounded_channel <= '0;
      rounded_shift <= '0;
    end else if (error_valid) begin
      rounded_channel <= error_channel;
      rounded_shift <= output_shift;
    end
  end

  always_ff @(posedge dc_level_clock) begin
    if (error_valid) begin
      rounded <= error + $signed(half_step);
    end
  end

  // SHIFT AND SATURATE
  assign shifted = rounded >>> rounded_shift;

  always_comb begin
    if (~shifted[19] & (shifted[18:7] != 12'h000)) begin
      saturated = 8'h7f;
    end else if (shifted[19] & (shifted[18:7] != 12'hfff)) begin
      saturated = 8'h80;
    end else begin
      saturated = shifted[7:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rounded_valid & (rounded_channel == 2'd3);
    end
  end

  clock_gate u_word_clock_gate (
    .clock       (clock),
    .enable      (rounded_valid),
    .test_enable (test_enable),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rounded_valid && rounded_channel == 2'(c)) begin
        word[8 * c +: 8] <= saturated;
      end
    end
  end

endmodule
