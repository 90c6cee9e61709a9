module unbrx_gates_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // A unit that has been idle this many core cycles must have its gate enable low. The demodulator needs all
  // three, because its open-slot flag and its clock request are each one register behind the slot ring.
  localparam int SETTLE_CYCLES = 3;
  localparam int UNITS = 3;
  localparam string UNIT_NAME [UNITS] = '{"detector", "engine", "demodulator"};

  unbrx_tb bench ();

  // IDLE CONDITIONS
  logic slots_open;
  logic [UNITS-1:0] idle;
  logic [UNITS-1:0] enable;

  always_comb begin
    slots_open = 1'b0;
    for (int slot = 0; slot < 64; slot++) begin
      slots_open = slots_open || bench.dut.u_demodulator.u_slots.received[slot] != 3'd0;
    end
  end

  assign idle[0] = bench.dut.u_detector.phase == 0 && bench.dut.detector_queue_count == 7'd0
                   && !bench.dut.u_detector.test_launched && !bench.dut.fft_test_request && !bench.dut.block_done;

  assign idle[1] = !bench.dut.engine_enable && !bench.dut.engine_enable_seen && !bench.dut.u_engine.enabled
                   && bench.dut.u_engine.state == 0 && !bench.dut.u_engine.load_request
                   && !bench.dut.u_engine.test_active && !bench.dut.context_test_request && !bench.dut.queue_valid;

  assign idle[2] = bench.dut.u_demodulator.state == 0 && !slots_open && !bench.dut.symbol_valid
                   && !bench.dut.u_demodulator.test_busy && !bench.dut.soft_test_request;

  assign enable = {bench.dut.u_demodulator_clock_gate.enable, bench.dut.u_engine_clock_gate.enable,
                   bench.dut.u_detector_clock_gate.enable};

  // CHECK
  // The enable is read at the falling edge, while the gate's latch is open, so it is the value that decides
  // whether the next rising edge reaches the unit.
  int idle_cycles [UNITS] = '{0, 0, 0};
  int violations [UNITS] = '{0, 0, 0};
  bit worked [UNITS] = '{0, 0, 0};
  bit reported [UNITS] = '{0, 0, 0};

  always @(negedge bench.core_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!bench.dut.core_reset_n || !idle[unit]) begin
        idle_cycles[unit] = 0;
      end else begin
        idle_cycles[unit]++;
      end

      // First closure after the unit has worked, as a sign that the check has something to judge
      worked[unit] |= bench.dut.core_reset_n && !idle[unit];
      if (idle_cycles[unit] == SETTLE_CYCLES && !enable[unit] && worked[unit] && !reported[unit]) begin
        reported[unit] = 1'b1;
        $display("gates: %s clock gate closed %0d cycles into an idle spell (cycle %0d)", UNIT_NAME[unit],
                 SETTLE_CYCLES, bench.cycle);
      end

      if (idle_cycles[unit] >= SETTLE_CYCLES && enable[unit]) begin
        violations[unit]++;
        if (violations[unit] == 1) begin
          bench.fail($sformatf("gates: %s clock gate enable high after %0d idle cycles", UNIT_NAME[unit],
                               idle_cycles[unit]));
          $error("%s clock gate open while the unit is idle", UNIT_NAME[unit]);
        end
      end
    end
  end

endmodule
