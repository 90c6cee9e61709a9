module queue_depth_tb #(
  parameter int HYPOTHESES = 4
);
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [13:0] CAPABILITY        = 14'h0000;
  localparam logic [13:0] CONTROL           = 14'h0001;
  localparam logic [13:0] BUFFER_APPEND     = 14'h000A;
  localparam logic [13:0] DETECT_BLOCKS     = 14'h0012;
  localparam logic [13:0] DETECT_QUEUED     = 14'h0013;
  localparam logic [13:0] DETECT_OVERRUN    = 14'h0015;
  localparam logic [13:0] ENGINE_SEARCHES   = 14'h0023;
  localparam logic [13:0] ENGINE_STATUS     = 14'h0026;

  localparam real LANE_PERIOD = 38.14;
  localparam int  SENTINEL    = 32'h5A5A_A5A5;
  localparam int  POLL_CYCLES = 64;

  // CLOCKS AND RESETS
  real    core_period = 12.0;
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   lane_clk = 1'b0;
  bit     lane_clock_on = 1'b1;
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

  // The lanes stay in reset and carry nothing. Their clock runs through the
  // core reset only, as the reset rule asks.
  initial begin
    forever begin
      #(LANE_PERIOD / 2.0);
      if (lane_clock_on || lane_clk) begin
        lane_clk = ~lane_clk;
      end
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
  unbrx #(
    .HYPOTHESES (HYPOTHESES)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane_clk0    (lane_clk),
    .lane_clk1    (lane_clk),
    .lane_clk2    (lane_clk),
    .lane_clk3    (lane_clk),
    .lane_rst_n0  (1'b0),
    .lane_rst_n1  (1'b0),
    .lane_rst_n2  (1'b0),
    .lane_rst_n3  (1'b0),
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
  string  case_directory = "tests/cases_extra";
  int     failures = 0;
  longint watchdog_cycles = 6000000;
  bit     hold_engine = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL queue_depth p%0d: %s (%0t, cycle %0d)", HYPOTHESES, message, $realtime, cycle);
    end
  endfunction

  function automatic void finish_run();
    int total;

    if (registers.hold_violations != 0) begin
      fail($sformatf("held-input check counted %0d violations", registers.hold_violations));
    end
    total = failures + registers.errors + frames.errors;
    $display("queue_depth p%0d: %0d core cycles, %0d register accesses", HYPOTHESES, cycle, registers.accesses);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL queue_depth p%0d: %0d failed checks", HYPOTHESES, total);
      $error("queue_depth failed");
    end
    $finish;
  endfunction

  always @(posedge core_clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // REGISTER STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] value);
    registers.write_word(address, value);
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] value);
    registers.read_word(address, value);
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic wait_at_least(input logic [13:0] address, input logic [31:0] minimum, input longint limit,
                               input string what);
    logic [31:0] value;
    longint start;

    start = cycle;
    forever begin
      read_register(address, value);
      if (!$isunknown(value) && value >= minimum) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: 0x%04h reads 0x%08h after %0d cycles, waiting for %0d", what, address, value, limit,
                       minimum));
        return;
      end
      wait_cycles(POLL_CYCLES);
    end
  endtask

  // The engine counts as idle after two reads in a row with ENGINE_STATUS
  // bit 0 clear and ENGINE_SEARCHES unchanged, so a busy flag that drops for
  // a cycle between two jobs is not taken for the end of the work.
  task automatic wait_units_idle(input int blocks, input longint limit);
    logic [31:0] status;
    logic [31:0] searches;
    logic [31:0] searches_before;
    longint start;
    int quiet;

    wait_at_least(DETECT_BLOCKS, blocks, 200000, "detector analyses the block");
    start = cycle;
    quiet = 0;
    searches_before = 'x;
    while (quiet < 2 && cycle - start < limit) begin
      read_register(ENGINE_STATUS, status);
      read_register(ENGINE_SEARCHES, searches);
      quiet = (status[0] === 1'b0 && searches === searches_before) ? quiet + 1 : 0;
      searches_before = searches;
      wait_cycles(POLL_CYCLES);
    end
    if (quiet < 2) begin
      fail($sformatf("engine still busy %0d cycles after block %0d", limit, blocks));
    end
  endtask

  // CASE FILES
  logic [31:0] case_words    [8192];
  logic [31:0] case_expected [16];
  logic [31:0] case_blocks   [64];
  logic [47:0] case_config   [512];

  function automatic string case_path(input string name);
    return $sformatf("%s/queue_depth/p%0d/%s", case_directory, HYPOTHESES, name);
  endfunction

  function automatic int load_words();
    foreach (case_words[i]) case_words[i] = SENTINEL;
    $readmemh(case_path("words.hex"), case_words);
    foreach (case_words[i]) if (case_words[i] === SENTINEL) return i;
    return $size(case_words);
  endfunction

  function automatic int load_expected();
    foreach (case_expected[i]) case_expected[i] = SENTINEL;
    $readmemh(case_path("expected.hex"), case_expected);
    foreach (case_expected[i]) if (case_expected[i] === SENTINEL) return i;
    return $size(case_expected);
  endfunction

  function automatic int load_blocks();
    foreach (case_blocks[i]) case_blocks[i] = SENTINEL;
    $readmemh(case_path("blocks.hex"), case_blocks);
    foreach (case_blocks[i]) if (case_blocks[i] === SENTINEL) return i;
    return $size(case_blocks);
  endfunction

  function automatic int load_config(input string name);
    foreach (case_config[i]) case_config[i] = {16'hFFFF, SENTINEL};
    $readmemh(case_path(name), case_config);
    foreach (case_config[i]) if (case_config[i] === {16'hFFFF, SENTINEL}) return i;
    return $size(case_config);
  endfunction

  function automatic bit check_lines(input string name, input int lines, input int expected);
    if (lines != expected) begin
      fail($sformatf("%s has %0d lines, expected %0d", case_path(name), lines, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // RUN
  task automatic run_case();
    logic [31:0] value;
    logic [31:0] queued;
    logic [31:0] overrun;
    logic [31:0] searches;
    int          blocks;
    int          bursts;
    int          config_lines;
    int          status_lines;
    int          lost_block;
    int          searched_block;

    read_register(CAPABILITY, value);
    if (value[31:16] !== 16'h5542 || value[3:0] !== 4'(HYPOTHESES)) begin
      fail($sformatf("CAPABILITY reads 0x%08h with HYPOTHESES %0d", value, HYPOTHESES));
    end
    if (!check_lines("expected.hex", load_expected(), 3)) begin
      return;
    end
    if (case_expected[0] != HYPOTHESES) begin
      fail($sformatf("%s is made for HYPOTHESES %0d", case_path("expected.hex"), case_expected[0]));
      return;
    end
    blocks = case_expected[1];
    bursts = case_expected[2];
    if (!check_lines("words.hex", load_words(), 512 * blocks)
        || !check_lines("blocks.hex", load_blocks(), blocks)) begin
      return;
    end
    config_lines = load_config("config.hex");
    if (!check_lines("config.hex", config_lines, 260)) begin
      return;
    end

    // Configuration, then CTX cleared and the engine enabled
    for (int i = 0; i < config_lines; i++) begin
      write_register(case_config[i][45:32], case_config[i][31:0]);
    end
    read_register(CONTROL, value);
    if (value !== 32'h0000_0A0E) begin
      fail($sformatf("CONTROL reads 0x%08h after the configuration", value));
    end

    // Blocks
    // Each block is appended whole, and the next one waits until the
    // detector has analysed it and every ready search has run, so the
    // engine's speed plays no part. With +hold_engine the engine is also off
    // until the detector has flagged the block, so no entry leaves the queue
    // before the block's detections arrive and the queue must hold four
    // whole blocks of them.
    lost_block = -1;
    searched_block = -1;
    for (int block = 0; block < blocks; block++) begin
      if (hold_engine) begin
        write_register(CONTROL, 32'h0000_0A0A);
      end
      for (int i = 0; i < 512; i++) begin
        write_register(BUFFER_APPEND, case_words[512 * block + i]);
      end
      if (hold_engine) begin
        wait_at_least(DETECT_BLOCKS, block + 1, 200000, "detector analyses the block");
        write_register(CONTROL, 32'h0000_0A0E);
      end
      wait_units_idle(block + 1, 1000000);
      read_register(DETECT_QUEUED, queued);
      read_register(DETECT_OVERRUN, overrun);
      read_register(ENGINE_SEARCHES, searches);
      $display("queue_depth p%0d: block %0d, %0d queued, %0d lost, %0d searched, cycle %0d", HYPOTHESES, block,
               queued, overrun[15:0], searches[15:0], cycle);
      if (overrun[15:0] !== 16'd0 && lost_block < 0) begin
        lost_block = block;
        fail($sformatf("block %0d: %0d detections lost to a full queue", block, overrun[15:0]));
      end
      if ((queued !== 32'(case_blocks[block][31:16]) || searches[15:0] !== case_blocks[block][15:0])
          && searched_block < 0) begin
        searched_block = block;
        fail($sformatf("block %0d: %0d queued and %0d searched, expected %0d and %0d", block, queued,
                       searches[15:0], case_blocks[block][31:16], case_blocks[block][15:0]));
      end
    end

    // Counters
    status_lines = load_config("status.hex");
    if (check_lines("status.hex", status_lines, 8)) begin
      for (int i = 0; i < status_lines; i++) begin
        expect_register(case_config[i][45:32], case_config[i][31:0], "status at the end");
      end
    end
    if (frames.frame_count != 0 || frames.beat_count != 0) begin
      fail($sformatf("%0d beats left the block, where no search passes", frames.beat_count));
    end
    read_register(ENGINE_SEARCHES, value);
    $display("queue_depth p%0d: %0d of %0d bursts searched", HYPOTHESES, value[15:0], bursts);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    hold_engine = $test$plusargs("hold_engine");
    $timeformat(-9, 1, " ns", 0);
    $display("queue_depth_tb: HYPOTHESES %0d, core period %0.3f ns, cases in %s%s", HYPOTHESES, core_period,
             case_directory, hold_engine ? ", engine held during detection" : "");

    wait_cycles(16);
    core_rst_n = 1'b1;
    wait_cycles(6);
    lane_clock_on = 1'b0;
    registers.checking = 1'b1;
    frames.checking = 1'b1;

    run_case();
    finish_run();
  end

endmodule

module queue_depth_p2_tb;
  queue_depth_tb #(
    .HYPOTHESES (2)
  ) bench ();
endmodule

module queue_depth_p1_tb;
  queue_depth_tb #(
    .HYPOTHESES (1)
  ) bench ();
endmodule
