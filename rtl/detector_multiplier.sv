// Signed 12x12 multiplier in two pipeline stages.
module detector_multiplier (
  input  logic               clock,
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  output logic signed [23:0] product
);

  logic signed [17:0] low_product;
  logic signed [17:0] high_product;

  // HALF PRODUCTS
  always_ff @(posedge clock) begin
    low_product  <= multiplicand * $signed({1'b0, multiplier[5:0]});
    high_product <= multiplicand * $signed(multiplier[11:6]);
  end

  // SUM
  always_ff @(posedge clock) begin
    product <= (24'(high_product) <<< 6) + 24'(low_product);
  end

endmodule
