`timescale 1ns/1ps

module lane_tb;

  // SOURCE AND CLOCKS
  // The sample source runs at the slowest legal lane rate (26.2144 MHz - 100 ppm),
  // so every lane keeps up and a fast lane drops valid for a cycle now and then.
  localparam real SOURCE_PERIOD = 38.1508;
  localparam int INDEX_WRAP = 8192;

  // The marker limit counts lane cycles at the SDC's lane clock period, 38.14 ns, a little under the fastest
  // legal lane clock's (26.2144 MHz + 100 ppm), so the limit is the tighter one. The core period is the grade's.
  localparam real LANE_PERIOD = 38.14;

  real core_period;

  logic       core_clk;
  logic [3:0] lane_clk;
  logic       core_rst_n;
  logic [3:0] lane_rst_n;

  real lane_period [4];
  real lane_phase [4];
  real lane_offset [4];          // skew of each lane behind the source, in ns
  bit  lane_connected [4];
  bit  configured;

  // DESIGN
  logic        core_clock;
  logic [3:0]  lane_clock;
  logic        core_reset_n;
  logic [3:0]  lane_reset_n;
  logic [3:0]  word_available;
  logic [63:0] head_data;
  logic [3:0]  head_marker;
  logic [19:0] fill_level;
  logic [3:0]  lane_in_reset;
  logic [3:0]  pop;
  logic [3:0]  flush;
  logic        sample_valid;
  logic [63:0] sample_data;
  logic        sample_block_start;
  logic        sample_ready;
  logic [3:0]  lane_present;
  logic [3:0]  lane_aligned;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_skew_error;
  logic [31:0] lane_absent_count;
  logic [3:0]  overflow_clear;
  logic [3:0]  skew_clear;

  clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .lane_clk     (lane_clk),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .core_rst_n   (core_rst_n),
    .lane_rst_n   (lane_rst_n),
    .core_clock   (core_clock),
    .lane_clock   (lane_clock),
    .core_reset_n (core_reset_n),
    .lane_reset_n (lane_reset_n)
  );

  deskew u_deskew (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .word_available     (word_available),
    .head_data          (head_data),
    .head_marker        (head_marker),
    .fill_level         (fill_level),
    .lane_in_reset      (lane_in_reset),
    .pop                (pop),
    .flush              (flush),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_block_start (sample_block_start),
    .sample_ready       (sample_ready),
    .lane_present       (lane_present),
    .lane_aligned       (lane_aligned),
    .lane_overflow      (lane_overflow),
    .lane_skew_error    (lane_skew_error),
    .lane_absent_count  (lane_absent_count),
    .overflow_clear     (overflow_clear),
    .skew_clear         (skew_clear)
  );

  // CLOCK GENERATION
  initial begin
    core_clk = 1'b0;
    wait (configured);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      lane_clk[lane] = 1'b0;
      wait (configured);
      #(lane_phase[lane]);
      forever begin
        lane_clk[lane] = 1'b1;
        #(lane_period[lane] / 2.0);
        lane_clk[lane] = 1'b0;
        #(lane_period[lane] / 2.0);
      end
    end
  end

  // LANE DRIVERS
  // Word n of the source reaches lane i at n * SOURCE_PERIOD + lane_offset[i]. A
  // lane that is disconnected (in reset or muted) loses the words that pass.
  // Data carries the lane code (lane + 1) and the low 13 bits of the index.
  int  next_index [4];
  real capture_time [4][32];      // when each block's marker entered the input register
  bit  marker_driven [4];
  bit  repeat_word [4];           // send the next word twice
  int  marker_block [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [15:0] lane_data;
    logic        lane_valid;
    logic        lane_marker;

    lane_rx u_lane_rx (
      .lane_clock     (lane_clock[lane]),
      .lane_reset_n   (lane_reset_n[lane]),
      .lane_data      (lane_data),
      .lane_valid     (lane_valid),
      .lane_marker    (lane_marker),
      .core_clock     (core_clock),
      .core_reset_n   (core_reset_n),
      .word_available (word_available[lane]),
      .head_data      (head_data[16 * lane +: 16]),
      .head_marker    (head_marker[lane]),
      .fill_level     (fill_level[5 * lane +: 5]),
      .lane_in_reset  (lane_in_reset[lane]),
      .pop            (pop[lane]),
      .flush          (flush[lane])
    );

    initial begin
      lane_valid = 1'b0;
      lane_marker = 1'b0;
      lane_data = 16'd0;
      next_index[lane] = 0;
      marker_driven[lane] = 1'b0;
      repeat_word[lane] = 1'b0;
    end

    always @(posedge lane_clk[lane]) begin
      int due;
      if (marker_driven[lane]) begin
        capture_time[lane][marker_block[lane]] = $realtime;
      end
      #2.0;
      if ($realtime < lane_offset[lane]) begin
        due = 0;
      end else begin
        due = int'($floor(($realtime - lane_offset[lane]) / SOURCE_PERIOD)) + 1;
      end
      marker_driven[lane] = 1'b0;
      if (!lane_connected[lane]) begin
        next_index[lane] = due;
        lane_valid = 1'b0;
        lane_data = 16'($urandom);
        lane_marker = 1'($urandom);
      end else if (next_index[lane] < due) begin
        lane_valid = 1'b1;
        lane_data = {3'(lane + 1), 13'(next_index[lane] % INDEX_WRAP)};
        lane_marker = (next_index[lane] % 256 == 0);
        marker_driven[lane] = lane_marker && lane_rst_n[lane];
        marker_block[lane] = (next_index[lane] % INDEX_WRAP) / 256;
        if (repeat_word[lane]) begin
          repeat_word[lane] = 1'b0;
        end else begin
          next_index[lane]++;
        end
      end else begin
        lane_valid = 1'b0;
        lane_data = 16'($urandom);
        lane_marker = 1'($urandom);
      end
    end
  end

  // SAMPLE SINK
  // The sink takes at most one sample every two cycles, like the conditioner.
  bit stall;
  bit slow;
  bit accepted;
  int idle;

  assign sample_ready = ~accepted & ~stall & (~slow | idle >= 3);

  always @(posedge core_clk) begin
    accepted <= sample_valid & sample_ready;
    idle <= (sample_valid & sample_ready) ? 0 : idle + 1;
  end

  // SAMPLE CHECKER
  int  errors;
  int  expected_index;
  int  samples;
  bit  in_stream [4];
  bit  must_stay [4];
  int  joins [4];
  int  leaves [4];
  bit  check_latency;
  int  latency_checks;
  real worst_latency;
  real latency_limit;              // 3 lane and 5 core cycles unless +latency_limit_ns sets another
  bit  holding;
  int  slipped_lane;               // lane whose words may run one index behind

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  task automatic forget_stream();
    expected_index = -1;
    for (int lane = 0; lane < 4; lane++) begin
      in_stream[lane] = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    int index;
    bit any_word;
    bit streaming;
    real latest;
    logic [15:0] field;

    if (core_rst_n && sample_valid && !holding && check_latency && sample_block_start) begin
      latest = 0.0;
      for (int lane = 0; lane < 4; lane++) begin
        field = sample_data[16 * lane +: 16];
        if (field != 16'd0 && capture_time[lane][field[12:0] / 256] > latest) begin
          latest = capture_time[lane][field[12:0] / 256];
        end
      end
      latency_checks++;
      if ($realtime - core_period - latest > worst_latency) begin
        worst_latency = $realtime - core_period - latest;
      end
      if ($realtime - core_period - latest > latency_limit) begin
        fail($sformatf("marker latency %0.1f ns", $realtime - core_period - latest));
      end
    end
    holding <= sample_valid & ~sample_ready;

    // With no lane aligned the stream ends, and a sample still waiting in the
    // output register belongs to the stream that ended.
    if (lane_aligned == 4'h0) begin
      forget_stream();
    end

    if (core_rst_n && sample_valid && sample_ready && lane_aligned != 4'h0) begin
      samples++;
      if (sample_block_start) begin
        slipped_lane = -1;
      end
      streaming = in_stream[0] | in_stream[1] | in_stream[2] | in_stream[3];
      any_word = 1'b0;
      index = -1;
      for (int lane = 0; lane < 4; lane++) begin
        field = sample_data[16 * lane +: 16];
        if (field != 16'd0 && field[15:13] != 3'(lane + 1)) begin
          fail($sformatf("lane %0d carries a word of lane code %0d", lane, field[15:13]));
        end
        if (field != 16'd0 && lane != slipped_lane) begin
          if (any_word && int'(field[12:0]) != index) begin
            fail($sformatf("lane %0d index %0d against %0d", lane, field[12:0], index));
          end
          any_word = 1'b1;
          index = int'(field[12:0]);
        end
      end
      if (slipped_lane >= 0 && in_stream[slipped_lane]) begin
        field = sample_data[16 * slipped_lane +: 16];
        if (field != 16'd0 && int'(field[12:0]) != index && int'(field[12:0]) != (index + INDEX_WRAP - 1) % INDEX_WRAP) begin
          fail($sformatf("slipped lane %0d index %0d against %0d", slipped_lane, field[12:0], index));
        end
      end
      if (!any_word) begin
        fail("sample with no lane");
      end else begin
        if (streaming && index != expected_index) begin
          fail($sformatf("index %0d, expected %0d", index, expected_index));
        end
        if (sample_block_start != (index % 256 == 0)) begin
          fail($sformatf("block start %0b at index %0d", sample_block_start, index));
        end
        expected_index = (index + 1) % INDEX_WRAP;
      end
      for (int lane = 0; lane < 4; lane++) begin
        field = sample_data[16 * lane +: 16];
        if (field != 16'd0 && !in_stream[lane]) begin
          joins[lane]++;
          in_stream[lane] = 1'b1;
          if (!sample_block_start) begin
            fail($sformatf("lane %0d joined outside a block start", lane));
          end
        end else if (field == 16'd0 && in_stream[lane]) begin
          leaves[lane]++;
          in_stream[lane] = 1'b0;
          if (must_stay[lane]) begin
            fail($sformatf("lane %0d left the stream", lane));
          end
        end
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_words(input int count);
    #(count * SOURCE_PERIOD);
  endtask

  // Waits until the source is the given number of words into a block, at least 16 words from now.
  task automatic wait_block_position(input int position);
    int into_block;
    int distance;
    into_block = int'($floor($realtime / SOURCE_PERIOD)) % 256;
    distance = (position - into_block + 256) % 256;
    if (distance < 16) begin
      distance += 256;
    end
    wait_words(distance);
  endtask

  task automatic expect_state(input string phase, input logic [3:0] aligned, input logic [3:0] overflow,
                              input logic [3:0] skew_error);
    if (lane_aligned !== aligned) begin
      fail($sformatf("%s: aligned %b, expected %b", phase, lane_aligned, aligned));
    end
    if (lane_overflow !== overflow) begin
      fail($sformatf("%s: overflow %b, expected %b", phase, lane_overflow, overflow));
    end
    if (lane_skew_error !== skew_error) begin
      fail($sformatf("%s: skew error %b, expected %b", phase, lane_skew_error, skew_error));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (in_stream[lane] != aligned[lane]) begin
        fail($sformatf("%s: lane %0d in samples %0b", phase, lane, in_stream[lane]));
      end
    end
  endtask

  task automatic expect_absent(input string phase, input int lane, input int count);
    if (lane_absent_count[8 * lane +: 8] != 8'(count)) begin
      fail($sformatf("%s: lane %0d absent count %0d, expected %0d", phase, lane,
                     lane_absent_count[8 * lane +: 8], count));
    end
  endtask

  task automatic set_stay(input logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      must_stay[lane] = lanes[lane];
    end
  endtask

  // Resets one lane for 30 words in mid-block and brings it back with a new skew.
  task automatic reset_lane(input int lane, input real new_offset);
    wait_block_position(100);
    lane_connected[lane] = 1'b0;
    lane_rst_n[lane] = 1'b0;
    lane_offset[lane] = new_offset;
    wait_words(30);
    lane_rst_n[lane] = 1'b1;
    lane_connected[lane] = 1'b1;
  endtask

  function automatic real earliest_other(input int lane);
    earliest_other = 1.0e9;
    for (int other = 0; other < 4; other++) begin
      if (other != lane && lane_offset[other] < earliest_other) begin
        earliest_other = lane_offset[other];
      end
    end
  endfunction

  function automatic real latest_other(input int lane);
    latest_other = -1.0e9;
    for (int other = 0; other < 4; other++) begin
      if (other != lane && lane_offset[other] > latest_other) begin
        latest_other = lane_offset[other];
      end
    end
  endfunction

  // SEQUENCE
  int seed;
  logic [3:0] overflowed;
  int slipped;
  real earliest;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("BENCH FAIL: no core period, +core_period_ns=NS must be given");
      $finish;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = 38.1432 + 0.0076 * real'($urandom_range(1000)) / 1000.0;
      lane_phase[lane] = lane_period[lane] * real'($urandom_range(999)) / 1000.0;
      lane_offset[lane] = SOURCE_PERIOD * real'($urandom_range(6));
      lane_connected[lane] = 1'b0;
      $display("lane %0d: period %0.4f ns, phase %0.2f ns, skew %0.0f words", lane, lane_period[lane],
               lane_phase[lane], lane_offset[lane] / SOURCE_PERIOD);
    end
    errors = 0;
    samples = 0;
    slipped_lane = -1;
    stall = 1'b0;
    slow = 1'b0;
    check_latency = 1'b0;
    worst_latency = 0.0;
    latency_limit = 3.0 * LANE_PERIOD + 5.0 * core_period;
    void'($value$plusargs("latency_limit_ns=%f", latency_limit));
    overflow_clear = 4'h0;
    skew_clear = 4'h0;
    forget_stream();
    set_stay(4'h0);
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    configured = 1'b1;
    #100;
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;

    // Alignment from reset at skews of 0 to 6 words. The lanes start a few words
    // before a marker, because a lane that starts just after its marker cannot be
    // told from a late one.
    wait_block_position(250);
    for (int lane = 0; lane < 4; lane++) begin
      lane_connected[lane] = 1'b1;
    end
    wait_words(300);
    expect_state("alignment", 4'hf, 4'h0, 4'h0);
    set_stay(4'hf);
    check_latency = 1'b1;
    wait_words(520);

    // Lane 1 reset in mid-traffic, back 6 words behind the earliest lane
    set_stay(4'b1101);
    reset_lane(1, earliest_other(1) + 6.0 * SOURCE_PERIOD);
    wait_words(40);
    expect_state("lane 1 reset", 4'b1101, 4'h0, 4'h0);
    wait_block_position(20);
    expect_state("lane 1 rejoin", 4'hf, 4'h0, 4'h0);
    expect_absent("lane 1 rejoin", 1, 1);
    set_stay(4'hf);

    // Lane 3 reset in mid-traffic, back 6 words ahead of the latest lane
    set_stay(4'b0111);
    reset_lane(3, latest_other(3) - 6.0 * SOURCE_PERIOD);
    wait_block_position(20);
    expect_state("lane 3 rejoin", 4'hf, 4'h0, 4'h0);
    expect_absent("lane 3 rejoin", 3, 1);
    set_stay(4'hf);

    // Lane 2 stops delivering words, and is taken out once another lane holds
    // nine. A silent lane holds up no block start and gets no skew error.
    set_stay(4'b1011);
    wait_block_position(60);
    lane_connected[2] = 1'b0;
    wait_words(40);
    expect_state("lane 2 starved", 4'b1011, 4'h0, 4'h0);
    if (lane_present[2]) begin
      fail("lane 2 still present while starved");
    end
    wait_block_position(60);
    expect_state("lane 2 silent", 4'b1011, 4'h0, 4'h0);
    lane_connected[2] = 1'b1;
    wait_block_position(20);
    expect_state("lane 2 rejoin", 4'hf, 4'h0, 4'h0);
    expect_absent("lane 2 rejoin", 2, 1);
    if (lane_present !== 4'hf) begin
      fail($sformatf("present %b after rejoin", lane_present));
    end

    // The earliest lane repeats a word. At the next block start it has no
    // marker, realigns at once and reports a skew error.
    slipped = 0;
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_offset[lane] < lane_offset[slipped]) begin
        slipped = lane;
      end
    end
    set_stay(4'hf);
    wait_block_position(100);
    lane_offset[slipped] += SOURCE_PERIOD;
    repeat_word[slipped] = 1'b1;
    slipped_lane = slipped;
    wait_block_position(20);
    expect_state("slip", 4'hf, 4'h0, 4'(1 << slipped));
    expect_absent("slip", slipped, 2 - int'(slipped == 0));
    @(posedge core_clk);
    skew_clear <= 4'hf;
    @(posedge core_clk);
    skew_clear <= 4'h0;
    set_stay(4'hf);

    // Lane 0 returns 12 words behind the others, misses the window and stays out
    check_latency = 1'b0;
    set_stay(4'b1110);
    reset_lane(0, latest_other(0) + 12.0 * SOURCE_PERIOD);
    wait_block_position(20);
    expect_state("lane 0 too late", 4'b1110, 4'h0, 4'b0001);
    reset_lane(0, latest_other(0));
    wait_block_position(20);
    expect_state("lane 0 rejoin", 4'hf, 4'h0, 4'b0001);
    expect_absent("lane 0 rejoin", 0, 1 + int'(slipped == 0));
    @(posedge core_clk);
    skew_clear <= 4'b0001;
    @(posedge core_clk);
    skew_clear <= 4'b0000;
    @(posedge core_clk);
    expect_state("skew clear", 4'hf, 4'h0, 4'h0);
    check_latency = 1'b1;

    // The sink stalls until a lane overflows. The lanes that overflow must be
    // among the earliest ones, realign alone, and leave the others exact.
    check_latency = 1'b0;
    set_stay(4'h0);
    earliest = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_offset[lane] < earliest) begin
        earliest = lane_offset[lane];
      end
    end
    wait_block_position(60);
    @(posedge core_clk);
    stall <= 1'b1;
    wait (lane_overflow != 4'h0);
    @(posedge core_clk);
    stall <= 1'b0;
    wait_block_position(20);
    overflowed = lane_overflow;
    expect_state("overflow realign", 4'hf, overflowed, 4'h0);
    if (overflowed == 4'hf) begin
      fail("every lane overflowed");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (overflowed[lane] && lane_offset[lane] > earliest + 3.0 * SOURCE_PERIOD) begin
        fail($sformatf("lane %0d overflowed but is %0.1f words behind the earliest", lane,
                       (lane_offset[lane] - earliest) / SOURCE_PERIOD));
      end
      if (leaves[lane] != 1 + int'(overflowed[lane])) begin
        fail($sformatf("lane %0d left the stream %0d times", lane, leaves[lane]));
      end
    end
    // A sink slower than the lanes overflows every lane in turn. Any word
    // dropped without a flush shows as a wrong index.
    set_stay(4'h0);
    slow = 1'b1;
    wait_words(200);
    slow = 1'b0;
    wait_block_position(20);
    wait_block_position(20);
    if (lane_overflow == 4'h0) begin
      fail("slow sink: no overflow");
    end
    expect_state("slow sink", 4'hf, lane_overflow, lane_skew_error);
    @(posedge core_clk);
    skew_clear <= 4'hf;
    overflow_clear <= 4'hf;
    @(posedge core_clk);
    skew_clear <= 4'h0;
    overflow_clear <= 4'h0;
    @(posedge core_clk);
    expect_state("overflow clear", 4'hf, 4'h0, 4'h0);
    check_latency = 1'b1;
    set_stay(4'hf);
    wait_words(300);

    // Core reset in mid-traffic
    set_stay(4'h0);
    check_latency = 1'b0;
    wait_block_position(128);
    core_rst_n = 1'b0;
    #200;
    forget_stream();
    core_rst_n = 1'b1;
    wait_words(300);
    expect_state("core reset", 4'hf, 4'h0, 4'h0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_absent("core reset", lane, 0);
    end
    if (latency_checks < 4) begin
      fail($sformatf("only %0d marker latencies measured", latency_checks));
    end

    $display("core period %0.2f ns", core_period);
    $display("samples %0d, marker latency checks %0d, worst %0.1f ns (limit %0.1f)", samples, latency_checks,
             worst_latency, latency_limit);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #500us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
