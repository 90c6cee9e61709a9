// Four cascaded CIC integrators shared by two interleaved channels.
module conditioner_integrator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [4:0]  active,       // a sample passes low half k in active[k], high half k in active[k + 1]
  input  logic        phase,        // slot bit 0, which selects the head entry of every stage
  input  logic [15:0] sample,       // the channel that phase selects
  output logic [19:0] low_result,   // fourth integrator, bits 19:0
  output logic [19:0] high_result   // fourth integrator, bits 39:20, one cycle later
);

  localparam int STAGES = 4;

  logic [19:0] low_entry [STAGES][2];
  logic [19:0] high_entry [STAGES][2];
  logic [19:0] low_head [STAGES];
  logic [19:0] low_tail [STAGES];
  logic [19:0] low_input [STAGES];
  logic [20:0] low_sum [STAGES];
  logic        carry [STAGES];
  logic [19:0] high_head [STAGES];
  logic [19:0] high_tail [STAGES];
  logic [19:0] high_input [STAGES];
  logic [19:0] high_sum [STAGES];
  logic        sample_sign;

  // Each stage holds its two channels in a pair of entries. The head channel
  // is entry phase and the tail channel the other one, and since phase turns
  // every cycle the two trade places without moving. A passing sample adds
  // into the head entry only. The 40-bit sum is split into halves a cycle
  // apart with a registered carry, so every loop holds a 20-bit add. Stage k
  // works on channel phase ^ k[0], which lines each stage up with the one
  // before it.

  // STAGE INPUTS
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      low_head[k] = low_entry[k][phase];
      low_tail[k] = low_entry[k][!phase];
      high_head[k] = high_entry[k][phase];
      high_tail[k] = high_entry[k][!phase];
    end
    low_input[0] = {{4{sample[15]}}, sample};
    high_input[0] = {20{sample_sign}};
    for (int k = 1; k < STAGES; k++) begin
      low_input[k] = low_tail[k - 1];
      high_input[k] = high_tail[k - 1];
    end
    for (int k = 0; k < STAGES; k++) begin
      if (!active[k]) begin
        low_input[k] = '0;
      end
      if (!active[k + 1]) begin
        high_input[k] = '0;
      end
      low_sum[k] = {1'b0, low_head[k]} + {1'b0, low_input[k]};
      high_sum[k] = high_head[k] + high_input[k] + {19'd0, carry[k]};
    end
  end

  // CARRY AND SIGN
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_sign <= 1'b0;
      for (int k = 0; k < STAGES; k++) begin
        carry[k] <= 1'b0;
      end
    end else begin
      sample_sign <= sample[15];
      for (int k = 0; k < STAGES; k++) begin
        carry[k] <= low_sum[k][20];
      end
    end
  end

  // STAGE ENTRIES
  // The high half writes only in active[k + 1]. Its carry can be set only in
  // the cycle after the low half added, which is when active[k + 1] is set.
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic        low_write;
      logic        high_write;
      logic        low_clock;
      logic        high_clock;
      logic [19:0] low_state;
      logic [19:0] high_state;

      assign low_write = active[k] & (phase == 1'(i));
      assign high_write = active[k + 1] & (phase == 1'(i));

      clock_gate u_low_state_clock_gate (
        .clock       (clock),
        .enable      (low_write),
        .test_enable (test_enable),
        .gated_clock (low_clock)
      );

      clock_gate u_high_state_clock_gate (
        .clock       (clock),
        .enable      (high_write),
        .test_enable (test_enable),
        .gated_clock (high_clock)
      );

      always_ff @(posedge low_clock or negedge reset_n) begin
        if (!reset_n) begin
          low_state <= '0;
        end else if (low_write) begin
          low_state <= low_sum[k][19:0];
        end
      end

      always_ff @(posedge high_clock or negedge reset_n) begin
        if (!reset_n) begin
          high_state <= '0;
        end else if (high_write) begin
          high_state <= high_sum[k];
        end
      end

      assign low_entry[k][i] = low_state;
      assign high_entry[k][i] = high_state;
    end
  end

  assign low_result = low_tail[STAGES - 1];
  assign high_result = high_tail[STAGES - 1];

endmodule
