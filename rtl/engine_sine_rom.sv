// Cosine and sine of an 8-bit NCO phase as magnitudes and signs, from a quarter-wave table.
module engine_sine_rom (
  input  logic [7:0] phase,
  output logic [8:0] cosine_magnitude,
  output logic       cosine_negative,
  output logic [8:0] sine_magnitude,
  output logic       sine_negative
);

  // TABLE
  typedef logic [8:0] quarter_t [65];
  typedef logic [8:0] octant_t [64];

  // 511 cos(2 pi j / 256) rounded half away from zero, j = 0 to 64
  localparam quarter_t QUARTER = '{
    9'd511, 9'd511, 9'd510, 9'd510, 9'd509, 9'd507, 9'd505, 9'd503,
    9'd501, 9'd499, 9'd496, 9'd492, 9'd489, 9'd485, 9'd481, 9'd477,
    9'd472, 9'd467, 9'd462, 9'd456, 9'd451, 9'd445, 9'd438, 9'd432,
    9'd425, 9'd418, 9'd410, 9'd403, 9'd395, 9'd387, 9'd379, 9'd370,
    9'd361, 9'd352, 9'd343, 9'd334, 9'd324, 9'd314, 9'd304, 9'd294,
    9'd284, 9'd273, 9'd263, 9'd252, 9'd241, 9'd230, 9'd218, 9'd207,
    9'd196, 9'd184, 9'd172, 9'd160, 9'd148, 9'd136, 9'd124, 9'd112,
    9'd100, 9'd87,  9'd75,  9'd63,  9'd50,  9'd38,  9'd25,  9'd13,
    9'd0
  };

  // The table is also read backwards (entry 64 - j) so that both lookups take the offset without a subtraction.
  function automatic octant_t reverse_quarter();
    for (int j = 0; j < 64; j++) begin
      reverse_quarter[j] = QUARTER[64 - j];
    end
  endfunction

  localparam octant_t REVERSED = reverse_quarter();

  // QUADRANT FOLDING
  logic [5:0] offset;
  logic [8:0] rising;                  // 511 cos of the offset angle
  logic [8:0] falling;                 // 511 sin of the offset angle

  assign offset = phase[5:0];
  assign rising = QUARTER[{1'b0, offset}];
  assign falling = REVERSED[offset];

  assign cosine_magnitude = phase[6] ? falling : rising;
  assign sine_magnitude = phase[6] ? rising : falling;
  assign cosine_negative = phase[7] ^ phase[6];
  assign sine_negative = phase[7];

endmodule
