// One bit of the metal revision, taken from a kit tie cell so that a metal-only change can flip it.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // The cell is kept through synthesis and layout. A new revision moves the bit's net to the other pin.
  sky130_fd_sc_hd__conb_1 u_tie (
    .HI (high),
    .LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
