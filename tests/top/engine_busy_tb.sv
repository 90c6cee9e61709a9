module engine_busy_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [13:0] CONTROL         = 14'h0001;
  localparam logic [13:0] BUFFER_SAMPLE   = 14'h0009;
  localparam logic [13:0] BUFFER_APPEND   = 14'h000A;
  localparam logic [13:0] ENGINE_DROPPED  = 14'h0022;
  localparam logic [13:0] ENGINE_SEARCHES = 14'h0023;
  localparam logic [13:0] ENGINE_TRACKED  = 14'h0024;
  localparam logic [13:0] ENGINE_SYMBOLS  = 14'h0025;
  localparam logic [13:0] ENGINE_STATUS   = 14'h0026;
  localparam logic [13:0] CONTEXT_WINDOW  = 14'h2200;

  localparam logic [31:0] UNITS_OFF = 32'h0000_0A08;
  localparam logic [31:0] ENGINE_ON = 32'h0000_0A0C;

  localparam real LANE_PERIOD = 38.14;
  localparam int  BLOCKS      = 24;
  localparam int  CONTEXTS    = 64;

  // CLOCKS AND RESETS
  // The lane clocks run only through the core reset, which needs them.
  real    core_period = 12.0;
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   lane_rst_n = 1'b0;
  logic   lane_clocks_on = 1'b1;
  logic   lane_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint cycle = 0;

  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  for (genvar n = 0; n < 4; n++) begin : lanes
    initial begin
      #(1.0 + n * LANE_PERIOD / 5.0);
      while (lane_clocks_on) begin
        #(LANE_PERIOD / 2.0);
        lane_clk[n] = ~lane_clk[n];
      end
      lane_clk[n] = 1'b0;
    end
  end

  // REGISTER PORT AND FRAME STREAM
  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [31:0] frame_data;
  logic        frame_valid;
  logic        frame_last;
  logic        frame_ready;
  logic [11:0] scan_out;

  register_driver registers (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack)
  );

  frame_monitor frames (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_last  (frame_last),
    .frame_ready (frame_ready)
  );

  // DESIGN UNDER TEST
  unbrx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_rst_n0  (lane_rst_n),
    .lane_rst_n1  (lane_rst_n),
    .lane_rst_n2  (lane_rst_n),
    .lane_rst_n3  (lane_rst_n),
    .lane_data0   (16'h0000),
    .lane_data1   (16'h0000),
    .lane_data2   (16'h0000),
    .lane_data3   (16'h0000),
    .lane_valid0  (1'b0),
    .lane_valid1  (1'b0),
    .lane_valid2  (1'b0),
    .lane_valid3  (1'b0),
    .lane_marker0 (1'b0),
    .lane_marker1 (1'b0),
    .lane_marker2 (1'b0),
    .lane_marker3 (1'b0),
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
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (12'h000),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string  test_name = "none";
  int     seed = 1;
  int     failures = 0;
  longint watchdog_cycles = 500000;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL %s: %s (%0t, cycle %0d)", test_name, message, $realtime, cycle);
    end
  endfunction

  function automatic void finish_run();
    int total;

    if (registers.hold_violations != 0) begin
      fail($sformatf("held-input check counted %0d violations", registers.hold_violations));
    end
    if (frames.beat_count != 0) begin
      fail($sformatf("%0d frame beats left the block, expected none", frames.beat_count));
    end
    total = failures + registers.errors + frames.errors;
    $display("%s: %0d core cycles, %0d register accesses", test_name, cycle, registers.accesses);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, total);
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  always @(posedge core_clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // REGISTER ACCESS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] value);
    registers.write_word(address, value);
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] value);
    registers.read_word(address, value);
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string check);
    logic [31:0] value;

    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", check, address, value,
                     expected, mask));
    end
  endtask

  // CONTEXTS
  // Every track window starts in block 21 or 22, so with 24 blocks written it
  // is ready and admitted, and the symbol after it is not ready. Symbols 2 to 6
  // decide header bits only, so no context is released.
  logic [31:0] context_word [4 * CONTEXTS];

  task automatic make_contexts();
    int bin;
    int symbol;
    int window;
    int drift;
    int frequency;

    for (int c = 0; c < CONTEXTS; c++) begin
      bin = 8 * c + 4;
      symbol = $urandom_range(2, 6);
      window = $urandom_range(21, 22);
      drift = $urandom_range(7);
      frequency = (bin << 15) + $urandom_range(8191) - 4096;
      context_word[4 * c] = 32'h8000_0000 | 32'(bin) << 21 | 32'(drift) << 18 | 32'(symbol) << 12
                            | 32'(window - 2 * symbol);
      context_word[4 * c + 1] = 32'(frequency % (1 << 24)) << 8 | 32'($urandom_range((1 << (symbol - 2)) - 1));
      context_word[4 * c + 2] = 32'($urandom_range(1)) << 24 | 32'($urandom % (1 << 24));
      context_word[4 * c + 3] = $urandom;
    end
  endtask

  // RUN
  task automatic test_busy();
    logic [31:0] value;
    logic [31:0] symbols;
    int          reads;
    int          idle_reads;
    int          extra_reads;
    longint      start;
    longint      done_cycle;

    write_register(CONTROL, UNITS_OFF);
    for (int i = 0; i < 512 * BLOCKS; i++) begin
      write_register(BUFFER_APPEND, $urandom);
    end
    expect_register(BUFFER_SAMPLE, 512 * BLOCKS, 32'hFFFF_FFFF, "every block appended");

    make_contexts();
    for (int address = 0; address < 4 * CONTEXTS; address++) begin
      write_register(CONTEXT_WINDOW + 14'(address), context_word[address]);
    end

    // ENGINE_STATUS back to back, with ENGINE_SYMBOLS read on an idle reading
    // and every 64 reads. A pause of up to two cycles between reads keeps the
    // reads from locking to the job period.
    write_register(CONTROL, ENGINE_ON);
    start = cycle;
    reads = 0;
    idle_reads = 0;
    extra_reads = 0;
    done_cycle = -1;
    forever begin
      read_register(ENGINE_STATUS, value);
      reads++;
      if (value[0] !== 1'b1 || reads % 64 == 0) begin
        read_register(ENGINE_SYMBOLS, symbols);
        extra_reads++;
        if (symbols >= CONTEXTS && done_cycle < 0) begin
          done_cycle = cycle;
        end
      end
      if (value[0] !== 1'b1) begin
        if (symbols >= CONTEXTS) begin
          break;
        end
        idle_reads++;
        if (idle_reads <= 10) begin
          fail($sformatf("ENGINE_STATUS reads 0x%08h, not busy, on read %0d with %0d of the %0d ready tracks done",
                         value, reads, symbols, CONTEXTS));
        end
      end
      if (done_cycle >= 0 && cycle - done_cycle > 2000) begin
        fail($sformatf("ENGINE_STATUS still busy %0d cycles after ENGINE_SYMBOLS reached %0d", cycle - done_cycle,
                       CONTEXTS));
        break;
      end
      if (cycle - start > 400000) begin
        fail($sformatf("ENGINE_SYMBOLS reads %0d after %0d cycles", symbols, cycle - start));
        break;
      end
      wait_cycles($urandom_range(2));
    end
    $display("%s: %0d reads of ENGINE_STATUS in %0d cycles, one every %0.1f cycles, %0d of them idle before the end",
             test_name, reads, cycle - start, real'(cycle - start) / (reads + extra_reads), idle_reads);
    if (idle_reads > 10) begin
      fail($sformatf("ENGINE_STATUS read idle %0d times in all before the last track was done", idle_reads));
    end

    // State after the run
    wait_cycles(100);
    expect_register(ENGINE_STATUS, 32'h0, 32'h3, "engine idle once every ready track is done");
    expect_register(ENGINE_SYMBOLS, CONTEXTS, 32'hFFFF_FFFF, "one symbol tracked for every context");
    expect_register(ENGINE_DROPPED, 32'h0, 32'hFFFF_FFFF, "no track refused");
    expect_register(ENGINE_SEARCHES, 32'h0, 32'hFFFF_FFFF, "no search");
    expect_register(ENGINE_TRACKED, CONTEXTS, 32'h7F, "every context still in use");
    write_register(CONTROL, UNITS_OFF);
    wait_cycles(16);
    for (int c = 0; c < CONTEXTS; c++) begin
      expect_register(CONTEXT_WINDOW + 14'(4 * c), context_word[4 * c] + (32'h1 << 12), 32'hFFFF_FFFF,
                      $sformatf("context %0d moved on to its next symbol", c));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.0;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("engine_busy_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    wait_cycles(10);
    lane_rst_n = 1'b1;
    wait_cycles(6);
    core_rst_n = 1'b1;
    wait_cycles(6);
    lane_clocks_on = 1'b0;
    registers.checking = 1'b1;
    frames.checking = 1'b1;

    if (test_name == "busy") begin
      test_busy();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    wait_cycles(20);
    finish_run();
  end

endmodule
