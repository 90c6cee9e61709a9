// Scan shift test of the placed netlist: length and contents of every chain at scan_out.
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

  // CHAIN LENGTHS
  // The stitching step lists the chains, and the make rule passes their lengths as +chain_lengthN=L.
  int expected_length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
  end

  // SHIFT
  // scan_out is sampled and scan_in changes at the falling edge, half a period away from the capturing edge.
  task automatic shift(input logic [11:0] data, output logic [11:0] observed);
    observed = scan_out;
    scan_in = data;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  int failures [CHAINS];
  int measured_length [CHAINS];
  logic [11:0] observed;
  bit pattern [CHAINS][$];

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
    failures = '{default: 0};
    measured_length = '{default: -1};
    #(SCAN_PERIOD);

    // FLUSH
    // Zeros push the unknown start state out of every chain, and pass a 0 through every reset synchronizer.
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      shift('0, observed);
    end

    // LENGTH
    // A single 1 enters every chain at once. The number of edges until it appears at scan_out is the length.
    shift('1, observed);
    for (int cycle = 1; cycle <= longest + 8; cycle++) begin
      shift('0, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (observed[chain] !== 1'b0 && observed[chain] !== 1'b1) begin
          failures[chain]++;
        end else if (observed[chain] === 1'b1) begin
          if (measured_length[chain] < 0) begin
            measured_length[chain] = cycle;
          end else begin
            failures[chain]++;
          end
        end
      end
    end

    // CONTENT
    // Random bits fill every chain while the zeros left by the length pass come out, and then come out
    // themselves, each after exactly its chain's length.
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      logic [11:0] data;
      data = 12'($urandom);
      shift(data, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < expected_length[chain]) begin
          if (observed[chain] !== 1'b0) begin
            failures[chain]++;
          end
        end else if (observed[chain] !== pattern[chain][cycle - expected_length[chain]]) begin
          failures[chain]++;
        end
        pattern[chain].push_back(data[chain]);
      end
    end

    // RESULTS
    begin
      int passed;
      passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured_length[chain] != expected_length[chain]) begin
          failures[chain]++;
        end
        $display("chain %2d: length %4d, expected %4d, %0d bits checked, %0d mismatches", chain,
          measured_length[chain], expected_length[chain], 3 * longest + 8, failures[chain]);
        if (failures[chain] == 0) begin
          passed++;
        end else begin
          $error("chain %0d fails", chain);
        end
      end
      $display("scan shift: %0d passed, %0d failed", passed, CHAINS - passed);
    end
    $finish;
  end

endmodule
