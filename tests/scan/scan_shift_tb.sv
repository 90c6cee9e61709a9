// Scan shift test of a layout netlist: length, contents and flop order of every chain.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam realtime SCAN_PERIOD = 50ns;  // scan_clk, 20 MHz

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [15:0] lane_data [4];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_marker;
  wire  [31:0] frame_data;
  wire         frame_valid;
  wire         frame_last;
  logic        frame_ready;
  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;

  unbrx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_rst_n0  (lane_rst_n[0]),
    .lane_rst_n1  (lane_rst_n[1]),
    .lane_rst_n2  (lane_rst_n[2]),
    .lane_rst_n3  (lane_rst_n[3]),
    .lane_data0   (lane_data[0]),
    .lane_data1   (lane_data[1]),
    .lane_data2   (lane_data[2]),
    .lane_data3   (lane_data[3]),
    .lane_valid0  (lane_valid[0]),
    .lane_valid1  (lane_valid[1]),
    .lane_valid2  (lane_valid[2]),
    .lane_valid3  (lane_valid[3]),
    .lane_marker0 (lane_marker[0]),
    .lane_marker1 (lane_marker[1]),
    .lane_marker2 (lane_marker[2]),
    .lane_marker3 (lane_marker[3]),
    .frame_data   (frame_data),
    .frame_valid  (frame_valid),
    .frame_last   (frame_last),
    .frame_ready  (frame_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The SRAM models report every access, and shift mode clocks them with unknown addresses.
  defparam dut.\u_sample_buffer.u_bank0.u_macro .VERBOSE = 0;
  defparam dut.\u_sample_buffer.u_bank1.u_macro .VERBOSE = 0;
  defparam dut.\u_sample_buffer.u_bank2.u_macro .VERBOSE = 0;
  defparam dut.\u_sample_buffer.u_bank3.u_macro .VERBOSE = 0;
  defparam dut.\u_sample_buffer.u_bank4.u_macro .VERBOSE = 0;
  defparam dut.\u_sample_buffer.u_bank5.u_macro .VERBOSE = 0;
  defparam dut.\u_detector.u_fft_memory.u_macro .VERBOSE = 0;
  defparam dut.\u_engine.u_context_memory.u_macro .VERBOSE = 0;
  defparam dut.\u_demodulator.u_soft_memory.u_macro .VERBOSE = 0;

  // CHAIN LIST
  // The make rule turns the chain list into this include. It gives each chain's listed length and, for every
  // flop in chain order, its chain, its position counted from scan_in, its name, whether it belongs to a
  // reset_sync, and its Q pin on flop_value.
  `include "scan_chains.svh"

  int longest;
  int flop_count [CHAINS];

  initial begin
    longest = 0;
    flop_count = '{default: 0};
    for (int flop = 0; flop < FLOPS; flop++) begin
      flop_count[FLOP_CHAIN[flop]]++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LISTED_LENGTH[chain] > longest) begin
        longest = LISTED_LENGTH[chain];
      end
    end
  end

  // SHIFT AND CHECK
  // scan_out and the flops are sampled and scan_in changes at the falling edge, half a period away from the
  // capturing edge. After E edges the flop at position P holds the bit that went in at edge E - P, and scan_out
  // the one that went in at edge E - length.
  int edges;
  bit history [CHAINS][$];
  int output_mismatches [CHAINS];
  int flop_mismatches [CHAINS];
  int unknown_outputs [CHAINS];
  bit held_zero [FLOPS];
  bit held_one [FLOPS];
  int sync_mismatches [FLOPS];
  bit misplaced [FLOPS];
  string first_misplaced [CHAINS];

  task automatic check_state();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= LISTED_LENGTH[chain]) begin
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          unknown_outputs[chain]++;
        end else if (scan_out[chain] !== history[chain][edges - LISTED_LENGTH[chain]]) begin
          output_mismatches[chain]++;
        end
      end
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain;
      int position;
      chain = FLOP_CHAIN[flop];
      position = FLOP_POSITION[flop];
      if (edges >= position) begin
        if (flop_value[flop] !== history[chain][edges - position]) begin
          if (!misplaced[flop]) begin
            if (flop_mismatches[chain] == 0) begin
              first_misplaced[chain] = FLOP_NAME[flop];
            end
            flop_mismatches[chain]++;
            misplaced[flop] = 1'b1;
          end
          if (FLOP_RESET_SYNC[flop]) begin
            sync_mismatches[flop]++;
          end
        end
        if (flop_value[flop] === 1'b0) begin
          held_zero[flop] = 1'b1;
        end
        if (flop_value[flop] === 1'b1) begin
          held_one[flop] = 1'b1;
        end
      end
    end
  endtask

  task automatic shift(input logic [11:0] data);
    check_state();
    scan_in = data;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain].push_back(data[chain]);
    end
    edges++;
  endtask

  // Shifts a flood of one value and measures, for every chain, the edges until it first shows at scan_out.
  task automatic flood(input bit value, output int measured [CHAINS]);
    int start;
    start = edges;
    measured = '{default: -1};
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && scan_out[chain] === value && edges > start) begin
          measured[chain] = edges - start;
        end
      end
      shift({12{value}});
    end
  endtask

  int length_ones [CHAINS];
  int length_zeros [CHAINS];
  int ignored [CHAINS];

  initial begin
    // Functional clocks stay low and the lane resets stay asserted: in shift mode every domain runs on
    // scan_clk and takes its reset from core_rst_n alone, which the tester holds high.
    core_clk = 1'b0;
    lane_clk = '0;
    lane_rst_n = '0;
    core_rst_n = 1'b1;
    foreach (lane_data[lane]) begin
      lane_data[lane] = '0;
    end
    lane_valid = '0;
    lane_marker = '0;
    frame_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    edges = 0;
    output_mismatches = '{default: 0};
    flop_mismatches = '{default: 0};
    unknown_outputs = '{default: 0};
    sync_mismatches = '{default: 0};
    first_misplaced = '{default: ""};
    misplaced = '{default: 1'b0};
    held_zero = '{default: 1'b0};
    held_one = '{default: 1'b0};
    #(SCAN_PERIOD);

    // FLUSH
    // Zeros push the unknown start state out of every chain.
    flood(1'b0, ignored);

    // LENGTH
    // A flood of ones and then one of zeros passes both values through every flop, the reset synchronizers
    // included. Each flood measures the length again.
    flood(1'b1, length_ones);
    flood(1'b0, length_zeros);

    // CONTENT
    // Random bits fill every chain and come out again, each after exactly its chain's length.
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      shift(12'($urandom));
    end
    check_state();

    // RESULTS
    begin
      int passed;
      int sync_flops;
      int sync_failed;
      int both_values;
      passed = 0;
      sync_flops = 0;
      sync_failed = 0;
      both_values = 0;
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (held_zero[flop] && held_one[flop]) begin
          both_values++;
        end
        if (FLOP_RESET_SYNC[flop]) begin
          sync_flops++;
          $display("reset_sync flop %s: chain %0d, position %0d, held %s, %0d mismatches", FLOP_NAME[flop],
            FLOP_CHAIN[flop], FLOP_POSITION[flop], held_zero[flop] && held_one[flop] ? "0 and 1" :
            held_zero[flop] ? "0 only" : held_one[flop] ? "1 only" : "neither", sync_mismatches[flop]);
          if (!held_zero[flop] || !held_one[flop] || sync_mismatches[flop] != 0) begin
            sync_failed++;
            $error("reset_sync flop %s fails", FLOP_NAME[flop]);
          end
        end
      end
      for (int instance_index = 0; instance_index < SYNC_INSTANCES; instance_index++) begin
        if (SYNC_INSTANCE_FLOPS[instance_index] == 0) begin
          sync_failed++;
          $error("reset_sync %s has no flop on a chain", SYNC_INSTANCE_NAME[instance_index]);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit failed;
        failed = length_ones[chain] != LISTED_LENGTH[chain] || length_zeros[chain] != LISTED_LENGTH[chain]
          || flop_count[chain] != LISTED_LENGTH[chain] || output_mismatches[chain] != 0
          || unknown_outputs[chain] != 0 || flop_mismatches[chain] != 0;
        $display("chain %2d: length %4d and %4d, listed %4d with %4d flops, %0d bits out, %0d mismatches, %0d unknown, %0d flops out of order%s",
          chain, length_ones[chain], length_zeros[chain], LISTED_LENGTH[chain], flop_count[chain],
          edges - LISTED_LENGTH[chain] + 1, output_mismatches[chain], unknown_outputs[chain], flop_mismatches[chain],
          flop_mismatches[chain] != 0 ? {" (first ", first_misplaced[chain], ")"} : "");
        if (failed) begin
          $error("chain %0d fails", chain);
        end else begin
          passed++;
        end
      end
      $display("reset_sync flops: %0d in %0d instances, %0d failed", sync_flops, SYNC_INSTANCES, sync_failed);
      $display("flops that held 0 and 1: %0d of %0d", both_values, FLOPS);
      if (sync_flops == 0) begin
        $error("no reset_sync flop on the chains");
      end
      if (both_values != FLOPS) begin
        $error("%0d flops did not hold both values", FLOPS - both_values);
      end
      $display("scan shift: %0d passed, %0d failed", passed, CHAINS - passed);
    end
    $finish;
  end

endmodule
