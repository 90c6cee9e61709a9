// Occupied-bin mask: three neighbouring bins are set at a time, and the whole mask is cleared before a rebuild.
module engine_mask (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         clear,
  input  logic         set,
  input  logic [8:0]   bin,            // centre of the three bins, modulo 512
  output logic [511:0] mask
);

  logic [511:0] centre;
  logic [511:0] neighbours;

  assign centre = 512'(1) << bin;
  assign neighbours = centre | {centre[510:0], centre[511]} | {centre[0], centre[511:1]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mask <= '0;
    end else if (clear) begin
      mask <= '0;
    end else if (set) begin
      mask <= mask | neighbours;
    end
  end

endmodule
