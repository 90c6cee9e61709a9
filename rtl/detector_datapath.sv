// Butterfly and bin power arithmetic shared by every pass over the FFT memory.
module detector_datapath (
  input  logic        clock,
  input  logic [31:0] memory_data,
  input  logic        transform,      // butterflies, else squares
  input  logic        odd,            // second cycle of a butterfly slot
  input  logic [7:0]  twiddle_index,
  input  logic        halve,
  input  logic        add_code,
  output logic [23:0] upper_result,
  output logic [23:0] lower_result,
  output logic [24:0] power,
  output logic [7:0]  power_code
);

  logic [7:0]         real_index;
  logic [7:0]         imaginary_index;
  logic [7:0]         rom_index;
  logic [10:0]        rom_value;
  logic [10:0]        cosine;
  logic               cosine_negate;
  logic [10:0]        sine;
  logic signed [11:0] multiplicand0;
  logic signed [11:0] multiplicand1;
  logic signed [11:0] multiplier0;
  logic signed [11:0] multiplier1;
  logic signed [23:0] product0;
  logic signed [23:0] product1;
  logic [7:0]         code_delayed;
  logic [7:0]         code_aligned;
  logic [23:0]        code_power;
  logic               subtract;
  logic [24:0]        third;
  logic [24:0]        combined;
  logic signed [12:0] real_term;
  logic signed [12:0] imaginary_term;
  logic [24:4]        padded;
  logic [23:3]        leading;

  function automatic logic [11:0] butterfly_part(input logic signed [11:0] value,
                                                 input logic signed [12:0] term,
                                                 input logic               difference,
                                                 input logic               halve_total);
    logic signed [13:0] total;
    logic        [11:0] part;
    total = difference ? 14'(value) - 14'(term) : 14'(value) + 14'(term);
    if (halve_total) begin
      total = total >>> 1;
    end
    if (total > 14'sd2047) begin
      part = 12'h7FF;
    end else if (total < -14'sd2048) begin
      part = 12'h800;
    end else begin
      part = total[11:0];
    end
    return part;
  endfunction

  function automatic logic [23:0] decode(input logic [7:0] code);
    logic [23:0] value;
    if (code[7:3] == 5'd0) begin
      value = {21'd0, code[2:0]};
    end else begin
      value = 24'({1'b1, code[2:0]}) << (code[7:3] - 5'd1);
    end
    return value;
  endfunction

  // TWIDDLES
  assign real_index      = twiddle_index[7] ? 8'(9'd256 - {1'b0, twiddle_index}) : twiddle_index;
  assign imaginary_index = twiddle_index[7] ? {1'b0, twiddle_index[6:0]} : 8'd128 - twiddle_index;

  detector_twiddle u_twiddle (
    .index (rom_index),
    .value (rom_value)
  );

  always_ff @(posedge clock) begin
    rom_index <= odd ? imaginary_index : real_index;
    if (odd) begin
      cosine        <= rom_value;
      cosine_negate <= twiddle_index[7];
    end else begin
      sine <= rom_value;
    end
  end

  // OPERANDS
  // A butterfly has two cycles, so each multiplier gives two of its four products: the parts of B change
  // places between the multipliers in the second cycle.
  always_ff @(posedge clock) begin
    if (!transform) begin
      multiplicand0 <= memory_data[11:0];
      multiplicand1 <= memory_data[23:12];
    end else if (odd) begin
      multiplicand0 <= cosine_negate ? -$signed({1'b0, cosine}) : $signed({1'b0, cosine});
      multiplicand1 <= -$signed({1'b0, sine});
    end
    if (transform && !odd) begin
      multiplier0 <= multiplier1;
      multiplier1 <= multiplier0;
    end else begin
      multiplier0 <= memory_data[11:0];
      multiplier1 <= memory_data[23:12];
    end
  end

  // PRODUCTS
  detector_multiplier u_multiplier0 (
    .clock        (clock),
    .multiplicand (multiplicand0),
    .multiplier   (multiplier0),
    .product      (product0)
  );

  detector_multiplier u_multiplier1 (
    .clock        (clock),
    .multiplicand (multiplicand1),
    .multiplier   (multiplier1),
    .product      (product1)
  );

  // POWER CODE OF ANTENNA 0
  always_ff @(posedge clock) begin
    code_delayed <= memory_data[31:24];
    code_aligned <= code_delayed;
    code_power   <= decode(code_aligned);
  end

  // SUM OF PRODUCTS
  // The rounding constant of the real part carries the +1 that completes the negated product.
  assign subtract = transform && !odd;

  always_comb begin
    if (transform) begin
      third = odd ? 25'd1024 : 25'd1025;
    end else if (add_code) begin
      third = {1'b0, code_power};
    end else begin
      third = '0;
    end
  end

  always_ff @(posedge clock) begin
    combined <= 25'(product0) + (subtract ? ~25'(product1) : 25'(product1)) + third;
  end

  assign power = combined;

  // BUTTERFLY OUTPUTS
  assign imaginary_term = combined[23:11];

  always_ff @(posedge clock) begin
    if (odd) begin
      real_term <= combined[23:11];
    end
  end

  assign upper_result = {butterfly_part(memory_data[23:12], imaginary_term, 1'b0, halve),
                         butterfly_part(memory_data[11:0], real_term, 1'b0, halve)};

  always_ff @(posedge clock) begin
    if (!odd) begin
      lower_result <= {butterfly_part(memory_data[23:12], imaginary_term, 1'b1, halve),
                       butterfly_part(memory_data[11:0], real_term, 1'b1, halve)};
    end
  end

  // FLOAT CODE
  assign padded = {1'b0, combined[23:4]};

  for (genvar position = 3; position < 24; position++) begin : g_leading
    assign leading[position] = combined[position] & ~|padded[24:position+1];
  end

  always_comb begin
    power_code = |combined[23:3] ? 8'd0 : {5'd0, combined[2:0]};
    for (int position = 3; position < 24; position++) begin
      power_code = power_code | ({8{leading[position]}} & {5'(position - 2), combined[position-1 -: 3]});
    end
  end

endmodule
