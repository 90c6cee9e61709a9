// One drift hypothesis: NCO, sine table and the mixers and integrators of both antennas.
module engine_datapath (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        load_frequency,
  input  logic        load_phase,
  input  logic [23:0] start_frequency,
  input  logic [23:0] start_phase,
  input  logic [2:0]  hypothesis,
  input  logic [7:0]  drift_step,
  input  logic        sample_valid,
  input  logic        sample_restart,  // first sample of a symbol
  input  logic        sample_capture,  // first sample of the second symbol
  input  logic        sample_last,
  input  logic [31:0] sample_data,
  output logic [23:0] phase,
  output logic [23:0] frequency,
  output logic [63:0] symbol,          // {ant1 im, ant1 re, ant0 im, ant0 re}
  output logic [63:0] previous,        // the same for the first symbol of a search
  output logic        finished         // the last sample has been integrated
);

  // NCO
  engine_nco u_nco (
    .clock           (clock),
    .load_frequency  (load_frequency),
    .load_phase      (load_phase),
    .start_frequency (start_frequency),
    .start_phase     (start_phase),
    .hypothesis      (hypothesis),
    .drift_step      (drift_step),
    .advance         (sample_valid),
    .phase           (phase),
    .frequency       (frequency)
  );

  // SINE TABLE
  logic [8:0] cosine_magnitude;
  logic [8:0] sine_magnitude;
  logic       cosine_negative;
  logic       sine_negative;
  logic [8:0] cosine_registered;
  logic [8:0] sine_registered;

  engine_sine_rom u_sine_rom (
    .phase            (phase[23:16]),
    .cosine_magnitude (cosine_magnitude),
    .cosine_negative  (cosine_negative),
    .sine_magnitude   (sine_magnitude),
    .sine_negative    (sine_negative)
  );

  always_ff @(posedge clock) begin
    cosine_registered <= cosine_magnitude;
    sine_registered <= sine_magnitude;
  end

  // SAMPLE FLAGS
  // Flags follow the samples through the operand, product and sum stages to the integrators.
  logic [2:0] valid_stage;
  logic [2:0] restart_stage;
  logic [2:0] capture_stage;
  logic [2:0] last_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_stage <= '0;
      restart_stage <= '0;
      capture_stage <= '0;
      last_stage <= '0;
      finished <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], sample_valid};
      restart_stage <= {restart_stage[1:0], sample_restart};
      capture_stage <= {capture_stage[1:0], sample_capture};
      last_stage <= {last_stage[1:0], sample_last};
      finished <= valid_stage[2] && last_stage[2];
    end
  end

  // MIXERS
  engine_mixer u_mixer0 (
    .clock            (clock),
    .sample_i         (sample_data[7:0]),
    .sample_q         (sample_data[15:8]),
    .cosine_negative  (cosine_negative),
    .sine_negative    (sine_negative),
    .cosine_magnitude (cosine_registered),
    .sine_magnitude   (sine_registered),
    .accumulate       (valid_stage[2]),
    .restart          (restart_stage[2]),
    .capture          (capture_stage[2]),
    .symbol_re        (symbol[15:0]),
    .symbol_im        (symbol[31:16]),
    .previous_re      (previous[15:0]),
    .previous_im      (previous[31:16])
  );

  engine_mixer u_mixer1 (
    .clock            (clock),
    .sample_i         (sample_data[23:16]),
    .sample_q         (sample_data[31:24]),
    .cosine_negative  (cosine_negative),
    .sine_negative    (sine_negative),
    .cosine_magnitude (cosine_registered),
    .sine_magnitude   (sine_registered),
    .accumulate       (valid_stage[2]),
    .restart          (restart_stage[2]),
    .capture          (capture_stage[2]),
    .symbol_re        (symbol[47:32]),
    .symbol_im        (symbol[63:48]),
    .previous_re      (previous[47:32]),
    .previous_im      (previous[63:48])
  );

endmodule
