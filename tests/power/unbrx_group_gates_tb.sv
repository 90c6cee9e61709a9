module unbrx_group_gates_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GATES = 64;
  localparam int GROUPS = 8;
  localparam int INTEGRATOR_FIRST = 14;
  localparam int MEMORY_FIRST = 46;
  localparam int MACROS = 9;
  localparam int REPORTED_FAULTS = 3;   // per gate, after which faults are only counted

  localparam string GROUP_NAME [GROUPS] = '{"detector queue", "engine mask", "conditioner fir",
    "conditioner comb", "conditioner output", "conditioner input", "conditioner integrators", "sram ports"};
  localparam int GROUP_FIRST [GROUPS + 1] = '{0, 1, 2, 5, 8, 11, INTEGRATOR_FIRST, MEMORY_FIRST, GATES};
  localparam string MACRO_PATH [MACROS] = '{"u_sample_buffer.u_bank0", "u_sample_buffer.u_bank1",
    "u_sample_buffer.u_bank2", "u_sample_buffer.u_bank3", "u_sample_buffer.u_bank4", "u_sample_buffer.u_bank5",
    "u_detector.u_fft_memory", "u_engine.u_context_memory", "u_demodulator.u_soft_memory"};
  localparam string NAMED_GATE [INTEGRATOR_FIRST] = '{
    "u_detector.u_queue.u_storage_clock_gate",
    "u_engine.u_mask.u_mask_clock_gate",
    "u_conditioner.u_fir.u_history_clock_gate",
    "u_conditioner.u_fir.u_multiply_clock_gate",
    "u_conditioner.u_fir.u_fir_value_clock_gate",
    "u_conditioner.u_comb.u_low_delay_clock_gate",
    "u_conditioner.u_comb.u_high_delay_clock_gate",
    "u_conditioner.u_comb.u_cic_values_clock_gate",
    "u_conditioner.u_output.u_error_clock_gate",
    "u_conditioner.u_output.u_dc_level_clock_gate",
    "u_conditioner.u_output.u_word_clock_gate",
    "u_conditioner.u_sample_clock_gate",
    "u_conditioner.u_decimated_low_clock_gate",
    "u_conditioner.u_decimated_high_clock_gate"};

  unbrx_tb bench ();

  string gate_name [GATES];
  logic [GATES-1:0] enable;
  logic [GATES-1:0] condition;

  // Integrator entry gates run low, low, high, high by entry within each stage, and the port gates write, read
  // by macro.
  initial begin
    int gate;

    for (gate = 0; gate < INTEGRATOR_FIRST; gate++) begin
      gate_name[gate] = NAMED_GATE[gate];
    end
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 2; i++) begin
          gate = INTEGRATOR_FIRST + 4 * (4 * g + k) + i;
          gate_name[gate] = $sformatf("u_conditioner.g_chain[%0d].u_integrator.g_stage[%0d].g_entry[%0d].%s", g,
                                      k, i, "u_low_state_clock_gate");
          gate_name[gate + 2] = $sformatf("u_conditioner.g_chain[%0d].u_integrator.g_stage[%0d].g_entry[%0d].%s",
                                          g, k, i, "u_high_state_clock_gate");
        end
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      gate_name[MEMORY_FIRST + 2 * m] = {MACRO_PATH[m], ".u_write_clock_gate"};
      gate_name[MEMORY_FIRST + 2 * m + 1] = {MACRO_PATH[m], ".u_read_clock_gate"};
    end
  end

  // DETECTOR AND ENGINE
  assign enable[0] = bench.dut.u_detector.u_queue.u_storage_clock_gate.enable;
  assign condition[0] = bench.dut.detector_wake & bench.dut.u_detector.u_queue.accept_push;

  assign enable[1] = bench.dut.u_engine.u_mask.u_mask_clock_gate.enable;
  assign condition[1] = bench.dut.engine_wake & (bench.dut.u_engine.u_mask.clear | bench.dut.u_engine.u_mask.set);

  // CONDITIONER FIR
  assign enable[2] = bench.dut.u_conditioner.u_fir.u_history_clock_gate.enable;
  assign condition[2] = bench.dut.u_conditioner.u_fir.push;

  assign enable[3] = bench.dut.u_conditioner.u_fir.u_multiply_clock_gate.enable;
  assign condition[3] = bench.dut.u_conditioner.u_fir.running | bench.dut.u_conditioner.u_fir.operand_valid
                        | bench.dut.u_conditioner.u_fir.partial_valid | bench.dut.u_conditioner.u_fir.product_valid;

  assign enable[4] = bench.dut.u_conditioner.u_fir.u_fir_value_clock_gate.enable;
  assign condition[4] = bench.dut.u_conditioner.u_fir.sum_done;

  // CONDITIONER COMB
  assign enable[5] = bench.dut.u_conditioner.u_comb.u_low_delay_clock_gate.enable;
  assign condition[5] = bench.dut.u_conditioner.u_comb.low_running;

  assign enable[6] = bench.dut.u_conditioner.u_comb.u_high_delay_clock_gate.enable;
  assign condition[6] = bench.dut.u_conditioner.u_comb.high_running;

  assign enable[7] = bench.dut.u_conditioner.u_comb.u_cic_values_clock_gate.enable;
  assign condition[7] = bench.dut.u_conditioner.u_comb.high_running
                        & (bench.dut.u_conditioner.u_comb.high_slot[1:0] == 2'd3);

  // CONDITIONER OUTPUT
  assign enable[8] = bench.dut.u_conditioner.u_output.u_error_clock_gate.enable;
  assign condition[8] = bench.dut.u_conditioner.fir_valid;

  assign enable[9] = bench.dut.u_conditioner.u_output.u_dc_level_clock_gate.enable;
  assign condition[9] = bench.dut.u_conditioner.u_output.error_valid;

  assign enable[10] = bench.dut.u_conditioner.u_output.u_word_clock_gate.enable;
  assign condition[10] = bench.dut.u_conditioner.u_output.rounded_valid;

  // CONDITIONER INPUT AND DECIMATION
  assign enable[11] = bench.dut.u_conditioner.u_sample_clock_gate.enable;
  assign condition[11] = bench.dut.u_conditioner.accept;

  assign enable[12] = bench.dut.u_conditioner.u_decimated_low_clock_gate.enable;
  assign condition[12] = bench.dut.u_conditioner.decimation_step[5] | bench.dut.u_conditioner.decimation_step[6];

  assign enable[13] = bench.dut.u_conditioner.u_decimated_high_clock_gate.enable;
  assign condition[13] = bench.dut.u_conditioner.decimation_step[6] | bench.dut.u_conditioner.decimation_step[7];

  // CONDITIONER INTEGRATOR ENTRIES
  for (genvar g = 0; g < 2; g++) begin : g_chain
    for (genvar k = 0; k < 4; k++) begin : g_stage
      for (genvar i = 0; i < 2; i++) begin : g_entry
        localparam int LOW = INTEGRATOR_FIRST + 4 * (4 * g + k) + i;
        localparam int HIGH = LOW + 2;

        // Entry i is the head, and takes the sum, in the cycles whose slot bit 0 is i.
        logic head;

        assign head = bench.dut.u_conditioner.slot[0] == 1'(i);

        assign enable[LOW] = bench.dut.u_conditioner.g_chain[g].u_integrator.g_stage[k].g_entry[i]
                             .u_low_state_clock_gate.enable;
        assign condition[LOW] = bench.dut.u_conditioner.active[k] & head;

        assign enable[HIGH] = bench.dut.u_conditioner.g_chain[g].u_integrator.g_stage[k].g_entry[i]
                              .u_high_state_clock_gate.enable;
        assign condition[HIGH] = bench.dut.u_conditioner.active[k + 1] & head;
      end
    end
  end

  // SRAM PORTS
  // A port opens for its macro's chip select, which is low for an access. FFT, CTX and SOFT also need their
  // unit's gate enable. The sample buffer is not behind a unit gate.
  logic [MACROS-1:0] write_select;
  logic [MACROS-1:0] read_select;
  logic [MACROS-1:0] unit_enable;
  logic [MACROS-1:0] write_enable;
  logic [MACROS-1:0] read_enable;

  assign write_select = ~{bench.dut.u_demodulator.u_soft_memory.u_macro.csb0,
                          bench.dut.u_engine.u_context_memory.u_macro.csb0,
                          bench.dut.u_detector.u_fft_memory.u_macro.csb0,
                          bench.dut.u_sample_buffer.u_bank5.u_macro.csb0,
                          bench.dut.u_sample_buffer.u_bank4.u_macro.csb0,
                          bench.dut.u_sample_buffer.u_bank3.u_macro.csb0,
                          bench.dut.u_sample_buffer.u_bank2.u_macro.csb0,
                          bench.dut.u_sample_buffer.u_bank1.u_macro.csb0,
                          bench.dut.u_sample_buffer.u_bank0.u_macro.csb0};

  assign read_select = ~{bench.dut.u_demodulator.u_soft_memory.u_macro.csb1,
                         bench.dut.u_engine.u_context_memory.u_macro.csb1,
                         bench.dut.u_detector.u_fft_memory.u_macro.csb1,
                         bench.dut.u_sample_buffer.u_bank5.u_macro.csb1,
                         bench.dut.u_sample_buffer.u_bank4.u_macro.csb1,
                         bench.dut.u_sample_buffer.u_bank3.u_macro.csb1,
                         bench.dut.u_sample_buffer.u_bank2.u_macro.csb1,
                         bench.dut.u_sample_buffer.u_bank1.u_macro.csb1,
                         bench.dut.u_sample_buffer.u_bank0.u_macro.csb1};

  assign unit_enable = {bench.dut.demodulator_wake, bench.dut.engine_wake, bench.dut.detector_wake, 6'b111111};

  assign write_enable = {bench.dut.u_demodulator.u_soft_memory.u_write_clock_gate.enable,
                         bench.dut.u_engine.u_context_memory.u_write_clock_gate.enable,
                         bench.dut.u_detector.u_fft_memory.u_write_clock_gate.enable,
                         bench.dut.u_sample_buffer.u_bank5.u_write_clock_gate.enable,
                         bench.dut.u_sample_buffer.u_bank4.u_write_clock_gate.enable,
                         bench.dut.u_sample_buffer.u_bank3.u_write_clock_gate.enable,
                         bench.dut.u_sample_buffer.u_bank2.u_write_clock_gate.enable,
                         bench.dut.u_sample_buffer.u_bank1.u_write_clock_gate.enable,
                         bench.dut.u_sample_buffer.u_bank0.u_write_clock_gate.enable};

  assign read_enable = {bench.dut.u_demodulator.u_soft_memory.u_read_clock_gate.enable,
                        bench.dut.u_engine.u_context_memory.u_read_clock_gate.enable,
                        bench.dut.u_detector.u_fft_memory.u_read_clock_gate.enable,
                        bench.dut.u_sample_buffer.u_bank5.u_read_clock_gate.enable,
                        bench.dut.u_sample_buffer.u_bank4.u_read_clock_gate.enable,
                        bench.dut.u_sample_buffer.u_bank3.u_read_clock_gate.enable,
                        bench.dut.u_sample_buffer.u_bank2.u_read_clock_gate.enable,
                        bench.dut.u_sample_buffer.u_bank1.u_read_clock_gate.enable,
                        bench.dut.u_sample_buffer.u_bank0.u_read_clock_gate.enable};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign enable[MEMORY_FIRST + 2 * m] = write_enable[m];
    assign condition[MEMORY_FIRST + 2 * m] = unit_enable[m] & write_select[m];

    assign enable[MEMORY_FIRST + 2 * m + 1] = read_enable[m];
    assign condition[MEMORY_FIRST + 2 * m + 1] = unit_enable[m] & read_select[m];
  end

  // CHECK
  // The enable is read at the falling edge, while the gate's latch is open, so it is the value that decides
  // whether the next rising edge reaches the group. An unknown enable or condition counts as a fault.
  longint checked_cycles = 0;
  longint open_cycles [GATES] = '{default: 0};
  longint power_faults [GATES] = '{default: 0};
  longint function_faults [GATES] = '{default: 0};
  longint unknown_faults [GATES] = '{default: 0};

  function automatic longint gate_faults(int gate);
    return power_faults[gate] + function_faults[gate] + unknown_faults[gate];
  endfunction

  function automatic void report_fault(int gate, string message);
    if (gate_faults(gate) == 1) begin
      bench.fail($sformatf("group gates: %s %s", gate_name[gate], message));
    end
    if (gate_faults(gate) <= REPORTED_FAULTS) begin
      $error("group gates: %s %s (cycle %0d)", gate_name[gate], message, bench.cycle);
    end
  endfunction

  always @(negedge bench.core_clk) begin
    if (bench.dut.core_reset_n === 1'b1 && bench.dut.scan_en === 1'b0) begin
      checked_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if ($isunknown(enable[gate]) || $isunknown(condition[gate])) begin
          unknown_faults[gate]++;
          report_fault(gate, $sformatf("enable %b with condition %b", enable[gate], condition[gate]));
        end else if (enable[gate] && !condition[gate]) begin
          power_faults[gate]++;
          report_fault(gate, "open while its group holds");
        end else if (!enable[gate] && condition[gate]) begin
          function_faults[gate]++;
          report_fault(gate, "closed while its group must take a value");
        end
        if (enable[gate] === 1'b1) begin
          open_cycles[gate]++;
        end
      end
    end
  end

  // SUMMARY
  // The bench ends the run with $finish, so the counts are printed on the way out.
  final begin
    longint faults;
    longint group_open;
    longint group_faults;
    int opened;

    faults = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      faults += gate_faults(gate);
      $display("group gate %s: open %0d of %0d cycles, %0d power faults, %0d function faults, %0d unknown",
               gate_name[gate], open_cycles[gate], checked_cycles, power_faults[gate], function_faults[gate],
               unknown_faults[gate]);
    end

    for (int group = 0; group < GROUPS; group++) begin
      group_open = 0;
      group_faults = 0;
      opened = 0;
      for (int gate = GROUP_FIRST[group]; gate < GROUP_FIRST[group + 1]; gate++) begin
        group_open += open_cycles[gate];
        group_faults += gate_faults(gate);
        opened += int'(open_cycles[gate] > 0);
      end
      $display("group gates %s: %0d gates, %0d opened, %0d gate cycles open, %0d faults", GROUP_NAME[group],
               GROUP_FIRST[group + 1] - GROUP_FIRST[group], opened, group_open, group_faults);
    end

    $display("group gate check: %0d gates, %0d cycles, %0d faults", GATES, checked_cycles, faults);
  end

endmodule
