module slip_lane_driver (
  input  var real     clock_period,  // ns
  input  var real     clock_shift,   // ns, added to the clock's phase as it grows
  input  var real     word_period,   // ns, rate of the sample stream
  input  var real     stream_start,  // ns, when word 0 leaves the source
  input  var real     stream_delay,  // ns, this lane's latency behind the source
  input  var int      restart,       // a new value restarts the stream at word 0
  input  var int      slip_index,    // stream word that is skipped or sent twice
  input  var int      slip_step,     // 1 skips the word, -1 sends it twice
  input  logic [15:0] word,          // stream word at index
  output logic        lane_clk,
  output logic [15:0] lane_data,
  output logic        lane_valid,
  output logic        lane_marker,
  output int          index          // next stream word to send
);
  timeunit 1ns;
  timeprecision 1ps;

  real next_edge = 0.0;
  real applied_shift = 0.0;
  int  restart_seen = 0;
  int  sent = 0;                     // words sent since the restart
  int  slipped = -1;                 // slip_index already acted on

  // CLOCK
  initial begin
    lane_clk = 1'b0;
    #1;
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + clock_period / 2.0 + (clock_shift - applied_shift);
      applied_shift = clock_shift;
      #(next_edge - $realtime);
      lane_clk = ~lane_clk;
    end
  end

  // STREAM
  initial begin
    index = 0;
    lane_data = '0;
    lane_valid = 1'b0;
    lane_marker = 1'b0;
  end

  // Words leave on the source's time line, counted by words sent rather than by
  // index, so a skipped word puts the lane one word ahead of the source and a
  // repeated word one word behind it.
  always @(posedge lane_clk) begin
    if (restart != restart_seen) begin
      restart_seen = restart;
      index = 0;
      sent = 0;
      slipped = -1;
      lane_data <= 16'($urandom);
      lane_marker <= 1'($urandom);
      lane_valid <= 1'b0;
    end else if ($realtime >= stream_start + stream_delay + sent * word_period) begin
      lane_data <= word;
      lane_marker <= index % 256 == 0;
      lane_valid <= 1'b1;
      sent++;
      if (slip_step < 0 && index == slip_index && slipped != slip_index) begin
        slipped = slip_index;
      end else begin
        index++;
        if (slip_step > 0 && index == slip_index && slipped != slip_index) begin
          slipped = slip_index;
          index++;
        end
      end
    end else begin
      lane_data <= 16'($urandom);
      lane_marker <= 1'($urandom);
      lane_valid <= 1'b0;
    end
  end

endmodule

