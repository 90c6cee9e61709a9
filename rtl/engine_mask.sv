// Occupied-bin mask: three neighbouring bins are set at a time, and the whole mask is cleared before a rebuild.
module engine_mask (
  input  logic         core_clock,     // ahead of the engine's clock gate
  input  logic         clock_enable,   // the engine's clock gate enable
  input  logic         test_enable,
  input  logic         reset_n,
  input  logic         clear,
  input  logic         set,
  input  logic [8:0]   bin,            // centre of the three bins, modulo 512
  output logic [511:0] mask
);

  logic [511:0] centre;
  logic [511:0] neighbours;
  logic         mask_clock;

  assign centre = 512'(1) << bin;
  assign neighbours = centre | {centre[510:0], centre[511]} | {centre[0], centre[511:1]};

  // The mask changes only on a clear or a set, so its gate opens for those alone. It takes the free clock and
  // the engine's enable, so that it is never behind the engine's own gate.
  clock_gate u_mask_clock_gate (
    .clock       (core_clock),
    .enable      (clock_enable & (clear | set)),
    .test_enable (test_enable),
    .gated_clock (mask_clock)
  );

  always_ff @(posedge mask_clock or negedge reset_n) begin
    if (!reset_n) begin
      mask <= '0;
    end else if (clear) begin
      mask <= '0;
    end else if (set) begin
      mask <= mask | neighbours;
    end
  end

endmodule
