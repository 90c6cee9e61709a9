// NAND-NAND clock multiplexer built from kit cells.
module clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic select,
  output logic clock
);

  logic select_n;
  logic functional_term_n;
  logic scan_term_n;

  // SELECT
  sky130_fd_sc_hd__inv_2 u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // INPUT TERMS
  sky130_fd_sc_hd__nand2_4 u_functional_nand (
    .A (functional_clock),
    .B (select_n),
    .Y (functional_term_n)
  );

  sky130_fd_sc_hd__nand2_4 u_scan_nand (
    .A (scan_clock),
    .B (select),
    .Y (scan_term_n)
  );

  // OUTPUT
  sky130_fd_sc_hd__nand2_8 u_output_nand (
    .A (functional_term_n),
    .B (scan_term_n),
    .Y (clock)
  );

endmodule