module lane_slip_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [13:0] CONTROL       = 14'h0001;
  localparam logic [13:0] RAW_CONTROL   = 14'h0002;
  localparam logic [13:0] RAW_STATUS    = 14'h0003;
  localparam logic [13:0] LANE_STATUS   = 14'h0004;
  localparam logic [13:0] LANE_ABSENT   = 14'h0005;
  localparam logic [13:0] BUFFER_SAMPLE = 14'h0009;
  localparam logic [13:0] BUFFER_WINDOW = 14'h1000;

  localparam logic [31:0] CAPTURE_CONTROL = 32'h0000_0A0E;   // conditioner writes off
  localparam logic [31:0] WRITING_CONTROL = 32'h0000_0A0F;
  localparam logic [31:0] LANES_ALIGNED   = 32'h0000_F00F;
  localparam logic [31:0] LANE_STICKY     = 32'h0000_0FF0;

  localparam int  STREAM_DEPTH = 16384;
  localparam real LANE_PERIOD  = 38.14;
  localparam int  PPM_LIMIT    = 95;
  localparam int  SAMPLES      = 1536;
  localparam int  SLIP_OFFSET  = 101;    // word of its block that the lane loses or repeats

  // CLOCKS AND RESETS
  real    core_period = 12.0;
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   lane_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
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

  // LANES
  // The stream runs at the rate of the slowest clock that the tolerance
  // allows, so every lane keeps up.
  real         word_period = LANE_PERIOD * (1.0 + 100.0e-6);
  real         stream_start = 1.0e12;
  real         lane_clock_period [4] = '{LANE_PERIOD, LANE_PERIOD, LANE_PERIOD, LANE_PERIOD};
  real         lane_clock_shift [4] = '{0.0, 0.0, 0.0, 0.0};
  real         lane_delay [4] = '{0.0, 0.0, 0.0, 0.0};
  int          lane_restart [4] = '{0, 0, 0, 0};
  int          lane_skew [4] = '{0, 0, 0, 0};
  int          slip_index [4] = '{-1, -1, -1, -1};
  int          slip_step [4] = '{0, 0, 0, 0};
  int          lane_index [4];
  logic [15:0] lane_word [4];
  logic        lane_clk [4];
  logic [15:0] lane_data [4];
  logic        lane_valid [4];
  logic        lane_marker [4];

  logic [63:0] stream [STREAM_DEPTH];   // aligned sample i is {lane3, lane2, lane1, lane0}

  for (genvar n = 0; n < 4; n++) begin : lanes
    assign lane_word[n] = stream[lane_index[n] % STREAM_DEPTH][16 * n +: 16];

    slip_lane_driver driver (
      .clock_period (lane_clock_period[n]),
      .clock_shift  (lane_clock_shift[n]),
      .word_period  (word_period),
      .stream_start (stream_start),
      .stream_delay (lane_delay[n]),
      .restart      (lane_restart[n]),
      .slip_index   (slip_index[n]),
      .slip_step    (slip_step[n]),
      .word         (lane_word[n]),
      .lane_clk     (lane_clk[n]),
      .lane_data    (lane_data[n]),
      .lane_valid   (lane_valid[n]),
      .lane_marker  (lane_marker[n]),
      .index        (lane_index[n])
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
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (12'h000),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string  test_name = "none";
  string  what = "";
  int     seed = 1;
  int     failures = 0;
  longint watchdog_cycles = 250000;

  function automatic void fail(string message);
    failures++;
    if (failures <= 80) begin
      $display("BENCH FAIL %s: %s%s%s (%0t, cycle %0d)", test_name, what, what.len() > 0 ? ": " : "", message,
               $realtime, cycle);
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

  task automatic wait_register(input logic [13:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input longint limit, input string check);
    logic [31:0] value;
    longint start;

    start = cycle;
    forever begin
      read_register(address, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: 0x%04h still reads 0x%08h after %0d cycles", check, address, value, limit));
        return;
      end
      wait_cycles(64);
    end
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(0.5 + $urandom_range(999) * (core_period - 1.0) / 1000.0);
    core_rst_n = 1'b0;
    wait_cycles(16);
    #(0.5 + $urandom_range(999) * (core_period - 1.0) / 1000.0);
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // STREAM SET-UP
  // Skews stay within 6 words after the slips of a pass, with one lane at 0 and
  // one at 6. A skipping lane starts at least 2 words late and a repeating one
  // at most 4, because each pass slips it twice.
  task automatic draw_lanes(input int lane, input int step);
    int early;
    int late;

    for (int n = 0; n < 4; n++) begin
      lane_clock_period[n] = LANE_PERIOD * (1.0 - ($urandom_range(2 * PPM_LIMIT * 10) - PPM_LIMIT * 10.0) * 1.0e-7);
      lane_clock_shift[n] += $urandom_range(999) * LANE_PERIOD / 1000.0;
      lane_skew[n] = $urandom_range(6);
    end
    if (step > 0) begin
      lane_skew[lane] = $urandom_range(2, 6);
      early = (lane + 1 + $urandom_range(2)) % 4;
      late = (early + 1 + $urandom_range(2)) % 4;
    end else begin
      lane_skew[lane] = $urandom_range(0, 4);
      late = (lane + 1 + $urandom_range(2)) % 4;
      early = (late + 1 + $urandom_range(2)) % 4;
    end
    lane_skew[early] = 0;
    lane_skew[late] = 6;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      stream[i] = {$urandom, $urandom};
    end
  endtask

  task automatic start_streams();
    for (int n = 0; n < 4; n++) begin
      slip_index[n] = -1;
      slip_step[n] = 0;
      lane_delay[n] = lane_skew[n] * word_period;
      lane_restart[n]++;
    end
    stream_start = $realtime + 4.0 * LANE_PERIOD;
  endtask

  task automatic stop_streams();
    stream_start = 1.0e12;
    for (int n = 0; n < 4; n++) begin
      lane_restart[n]++;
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

  task automatic wait_slowest(input int target);
    while (slowest_lane_index() < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_block_offset(input int low, input int high);
    while (slowest_lane_index() % 256 < low || slowest_lane_index() % 256 > high) begin
      @(posedge core_clk);
    end
  endtask

  task automatic slip_lane(input int lane, input int step, input int index);
    if (lane_index[lane] >= index - 16) begin
      fail($sformatf("lane %0d already at stream sample %0d when its slip at %0d is set", lane, lane_index[lane],
                     index));
    end
    slip_index[lane] = index;
    slip_step[lane] = step;
  endtask

  // RAW CAPTURE
  logic [63:0] captured [SAMPLES];

  task automatic arm_capture();
    write_register(RAW_CONTROL, (32'(SAMPLES - 1) << 16) | 32'h1);
  endtask

  task automatic read_capture();
    logic [31:0] low;
    logic [31:0] high;

    for (int m = 0; m < SAMPLES; m++) begin
      read_register(BUFFER_WINDOW + 14'(2 * m), low);
      read_register(BUFFER_WINDOW + 14'(2 * m + 1), high);
      captured[m] = {high, low};
    end
  endtask

  // The healthy lanes read exactly as sent. The slipped lane reads as sent up
  // to its slip and a word off from there to the block's end, where it may
  // read zero. It rejoins as sent at the next block start or at the marker
  // after it, and reads zero until then.
  task automatic check_capture(input int first, input int lane, input int step, input int slip);
    int          block_end;
    int          shifted_from;
    int          index;
    int          bad [4];
    int          zeros;
    int          rejoined;
    logic [15:0] sent;
    logic [15:0] expected;
    logic [15:0] actual;
    bit          good;
    string       rule;

    block_end = (slip / 256 + 1) * 256;
    shifted_from = step > 0 ? slip : slip + 1;
    bad = '{0, 0, 0, 0};
    zeros = 0;
    rejoined = -1;
    for (int m = 0; m < SAMPLES; m++) begin
      index = first + m;
      for (int n = 0; n < 4; n++) begin
        sent = stream[index % STREAM_DEPTH][16 * n +: 16];
        actual = captured[m][16 * n +: 16];
        expected = sent;
        rule = "as sent";
        if (n != lane || index < shifted_from) begin
          good = actual === sent;
        end else if (index < block_end) begin
          expected = stream[(index + step) % STREAM_DEPTH][16 * n +: 16];
          good = actual === expected || (index == block_end - 1 && actual === 16'h0000);
          zeros += actual === 16'h0000;
          rule = index < block_end - 1 ? $sformatf("word %0d, the lane being a word off", index + step)
                                       : $sformatf("word %0d or zero", index + step);
        end else if (rejoined >= 0) begin
          good = actual === sent;
          rule = $sformatf("as sent, rejoined at %0d", rejoined);
        end else if (index % 256 == 0 && actual === sent) begin
          good = 1'b1;
          rejoined = index;
        end else if (index == block_end + 256) begin
          good = 1'b0;
          rule = "as sent, rejoined by the second marker after the slip";
        end else begin
          expected = 16'h0000;
          good = actual === 16'h0000;
          zeros += good;
          rule = "zero, out of the aligned samples";
        end
        if (!good) begin
          bad[n]++;
          if (bad[n] <= 4) begin
            fail($sformatf("capture sample %0d (stream %0d) lane %0d reads 0x%04h, expected 0x%04h (%s)", m, index, n,
                           actual, expected, rule));
          end
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (bad[n] > 4) begin
        fail($sformatf("lane %0d: %0d of %0d captured words wrong", n, bad[n], SAMPLES));
      end
    end
    $display("%s: lane %0d read zero for %0d samples and rejoined at stream sample %0d", what, lane, zeros, rejoined);
  endtask

  // PASS
  // The lane slips in the second block of a running capture, with the
  // conditioner's writes off, and then once more with them on, where the
  // buffer must gain one word for every block.
  task automatic run_pass(input int lane, input int step);
    logic [31:0] absent;
    logic [31:0] written;
    int          first;
    int          block;
    int          slip;
    string       kind;

    kind = step > 0 ? "skips" : "repeats";
    what = $sformatf("lane %0d %s one word", lane, kind);
    stop_streams();
    pulse_core_reset();
    draw_lanes(lane, step);
    $display("%s: skews %0d %0d %0d %0d words, lane clocks %0.1f %0.1f %0.1f %0.1f ppm", what, lane_skew[0],
             lane_skew[1], lane_skew[2], lane_skew[3], 1.0e6 * (1.0 - lane_clock_period[0] / LANE_PERIOD),
             1.0e6 * (1.0 - lane_clock_period[1] / LANE_PERIOD), 1.0e6 * (1.0 - lane_clock_period[2] / LANE_PERIOD),
             1.0e6 * (1.0 - lane_clock_period[3] / LANE_PERIOD));

    // Aligned, sticky bits cleared
    write_register(CONTROL, CAPTURE_CONTROL);
    start_streams();
    wait_register(LANE_STATUS, LANES_ALIGNED, LANES_ALIGNED, 20000, "every lane present and aligned");
    write_register(LANE_STATUS, LANE_STICKY);
    expect_register(LANE_STATUS, LANES_ALIGNED, 32'hFFFF, "lane status once cleared");
    read_register(LANE_ABSENT, absent);

    // Slip during the capture
    wait_block_offset(96, 160);
    first = (slowest_lane_index() / 256 + 1) * 256;
    slip = first + 256 + SLIP_OFFSET;
    arm_capture();
    slip_lane(lane, step, slip);
    wait_register(RAW_STATUS, 32'h2, 32'h2, 20000, "raw capture done");
    expect_register(RAW_STATUS, 32'(2 * SAMPLES) << 16 | 32'h2, 32'h0FFF_0003, "raw capture wrote every word");
    expect_register(LANE_STATUS, LANES_ALIGNED | 32'h100 << lane, 32'hFFFF,
                    $sformatf("skew error on lane %0d alone after its slip at stream sample %0d", lane, slip));
    expect_register(LANE_ABSENT, absent + (32'h1 << 8 * lane), 32'hFFFF_FFFF,
                    $sformatf("lane %0d absent once and the others not", lane));
    read_capture();
    check_capture(first, lane, step, slip);

    // Slip with the conditioner writing
    write_register(LANE_STATUS, LANE_STICKY);
    write_register(CONTROL, WRITING_CONTROL);
    wait_slowest((slowest_lane_index() / 256 + 1) * 256 + 150);
    block = slowest_lane_index() / 256;
    read_register(BUFFER_SAMPLE, written);
    slip = 256 * (block + 1) + SLIP_OFFSET;
    slip_lane(lane, step, slip);
    wait_slowest(256 * (block + 4) + 150);
    expect_register(BUFFER_SAMPLE, written + 4, 32'hFFFF_FFFF,
                    $sformatf("one buffer word for each of blocks %0d to %0d, the slip at stream sample %0d in the second",
                              block, block + 3, slip));
    expect_register(LANE_STATUS, LANES_ALIGNED | 32'h100 << lane, 32'hFFFF,
                    $sformatf("skew error on lane %0d alone after its second slip", lane));
    expect_register(LANE_ABSENT, absent + (32'h2 << 8 * lane), 32'hFFFF_FFFF,
                    $sformatf("lane %0d absent twice and the others not", lane));
    what = "";
  endtask

  // RUN
  // +test=slip skips a word and +test=repeat sends one twice, on lanes 1 and 3
  // in turn or on the lane that +lane= gives.
  initial begin
    int lane;
    int step;
    int lanes [$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.0;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("lane_slip_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    for (int n = 0; n < 4; n++) begin
      lane_clock_shift[n] = $urandom_range(999) * LANE_PERIOD / 1000.0;
    end
    wait_cycles(10);
    for (int n = 0; n < 4; n++) begin
      lane_rst_n[n] = 1'b1;
    end
    wait_cycles(6);
    core_rst_n = 1'b1;
    wait_cycles(6);
    registers.checking = 1'b1;
    frames.checking = 1'b1;

    step = test_name == "slip" ? 1 : test_name == "repeat" ? -1 : 0;
    if ($value$plusargs("lane=%d", lane)) begin
      lanes.push_back(lane);
    end else begin
      lanes = '{1, 3};
    end
    if (step == 0) begin
      fail($sformatf("unknown test '%s'", test_name));
    end else begin
      foreach (lanes[i]) begin
        if (lanes[i] < 0 || lanes[i] > 3) begin
          fail($sformatf("+lane=%0d is no lane", lanes[i]));
        end else begin
          run_pass(lanes[i], step);
        end
      end
    end

    wait_cycles(20);
    finish_run();
  end

endmodule
