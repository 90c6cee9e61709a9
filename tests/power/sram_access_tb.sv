// Counts the accesses of every SRAM macro in the measured symbol of the workload run.
module sram_access_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 9;
  localparam string MACRO_NAME [MACROS] = '{"SB0", "SB1", "SB2", "SB3", "SB4", "SB5", "FFT", "CTX", "SOFT"};
  localparam logic [31:0] LAST_WINDOW_SAMPLE = 32'd3072;
  localparam logic [13:0] DETECT_SUPPRESSED = 14'h0014;

  unbrx_tb bench ();

  // MACRO PINS
  logic [MACROS-1:0] write_clock;
  logic [MACROS-1:0] write_select;
  logic [MACROS-1:0] read_clock;
  logic [MACROS-1:0] read_select;

  assign write_clock[0]  = bench.dut.u_sample_buffer.u_bank0.u_macro.clk0;
  assign write_clock[1]  = bench.dut.u_sample_buffer.u_bank1.u_macro.clk0;
  assign write_clock[2]  = bench.dut.u_sample_buffer.u_bank2.u_macro.clk0;
  assign write_clock[3]  = bench.dut.u_sample_buffer.u_bank3.u_macro.clk0;
  assign write_clock[4]  = bench.dut.u_sample_buffer.u_bank4.u_macro.clk0;
  assign write_clock[5]  = bench.dut.u_sample_buffer.u_bank5.u_macro.clk0;
  assign write_clock[6]  = bench.dut.u_detector.u_fft_memory.u_macro.clk0;
  assign write_clock[7]  = bench.dut.u_engine.u_context_memory.u_macro.clk0;
  assign write_clock[8]  = bench.dut.u_demodulator.u_soft_memory.u_macro.clk0;

  assign write_select[0] = bench.dut.u_sample_buffer.u_bank0.u_macro.csb0;
  assign write_select[1] = bench.dut.u_sample_buffer.u_bank1.u_macro.csb0;
  assign write_select[2] = bench.dut.u_sample_buffer.u_bank2.u_macro.csb0;
  assign write_select[3] = bench.dut.u_sample_buffer.u_bank3.u_macro.csb0;
  assign write_select[4] = bench.dut.u_sample_buffer.u_bank4.u_macro.csb0;
  assign write_select[5] = bench.dut.u_sample_buffer.u_bank5.u_macro.csb0;
  assign write_select[6] = bench.dut.u_detector.u_fft_memory.u_macro.csb0;
  assign write_select[7] = bench.dut.u_engine.u_context_memory.u_macro.csb0;
  assign write_select[8] = bench.dut.u_demodulator.u_soft_memory.u_macro.csb0;

  assign read_clock[0]   = bench.dut.u_sample_buffer.u_bank0.u_macro.clk1;
  assign read_clock[1]   = bench.dut.u_sample_buffer.u_bank1.u_macro.clk1;
  assign read_clock[2]   = bench.dut.u_sample_buffer.u_bank2.u_macro.clk1;
  assign read_clock[3]   = bench.dut.u_sample_buffer.u_bank3.u_macro.clk1;
  assign read_clock[4]   = bench.dut.u_sample_buffer.u_bank4.u_macro.clk1;
  assign read_clock[5]   = bench.dut.u_sample_buffer.u_bank5.u_macro.clk1;
  assign read_clock[6]   = bench.dut.u_detector.u_fft_memory.u_macro.clk1;
  assign read_clock[7]   = bench.dut.u_engine.u_context_memory.u_macro.clk1;
  assign read_clock[8]   = bench.dut.u_demodulator.u_soft_memory.u_macro.clk1;

  assign read_select[0]  = bench.dut.u_sample_buffer.u_bank0.u_macro.csb1;
  assign read_select[1]  = bench.dut.u_sample_buffer.u_bank1.u_macro.csb1;
  assign read_select[2]  = bench.dut.u_sample_buffer.u_bank2.u_macro.csb1;
  assign read_select[3]  = bench.dut.u_sample_buffer.u_bank3.u_macro.csb1;
  assign read_select[4]  = bench.dut.u_sample_buffer.u_bank4.u_macro.csb1;
  assign read_select[5]  = bench.dut.u_sample_buffer.u_bank5.u_macro.csb1;
  assign read_select[6]  = bench.dut.u_detector.u_fft_memory.u_macro.csb1;
  assign read_select[7]  = bench.dut.u_engine.u_context_memory.u_macro.csb1;
  assign read_select[8]  = bench.dut.u_demodulator.u_soft_memory.u_macro.csb1;

  // WINDOW
  // The bench starts the symbol when the append that brings the sample count to 3,072 returns, and ends it when
  // the read of the suppressed count that follows returns. Both are ends of register accesses.
  bit      in_window = 1'b0;
  bit      window_closed = 1'b0;
  realtime start_ns;
  realtime end_ns;

  // COUNTS
  // An access is a rising edge of a port's clock pin with its chip select low, and an idle edge one with it high.
  // A held cycle has a chip select low at a core clock edge that does not reach the pin, as behind a stopped unit
  // clock, and is found from the core cycles with the select low.
  longint writes [MACROS];
  longint reads [MACROS];
  longint selected [MACROS];
  longint idle_edges [MACROS];
  longint core_cycles = 0;

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      writes[m] = 0;
      reads[m] = 0;
      selected[m] = 0;
      idle_edges[m] = 0;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : macro
    always @(posedge write_clock[m]) begin
      if (in_window) begin
        if (write_select[m] === 1'b0) begin
          writes[m]++;
        end else begin
          idle_edges[m]++;
        end
      end
    end

    always @(posedge read_clock[m]) begin
      if (in_window) begin
        if (read_select[m] === 1'b0) begin
          reads[m]++;
        end else begin
          idle_edges[m]++;
        end
      end
    end

    always @(posedge bench.core_clk) begin
      if (in_window) begin
        selected[m] += longint'(write_select[m] === 1'b0) + longint'(read_select[m] === 1'b0);
      end
    end
  end

  always @(posedge bench.core_clk) begin
    if (in_window) begin
      core_cycles++;
    end
  end

  // REPORT
  always @(bench.registers.accesses) begin
    if (!in_window && !window_closed && bench.dut.sample_count == LAST_WINDOW_SAMPLE) begin
      in_window = 1'b1;
      start_ns = $realtime;
    end else if (in_window && bench.registers.reg_addr == DETECT_SUPPRESSED && !bench.registers.reg_write) begin
      in_window = 1'b0;
      window_closed = 1'b1;
      end_ns = $realtime;
      $display("sram access: window %0d to %0d ns, %0d core cycles", longint'(start_ns), longint'(end_ns),
               core_cycles);
      for (int m = 0; m < MACROS; m++) begin
        $display("sram access: %-4s writes %7d reads %7d held %0d idle edges %0d", MACRO_NAME[m], writes[m],
                 reads[m], selected[m] - writes[m] - reads[m], idle_edges[m]);
      end
    end
  end

endmodule
