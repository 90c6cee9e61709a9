module header_drop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [13:0] CONTROL           = 14'h0001;
  localparam logic [13:0] BUFFER_APPEND     = 14'h000A;
  localparam logic [13:0] DETECT_BLOCKS     = 14'h0012;
  localparam logic [13:0] DETECT_QUEUED     = 14'h0013;
  localparam logic [13:0] DETECT_SUPPRESSED = 14'h0014;
  localparam logic [13:0] ENGINE_SEARCHES   = 14'h0023;
  localparam logic [13:0] ENGINE_SYMBOLS    = 14'h0025;
  localparam logic [13:0] ENGINE_STATUS     = 14'h0026;
  localparam logic [13:0] FRAME_DROPS       = 14'h0033;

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
  unbrx dut (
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
  longint watchdog_cycles = 3000000;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL header_drop: %s (%0t, cycle %0d)", message, $realtime, cycle);
    end
  endfunction

  function automatic void finish_run();
    int total;

    if (registers.hold_violations != 0) begin
      fail($sformatf("held-input check counted %0d violations", registers.hold_violations));
    end
    total = failures + registers.errors + frames.errors;
    $display("header_drop: %0d core cycles, %0d register accesses", cycle, registers.accesses);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL header_drop: %0d failed checks", total);
      $error("header_drop failed");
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
  logic [31:0] case_words    [65536];
  logic [31:0] case_expected [16];
  logic [31:0] case_frame    [16];
  logic [31:0] case_queued   [256];
  logic [47:0] case_config   [512];

  function automatic string case_path(input string name);
    return {case_directory, "/header_drop/", name};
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

  function automatic int load_frame();
    foreach (case_frame[i]) case_frame[i] = SENTINEL;
    $readmemh(case_path("frame.hex"), case_frame);
    foreach (case_frame[i]) if (case_frame[i] === SENTINEL) return i;
    return $size(case_frame);
  endfunction

  function automatic int load_queued();
    foreach (case_queued[i]) case_queued[i] = SENTINEL;
    $readmemh(case_path("queued.hex"), case_queued);
    foreach (case_queued[i]) if (case_queued[i] === SENTINEL) return i;
    return $size(case_queued);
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
    int          blocks;
    int          payload_end;
    int          tag;
    int          config_lines;
    int          status_lines;
    int          frame_block;
    int          queued_block;
    bit          early_reported;

    if (!check_lines("expected.hex", load_expected(), 3) || !check_lines("frame.hex", load_frame(), 9)) begin
      return;
    end
    blocks = case_expected[0];
    payload_end = case_expected[1];
    tag = case_expected[2];
    if (!check_lines("words.hex", load_words(), 512 * blocks)
        || !check_lines("queued.hex", load_queued(), blocks)) begin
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
    // The last word of a block goes in once the detector and the engine are
    // done with the block before, so every block is analysed and every ready
    // job has run before the next block ends.
    frame_block = -1;
    queued_block = -1;
    early_reported = 1'b0;
    for (int block = 0; block < blocks; block++) begin
      for (int i = 0; i < 511; i++) begin
        write_register(BUFFER_APPEND, case_words[512 * block + i]);
      end
      wait_units_idle(block, 100000);
      if (block > 0) begin
        read_register(DETECT_QUEUED, value);
        if (value !== case_queued[block - 1] && queued_block < 0) begin
          queued_block = block - 1;
          fail($sformatf("block %0d: DETECT_QUEUED reads %0d, expected %0d, a burst on the air detected again",
                         block - 1, value, case_queued[block - 1]));
        end
      end
      if (frames.frame_count > 0 && frame_block < 0) begin
        frame_block = block;
      end
      if (frames.frame_count > 0 && block < payload_end && !early_reported) begin
        early_reported = 1'b1;
        fail($sformatf("a frame left with %0d blocks written, before tag %0d's copy ended in block %0d", block,
                       tag, payload_end - 1));
      end
      write_register(BUFFER_APPEND, case_words[512 * block + 511]);
    end
    wait_units_idle(blocks, 100000);
    read_register(DETECT_QUEUED, value);
    if (value !== case_queued[blocks - 1] && queued_block < 0) begin
      fail($sformatf("block %0d: DETECT_QUEUED reads %0d, expected %0d", blocks - 1, value,
                     case_queued[blocks - 1]));
    end
    wait_cycles(20000);

    // Frames
    for (int frame = 0; frame < frames.frame_count && frame < 32; frame++) begin
      value = frames.captured[9 * frame];
      $display("header_drop: frame %0d, tag %0d, copies %03b", frame, value[31:26], value[25:23]);
      if (value[31:26] != tag) begin
        fail($sformatf("frame %0d carries tag %0d, which no burst sent", frame, value[31:26]));
      end
    end
    if (frames.frame_count != 1 || frames.beat_count != 9) begin
      fail($sformatf("%0d frames (%0d beats) left the block, expected one", frames.frame_count,
                     frames.beat_count));
    end
    for (int frame = 0; frame < frames.frame_count && frame < 32; frame++) begin
      if (frames.captured[9 * frame][31:26] == tag) begin
        for (int beat = 0; beat < 9; beat++) begin
          if (frames.captured[9 * frame + beat] !== case_frame[beat]) begin
            fail($sformatf("frame of tag %0d, beat %0d is 0x%08h, expected 0x%08h", tag, beat,
                           frames.captured[9 * frame + beat], case_frame[beat]));
          end
        end
        break;
      end
    end
    $display("header_drop: first frame seen with %0d blocks written", frame_block);

    // Counters
    status_lines = load_config("status.hex");
    if (check_lines("status.hex", status_lines, 9)) begin
      for (int i = 0; i < status_lines; i++) begin
        expect_register(case_config[i][45:32], case_config[i][31:0], "status at the end");
      end
    end
    read_register(ENGINE_SYMBOLS, value);
    $display("header_drop: ENGINE_SYMBOLS %0d", value);
    read_register(DETECT_SUPPRESSED, value);
    $display("header_drop: DETECT_SUPPRESSED %0d", value);
    read_register(FRAME_DROPS, value);
    $display("header_drop: FRAME_DROPS 0x%08h", value);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $timeformat(-9, 1, " ns", 0);
    $display("header_drop_tb: core period %0.3f ns, cases in %s", core_period, case_directory);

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
