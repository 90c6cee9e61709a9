// Latch-based clock gate from the standard-cell kit.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clock),
    .GCLK (gated_clock)
  );

endmodule
