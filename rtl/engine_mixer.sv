// Complex mixer and symbol integrators of one antenna.
module engine_mixer (
  input  logic        clock,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        cosine_negative,   // with the sample
  input  logic        sine_negative,
  input  logic [8:0]  cosine_magnitude,  // one cycle after the sample
  input  logic [8:0]  sine_magnitude,
  input  logic        accumulate,        // three cycles after the sample
  input  logic        restart,
  input  logic        capture,
  output logic [15:0] symbol_re,
  output logic [15:0] symbol_im,
  output logic [15:0] previous_re,
  output logic [15:0] previous_im
);

  // SIGNED OPERANDS
  // The sine and cosine signs are applied to the samples, so the multipliers see only table magnitudes.
  logic signed [8:0] in_phase;
  logic signed [8:0] quadrature;
  logic signed [8:0] i_cosine;         // operand of I c
  logic signed [8:0] q_sine;           // operand of Q s
  logic signed [8:0] q_cosine;         // operand of Q c
  logic signed [8:0] i_sine;           // operand of -I s

  assign in_phase = signed'({sample_i[7], sample_i});
  assign quadrature = signed'({sample_q[7], sample_q});

  always_ff @(posedge clock) begin
    i_cosine <= cosine_negative ? -in_phase : in_phase;
    q_sine <= sine_negative ? -quadrature : quadrature;
    q_cosine <= cosine_negative ? -quadrature : quadrature;
    i_sine <= sine_negative ? in_phase : -in_phase;
  end

  // PARTIAL PRODUCTS
  // Each 9-bit operand is split into a signed upper part and an unsigned lower nibble.
  function automatic logic [13:0] upper_product(input logic [8:0] operand, input logic [8:0] magnitude);
    logic signed [4:0]  upper;
    logic signed [9:0]  factor;
    logic signed [13:0] product;
    upper = signed'(operand[8:4]);
    factor = signed'({1'b0, magnitude});
    product = upper * factor;
    return product;
  endfunction

  function automatic logic [12:0] lower_product(input logic [8:0] operand, input logic [8:0] magnitude);
    return 13'(operand[3:0]) * 13'(magnitude);
  endfunction

  logic [13:0] i_cosine_upper;
  logic [12:0] i_cosine_lower;
  logic [13:0] q_sine_upper;
  logic [12:0] q_sine_lower;
  logic [13:0] q_cosine_upper;
  logic [12:0] q_cosine_lower;
  logic [13:0] i_sine_upper;
  logic [12:0] i_sine_lower;

  always_ff @(posedge clock) begin
    i_cosine_upper <= upper_product(i_cosine, cosine_magnitude);
    i_cosine_lower <= lower_product(i_cosine, cosine_magnitude);
    q_sine_upper <= upper_product(q_sine, sine_magnitude);
    q_sine_lower <= lower_product(q_sine, sine_magnitude);
    q_cosine_upper <= upper_product(q_cosine, cosine_magnitude);
    q_cosine_lower <= lower_product(q_cosine, cosine_magnitude);
    i_sine_upper <= upper_product(i_sine, sine_magnitude);
    i_sine_lower <= lower_product(i_sine, sine_magnitude);
  end

  // PRODUCT SUMS
  // re = I c + Q s and im = Q c - I s fit 18 bits, so the sums wrap harmlessly at that width.
  logic [17:0] mixed_re;
  logic [17:0] mixed_im;

  always_ff @(posedge clock) begin
    mixed_re <= {i_cosine_upper, 4'b0000} + {5'b00000, i_cosine_lower} + {q_sine_upper, 4'b0000} + {5'b00000, q_sine_lower};
    mixed_im <= {q_cosine_upper, 4'b0000} + {5'b00000, q_cosine_lower} + {i_sine_upper, 4'b0000} + {5'b00000, i_sine_lower};
  end

  // INTEGRATORS
  // A symbol sums at most 1,024 x 130,816 in magnitude, below 2^27, so the two top bits of a 30-bit
  // integrator would only copy bit 27. They are left out, and S is integral[27:12].
  logic [27:0] integral_re;
  logic [27:0] integral_im;
  logic [27:0] term_re;
  logic [27:0] term_im;

  assign term_re = {{10{mixed_re[17]}}, mixed_re};
  assign term_im = {{10{mixed_im[17]}}, mixed_im};

  always_ff @(posedge clock) begin
    if (accumulate) begin
      integral_re <= restart ? term_re : integral_re + term_re;
      integral_im <= restart ? term_im : integral_im + term_im;
    end
  end

  always_ff @(posedge clock) begin
    if (accumulate && capture) begin
      previous_re <= integral_re[27:12];
      previous_im <= integral_im[27:12];
    end
  end

  assign symbol_re = integral_re[27:12];
  assign symbol_im = integral_im[27:12];

endmodule
