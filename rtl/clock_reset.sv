// Scan clock multiplexers and reset synchronizers for the core and lane domains.
module clock_reset (
  input  logic       core_clk,
  input  logic [3:0] lane_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic [3:0] lane_rst_n,
  output logic       core_clock,
  output logic [3:0] lane_clock,
  output logic       core_reset_n,
  output logic [3:0] lane_reset_n
);

  logic       scan_select;
  logic [3:0] lane_reset_source_n;

  // Capture with scan_en low runs on the functional clocks. The multiplexers can
  // pulse when their select changes, so scan_mode and scan_en must change only
  // while the clocks are stopped.
  assign scan_select = scan_mode & scan_en;

  // The lane reset pins are masked in scan mode so that every chain sees the core reset pin alone.
  assign lane_reset_source_n = scan_mode ? {4{core_rst_n}} : lane_rst_n;

  // CLOCK MULTIPLEXERS
  clock_mux u_core_clock_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .select           (scan_select),
    .clock            (core_clock)
  );

  clock_mux u_lane_clock_mux0 (
    .functional_clock (lane_clk[0]),
    .scan_clock       (scan_clk),
    .select           (scan_select),
    .clock            (lane_clock[0])
  );

  clock_mux u_lane_clock_mux1 (
    .functional_clock (lane_clk[1]),
    .scan_clock       (scan_clk),
    .select           (scan_select),
    .clock            (lane_clock[1])
  );

  clock_mux u_lane_clock_mux2 (
    .functional_clock (lane_clk[2]),
    .scan_clock       (scan_clk),
    .select           (scan_select),
    .clock            (lane_clock[2])
  );

  clock_mux u_lane_clock_mux3 (
    .functional_clock (lane_clk[3]),
    .scan_clock       (scan_clk),
    .select           (scan_select),
    .clock            (lane_clock[3])
  );

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset_sync (
    .clock                (core_clock),
    .reset_n              (core_rst_n),
    .scan_mode            (scan_mode),
    .scan_reset_n         (core_rst_n),
    .synchronized_reset_n (core_reset_n)
  );

  reset_sync u_lane_reset_sync0 (
    .clock                (lane_clock[0]),
    .reset_n              (lane_reset_source_n[0]),
    .scan_mode            (scan_mode),
    .scan_reset_n         (core_rst_n),
    .synchronized_reset_n (lane_reset_n[0])
  );

  reset_sync u_lane_reset_sync1 (
    .clock                (lane_clock[1]),
    .reset_n              (lane_reset_source_n[1]),
    .scan_mode            (scan_mode),
    .scan_reset_n         (core_rst_n),
    .synchronized_reset_n (lane_reset_n[1])
  );

  reset_sync u_lane_reset_sync2 (
    .clock                (lane_clock[2]),
    .reset_n              (lane_reset_source_n[2]),
    .scan_mode            (scan_mode),
    .scan_reset_n         (core_rst_n),
    .synchronized_reset_n (lane_reset_n[2])
  );

  reset_sync u_lane_reset_sync3 (
    .clock                (lane_clock[3]),
    .reset_n              (lane_reset_source_n[3]),
    .scan_mode            (scan_mode),
    .scan_reset_n         (core_rst_n),
    .synchronized_reset_n (lane_reset_n[3])
  );

endmodule
