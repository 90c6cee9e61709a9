// Four cascaded CIC integrators shared by two interleaved channels.
module conditioner_integrator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [4:0]  active,       // a sample passes low half k in active[k], high half k in active[k + 1]
  input  logic [15:0] sample,       // the channel that phase selects
  output logic [19:0] low_result,   // fourth integrator, bits 19:0
  output logic [19:0] high_result   // fourth integrator, bits 39:20, one cycle later
);

  localparam int STAGES = 4;

  logic [19:0] low_head [STAGES];
  logic [19:0] low_tail [STAGES];
  logic [19:0] low_input [STAGES];
  logic [20:0] low_sum [STAGES];
  logic        carry [STAGES];
  logic [19:0] high_head [STAGES];
  logic [19:0] high_tail [STAGES];
  logic [19:0] high_input [STAGES];
  logic        sample_sign;

  // Each stage holds its two channels in a head and a tail register that swap
  // every cycle, and adds into the head channel only while a sample passes.
  // The 40-bit sum is split into halves a cycle apart with a registered
  // carry, so every loop holds a 20-bit add. Stage k works on channel
  // phase ^ k[0], which lines each stage up with the one before it.

  // STAGE INPUTS
  always_comb begin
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
    end
  end

  // LOW HALVES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_sign <= 1'b0;
      for (int k = 0; k < STAGES; k++) begin
        low_head[k] <= '0;
        low_tail[k] <= '0;
        carry[k] <= 1'b0;
      end
    end else begin
      sample_sign <= sample[15];
      for (int k = 0; k < STAGES; k++) begin
        low_head[k] <= low_tail[k];
        low_tail[k] <= low_sum[k][19:0];
        carry[k] <= low_sum[k][20];
      end
    end
  end

  // HIGH HALVES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < STAGES; k++) begin
        high_head[k] <= '0;
        high_tail[k] <= '0;
      end
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        high_head[k] <= high_tail[k];
        high_tail[k] <= high_head[k] + high_input[k] + {19'd0, carry[k]};
      end
    end
  end

  assign low_result = low_tail[STAGES - 1];
  assign high_result = high_tail[STAGES - 1];

endmodule
