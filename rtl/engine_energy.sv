// Energies of the search hypotheses from their symbol values, and the best hypothesis so far.
module engine_energy #(
  parameter int SLOT_BITS = 1
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 clear,        // a new search begins
  input  logic                 term_valid,
  input  logic [15:0]          term,         // symbol value, held for its four nibbles
  input  logic [1:0]           nibble,
  input  logic                 term_first,   // first nibble of a hypothesis
  input  logic                 term_last,    // last nibble of a hypothesis
  input  logic [SLOT_BITS-1:0] term_slot,
  output logic [33:0]          best_energy,
  output logic                 better,       // the hypothesis in better_slot is the new best
  output logic [SLOT_BITS-1:0] better_slot
);

  // PIPELINE FLAGS
  logic [2:0]           valid_stage;
  logic [2:0]           first_stage;
  logic [2:0]           last_stage;
  logic [1:0]           nibble_stage [2];
  logic [SLOT_BITS-1:0] slot_stage [3];
  logic [SLOT_BITS-1:0] complete_slot;
  logic                 complete;
  logic                 empty;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
      complete <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], term_valid};
      first_stage <= {first_stage[1:0], term_first};
      last_stage <= {last_stage[1:0], term_last};
      complete <= valid_stage[2] && last_stage[2];
    end
  end

  always_ff @(posedge clock) begin
    nibble_stage[0] <= nibble;
    nibble_stage[1] <= nibble_stage[0];
    slot_stage[0] <= term_slot;
    slot_stage[1] <= slot_stage[0];
    slot_stage[2] <= slot_stage[1];
    complete_slot <= slot_stage[2];
  end

  // SQUARES
  // A square is built from four 16 x 4 products, one nibble of the magnitude per cycle.
  logic [15:0] value;
  logic [15:0] magnitude;
  logic [15:0] magnitude_next;
  logic [3:0]  digit;
  logic [31:0] product;
  logic [33:0] energy;

  assign magnitude_next = value[15] ? 16'd0 - value : value;

  always_ff @(posedge clock) begin
    value <= term;
    magnitude <= magnitude_next;
    digit <= magnitude_next[4 * nibble_stage[0] +: 4];
    product <= (32'(magnitude) * 32'(digit)) << (4 * nibble_stage[1]);
  end

  always_ff @(posedge clock) begin
    if (valid_stage[2]) begin
      energy <= (first_stage[2] ? 34'd0 : energy) + 34'(product);
    end
  end

  // BEST HYPOTHESIS
  // Hypotheses arrive in increasing order, so a strict comparison keeps the lowest on a tie.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      empty <= 1'b1;
      better <= 1'b0;
    end else begin
      better <= complete && (empty || energy > best_energy);
      if (clear) begin
        empty <= 1'b1;
      end else if (complete) begin
        empty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (complete && (empty || energy > best_energy)) begin
      best_energy <= energy;
      better_slot <= complete_slot;
    end
  end

endmodule
