module unbrx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [13:0] CAPABILITY        = 14'h0000;
  localparam logic [13:0] CONTROL           = 14'h0001;
  localparam logic [13:0] RAW_CONTROL       = 14'h0002;
  localparam logic [13:0] RAW_STATUS        = 14'h0003;
  localparam logic [13:0] LANE_STATUS       = 14'h0004;
  localparam logic [13:0] LANE_ABSENT       = 14'h0005;
  localparam logic [13:0] BUFFER_WRITTEN    = 14'h0008;
  localparam logic [13:0] BUFFER_SAMPLE     = 14'h0009;
  localparam logic [13:0] BUFFER_APPEND     = 14'h000A;
  localparam logic [13:0] DETECT_FACTOR     = 14'h0010;
  localparam logic [13:0] DETECT_FLOOR      = 14'h0011;
  localparam logic [13:0] DETECT_BLOCKS     = 14'h0012;
  localparam logic [13:0] DETECT_QUEUED     = 14'h0013;
  localparam logic [13:0] DETECT_SUPPRESSED = 14'h0014;
  localparam logic [13:0] DETECT_OVERRUN    = 14'h0015;
  localparam logic [13:0] DETECT_QUEUE      = 14'h0016;
  localparam logic [13:0] DRIFT_STEP        = 14'h0020;
  localparam logic [13:0] SEARCH_THRESHOLD  = 14'h0021;
  localparam logic [13:0] ENGINE_DROPPED    = 14'h0022;
  localparam logic [13:0] ENGINE_SEARCHES   = 14'h0023;
  localparam logic [13:0] ENGINE_TRACKED    = 14'h0024;
  localparam logic [13:0] ENGINE_SYMBOLS    = 14'h0025;
  localparam logic [13:0] ENGINE_STATUS     = 14'h0026;
  localparam logic [13:0] SOFT_SHIFT        = 14'h0030;
  localparam logic [13:0] FRAME_TIMEOUT     = 14'h0031;
  localparam logic [13:0] FRAMES_SENT       = 14'h0032;
  localparam logic [13:0] FRAME_DROPS       = 14'h0033;

  localparam logic [13:0] BUFFER_WINDOW     = 14'h1000;
  localparam logic [13:0] FFT_WINDOW        = 14'h2000;
  localparam logic [13:0] CONTEXT_WINDOW    = 14'h2200;
  localparam logic [13:0] SOFT_WINDOW       = 14'h2400;

  // CONTROL values
  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0A0F;
  localparam logic [31:0] CONDITIONER_ON    = 32'h0000_0001;
  localparam logic [31:0] DETECTOR_ON       = 32'h0000_0002;
  localparam logic [31:0] ENGINE_ON         = 32'h0000_0004;
  localparam logic [31:0] UNITS_OFF         = 32'h0000_0A08;   // DC removal and shift at reset values

  localparam logic [31:0] LANES_ALIGNED     = 32'h0000_F00F;   // every lane present and aligned, no error
  localparam logic [31:0] LANE_STICKY       = 32'h0000_0FF0;

  localparam int  STREAM_DEPTH = 16384;
  localparam real LANE_PERIOD  = 38.14;
  localparam int  SENTINEL     = 32'h5A5A_A5A5;
  localparam int  POLL_CYCLES  = 64;

  // CLOCKS AND RESETS
  real    core_period = 12.0;
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   lane_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic   scan_clk = 1'b0;
  logic   scan_mode = 1'b0;
  longint cycle = 0;
  bit     core_clock_on = 1'b1;
  int     core_pulses = 0;     // rising edges still to give while the clock is stopped

  // A stopped core clock rests low and keeps its edge grid.
  initial begin
    forever begin
      #(core_period / 2.0);
      if (core_clk || core_clock_on || core_pulses > 0) begin
        if (!core_clk && !core_clock_on) begin
          core_pulses--;
        end
        core_clk = ~core_clk;
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // LANES
  bit          lane_clocks_on = 1'b1;
  real         word_period = LANE_PERIOD * (1.0 + 100.0e-6);
  real         stream_start = 1.0e12;
  int          marker_base = 0;
  real         lane_clock_period [4] = '{LANE_PERIOD, LANE_PERIOD, LANE_PERIOD, LANE_PERIOD};
  real         lane_clock_shift [4] = '{0.0, 0.0, 0.0, 0.0};
  real         lane_delay [4] = '{0.0, 0.0, 0.0, 0.0};
  int          lane_restart [4] = '{0, 0, 0, 0};
  int          lane_stop [4] = '{0, 0, 0, 0};
  int          lane_skew [4] = '{0, 0, 0, 0};
  int          lane_index [4];
  real         lane_last_rise [4];
  logic [15:0] lane_word [4];
  logic        lane_clk [4];
  logic [15:0] lane_data [4];
  logic        lane_valid [4];
  logic        lane_marker [4];

  logic [63:0] stream [STREAM_DEPTH];   // aligned sample i is {lane3, lane2, lane1, lane0}

  for (genvar n = 0; n < 4; n++) begin : lanes
    assign lane_word[n] = stream[lane_index[n] % STREAM_DEPTH][16 * n +: 16];

    lane_driver driver (
      .clock_on     (lane_clocks_on),
      .clock_period (lane_clock_period[n]),
      .clock_shift  (lane_clock_shift[n]),
      .word_period  (word_period),
      .stream_start (stream_start),
      .stream_delay (lane_delay[n]),
      .restart      (lane_restart[n]),
      .stop_index   (lane_stop[n]),
      .marker_base  (marker_base),
      .word         (lane_word[n]),
      .lane_clk     (lane_clk[n]),
      .lane_data    (lane_data[n]),
      .lane_valid   (lane_valid[n]),
      .lane_marker  (lane_marker[n]),
      .index        (lane_index[n]),
      .last_rise    (lane_last_rise[n])
    );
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
    .scan_en      (1'b0),
    .scan_in      (12'h000),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string  test_name = "none";
  string  case_directory = "tests/cases";
  int     seed = 1;
  int     failures = 0;
  int     expected_hold_violations = 0;
  int     expected_frames = 0;
  longint watchdog_cycles = 200000;
  int     hypotheses = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL %s: %s (%0t, cycle %0d)", test_name, message, $realtime, cycle);
    end
  endfunction

  function automatic void finish_run();
    int total;

    if (registers.hold_violations != expected_hold_violations) begin
      fail($sformatf("held-input check counted %0d violations, expected %0d",
                     registers.hold_violations, expected_hold_violations));
    end
    if (frames.frame_count != expected_frames || frames.beat_count != 9 * expected_frames) begin
      fail($sformatf("%0d frames (%0d beats) left the block, expected %0d", frames.frame_count, frames.beat_count,
                     expected_frames));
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

  // BASIC STEPS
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
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;

    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
                     expected, mask));
    end
  endtask

  task automatic wait_register(input logic [13:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input longint limit, input string what);
    logic [31:0] value;
    longint start;

    start = cycle;
    forever begin
      read_register(address, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: 0x%04h still reads 0x%08h after %0d cycles", what, address, value, limit));
        return;
      end
      wait_cycles(POLL_CYCLES);
    end
  endtask

  task automatic wait_at_least(input logic [13:0] address, input logic [31:0] mask, input logic [31:0] minimum,
                               input longint limit, input string what);
    logic [31:0] value;
    longint start;

    start = cycle;
    forever begin
      read_register(address, value);
      if (!$isunknown(value) && (value & mask) >= minimum) begin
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

  task automatic append(input logic [31:0] word);
    write_register(BUFFER_APPEND, word);
  endtask

  task automatic clear_contexts();
    for (int address = 0; address < 256; address++) begin
      write_register(CONTEXT_WINDOW + 14'(address), 32'h0);
    end
  endtask

  task automatic read_hypotheses();
    logic [31:0] value;

    read_register(CAPABILITY, value);
    hypotheses = int'(value[3:0]);
    if (value[31:16] !== 16'h5542 || !(hypotheses inside {1, 2, 4})) begin
      fail($sformatf("CAPABILITY reads 0x%08h", value));
    end
  endtask

  // Slack that window admission asks of a search's first sample
  function automatic int search_slack();
    case (hypotheses)
      1: return 22;
      2: return 12;
      default: return 7;
    endcase
  endfunction

  // RESETS
  // Both edges of a reset fall at a random point of the core cycle, clear of
  // the clock edges.
  longint reset_released = 0;

  task automatic random_point_in_cycle();
    @(posedge core_clk);
    #(0.5 + $urandom_range(999) * (core_period - 1.0) / 1000.0);
  endtask

  task automatic pulse_core_reset(input int cycles);
    random_point_in_cycle();
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    random_point_in_cycle();
    core_rst_n = 1'b1;
    reset_released = cycle;
    wait_cycles(4);
  endtask

  // In scan mode core_rst_n reaches every flop directly. The pulse is given
  // with all clocks stopped, so a flop that the reset misses keeps its state.
  // Four capture pulses of the core clock release the core's reset
  // synchronizer before scan_mode falls, or the functional reset would clear
  // the domain again. The lanes leave reset on their own clocks afterwards.
  task automatic scan_mode_reset();
    core_clock_on = 1'b0;
    lane_clocks_on = 1'b0;
    for (int n = 0; n < 4; n++) begin
      lane_stop[n] = 0;
    end
    #(2.0 * LANE_PERIOD);
    scan_mode = 1'b1;
    #(core_period);
    core_rst_n = 1'b0;
    #(200.0);
    core_rst_n = 1'b1;
    #(core_period);
    core_pulses = 4;
    wait (core_pulses == 0);
    @(negedge core_clk);
    #(core_period);
    scan_mode = 1'b0;
    #(core_period);
    reset_released = cycle;
    lane_clocks_on = 1'b1;
    core_clock_on = 1'b1;
    wait_cycles(4);
  endtask

  task automatic wait_lane_index(input int lane, input int target);
    while (lane_index[lane] < target) begin
      @(posedge core_clk);
    end
  endtask

  // STREAM SET-UP
  function automatic real random_lane_period();
    return LANE_PERIOD * (1.0 + ($urandom_range(2000) - 1000.0) * 1.0e-7);
  endfunction

  task automatic randomize_lane_clocks();
    for (int n = 0; n < 4; n++) begin
      lane_clock_period[n] = random_lane_period();
      lane_clock_shift[n] += $urandom_range(999) * LANE_PERIOD / 1000.0;
    end
  endtask

  // One lane at zero skew, another at six words, the rest anywhere between
  task automatic randomize_lane_skews();
    int early;
    int late;

    early = $urandom_range(3);
    late = (early + 1 + $urandom_range(2)) % 4;
    for (int n = 0; n < 4; n++) begin
      lane_skew[n] = $urandom_range(6);
    end
    lane_skew[early] = 0;
    lane_skew[late] = 6;
  endtask

  task automatic fill_stream_random();
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      stream[i] = {$urandom, $urandom};
    end
  endtask

  task automatic start_streams(input int base, input int stop);
    marker_base = base;
    for (int n = 0; n < 4; n++) begin
      lane_restart[n]++;
      lane_stop[n] = stop;
      lane_delay[n] = lane_skew[n] * word_period;
    end
    stream_start = $realtime + 4.0 * LANE_PERIOD;
  endtask

  task automatic stop_streams();
    for (int n = 0; n < 4; n++) begin
      lane_stop[n] = 0;
    end
    wait_cycles(8);
  endtask

  function automatic int slowest_lane_index();
    int slowest;

    slowest = lane_index[0];
    for (int n = 1; n < 4; n++) begin
      if (lane_index[n] < slowest) begin
        slowest = lane_index[n];
      end
    end
    return slowest;
  endfunction

  // Moves every lane clock so that its rising edges follow those of the
  // reference lane by zero, or by offset for the late lane. Clocks only ever
  // stretch, so no short pulse reaches the design.
  task automatic set_lane_phases(input int reference, input int late, input real offset);
    real period;
    real shift;

    wait_cycles(8);
    period = lane_clock_period[reference];
    for (int n = 0; n < 4; n++) begin
      if (n != reference) begin
        shift = (n == late ? offset : 0.0) - (lane_last_rise[n] - lane_last_rise[reference]);
        while (shift < 0.0) begin
          shift += period;
        end
        while (shift >= period) begin
          shift -= period;
        end
        lane_clock_shift[n] += shift;
      end
    end
    wait_cycles(16);
  endtask

  // RAW CAPTURE
  logic [63:0] captured [1536];
  int          lane_gone [4];   // stream index at which the lane lost its words
  int          lane_back [4];   // stream index of the marker at which it rejoins

  task automatic clear_lane_events();
    for (int n = 0; n < 4; n++) begin
      lane_gone[n] = 32'h7FFF_FFFF;
      lane_back[n] = 0;
    end
  endtask

  task automatic arm_capture(input int samples);
    write_register(RAW_CONTROL, (32'(samples - 1) << 16) | 32'h1);
  endtask

  task automatic read_capture(input int samples);
    logic [31:0] low;
    logic [31:0] high;

    for (int m = 0; m < samples; m++) begin
      read_register(BUFFER_WINDOW + 14'(2 * m), low);
      read_register(BUFFER_WINDOW + 14'(2 * m + 1), high);
      captured[m] = {high, low};
    end
  endtask

  // The first captured sample is a block start on which every lane reads as
  // sent or zero, and at least one lane as sent.
  function automatic int find_capture_start(input int limit);
    int matching;
    int zero;

    for (int start = 0; start <= limit; start += 256) begin
      matching = 0;
      zero = 0;
      for (int n = 0; n < 4; n++) begin
        if (captured[0][16 * n +: 16] === stream[start % STREAM_DEPTH][16 * n +: 16]) begin
          matching++;
        end else if (captured[0][16 * n +: 16] === 16'h0000) begin
          zero++;
        end
      end
      if (matching > 0 && matching + zero == 4) begin
        return start;
      end
    end
    return -1;
  endfunction

  // A lane reads back exactly as sent, except between its reset and its
  // rejoining marker, where it reads zero. Up to 24 words before the reset may
  // be lost from its buffer, but once a word is lost the rest are too.
  function automatic int check_capture(input int samples, input int start, input string what);
    int          bad;
    int          index;
    bit          lost [4];
    logic [15:0] expected;
    logic [15:0] actual;
    bit          good;

    bad = 0;
    lost = '{0, 0, 0, 0};
    for (int m = 0; m < samples; m++) begin
      index = start + m;
      for (int n = 0; n < 4; n++) begin
        expected = stream[index % STREAM_DEPTH][16 * n +: 16];
        actual = captured[m][16 * n +: 16];
        if (index >= lane_back[n] || index < lane_gone[n] - 24) begin
          good = actual === expected;
        end else if (index >= lane_gone[n]) begin
          good = actual === 16'h0000;
        end else begin
          if (actual === 16'h0000 && expected !== 16'h0000) begin
            lost[n] = 1'b1;
          end
          good = actual === 16'h0000 || (actual === expected && !lost[n]);
        end
        if (!good) begin
          bad++;
          if (bad <= 6) begin
            fail($sformatf("%s: sample %0d (stream %0d) lane %0d reads 0x%04h, sent 0x%04h", what, m, index, n,
                           actual, expected));
          end
        end
      end
    end
    if (bad > 6) begin
      fail($sformatf("%s: %0d lane words wrong in all", what, bad));
    end
    return bad;
  endfunction

  task automatic capture_and_check(input int samples, input int expected_start, input string what);
    int start;

    read_capture(samples);
    start = find_capture_start(slowest_lane_index());
    if (start < 0) begin
      fail($sformatf("%s: first captured sample 0x%016h is no block start that was sent", what, captured[0]));
    end else begin
      if (expected_start >= 0 && start != expected_start) begin
        fail($sformatf("%s: capture starts at stream sample %0d, expected %0d", what, start, expected_start));
      end
      void'(check_capture(samples, start, what));
    end
  endtask

  // CASE FILES
  // Tables are filled with a sentinel first, so a missing or short file shows
  // as a line count that does not match.
  logic [31:0] case_words    [131072];
  logic [31:0] case_table    [1024];
  logic [31:0] case_expected [1024];
  logic [47:0] case_config   [1024];
  logic [63:0] case_samples  [16384];
  logic [31:0] case_contexts [257];
  logic [31:0] case_values   [64];

  function automatic string case_path(input string name);
    return {case_directory, "/", name};
  endfunction

  function automatic int load_words(input string name);
    foreach (case_words[i]) case_words[i] = SENTINEL;
    $readmemh(case_path(name), case_words);
    foreach (case_words[i]) if (case_words[i] === SENTINEL) return i;
    return $size(case_words);
  endfunction

  function automatic int load_table(input string name);
    foreach (case_table[i]) case_table[i] = SENTINEL;
    $readmemh(case_path(name), case_table);
    foreach (case_table[i]) if (case_table[i] === SENTINEL) return i;
    return $size(case_table);
  endfunction

  function automatic int load_expected(input string name);
    foreach (case_expected[i]) case_expected[i] = SENTINEL;
    $readmemh(case_path(name), case_expected);
    foreach (case_expected[i]) if (case_expected[i] === SENTINEL) return i;
    return $size(case_expected);
  endfunction

  function automatic int load_config(input string name);
    foreach (case_config[i]) case_config[i] = {16'hFFFF, SENTINEL};
    $readmemh(case_path(name), case_config);
    foreach (case_config[i]) if (case_config[i] === {16'hFFFF, SENTINEL}) return i;
    return $size(case_config);
  endfunction

  function automatic int load_samples(input string name);
    foreach (case_samples[i]) case_samples[i] = {SENTINEL, SENTINEL};
    $readmemh(case_path(name), case_samples);
    foreach (case_samples[i]) if (case_samples[i] === {SENTINEL, SENTINEL}) return i;
    return $size(case_samples);
  endfunction

  function automatic int load_contexts(input string name);
    foreach (case_contexts[i]) case_contexts[i] = SENTINEL;
    $readmemh(case_path(name), case_contexts);
    foreach (case_contexts[i]) if (case_contexts[i] === SENTINEL) return i;
    return $size(case_contexts);
  endfunction

  function automatic int load_values(input string name);
    foreach (case_values[i]) case_values[i] = SENTINEL;
    $readmemh(case_path(name), case_values);
    foreach (case_values[i]) if (case_values[i] === SENTINEL) return i;
    return $size(case_values);
  endfunction

  function automatic bit check_lines(input string name, input int lines, input int expected);
    if (lines != expected) begin
      fail($sformatf("%s has %0d lines, expected %0d", case_path(name), lines, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic apply_config(input int lines);
    for (int i = 0; i < lines; i++) begin
      if (case_config[i][47:46] !== 2'b00) begin
        fail($sformatf("configuration line %0d addresses 0x%04h, outside the register port", i,
                       case_config[i][47:32]));
      end else begin
        write_register(case_config[i][45:32], case_config[i][31:0]);
      end
    end
  endtask

  // Register values that a case expects at its end, as {address, value} lines
  task automatic check_status(input int lines, input string what);
    for (int i = 0; i < lines; i++) begin
      expect_register(case_config[i][45:32], case_config[i][31:0], 32'hFFFF_FFFF, what);
    end
  endtask

  // CTX against case_contexts from line first on. The engine must be disabled and idle.
  task automatic check_contexts(input int first, input string what);
    logic [31:0] value;
    int          bad;

    bad = 0;
    for (int address = 0; address < 256; address++) begin
      read_register(CONTEXT_WINDOW + 14'(address), value);
      if (value !== case_contexts[first + address]) begin
        bad++;
        if (bad <= 8) begin
          fail($sformatf("%s: context %0d word %0d reads 0x%08h, expected 0x%08h", what, address / 4, address % 4,
                         value, case_contexts[first + address]));
        end
      end
    end
    if (bad > 8) begin
      fail($sformatf("%s: %0d context words wrong in all", what, bad));
    end
  endtask

  // Polls a status register like wait_at_least, but reads buffer words first
  // to first + count - 1 in between, so that the register port takes the
  // buffer's read port from the detector and the engine while they read.
  task automatic read_buffer_until(input logic [13:0] address, input logic [31:0] mask, input logic [31:0] minimum,
                                   input int first, input int count, input longint limit, input string what);
    logic [31:0] value;
    longint      start;
    int          offset;
    int          bad;

    start = cycle;
    offset = 0;
    bad = 0;
    forever begin
      read_register(address, value);
      if (!$isunknown(value) && (value & mask) >= minimum) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: 0x%04h reads 0x%08h after %0d cycles, waiting for %0d", what, address, value, limit,
                       minimum));
        return;
      end
      for (int i = 0; i < 8; i++) begin
        read_register(BUFFER_WINDOW + 14'((first + offset) % 3072), value);
        if (value !== case_words[first + offset]) begin
          bad++;
          if (bad <= 4) begin
            fail($sformatf("%s: buffer word %0d reads 0x%08h, appended 0x%08h", what, first + offset, value,
                           case_words[first + offset]));
          end
        end
        offset = (offset + 37) % count;
      end
    end
  endtask

  // Waits until the detector has analysed every complete block and no engine
  // job is running or ready. A queued detection whose window is still being
  // written keeps ENGINE_STATUS bit 1 set, and the engine is idle all the same.
  task automatic wait_units_idle(input int blocks, input bit detector_on);
    logic [31:0] value;
    longint start;
    int quiet;

    if (detector_on) begin
      wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, blocks, 100000, "detector analyses the block");
    end
    start = cycle;
    quiet = 0;
    while (quiet < 2 && cycle - start < 40000) begin
      read_register(ENGINE_STATUS, value);
      quiet = value[0] === 1'b0 ? quiet + 1 : 0;
      wait_cycles(POLL_CYCLES);
    end
  endtask

  // Complex tone at an exact bin on both antennas, continuous over blocks
  function automatic logic [31:0] tone_word(input int bin, input int amplitude, input int sample);
    real angle;
    int  in_phase;
    int  quadrature;

    angle = 2.0 * 3.14159265358979 * ((bin * sample) % 512) / 512.0;
    in_phase = int'(amplitude * $cos(angle));
    quadrature = int'(amplitude * $sin(angle));
    return {8'(quadrature), 8'(in_phase), 8'(quadrature), 8'(in_phase)};
  endfunction

  // TEST: ALIGN
  // Four signed integers, one for each lane, separated by commas or colons
  function automatic bit lane_list(input string text, output int values [4]);
    int  count;
    int  value;
    bit  negative;
    bit  digits;
    byte character;

    count = 0;
    value = 0;
    negative = 1'b0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      character = i < text.len() ? text[i] : ",";
      if (character >= "0" && character <= "9") begin
        value = 10 * value + (character - "0");
        digits = 1'b1;
      end else if (character == "-" && !digits && !negative) begin
        negative = 1'b1;
      end else if ((character == "," || character == ":") && digits && count < 4) begin
        values[count] = negative ? -value : value;
        count++;
        value = 0;
        negative = 1'b0;
        digits = 1'b0;
      end else begin
        return 1'b0;
      end
    end
    return count == 4;
  endfunction

  function automatic bit in_range(input int values [4], input int low, input int high);
    foreach (values[n]) begin
      if (values[n] < low || values[n] > high) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // +skews= sets each lane's skew in words and +ppm= each lane clock's offset from LANE_PERIOD, positive for a
  // faster clock. The seed's draws are made in any case, so the other lanes and the phases stay as without them.
  task automatic test_align();
    localparam int SAMPLES = 512;
    longint first_marker_cycle;
    longint latency;
    string  text;
    int     lane_ppm [4];

    watchdog_cycles = 120000;
    fill_stream_random();
    randomize_lane_clocks();
    randomize_lane_skews();
    if ($value$plusargs("skews=%s", text)) begin
      if (!lane_list(text, lane_skew) || !in_range(lane_skew, 0, 6)) begin
        fail($sformatf("+skews=%s is not four skews of 0 to 6 words", text));
      end
    end
    if ($value$plusargs("ppm=%s", text)) begin
      if (!lane_list(text, lane_ppm) || !in_range(lane_ppm, -100, 100)) begin
        fail($sformatf("+ppm=%s is not four clock offsets of -100 to 100 ppm", text));
      end else begin
        for (int n = 0; n < 4; n++) begin
          lane_clock_period[n] = LANE_PERIOD * (1.0 - lane_ppm[n] * 1.0e-6);
        end
      end
    end
    clear_lane_events();
    $display("align: skews %0d %0d %0d %0d words", lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
    $display("align: lane clocks %0.1f %0.1f %0.1f %0.1f ppm", 1.0e6 * (1.0 - lane_clock_period[0] / LANE_PERIOD),
             1.0e6 * (1.0 - lane_clock_period[1] / LANE_PERIOD), 1.0e6 * (1.0 - lane_clock_period[2] / LANE_PERIOD),
             1.0e6 * (1.0 - lane_clock_period[3] / LANE_PERIOD));

    write_register(CONTROL, CONTROL_RESET & ~CONDITIONER_ON);
    start_streams(0, 32'h7FFF_FFFF);
    while ($realtime < stream_start) begin
      @(posedge core_clk);
    end
    first_marker_cycle = cycle;

    wait_register(LANE_STATUS, LANES_ALIGNED, 32'hF00F, 45000, "every lane present and aligned");
    arm_capture(SAMPLES);
    expect_register(RAW_STATUS, 32'h1, 32'h3, "raw capture busy once armed");
    wait_register(RAW_STATUS, 32'h2, 32'h2, 60000, "raw capture done");
    latency = cycle - first_marker_cycle;
    $display("align: capture done %0d cycles after the first marker", latency);
    if (latency > 50000) begin
      fail($sformatf("aligned samples captured %0d cycles after the first marker, limit 50000", latency));
    end

    expect_register(RAW_STATUS, 32'(2 * SAMPLES) << 16 | 32'h2, 32'h0FFF_0003, "raw capture status");
    expect_register(LANE_STATUS, LANES_ALIGNED, 32'hFFFF, "lane status after alignment");
    capture_and_check(SAMPLES, -1, "align");
  endtask

  // TEST: SKEW6
  // The late lane's clock phase steps through a whole word, one capture a step.
  task automatic test_skew6();
    localparam int STEPS = 16;
    localparam int SAMPLES = 128;
    real period;
    int  late;

    watchdog_cycles = 150000;
    fill_stream_random();
    clear_lane_events();
    period = random_lane_period();
    for (int n = 0; n < 4; n++) begin
      lane_clock_period[n] = period;
    end

    for (int step = 0; step < STEPS; step++) begin
      late = step % 4;
      stop_streams();
      pulse_core_reset(16);
      set_lane_phases((late + 1) % 4, late, step * period / STEPS);
      for (int n = 0; n < 4; n++) begin
        lane_skew[n] = n == late ? 6 : 0;
      end

      write_register(CONTROL, CONTROL_RESET & ~CONDITIONER_ON);
      arm_capture(SAMPLES);
      start_streams(0, 32'h7FFF_FFFF);
      wait_register(RAW_STATUS, 32'h2, 32'h2, 20000, $sformatf("skew6 step %0d capture done", step));
      expect_register(LANE_STATUS, LANES_ALIGNED, 32'hFFFF, $sformatf("skew6 step %0d lane status", step));
      capture_and_check(SAMPLES, 0, $sformatf("skew6 step %0d (lane %0d late by 6 words and %0d/%0d)", step,
                                              late, step, STEPS));
    end
  endtask

  // TEST: CONDITIONER
  task automatic check_conditioner_words(input int count, input string what);
    logic [31:0] value;
    int          bad;

    bad = 0;
    for (int m = 0; m < count; m++) begin
      read_register(BUFFER_WINDOW + 14'(m), value);
      if (value !== case_expected[m]) begin
        bad++;
        fail($sformatf("%s: word for block %0d reads 0x%08h, expected 0x%08h", what, m, value, case_expected[m]));
      end
    end
    $display("%s: %0d of %0d words as expected", what, count - bad, count);
  endtask

  // After the whole case the stream is started again STOPS times. Before
  // each start the clocks stop a further 15 core cycles past the end of
  // decimation 17 of the stream before it, so the stops cover a whole
  // decimation (about 204 cycles) more closely than a comb pass lasts (16
  // cycles). core_rst_n is pulsed in scan mode there, and the start after it
  // must give the case's first four words from a zero state.
  task automatic test_conditioner();
    localparam int SAMPLES = 12800;
    localparam int BLOCKS = 50;
    localparam int STOPS = 14;
    localparam int STOP_STEP = 15;
    int preroll;

    watchdog_cycles = 300000;
    if (!check_lines("conditioner/lanes.hex", load_samples("conditioner/lanes.hex"), SAMPLES)
        || !check_lines("conditioner/expected.hex", load_expected("conditioner/expected.hex"), BLOCKS)) begin
      return;
    end

    // Unmarked words ahead of the first marker are discarded by the deskew.
    fill_stream_random();
    preroll = 16 + $urandom_range(48);
    for (int i = 0; i < SAMPLES; i++) begin
      stream[preroll + i] = case_samples[i];
    end
    randomize_lane_clocks();
    randomize_lane_skews();
    start_streams(preroll, preroll + SAMPLES + 16);

    wait_register(BUFFER_SAMPLE, 32'hFFFF_FFFF, BLOCKS, 80000, "conditioner writes 50 words");
    check_conditioner_words(BLOCKS, "conditioner");
    expect_register(BUFFER_WRITTEN, BLOCKS, 32'hFFF, "BUFFER_WRITTEN after the conditioner case");
    expect_register(LANE_STATUS, 32'h0, LANE_STICKY, "no lane error in the conditioner case");

    // Scan-mode resets during traffic
    start_streams(preroll, preroll + SAMPLES + 16);
    for (int stop = 0; stop < STOPS; stop++) begin
      while ($realtime < stream_start || slowest_lane_index() < preroll + 18 * 64) begin
        @(posedge core_clk);
      end
      wait_cycles(STOP_STEP * stop);
      scan_mode_reset();
      start_streams(preroll, preroll + SAMPLES + 16);
      wait_at_least(BUFFER_SAMPLE, 32'hFFFF_FFFF, 4, 20000, "conditioner writes four words");
      check_conditioner_words(4, $sformatf("conditioner after stop %0d", stop));
    end
  endtask

  // TEST: LANE_RESET
  // Lane 0 is released just before its marker, so the marker is offered in
  // the first cycle after the reset and must be dropped.
  task automatic reset_lane(input int lane, input int assert_index, input int release_index, input int late_words);
    logic [31:0] value;

    wait_lane_index(lane, assert_index);
    #($urandom_range(1, 30) * 1.0);
    lane_rst_n[lane] = 1'b0;
    lane_gone[lane] = lane_index[lane];
    lane_delay[lane] += late_words * word_period;

    wait_cycles(12);
    read_register(LANE_STATUS, value);
    if (value[lane] !== 1'b0) begin
      fail($sformatf("lane %0d still present in LANE_STATUS 0x%08h while in reset", lane, value));
    end

    wait_lane_index(lane, release_index);
    #1;
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic test_lane_reset();
    localparam int SAMPLES = 1536;
    logic [31:0] absent_before;
    int          first;

    watchdog_cycles = 120000;
    fill_stream_random();
    randomize_lane_clocks();
    randomize_lane_skews();
    lane_skew[3] = 0;
    clear_lane_events();

    write_register(CONTROL, CONTROL_RESET & ~CONDITIONER_ON);
    start_streams(0, 32'h7FFF_FFFF);
    wait_register(LANE_STATUS, LANES_ALIGNED, 32'hFFFF, 20000, "lanes aligned");
    read_register(LANE_ABSENT, absent_before);

    while (slowest_lane_index() % 256 < 96 || slowest_lane_index() % 256 > 160) begin
      wait_cycles(4);
    end
    first = (slowest_lane_index() / 256 + 1) * 256;
    arm_capture(SAMPLES);

    reset_lane(1, first + 64, first + 128, 0);
    lane_back[1] = first + 256;
    reset_lane(2, first + 320, first + 384, 0);
    lane_back[2] = first + 512;
    reset_lane(3, first + 576, first + 640, 6);
    lane_back[3] = first + 768;
    reset_lane(0, first + 832, first + 1025, 0);
    lane_back[0] = first + 1280;
    $display("lane_reset: capture from %0d, lanes lost words at %0d %0d %0d %0d", first, lane_gone[0],
             lane_gone[1], lane_gone[2], lane_gone[3]);

    wait_register(RAW_STATUS, 32'h2, 32'h2, 20000, "raw capture done");

    // Lane 0 came back with the word after its marker, which cannot be told
    // from a late lane, so its skew error may be set.
    expect_register(LANE_STATUS, LANES_ALIGNED, 32'hFEFF, "lane status after the lane resets");
    expect_register(LANE_ABSENT, absent_before + 32'h0101_0101, 32'hFFFF_FFFF, "each lane absent once more");
    capture_and_check(SAMPLES, first, "lane_reset");
  endtask

  // TEST: CORE_RESET
  task automatic access_through_reset(input bit write, input logic [13:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data);
    longint answered;

    fork
      pulse_core_reset(24);
      begin
        wait (core_rst_n === 1'b0);
        wait_cycles(3);
        registers.access(write, address, data, read_data);
        answered = cycle;
      end
    join
    if (answered <= reset_released) begin
      fail("register request answered before the core reset ended");
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;

    watchdog_cycles = 120000;
    fill_stream_random();
    randomize_lane_clocks();
    randomize_lane_skews();
    clear_lane_events();
    start_streams(0, 32'h7FFF_FFFF);
    wait_register(LANE_STATUS, LANES_ALIGNED, 32'hFFFF, 20000, "lanes aligned");
    wait_at_least(BUFFER_SAMPLE, 32'hFFFF_FFFF, 2, 10000, "conditioner writes two words");
    write_register(DETECT_FACTOR, 32'h55);
    write_register(DETECT_FLOOR, 32'h1234);
    write_register(RAW_CONTROL, 32'h0123_0000);

    access_through_reset(1'b0, CAPABILITY, 32'h0, value);
    if (value[31:16] !== 16'h5542 || !(value[15:0] inside {16'h1, 16'h2, 16'h4})) begin
      fail($sformatf("read raised during the core reset returns 0x%08h", value));
    end
    expect_register(BUFFER_SAMPLE, 32'h0, 32'hFFFF_FFFF, "BUFFER_SAMPLE restarts");
    expect_register(BUFFER_WRITTEN, 32'h0, 32'hFFFF_FFFF, "BUFFER_WRITTEN restarts");
    expect_register(LANE_ABSENT, 32'h0, 32'hFFFF_FFFF, "LANE_ABSENT restarts");
    expect_register(DETECT_FACTOR, 32'd16, 32'hFFFF_FFFF, "DETECT_FACTOR back to its reset value");
    expect_register(DETECT_FLOOR, 32'd256, 32'hFFFF_FFFF, "DETECT_FLOOR back to its reset value");
    expect_register(RAW_CONTROL, 32'h05FF_0000, 32'hFFFF_FFFF, "RAW_CONTROL back to its reset value");

    access_through_reset(1'b1, DETECT_FACTOR, 32'h33, value);
    expect_register(DETECT_FACTOR, 32'h33, 32'hFFFF_FFFF, "write raised during the core reset");

    write_register(CONTROL, CONTROL_RESET & ~CONDITIONER_ON);
    wait_register(LANE_STATUS, LANES_ALIGNED, 32'hF00F, 20000, "lanes realign after the core reset");
    arm_capture(256);
    wait_register(RAW_STATUS, 32'h2, 32'h2, 10000, "raw capture done");
    capture_and_check(256, -1, "core_reset");

    write_register(CONTROL, CONTROL_RESET);
    wait_at_least(BUFFER_SAMPLE, 32'hFFFF_FFFF, 1, 10000, "conditioner writes again after the core reset");
  endtask

  // TEST: DETECTOR
  // A zero drift step keeps every context on its detected bin, so the
  // contexts show the queued bins in queue order.
  task automatic test_detector();
    logic [31:0] value;
    int          flagged;
    int          bad;
    int          found;
    int          position;
    int          bin;

    watchdog_cycles = 600000;
    if (!check_lines("detector/block.hex", load_words("detector/block.hex"), 512)
        || !check_lines("detector/fft.hex", load_expected("detector/fft.hex"), 512)) begin
      return;
    end
    flagged = load_table("detector/flags.hex");
    if (flagged < 1 || !check_lines("detector/flags.hex", flagged, case_table[0] + 1)) begin
      return;
    end
    flagged = case_table[0];

    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
    for (int i = 0; i < 512; i++) begin
      append(case_words[i]);
    end
    wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, 1, 200000, "detector analyses block 0");
    expect_register(DETECT_BLOCKS, 32'd1, 32'hFFFF_FFFF, "DETECT_BLOCKS");

    write_register(CONTROL, UNITS_OFF);
    wait_cycles(16);
    bad = 0;
    for (int k = 0; k < 512; k++) begin
      read_register(FFT_WINDOW + 14'(k), value);
      if (value !== case_expected[k]) begin
        bad++;
        if (bad <= 8) begin
          fail($sformatf("FFT word %0d reads 0x%08h, expected 0x%08h", k, value, case_expected[k]));
        end
      end
    end
    $display("detector: %0d of 512 FFT words as expected, %0d bins flagged", 512 - bad, flagged);
    if (bad > 8) begin
      fail($sformatf("%0d FFT words wrong in all", bad));
    end
    expect_register(DETECT_QUEUED, flagged, 32'hFFFF_FFFF, "DETECT_QUEUED");
    expect_register(DETECT_QUEUE, flagged > 64 ? 64 : flagged, 32'h7F, "DETECT_QUEUE with the engine disabled");
    expect_register(DETECT_SUPPRESSED, 32'h0, 32'hFFFF_FFFF, "DETECT_SUPPRESSED");
    if (flagged > 64) begin
      return;
    end
    expect_register(DETECT_OVERRUN, 32'h0, 32'hFFFF_FFFF, "DETECT_OVERRUN");

    // Queue contents, through the engine
    clear_contexts();
    for (int i = 0; i < 1536; i++) begin
      append(32'h0);
    end
    write_register(DRIFT_STEP, 32'h0);
    write_register(CONTROL, UNITS_OFF | ENGINE_ON);
    wait_register(ENGINE_SEARCHES, 32'hFFFF, flagged, 20000 * flagged + 20000, "every flagged bin searched");
    wait_units_idle(0, 1'b0);
    write_register(CONTROL, UNITS_OFF);
    wait_cycles(16);

    found = 0;
    position = 1;
    for (int context_index = 0; context_index < 64; context_index++) begin
      read_register(CONTEXT_WINDOW + 14'(4 * context_index), value);
      if (value[31] === 1'b1) begin
        bin = int'(value[29:21]);
        if (context_index != found) begin
          fail($sformatf("context %0d in use while context %0d is free", context_index, found));
        end
        while (position <= flagged && case_table[position] != bin) begin
          position++;
        end
        if (position > flagged) begin
          fail($sformatf("context %0d holds bin %0d, not a flagged bin in queue order", context_index, bin));
        end
        position++;
        found++;
      end
    end
    $display("detector: %0d searches succeeded", found);
    if (found == 0) begin
      fail("no search succeeded on the full-scale tone");
    end
    expect_register(ENGINE_TRACKED, found, 32'h7F, "ENGINE_TRACKED");
    expect_register(ENGINE_SEARCHES, (flagged - found) << 16 | flagged, 32'hFFFF_FFFF, "ENGINE_SEARCHES");
  endtask

  // TEST: ADMISSION
  // The tone is weak enough that its first block alone stays below the search
  // threshold, so a search that read the zeros left before the reset fails.
  task automatic append_tone_block(input int bin, input int block_in_burst);
    for (int i = 0; i < 512; i++) begin
      append(tone_word(bin, 16, 512 * block_in_burst + i));
    end
  endtask

  task automatic append_zeros(input int count);
    for (int i = 0; i < count; i++) begin
      append(32'h0);
    end
  endtask

  task automatic test_admission();
    localparam int FIRST_BIN = 100;
    localparam int LATE_BIN = 200;
    localparam int EXACT_BIN = 300;
    logic [31:0] value;
    int          slack;
    int          target;

    watchdog_cycles = 700000;
    read_hypotheses();
    slack = search_slack();

    // Stale buffer and contexts
    write_register(CONTROL, UNITS_OFF);
    for (int address = 512; address < 2048; address++) begin
      write_register(BUFFER_WINDOW + 14'(address), 32'h0);
    end
    clear_contexts();

    // Detection right after the reset
    pulse_core_reset(16);
    write_register(CONTROL, CONTROL_RESET & ~CONDITIONER_ON);
    write_register(DRIFT_STEP, 32'h0);
    for (int block = 0; block < 3; block++) begin
      append_tone_block(FIRST_BIN, block);
      wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, block + 1, 100000, "detector analyses the block");
      wait_cycles(1000);
      expect_register(ENGINE_SEARCHES, 32'h0, 32'hFFFF_FFFF, $sformatf("no search before its window (block %0d)",
                                                                    block));
      expect_register(ENGINE_DROPPED, 32'h0, 32'hFFFF_FFFF, "detection held, not dropped");
      expect_register(DETECT_QUEUED, 32'h1, 32'hFFFF_FFFF, "one detection queued");
    end
    append_tone_block(FIRST_BIN, 3);
    wait_register(ENGINE_SEARCHES, 32'hFFFF, 32'h1, 60000, "search once the window is written");
    wait_units_idle(4, 1'b1);
    expect_register(ENGINE_SEARCHES, 32'h1, 32'hFFFF_FFFF, "search of the held detection succeeds");
    expect_register(ENGINE_DROPPED, 32'h0, 32'hFFFF_FFFF, "nothing dropped in phase 1");
    expect_register(ENGINE_TRACKED, 32'h1, 32'h7F, "context taken in phase 1");
    expect_register(DETECT_QUEUED, 32'h1, 32'hFFFF_FFFF, "no second detection of the burst");
    write_register(CONTROL, UNITS_OFF);
    clear_contexts();

    // One word short of the slack. The detector runs only for the block that
    // carries each detection.
    pulse_core_reset(16);
    write_register(CONTROL, UNITS_OFF);
    write_register(DRIFT_STEP, 32'h0);
    append_zeros(512);
    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
    append_tone_block(LATE_BIN, 0);
    wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, 1, 100000, "detector analyses block 1");
    write_register(CONTROL, UNITS_OFF);
    target = 512 + 3072 - slack + 1;
    append_zeros(target - 1024);
    expect_register(BUFFER_SAMPLE, target, 32'hFFFF_FFFF, "write pointer one word past the admission limit");
    expect_register(DETECT_QUEUED, 32'h1, 32'hFFFF_FFFF, "late detection queued");
    write_register(CONTROL, UNITS_OFF | ENGINE_ON);
    wait_register(ENGINE_DROPPED, 32'hFFFF, 32'h1, 20000, "search refused by window admission");
    wait_units_idle(0, 1'b0);
    expect_register(ENGINE_SEARCHES, 32'h0, 32'hFFFF_FFFF, "no search of the refused detection");
    expect_register(DETECT_QUEUE, 32'h0, 32'h7F, "refused detection left the queue");

    // Exactly the slack
    write_register(CONTROL, UNITS_OFF);
    append_zeros(7 * 512 - target);
    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
    append_tone_block(EXACT_BIN, 0);
    wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, 2, 100000, "detector analyses block 7");
    write_register(CONTROL, UNITS_OFF);
    for (int block = 1; block < 4; block++) begin
      append_tone_block(EXACT_BIN, block);
    end
    target = 7 * 512 + 3072 - slack;
    append_zeros(target - 11 * 512);
    expect_register(BUFFER_SAMPLE, target, 32'hFFFF_FFFF, "write pointer exactly at the admission limit");
    expect_register(DETECT_QUEUED, 32'h2, 32'hFFFF_FFFF, "second late detection queued");
    write_register(CONTROL, UNITS_OFF | ENGINE_ON);
    wait_register(ENGINE_SEARCHES, 32'hFFFF, 32'h1, 60000, "search admitted at exactly the slack");
    wait_units_idle(0, 1'b0);
    expect_register(ENGINE_SEARCHES, 32'h1, 32'hFFFF_FFFF, "admitted search succeeds");
    expect_register(ENGINE_DROPPED, 32'h1, 32'hFFFF_FFFF, "one job refused in all");
    expect_register(ENGINE_TRACKED, 32'h1, 32'h7F, "context taken in phase 2");
    expect_register(DETECT_OVERRUN, 32'h0, 32'hFFFF_FFFF, "no detector overrun");
  endtask

  // TEST: REGPORT
  typedef struct {
    logic [13:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } register_entry;

  task automatic test_regport();
    register_entry table_entries [27];
    logic [13:0]   unused [18];
    logic [31:0]   value;
    logic [31:0]   pattern;
    logic [31:0]   sticky;
    int            violations;

    watchdog_cycles = 150000;
    table_entries = '{
      '{CAPABILITY,        32'h5542_0000, 32'h0},
      '{CONTROL,           32'h0000_0A0F, 32'h0000_0F0F},
      '{RAW_CONTROL,       32'h05FF_0000, 32'h07FF_0000},
      '{RAW_STATUS,        32'h0,         32'h0},
      '{LANE_STATUS,       32'h0,         32'h0},
      '{LANE_ABSENT,       32'h0,         32'h0},
      '{BUFFER_WRITTEN,    32'h0,         32'h0},
      '{BUFFER_SAMPLE,     32'h0,         32'h0},
      '{DETECT_FACTOR,     32'd16,        32'h0000_00FF},
      '{DETECT_FLOOR,      32'd256,       32'h00FF_FFFF},
      '{DETECT_BLOCKS,     32'h0,         32'h0},
      '{DETECT_QUEUED,     32'h0,         32'h0},
      '{DETECT_SUPPRESSED, 32'h0,         32'h0},
      '{DETECT_OVERRUN,    32'h0,         32'h0},
      '{DETECT_QUEUE,      32'h0,         32'h0},
      '{DRIFT_STEP,        32'd4,         32'h0000_00FF},
      '{SEARCH_THRESHOLD,  32'd64,        32'h0000_FFFF},
      '{ENGINE_DROPPED,    32'h0,         32'h0},
      '{ENGINE_SEARCHES,   32'h0,         32'h0},
      '{ENGINE_TRACKED,    32'h0,         32'h0},
      '{ENGINE_SYMBOLS,    32'h0,         32'h0},
      '{ENGINE_STATUS,     32'h0,         32'h0},
      '{SOFT_SHIFT,        32'd8,         32'h0000_000F},
      '{FRAME_TIMEOUT,     32'd512,       32'h0000_03FF},
      '{FRAMES_SENT,       32'h0,         32'h0},
      '{FRAME_DROPS,       32'h0,         32'h0},
      '{BUFFER_APPEND,     32'h0,         32'h0}
    };
    unused = '{14'h0006, 14'h0007, 14'h000B, 14'h000F, 14'h0017, 14'h001F, 14'h0027, 14'h002F, 14'h0034,
               14'h003F, 14'h0040, 14'h0FFF, 14'h1C00, 14'h1FFF, 14'h2300, 14'h23FF, 14'h2600, 14'h3FFF};

    // Reset values
    read_hypotheses();
    foreach (table_entries[i]) begin
      if (table_entries[i].address == CAPABILITY) begin
        expect_register(CAPABILITY, 32'h5542_0000 | hypotheses, 32'hFFFF_FFFF, "CAPABILITY");
      end else if (table_entries[i].address != BUFFER_APPEND) begin
        expect_register(table_entries[i].address, table_entries[i].reset_value, 32'hFFFF_FFFF, "reset value");
      end
    end

    // Contexts cleared before the engine is enabled again
    write_register(CONTROL, UNITS_OFF);
    clear_contexts();

    // Read and write
    foreach (table_entries[i]) begin
      if (table_entries[i].writable != 0) begin
        for (int trial = 0; trial < 3; trial++) begin
          pattern = trial == 0 ? 32'hFFFF_FFFF : trial == 1 ? 32'h0 : {$urandom} & 32'hFFFF_FFFE;
          write_register(table_entries[i].address, pattern & (table_entries[i].address == RAW_CONTROL ?
                                                              32'hFFFF_FFFE : 32'hFFFF_FFFF));
          expect_register(table_entries[i].address, pattern & table_entries[i].writable, 32'hFFFF_FFFF,
                          "read back after write");
        end
        write_register(table_entries[i].address, table_entries[i].reset_value);
      end else if (table_entries[i].address != BUFFER_APPEND && table_entries[i].address != LANE_STATUS) begin
        write_register(table_entries[i].address, 32'hFFFF_FFFF);
        expect_register(table_entries[i].address,
                        table_entries[i].address == CAPABILITY ? 32'h5542_0000 | hypotheses :
                        table_entries[i].reset_value, 32'hFFFF_FFFF, "write to a read-only register ignored");
      end
    end

    // Addresses that hold nothing
    foreach (unused[i]) begin
      write_register(unused[i], 32'hFFFF_FFFF);
      expect_register(unused[i], 32'h0, 32'hFFFF_FFFF, "address that holds nothing");
    end

    // Back-to-back requests
    for (int i = 0; i < 16; i++) begin
      pattern = $urandom;
      write_register(DETECT_FLOOR, pattern);
      write_register(SEARCH_THRESHOLD, ~pattern);
      expect_register(DETECT_FLOOR, pattern, 32'h00FF_FFFF, "back-to-back DETECT_FLOOR");
      expect_register(SEARCH_THRESHOLD, ~pattern, 32'h0000_FFFF, "back-to-back SEARCH_THRESHOLD");
    end
    for (int i = 0; i < 8; i++) begin
      read_register(DRIFT_STEP, value);
      if (value !== 32'd4) begin
        fail($sformatf("repeated read of DRIFT_STEP returns 0x%08h", value));
      end
    end
    write_register(DETECT_FLOOR, 32'd256);
    write_register(SEARCH_THRESHOLD, 32'd64);

    // Windows
    write_register(CONTROL, UNITS_OFF);
    for (int i = 0; i < 8; i++) begin
      logic [13:0] address;
      address = BUFFER_WINDOW + 14'($urandom_range(3071));
      pattern = $urandom;
      write_register(address, pattern);
      expect_register(address, pattern, 32'hFFFF_FFFF, "buffer window");
      address = FFT_WINDOW + 14'($urandom_range(511));
      write_register(address, ~pattern);
      expect_register(address, ~pattern, 32'hFFFF_FFFF, "FFT window");
      address = CONTEXT_WINDOW + 14'($urandom_range(255));
      write_register(address, pattern ^ 32'h5A5A_5A5A);
      expect_register(address, pattern ^ 32'h5A5A_5A5A, 32'hFFFF_FFFF, "context window");
      write_register(address, 32'h0);
      address = SOFT_WINDOW + 14'($urandom_range(511));
      write_register(address, pattern ^ 32'hA5A5_A5A5);
      expect_register(address, pattern ^ 32'hA5A5_A5A5, 32'hFFFF_FFFF, "soft-bit window");
    end
    expect_register(BUFFER_SAMPLE, 32'h0, 32'hFFFF_FFFF, "window writes leave the write pointer alone");
    for (int i = 0; i < 3; i++) begin
      append(32'hC0DE_0000 + i);
    end
    expect_register(BUFFER_SAMPLE, 32'd3, 32'hFFFF_FFFF, "BUFFER_SAMPLE after three appends");
    expect_register(BUFFER_WRITTEN, 32'd3, 32'hFFFF_FFFF, "BUFFER_WRITTEN after three appends");
    for (int i = 0; i < 3; i++) begin
      expect_register(BUFFER_WINDOW + 14'(i), 32'hC0DE_0000 + i, 32'hFFFF_FFFF, "appended word in the window");
    end

    // Held-input check on a deliberately early request
    violations = registers.hold_violations;
    registers.early_request(DETECT_FACTOR, value);
    if (registers.hold_violations != violations + 1) begin
      fail("held-input check missed a request raised one cycle after its address changed");
    end else begin
      $display("regport: held-input check fired on the deliberate early request");
    end
    expected_hold_violations = 1;
    expect_register(CAPABILITY, 32'h5542_0000 | hypotheses, 32'hFFFF_FFFF, "port still answers after it");

    // Sticky lane errors, write 1 to clear. Lane 3 runs 12 words late, which
    // is a skew error. Then lane 2 alone runs at 66 MHz, faster than the
    // conditioner takes samples, into an overflow.
    fill_stream_random();
    clear_lane_events();
    lane_skew = '{0, 0, 0, 12};
    start_streams(0, 32'h7FFF_FFFF);
    wait_register(LANE_STATUS, 32'h0800, 32'h0800, 10000, "skew error of lane 3");
    expect_register(LANE_STATUS, 32'h0800, 32'h0FF0, "only lane 3 has an error");
    lane_stop[3] = 0;
    wait_cycles(200);
    write_register(LANE_STATUS, 32'h0000_F00F);
    expect_register(LANE_STATUS, 32'h0800, 32'h0800, "writing 0 to a sticky bit keeps it");
    write_register(LANE_STATUS, 32'h0000_0800);
    expect_register(LANE_STATUS, 32'h0000, 32'h0800, "writing 1 clears the skew error");

    stop_streams();
    wait_cycles(200);
    write_register(LANE_STATUS, LANE_STICKY);
    expect_register(LANE_STATUS, 32'h0, LANE_STICKY, "sticky bits clear with the lanes stopped");

    start_streams(0, 32'h7FFF_FFFF);
    lane_stop = '{0, 0, 32'h7FFF_FFFF, 0};
    lane_clock_period[2] = 15.0;
    lane_delay[2] = -1.0e6;
    wait_register(LANE_STATUS, 32'h0040, 32'h0040, 10000, "overflow of lane 2");
    lane_stop[2] = 0;
    lane_clock_period[2] = LANE_PERIOD;
    wait_cycles(200);
    read_register(LANE_STATUS, sticky);
    write_register(LANE_STATUS, 32'h0000_0040);
    expect_register(LANE_STATUS, sticky & ~32'h0040, LANE_STICKY, "writing 1 clears only the overflow bit");
    write_register(LANE_STATUS, LANE_STICKY);
    expect_register(LANE_STATUS, 32'h0, LANE_STICKY, "writing 1s clears every sticky bit");
    stop_streams();

    // Contexts survive a core reset in CTX and are read again on the next rising edge of CONTROL bit 2,
    // however soon it follows the falling one. Context 5 waits for symbol 63, far beyond this run.
    write_register(CONTROL, CONTROL_RESET & ~ENGINE_ON);
    clear_contexts();
    write_register(CONTEXT_WINDOW + 14'd20, 32'h8000_0000 | (32'd77 << 21) | (32'd63 << 12));
    write_register(CONTROL, CONTROL_RESET);
    wait_cycles(400);
    expect_register(ENGINE_TRACKED, 32'd1, 32'h7F, "a context loaded before enabling is tracked");
    pulse_core_reset(20);
    expect_register(ENGINE_TRACKED, 32'd0, 32'h7F, "a core reset forgets the contexts");
    write_register(CONTROL, CONTROL_RESET & ~ENGINE_ON);
    write_register(CONTROL, CONTROL_RESET);
    wait_cycles(400);
    expect_register(ENGINE_TRACKED, 32'd1, 32'h7F, "toggling the engine enable reads CTX again");
  endtask

  // TEST: FRAMES
  task automatic test_frames();
    logic [31:0] value;
    logic [31:0] control;
    int          analysed;
    int          config_lines;
    int          words;
    bit          detector_on;
    longint      start;

    watchdog_cycles = 4000000;
    config_lines = load_config("frames/config.hex");
    words = load_words("frames/words.hex");
    if (!check_lines("frames/frame.hex", load_expected("frames/frame.hex"), 9)
        || !check_lines("frames/summary.hex", load_table("frames/summary.hex"), 3)
        || !check_lines("frames/searched.hex", load_contexts("frames/searched.hex"), 257)) begin
      return;
    end
    if (words == 0 || words % 512 != 0) begin
      fail($sformatf("frames/words.hex has %0d words, not a whole number of blocks", words));
      return;
    end

    // The configuration clears CTX and enables the engine last.
    apply_config(config_lines);
    read_register(CONTROL, control);
    if (control[2] !== 1'b1) begin
      fail($sformatf("CONTROL reads 0x%08h after the frames configuration", control));
    end
    detector_on = control[1];
    frames.ready_percent = 50;

    // All but the last word of a block go in while the units work on the
    // block before, as they would from the conditioner. Once the expected
    // searches are done the detector is turned off, because it takes most of
    // the run's time and finds nothing more.
    analysed = 0;
    for (int block = 0; block < words / 512; block++) begin
      for (int i = 0; i < 511; i++) begin
        append(case_words[512 * block + i]);
      end
      wait_units_idle(analysed, detector_on);
      if (detector_on) begin
        read_register(ENGINE_SEARCHES, value);
        if (value[15:0] >= case_table[0]) begin
          write_register(CONTROL, control & ~DETECTOR_ON & ~ENGINE_ON);
          detector_on = 1'b0;
          $display("frames: detector off from block %0d", block);
          if (block != case_contexts[0]) begin
            fail($sformatf("searches done after %0d blocks, expected %0d", block, case_contexts[0]));
          end
          check_contexts(1, "CTX once the searches are done");
          write_register(CONTROL, control & ~DETECTOR_ON);
        end
      end
      append(case_words[512 * block + 511]);
      analysed += detector_on;
    end
    wait_units_idle(analysed, detector_on);
    $display("frames: %0d blocks appended", words / 512);

    start = cycle;
    while (frames.frame_count < 1 && cycle - start < 400000) begin
      wait_cycles(256);
    end
    expected_frames = 1;
    if (frames.frame_count < 1) begin
      fail("no frame left the block");
      return;
    end
    for (int beat = 0; beat < 9; beat++) begin
      if (frames.captured[beat] !== case_expected[beat]) begin
        fail($sformatf("frame beat %0d is 0x%08h, expected 0x%08h", beat, frames.captured[beat],
                       case_expected[beat]));
      end
    end
    $display("frames: frame out after %0d stalled cycles", frames.stalls);
    expect_register(FRAMES_SENT, 32'h1, 32'hFFFF_FFFF, "FRAMES_SENT");
    expect_register(ENGINE_SEARCHES, (case_table[0] - case_table[1]) << 16 | case_table[0], 32'hFFFF_FFFF,
                    "searches done and failed");
    expect_register(ENGINE_SYMBOLS, case_table[2], 32'hFFFF_FFFF, "tracked symbols");
    if (check_lines("frames/status.hex", load_config("frames/status.hex"), 5)) begin
      check_status(5, "status after the frame");
    end
    test_frame_order(control & ~DETECTOR_ON);
    test_refused_copies(control & ~DETECTOR_ON);
    test_last_track(control & ~DETECTOR_ON);
  endtask

  // FRAME ORDER
  // Three one-copy frames are made from contexts loaded at their last header
  // symbol and then moved on to their last payload symbol. Both symbols read
  // zero words, so every header ends in a 0 bit and every soft value is zero.
  // With FRAME_TIMEOUT at 0 a frame waits as soon as its copy has finished.
  // Tag 16 finishes first and stays at the port while tags 4 and 40 finish,
  // and these two must then leave lowest first.
  localparam int ORDER_TAGS [3] = '{16, 4, 40};

  function automatic logic [31:0] order_context_word(input int slot, input int word, input int symbol,
                                                     input int start_block);
    int bin;

    bin = 100 * (slot + 1);
    case (word)
      0: return 32'h8000_0000 | 32'(bin) << 21 | 32'(symbol) << 12 | 32'(start_block % 4096);
      1: return 32'(bin) << 23 | 32'((64 + ORDER_TAGS[slot]) >> 1);
      default: return 32'h0;
    endcase
  endfunction

  task automatic test_frame_order(input logic [31:0] control);
    localparam int HEADER_END = 9;
    localparam int PAYLOAD_END = 41;
    logic [31:0] value;
    logic [31:0] expected;
    int          blocks;
    int          symbols;
    longint      start;

    write_register(CONTROL, control & ~ENGINE_ON);
    append_zeros(1024);
    read_register(BUFFER_SAMPLE, value);
    blocks = int'(value) / 512;
    read_register(ENGINE_SYMBOLS, value);
    symbols = int'(value);
    write_register(FRAME_TIMEOUT, 32'd0);
    frames.ready_percent = 0;

    // Headers decided, which opens the three slots
    for (int slot = 0; slot < 3; slot++) begin
      for (int word = 0; word < 4; word++) begin
        write_register(CONTEXT_WINDOW + 14'(4 * slot + word),
                       order_context_word(slot, word, HEADER_END, blocks - 2 - 2 * HEADER_END));
      end
    end
    write_register(CONTROL, control);
    wait_at_least(ENGINE_SYMBOLS, 32'hFFFF_FFFF, symbols + 3, 20000, "frame order: header symbols tracked");
    wait_units_idle(0, 1'b0);

    // Tag 16 finishes and holds the port
    write_register(CONTROL, control & ~ENGINE_ON);
    write_register(CONTEXT_WINDOW + 14'd0, order_context_word(0, 0, PAYLOAD_END, blocks - 2 - 2 * PAYLOAD_END));
    write_register(CONTROL, control);
    wait_at_least(ENGINE_SYMBOLS, 32'hFFFF_FFFF, symbols + 4, 20000, "frame order: tag 16 finished");
    start = cycle;
    while (frame_valid !== 1'b1 && cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (frame_valid !== 1'b1) begin
      fail("frame order: no frame offered after its copy finished");
    end

    // Tags 4 and 40 finish behind it
    write_register(CONTROL, control & ~ENGINE_ON);
    for (int slot = 1; slot < 3; slot++) begin
      write_register(CONTEXT_WINDOW + 14'(4 * slot),
                     order_context_word(slot, 0, PAYLOAD_END, blocks - 2 - 2 * PAYLOAD_END));
    end
    write_register(CONTROL, control);
    wait_at_least(ENGINE_SYMBOLS, 32'hFFFF_FFFF, symbols + 6, 20000, "frame order: tags 4 and 40 finished");
    wait_units_idle(0, 1'b0);
    wait_cycles(200);

    frames.ready_percent = 50;
    start = cycle;
    while (frames.frame_count < 4 && cycle - start < 20000) begin
      wait_cycles(64);
    end
    expected_frames = 4;
    if (frames.frame_count < 4) begin
      fail($sformatf("frame order: %0d of the three frames left the block", frames.frame_count - 1));
      return;
    end
    for (int frame = 1; frame < 4; frame++) begin
      for (int beat = 0; beat < 9; beat++) begin
        expected = beat == 0 ? 32'(ORDER_TAGS[frame - 1]) << 26 | 32'h1 << 23 : 32'h0;
        if (frames.captured[9 * frame + beat] !== expected) begin
          fail($sformatf("frame order: beat %0d of frame %0d is 0x%08h, expected 0x%08h", beat, frame,
                         frames.captured[9 * frame + beat], expected));
        end
      end
    end
    $display("frame order: tags %0d %0d %0d", frames.captured[9] >> 26, frames.captured[18] >> 26,
             frames.captured[27] >> 26);
    expect_register(FRAMES_SENT, 32'd4, 32'hFFFF_FFFF, "frame order: FRAMES_SENT");
    expect_register(FRAME_DROPS, 32'h0, 32'hFFFF_FFFF, "frame order: FRAME_DROPS");
  endtask

  // COPY ENDS
  // Contexts are loaded at a chosen symbol over zero words, as for the frame order. A track whose window starts
  // six blocks behind the write pointer is refused by window admission. The tags are even, so a header loaded
  // before symbol 9 ends in the 0 bit that the zero words decide.
  localparam int REFUSED_TAG = 20;
  localparam int COMBINED_TAG = 36;
  localparam int ENDING_TAG = 48;
  localparam int ENDING_BIN = 150;

  function automatic logic [31:0] track_context_word(input int bin, input int copy, input int tag, input int symbol,
                                                     input int start_block, input int word);
    int header;

    header = copy << 6 | tag;
    case (word)
      0: return 32'h8000_0000 | 32'(bin) << 21 | 32'(symbol) << 12 | 32'(start_block % 4096);
      1: return 32'(bin) << 23 | 32'(symbol <= 9 ? header >> 1 : header);
      default: return 32'h0;
    endcase
  endfunction

  task automatic load_track(input int context_index, input int bin, input int copy, input int tag, input int symbol,
                            input int start_block);
    for (int word = 0; word < 4; word++) begin
      write_register(CONTEXT_WINDOW + 14'(4 * context_index + word),
                     track_context_word(bin, copy, tag, symbol, start_block, word));
    end
  endtask

  // Enables the engine until the counter has risen by count, then disables it again.
  task automatic run_tracks(input logic [31:0] control, input logic [13:0] address, input logic [31:0] mask,
                            input int count, input string what);
    logic [31:0] value;

    read_register(address, value);
    write_register(CONTROL, control);
    wait_at_least(address, mask, (value & mask) + count, 20000, what);
    wait_units_idle(0, 1'b0);
    write_register(CONTROL, control & ~ENGINE_ON);
  endtask

  task automatic expect_empty_frame(input int index, input int tag, input logic [2:0] copies, input string what);
    logic [31:0] expected;
    longint      start;

    expected_frames = index + 1;
    start = cycle;
    while (frames.frame_count <= index && cycle - start < 20000) begin
      wait_cycles(64);
    end
    if (frames.frame_count <= index) begin
      fail($sformatf("%s: expected frame %0d (tag %0d, copies %03b), none left the block within 20000 cycles",
                     what, index, tag, copies));
      return;
    end
    for (int beat = 0; beat < 9; beat++) begin
      expected = beat == 0 ? 32'(tag) << 26 | 32'(copies) << 23 : 32'h0;
      if (frames.captured[9 * index + beat] !== expected) begin
        fail($sformatf("%s: beat %0d of frame %0d is 0x%08h, expected 0x%08h", what, beat, index,
                       frames.captured[9 * index + beat], expected));
      end
    end
  endtask

  // A track refused in its payload ends its copy. Tag 20 has one copy, refused at symbol 20, and its frame leaves
  // on the timeout of 0. Its slot then takes the same copy again. Tag 36 has copy 1 refused at symbol 10 while
  // copies 2 and 3 finish, and with the timeout at 512 blocks its frame leaves only if all three have finished.
  task automatic test_refused_copies(input logic [31:0] control);
    logic [31:0] value;
    logic [31:0] dropped;
    int          blocks;
    int          first;

    write_register(CONTROL, control & ~ENGINE_ON);
    read_register(BUFFER_SAMPLE, value);
    blocks = int'(value) / 512;
    read_register(ENGINE_DROPPED, dropped);
    first = frames.frame_count;

    write_register(FRAME_TIMEOUT, 32'd0);
    load_track(0, 120, 1, REFUSED_TAG, 9, blocks - 20);
    run_tracks(control, ENGINE_SYMBOLS, 32'hFFFF_FFFF, 1, "refused copy: header tracked");
    expect_register(ENGINE_TRACKED, 32'd1, 32'h7F, "refused copy: context kept after the header");
    load_track(0, 120, 1, REFUSED_TAG, 20, blocks - 46);
    run_tracks(control, ENGINE_DROPPED, 32'hFFFF, 1, "refused copy: track at symbol 20 refused by window admission");
    expect_register(ENGINE_TRACKED, 32'd0, 32'h7F, "refused copy: refused track frees its context");
    expect_empty_frame(first, REFUSED_TAG, 3'b001, "refused copy: copy 1 of tag 20 refused at symbol 20 must end");

    read_register(FRAME_DROPS, value);
    load_track(0, 120, 1, REFUSED_TAG, 9, blocks - 20);
    run_tracks(control, ENGINE_SYMBOLS, 32'hFFFF_FFFF, 1, "refused copy: header tracked again");
    expect_register(FRAME_DROPS, value, 32'hFFFF_FFFF, "refused copy: the sent slot is free, so copy 1 opens it again");
    expect_register(ENGINE_TRACKED, 32'd1, 32'h7F, "refused copy: copy 1 taken again");
    load_track(0, 120, 1, REFUSED_TAG, 41, blocks - 84);
    run_tracks(control, ENGINE_SYMBOLS, 32'hFFFF_FFFF, 1, "refused copy: copy 1 tracked to symbol 41");
    expect_empty_frame(first + 1, REFUSED_TAG, 3'b001, "refused copy: tag 20 sent from its freed slot");

    write_register(FRAME_TIMEOUT, 32'd512);
    for (int copy = 1; copy <= 3; copy++) begin
      load_track(copy - 1, 100 + 100 * copy, copy, COMBINED_TAG, 9, blocks - 20);
    end
    run_tracks(control, ENGINE_SYMBOLS, 32'hFFFF_FFFF, 3, "refused copy: three headers of tag 36 tracked");
    expect_register(ENGINE_TRACKED, 32'd3, 32'h7F, "refused copy: three copies of tag 36 in their payload");
    load_track(0, 200, 1, COMBINED_TAG, 10, blocks - 26);
    load_track(1, 300, 2, COMBINED_TAG, 41, blocks - 84);
    load_track(2, 400, 3, COMBINED_TAG, 41, blocks - 84);
    run_tracks(control, ENGINE_SYMBOLS, 32'hFFFF_FFFF, 2,
               "refused copy: copies 2 and 3 of tag 36 tracked to symbol 41");
    expect_register(ENGINE_DROPPED, dropped + 2, 32'hFFFF, "refused copy: both refused tracks counted");
    expect_register(ENGINE_TRACKED, 32'd0, 32'h7F, "refused copy: every context of tag 36 freed");
    expect_empty_frame(first + 2, COMBINED_TAG, 3'b111,
                       "refused copy: copy 1 of tag 36 refused at symbol 10 must end beside the two finished copies");
    expect_register(FRAMES_SENT, first + 3, 32'hFFFF_FFFF, "refused copy: FRAMES_SENT");
    write_register(FRAME_TIMEOUT, 32'd0);
  endtask

  // The last track of a burst, symbol 41, becomes ready with the write of the burst's last block, as the detector
  // takes that block. The burst's bin must stay masked until the detector has flagged the block, so the burst is
  // neither queued again nor searched once its window is written.
  task automatic test_last_track(input logic [31:0] control);
    logic [31:0] value;
    logic [31:0] analysed;
    logic [31:0] queued;
    logic [31:0] suppressed;
    logic [31:0] searches;
    int          blocks;
    int          first;

    write_register(CONTROL, control & ~ENGINE_ON);
    write_register(DRIFT_STEP, 32'h0);
    read_register(BUFFER_SAMPLE, value);
    blocks = int'(value) / 512;
    first = frames.frame_count;

    load_track(0, ENDING_BIN, 1, ENDING_TAG, 9, blocks - 20);
    run_tracks(control, ENGINE_SYMBOLS, 32'hFFFF_FFFF, 1, "last track: header tracked");
    load_track(0, ENDING_BIN, 1, ENDING_TAG, 41, blocks - 82);
    read_register(DETECT_BLOCKS, analysed);
    read_register(DETECT_QUEUED, queued);
    read_register(DETECT_SUPPRESSED, suppressed);
    read_register(ENGINE_SEARCHES, searches);

    write_register(CONTROL, control | DETECTOR_ON);
    append_tone_block(ENDING_BIN, 0);
    wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, analysed + 1, 100000,
                  "last track: detector analyses the burst's block 82");
    append_tone_block(ENDING_BIN, 1);
    wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, analysed + 2, 100000,
                  "last track: detector analyses the burst's block 83");
    wait_units_idle(0, 1'b0);
    write_register(CONTROL, control);
    append_zeros(3 * 512);
    wait_units_idle(0, 1'b0);

    expect_register(ENGINE_TRACKED, 32'd0, 32'h7F, "last track: context freed after symbol 41");
    expect_register(DETECT_SUPPRESSED, suppressed + 2, 32'hFFFF_FFFF,
                    "last track: bin 150 flagged and masked in the burst's blocks 82 and 83");
    expect_register(DETECT_QUEUED, queued, 32'hFFFF_FFFF, "last track: burst not queued again from its block 83");
    expect_register(ENGINE_SEARCHES, searches, 32'hFFFF_FFFF,
                    "last track: no search and no failed search once the burst has ended");
    expect_register(DETECT_QUEUE, 32'h0, 32'h7F, "last track: queue empty");
    expect_empty_frame(first, ENDING_TAG, 3'b001, "last track: tag 48 sent after symbol 41");
  endtask

  // TEST: WORKLOAD
  // The lanes carry the bursts on from the loaded words at lane rate. The
  // samples follow workload/stream.hex, tones.hex and cosine.hex by the rule
  // of lane_samples in the reference model, which gives the words that the
  // conditioner must append. They are made a little ahead of the lanes.
  localparam int TONES = 128;

  int          lane_cosine [1024] = '{default: 0};
  int unsigned tone_phase [TONES] = '{default: 0};        // 32-bit lane phase
  int          tone_frequency [TONES] = '{default: 0};    // signed 24-bit phase step per lane sample
  int          tone_drift [TONES] = '{default: 0};
  int          tone_amplitude0 [TONES] = '{default: 0};
  int          tone_amplitude1 [TONES] = '{default: 0};
  int unsigned tone_antenna [TONES] = '{default: 0};      // phase of antenna 1 against antenna 0
  int          tone_start [TONES] = '{default: 0};
  int          tone_end [TONES] = '{default: 0};
  longint      tone_polarities [TONES] = '{default: 0};
  int          tone_level0 [TONES] = '{default: 0};       // amplitude with the symbol's sign
  int          tone_level1 [TONES] = '{default: 0};
  int          tone_count = 0;
  int          tone_sample = 0;                           // buffer sample of the next stream sample
  int          tone_offset = 0;                           // lane sample within it
  int unsigned noise_counter [4] = '{default: 0};
  int          stream_made = 0;
  int          lane_peak = 0;
  bit          lane_clipped = 1'b0;
  bit          streaming = 1'b0;

  function automatic bit load_lane_stream();
    if (!check_lines("workload/stream.hex", load_values("workload/stream.hex"), 8)) begin
      return 1'b0;
    end
    tone_sample = int'(case_values[1]);
    tone_offset = int'(case_values[2]);
    tone_count = int'(case_values[3]);
    for (int n = 0; n < 4; n++) begin
      noise_counter[n] = case_values[4 + n];
    end
    if (tone_count > TONES) begin
      fail($sformatf("workload/stream.hex holds %0d tones, at most %0d", tone_count, TONES));
      return 1'b0;
    end

    if (!check_lines("workload/tones.hex", load_table("workload/tones.hex"), 10 * tone_count)) begin
      return 1'b0;
    end
    for (int t = 0; t < tone_count; t++) begin
      tone_phase[t] = case_table[10 * t];
      tone_frequency[t] = int'(case_table[10 * t + 1]);
      tone_drift[t] = int'(case_table[10 * t + 2]);
      tone_amplitude0[t] = int'(case_table[10 * t + 3]);
      tone_amplitude1[t] = int'(case_table[10 * t + 4]);
      tone_antenna[t] = case_table[10 * t + 5];
      tone_start[t] = int'(case_table[10 * t + 6]);
      tone_end[t] = int'(case_table[10 * t + 7]);
      tone_polarities[t] = {case_table[10 * t + 9], case_table[10 * t + 8]};
    end

    if (!check_lines("workload/cosine.hex", load_table("workload/cosine.hex"), 1024)) begin
      return 1'b0;
    end
    for (int i = 0; i < 1024; i++) begin
      lane_cosine[i] = int'($signed(case_table[i][15:0]));
    end
    set_tone_levels();
    return 1'b1;
  endfunction

  function automatic void set_tone_levels();
    bit negative;

    for (int t = 0; t < tone_count; t++) begin
      negative = tone_sample < tone_end[t] && tone_polarities[t][(tone_sample - tone_start[t]) >> 10];
      tone_level0[t] = negative ? -tone_amplitude0[t] : tone_amplitude0[t];
      tone_level1[t] = negative ? -tone_amplitude1[t] : tone_amplitude1[t];
    end
  endfunction

  // Irwin-Hall sum of three hashed counter values
  function automatic int lane_noise(input int lane);
    int unsigned value;
    int          total;

    total = 0;
    for (int k = 0; k < 3; k++) begin
      value = noise_counter[lane];
      value ^= value >> 16;
      value *= 32'h7FEB_352D;
      value ^= value >> 15;
      value *= 32'h846C_A68B;
      value ^= value >> 16;
      total += int'(value >> 16);
      noise_counter[lane]++;
    end
    return ((total - 98303) * 135) >>> 10;
  endfunction

  function automatic logic [63:0] next_lane_sample();
    longint      sums [4];
    int unsigned phase;
    int          index0;
    int          index1;
    int          value;
    logic [63:0] sample;

    sums = '{default: 0};
    for (int t = 0; t < tone_count; t++) begin
      if (tone_sample < tone_end[t]) begin
        phase = tone_phase[t] + tone_antenna[t];
        index0 = int'(tone_phase[t] >> 22);
        index1 = int'(phase >> 22);
        sums[0] += tone_level0[t] * lane_cosine[index0];
        sums[1] += tone_level0[t] * lane_cosine[(index0 + 768) % 1024];
        sums[2] += tone_level1[t] * lane_cosine[index1];
        sums[3] += tone_level1[t] * lane_cosine[(index1 + 768) % 1024];
        tone_phase[t] += tone_frequency[t];
      end
    end
    sample = '0;
    for (int n = 0; n < 4; n++) begin
      value = int'(sums[n] >>> 15) + lane_noise(n);
      if (value > 32767 || value < -32768) begin
        lane_clipped = 1'b1;
      end
      if (value > lane_peak || -value > lane_peak) begin
        lane_peak = value < 0 ? -value : value;
      end
      sample[16 * n +: 16] = 16'(value);
    end

    tone_offset++;
    if (tone_offset == 256) begin
      tone_offset = 0;
      tone_sample++;
      for (int t = 0; t < tone_count; t++) begin
        tone_frequency[t] = ((tone_frequency[t] + tone_drift[t]) <<< 8) >>> 8;
      end
      set_tone_levels();
    end
    return sample;
  endfunction

  function automatic void make_lane_samples();
    while (stream_made < slowest_lane_index() + STREAM_DEPTH / 2) begin
      stream[stream_made % STREAM_DEPTH] = next_lane_sample();
      stream_made++;
    end
  endfunction

  initial begin
    forever begin
      wait (streaming);
      make_lane_samples();
      wait_cycles(64);
    end
  end

  // The windows of every tracked symbol and new burst close with the append
  // that brings BUFFER_SAMPLE to 3,072, which opens the measured symbol.
  task automatic test_workload();
    localparam int LOADED = 3072;
    logic [31:0] value = '0;
    logic [31:0] control = '0;
    int          config_lines = 0;
    bit          detector_on = 1'b0;
    int          first_word = 0;
    int          written = 0;
    int          bad = 0;
    longint      start = 0;
    longint      symbol_cycles = 0;
    real         start_ns = 0.0;
    int          tracked = 0;
    int          searched = 0;
    int          suppressed = 0;

    watchdog_cycles = 1500000;
    config_lines = load_config("workload/config.hex");
    if (!check_lines("workload/words.hex", load_words("workload/words.hex"), LOADED)
        || !check_lines("workload/expected.hex", load_expected("workload/expected.hex"), 3)
        || !load_lane_stream()) begin
      return;
    end
    first_word = int'(case_values[0]);

    // The configuration loads the 64 contexts into CTX and then enables the
    // engine, which reads them on that edge.
    apply_config(config_lines);
    read_register(CONTROL, control);
    if (control[2] !== 1'b1 || control[0] !== 1'b0) begin
      fail($sformatf("CONTROL reads 0x%08h after the workload configuration", control));
    end
    detector_on = control[1];
    read_hypotheses();

    // Blocks 0 to 4, lane clocks stopped
    for (int block = 0; block < 5; block++) begin
      for (int i = 0; i < 512; i++) begin
        append(case_words[512 * block + i]);
      end
      if (detector_on) begin
        wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, block + 1, 100000, "detector analyses the block");
      end
    end

    // Lanes streaming from marker 0
    randomize_lane_clocks();
    randomize_lane_skews();
    $display("workload: skews %0d %0d %0d %0d words, lane clocks %0.1f %0.1f %0.1f %0.1f ppm", lane_skew[0],
             lane_skew[1], lane_skew[2], lane_skew[3], 1.0e6 * (1.0 - lane_clock_period[0] / LANE_PERIOD),
             1.0e6 * (1.0 - lane_clock_period[1] / LANE_PERIOD), 1.0e6 * (1.0 - lane_clock_period[2] / LANE_PERIOD),
             1.0e6 * (1.0 - lane_clock_period[3] / LANE_PERIOD));
    make_lane_samples();
    streaming = 1'b1;
    lane_clocks_on = 1'b1;
    start_streams(0, 32'h7FFF_FFFF);
    wait_register(LANE_STATUS, LANES_ALIGNED, 32'hF00F, 20000, "every lane present and aligned");
    write_register(LANE_STATUS, LANE_STICKY);

    // Block 5 is appended while the lanes run through blocks first_word - 7
    // to about first_word - 2. It must end before block first_word, or the
    // first word that the conditioner writes is not known.
    while (slowest_lane_index() < 256 * (first_word - 7)) begin
      @(posedge core_clk);
    end
    for (int i = 0; i < 512; i++) begin
      append(case_words[2560 + i]);
    end
    start = cycle;
    start_ns = $realtime;
    $display("workload: measured symbol opens with the lanes at stream sample %0d", slowest_lane_index());
    if (slowest_lane_index() >= 256 * first_word) begin
      fail($sformatf("lanes at stream sample %0d when block 5 is loaded, beyond block %0d", slowest_lane_index(),
                     first_word));
    end

    // Conditioner writes on in the middle of block first_word, so that its
    // word is the first one written, at buffer sample 3,072.
    while (slowest_lane_index() < 256 * first_word + 128) begin
      @(posedge core_clk);
    end
    write_register(CONTROL, control | CONDITIONER_ON);
    $display("workload: conditioner writes on %0d cycles into the symbol, lanes at stream sample %0d",
             cycle - start, slowest_lane_index());
    if (slowest_lane_index() >= 256 * first_word + 256) begin
      fail($sformatf("conditioner writes on at stream sample %0d, after block %0d ended", slowest_lane_index(),
                     first_word));
    end

    forever begin
      read_register(ENGINE_STATUS, value);
      if (value === 32'h0) begin
        break;
      end
      if (cycle - start > 1200000) begin
        fail($sformatf("ENGINE_STATUS still 0x%08h %0d cycles after the measured symbol", value, cycle - start));
        break;
      end
      wait_cycles(256);
    end
    symbol_cycles = cycle - start;
    expect_register(BUFFER_SAMPLE, LOADED + 512, 32'hFFFF_FE00, "block 6 completes within the measured symbol");
    if (detector_on) begin
      wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, 7, 100000, "detector analyses block 6");
    end

    read_register(ENGINE_SYMBOLS, value);
    tracked = int'(value);
    read_register(ENGINE_SEARCHES, value);
    searched = int'(value[15:0]);
    read_register(DETECT_SUPPRESSED, value);
    suppressed = int'(value);
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE tracked_bursts %0d", tracked);
    $display("FIGURE new_detections %0d", searched);
    $display("FIGURE hypotheses_per_read %0d", hypotheses);
    $display("FIGURE symbol_start_ns %0d", longint'(start_ns));
    $display("FIGURE symbol_end_ns %0d", longint'($realtime));

    // Conditioner writes off before buffer sample 4,096, where the tracked
    // bursts' next symbol would become ready
    write_register(CONTROL, control);
    read_register(BUFFER_SAMPLE, value);
    written = int'(value) - LOADED;
    $display("workload: %0d words appended by the conditioner, lane peak %0d", written, lane_peak);
    if (written < 512 || written >= 1024) begin
      fail($sformatf("BUFFER_SAMPLE reads %0d once the conditioner stops, expected 3,584 to 4,095", value));
    end
    if (lane_clipped) begin
      fail("a lane sample of the workload stream exceeds 16 bits");
    end
    expect_register(LANE_STATUS, LANES_ALIGNED, 32'hFFFF, "lanes aligned with no error through the symbol");
    stop_streams();
    streaming = 1'b0;
    lane_clocks_on = 1'b0;

    if (tracked != case_expected[0]) begin
      fail($sformatf("%0d symbols tracked in the measured symbol, expected %0d", tracked, case_expected[0]));
    end
    if (searched != case_expected[1]) begin
      fail($sformatf("%0d new detections searched, expected %0d", searched, case_expected[1]));
    end
    if (suppressed != case_expected[2]) begin
      fail($sformatf("%0d flagged bins suppressed, expected %0d", suppressed, case_expected[2]));
    end
    expect_register(DETECT_QUEUED, case_expected[1], 32'hFFFF_FFFF, "only new bursts reach the queue");
    expect_register(DETECT_OVERRUN, 32'h0, 32'hFFFF_FFFF, "no detector overrun");
    expect_register(ENGINE_DROPPED, 32'h0, 32'hFFFF, "no job refused by window admission");
    if (check_lines("workload/status.hex", load_config("workload/status.hex"), 4)) begin
      check_status(4, "status after the measured symbol");
    end
    if (check_lines("workload/context_after.hex", load_contexts("workload/context_after.hex"), 256)) begin
      write_register(CONTROL, UNITS_OFF);
      wait_cycles(16);
      check_contexts(0, "CTX after the measured symbol");
    end

    // Words appended by the conditioner, from buffer address 0 on
    if (check_lines("workload/appended.hex", load_words("workload/appended.hex"), 1024) && written > 0) begin
      for (int m = 0; m < written && m < 1024; m++) begin
        read_register(BUFFER_WINDOW + 14'(m), value);
        if (value !== case_words[m]) begin
          bad++;
          if (bad <= 6) begin
            fail($sformatf("appended word %0d (conditioner word %0d) reads 0x%08h, expected 0x%08h", m,
                           first_word + m, value, case_words[m]));
          end
        end
      end
      if (bad > 6) begin
        fail($sformatf("%0d of %0d appended words wrong", bad, written));
      end
      $display("workload: %0d of %0d appended words as expected", written - bad, written);
    end
  endtask

  // TEST: SEARCH
  // The burst's best energy lies just above a multiple of 65,536, so its
  // search fails with the threshold one above that multiple and succeeds at
  // it. A core reset between the two rounds restarts the write pointer, and
  // the buffer and CTX keep their contents.
  task automatic load_search_contexts(input int searched);
    for (int address = 0; address < 256; address++) begin
      write_register(CONTEXT_WINDOW + 14'(address), address / 4 == searched ? 32'h0 : case_contexts[address]);
    end
  endtask

  task automatic append_words(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      append(case_words[first + i]);
    end
  endtask

  task automatic check_fft_memory(input string what);
    logic [31:0] value;
    int          bad;

    bad = 0;
    for (int k = 0; k < 512; k++) begin
      read_register(FFT_WINDOW + 14'(k), value);
      if (value !== case_expected[k]) begin
        bad++;
        if (bad <= 8) begin
          fail($sformatf("%s: FFT word %0d reads 0x%08h, expected 0x%08h", what, k, value, case_expected[k]));
        end
      end
    end
    if (bad > 8) begin
      fail($sformatf("%s: %0d FFT words wrong in all", what, bad));
    end
  endtask

  task automatic test_search();
    localparam int BURST = 2048;
    int          slack;
    int          search_bin;
    int          threshold;
    int          searched;
    int          tones;
    int          last_bin;
    int          target;

    watchdog_cycles = 400000;
    if (!check_lines("search/words.hex", load_words("search/words.hex"), BURST + 1024)
        || !check_lines("search/fft.hex", load_expected("search/fft.hex"), 512)
        || !check_lines("search/contexts.hex", load_contexts("search/contexts.hex"), 256)
        || !check_lines("search/expected.hex", load_values("search/expected.hex"), 7)) begin
      return;
    end
    search_bin = case_values[0];
    threshold = case_values[1];
    searched = case_values[4];
    tones = case_values[5];
    last_bin = case_values[6];
    read_hypotheses();
    slack = search_slack();

    // Round 1, threshold one above the energy
    write_register(CONTROL, UNITS_OFF);
    load_search_contexts(searched);
    write_register(DRIFT_STEP, case_values[2]);
    write_register(DETECT_FACTOR, case_values[3]);
    write_register(SEARCH_THRESHOLD, threshold + 1);
    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
    append_words(0, 512);
    read_buffer_until(DETECT_BLOCKS, 32'hFFFF_FFFF, 1, 0, 512, 100000, "detector analyses the burst's first block");
    write_register(CONTROL, UNITS_OFF);
    wait_cycles(16);
    check_fft_memory("burst's first block");
    expect_register(DETECT_QUEUED, 32'h1, 32'hFFFF_FFFF, "burst detected once");

    append_words(512, BURST - 512);
    write_register(CONTROL, UNITS_OFF | ENGINE_ON);
    read_buffer_until(ENGINE_SEARCHES, 32'hFFFF, 1, 0, BURST, 60000, "search with the threshold one above");
    wait_units_idle(0, 1'b0);
    expect_register(ENGINE_SEARCHES, 32'h0001_0001, 32'hFFFF_FFFF, "search with the threshold one above fails");
    expect_register(ENGINE_TRACKED, 32'd3, 32'h7F, "parked contexts only");

    // Round 2 after a core reset, threshold at the energy. Block 0 is
    // searched at exactly its admission limit, in block 5.
    pulse_core_reset(16);
    write_register(CONTROL, UNITS_OFF);
    load_search_contexts(searched);
    write_register(DRIFT_STEP, case_values[2]);
    write_register(DETECT_FACTOR, case_values[3]);
    write_register(SEARCH_THRESHOLD, threshold);
    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
    append_words(0, 512);
    read_buffer_until(DETECT_BLOCKS, 32'hFFFF_FFFF, 1, 0, 512, 100000, "detector analyses the block again");
    write_register(CONTROL, UNITS_OFF);
    append_words(512, BURST - 512);
    append_zeros(3072 - slack - BURST);
    expect_register(BUFFER_SAMPLE, 3072 - slack, 32'hFFFF_FFFF, "write pointer at the burst's admission limit");
    write_register(CONTROL, UNITS_OFF | ENGINE_ON);
    read_buffer_until(ENGINE_SEARCHES, 32'hFFFF, 1, 0, BURST, 60000, "search with the threshold at the energy");
    wait_units_idle(0, 1'b0);
    expect_register(ENGINE_SEARCHES, 32'h0000_0001, 32'hFFFF_FFFF, "search with the threshold at the energy passes");
    expect_register(ENGINE_DROPPED, 32'h0, 32'hFFFF_FFFF, "search admitted at exactly the slack");
    expect_register(ENGINE_TRACKED, 32'd4, 32'h7F, "searched context taken");
    write_register(CONTROL, UNITS_OFF);
    wait_cycles(16);
    check_contexts(0, "CTX after the search");

    // Tones in block 6, bin 144 among them
    append_zeros(slack);
    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
    append_words(BURST, 512);
    wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, 2, 100000, "detector analyses the tone block");
    write_register(CONTROL, UNITS_OFF);
    expect_register(DETECT_QUEUED, 1 + tones, 32'hFFFF_FFFF, "every tone queued");
    expect_register(DETECT_SUPPRESSED, 32'h0, 32'hFFFF_FFFF, "no tone masked");
    expect_register(DETECT_QUEUE, tones, 32'h7F, "tones waiting in the queue");

    // Every tone refused by window admission, with the searched context's
    // first symbol. The queue has then turned past its middle, and the last
    // tone's bin must be queued again.
    target = 6 * 512 + 3072 - slack + 1;
    append_zeros(4 * 512);
    append_words(BURST + 512, target - 11 * 512);
    write_register(CONTROL, UNITS_OFF | ENGINE_ON);
    wait_register(ENGINE_DROPPED, 32'hFFFF, tones + 1, 20000 + 1000 * tones, "tones refused by window admission");
    wait_units_idle(0, 1'b0);
    write_register(CONTROL, UNITS_OFF);
    expect_register(ENGINE_DROPPED, tones + 1, 32'hFFFF_FFFF, "tones and the late track refused");
    expect_register(ENGINE_SEARCHES, 32'h0000_0001, 32'hFFFF_FFFF, "no search of a refused tone");
    expect_register(ENGINE_TRACKED, 32'd3, 32'h7F, "late track freed its context");
    expect_register(DETECT_QUEUE, 32'h0, 32'h7F, "queue empty");
    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
    append_words(BURST + 512 + target - 11 * 512, 12 * 512 - target);
    wait_at_least(DETECT_BLOCKS, 32'hFFFF_FFFF, 3, 100000, "detector analyses the last block");
    expect_register(DETECT_QUEUED, 2 + tones, 32'hFFFF_FFFF, $sformatf("bin %0d queued again", last_bin));
    expect_register(DETECT_SUPPRESSED, 32'h0, 32'hFFFF_FFFF, "nothing suppressed in the search run");
    expect_register(DETECT_OVERRUN, 32'h0, 32'hFFFF_FFFF, "no detector overrun");
    $display("search: bin %0d, threshold %0d, %0d tones", search_bin, threshold, tones);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.0;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("unbrx_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    // Lane clocks start at random phases and every reset is asserted.
    for (int n = 0; n < 4; n++) begin
      lane_clock_shift[n] = $urandom_range(999) * LANE_PERIOD / 1000.0;
      lane_stop[n] = 0;
      lane_delay[n] = 0.0;
    end
    clear_lane_events();
    wait_cycles(10);
    for (int n = 0; n < 4; n++) begin
      lane_rst_n[n] = 1'b1;
    end
    wait_cycles(6);
    core_rst_n = 1'b1;
    wait_cycles(6);
    registers.checking = 1'b1;
    frames.checking = 1'b1;

    // Runs that load the buffer through the register port stop the lane
    // clocks, which roughly halves their simulation time.
    if (test_name inside {"detector", "admission", "frames", "workload", "search"}) begin
      lane_clocks_on = 1'b0;
    end

    case (test_name)
      "align":       test_align();
      "skew6":       test_skew6();
      "conditioner": test_conditioner();
      "lane_reset":  test_lane_reset();
      "core_reset":  test_core_reset();
      "detector":    test_detector();
      "admission":   test_admission();
      "regport":     test_regport();
      "frames":      test_frames();
      "workload":    test_workload();
      "search":      test_search();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_cycles(20);
    finish_run();
  end

endmodule
