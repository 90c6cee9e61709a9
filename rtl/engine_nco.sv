// Phase accumulator whose frequency drifts by a fixed step per sample.
module engine_nco (
  input  logic        clock,
  input  logic        load_frequency,  // also loads the drift
  input  logic        load_phase,
  input  logic [23:0] start_frequency,
  input  logic [23:0] start_phase,
  input  logic [2:0]  hypothesis,
  input  logic [7:0]  drift_step,
  input  logic        advance,
  output logic [23:0] phase,
  output logic [23:0] frequency
);

  // DRIFT
  logic signed [4:0]  slope;           // 2h - 7
  logic signed [9:0]  step;
  logic signed [13:0] product;
  logic [13:0]        drift;           // at most 7 x 255 in magnitude

  assign slope = signed'({1'b0, hypothesis, 1'b1}) - 5'sd8;
  assign step = signed'({2'b00, drift_step});
  assign product = slope * step;

  // ACCUMULATORS
  // Loaded before every pass, so they have no reset.
  always_ff @(posedge clock) begin
    if (load_frequency) begin
      frequency <= start_frequency;
      drift <= product;
    end else if (advance) begin
      frequency <= frequency + {{10{drift[13]}}, drift};
    end
  end

  always_ff @(posedge clock) begin
    if (load_phase) begin
      phase <= start_phase;
    end else if (advance) begin
      phase <= phase + frequency;
    end
  end

endmodule
