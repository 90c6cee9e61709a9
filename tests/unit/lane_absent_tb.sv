`timescale 1ns/1ps

module lane_absent_tb #(
  parameter int ABSENT_LANE = 2,
  parameter int ABSENCES = 270
);

  // SOURCE AND CLOCKS
  // The source runs at the slowest legal lane rate, so a fast lane drops valid for a cycle now and then.
  localparam real SOURCE_PERIOD = 38.1508;
  localparam int INDEX_WRAP = 8192;
  localparam int SATURATION = 255;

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
    .overflow_clear     (4'h0),
    .skew_clear         (4'h0)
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
  // Word n of the source reaches lane i at n * SOURCE_PERIOD + lane_offset[i], and a disconnected lane loses the
  // words that pass. Data carries the lane code (lane + 1) and the low 13 bits of the index.
  int next_index [4];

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
    end

    always @(posedge lane_clk[lane]) begin
      int due;
      #2.0;
      if ($realtime < lane_offset[lane]) begin
        due = 0;
      end else begin
        due = int'($floor(($realtime - lane_offset[lane]) / SOURCE_PERIOD)) + 1;
      end
      if (!lane_connected[lane]) begin
        next_index[lane] = due;
        lane_valid = 1'b0;
        lane_data = 16'($urandom);
        lane_marker = 1'($urandom);
      end else if (next_index[lane] < due) begin
        lane_valid = 1'b1;
        lane_data = {3'(lane + 1), 13'(next_index[lane] % INDEX_WRAP)};
        lane_marker = (next_index[lane] % 256 == 0);
        next_index[lane]++;
      end else begin
        lane_valid = 1'b0;
        lane_data = 16'($urandom);
        lane_marker = 1'($urandom);
      end
    end
  end

  // SAMPLE SINK
  // One sample every two cycles at most, like the conditioner
  bit accepted;

  assign sample_ready = ~accepted;

  always @(posedge core_clk) begin
    accepted <= sample_valid & sample_ready;
  end

  // SAMPLE CHECKER
  int errors;
  int expected_index;
  int samples;
  bit in_stream [4];
  bit must_stay [4];
  int joins [4];
  int leaves [4];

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
    logic [15:0] field;

    if (lane_aligned == 4'h0) begin
      forget_stream();
    end

    if (core_rst_n && sample_valid && sample_ready && lane_aligned != 4'h0) begin
      samples++;
      streaming = in_stream[0] | in_stream[1] | in_stream[2] | in_stream[3];
      any_word = 1'b0;
      index = -1;
      for (int lane = 0; lane < 4; lane++) begin
        field = sample_data[16 * lane +: 16];
        if (field != 16'd0 && field[15:13] != 3'(lane + 1)) begin
          fail($sformatf("lane %0d carries a word of lane code %0d", lane, field[15:13]));
        end
        if (field != 16'd0) begin
          if (any_word && int'(field[12:0]) != index) begin
            fail($sformatf("lane %0d index %0d against %0d", lane, field[12:0], index));
          end
          any_word = 1'b1;
          index = int'(field[12:0]);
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
            fail($sformatf("lane %0d joined outside a block start at index %0d", lane, index));
          end
        end else if (field == 16'd0 && in_stream[lane]) begin
          leaves[lane]++;
          in_stream[lane] = 1'b0;
          if (must_stay[lane]) begin
            fail($sformatf("lane %0d left the stream at index %0d", lane, index));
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

  task automatic expect_state(input string phase, input logic [3:0] aligned);
    if (lane_aligned !== aligned) begin
      fail($sformatf("%s: aligned %b, expected %b", phase, lane_aligned, aligned));
    end
    if (lane_overflow !== 4'h0) begin
      fail($sformatf("%s: overflow %b, expected 0000", phase, lane_overflow));
    end
    if (lane_skew_error !== 4'h0) begin
      fail($sformatf("%s: skew error %b, expected 0000", phase, lane_skew_error));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (in_stream[lane] != aligned[lane]) begin
        fail($sformatf("%s: lane %0d in samples %0b, expected %0b", phase, lane, in_stream[lane], aligned[lane]));
      end
    end
  endtask

  // The absent lane reads min(absences, 255) and every other lane reads zero.
  task automatic expect_counts(input string phase, input int absences);
    int expected;
    for (int lane = 0; lane < 4; lane++) begin
      expected = (lane != ABSENT_LANE) ? 0 : (absences < SATURATION) ? absences : SATURATION;
      if (lane_absent_count[8 * lane +: 8] !== 8'(expected)) begin
        fail($sformatf("%s: lane %0d absent count %0d, expected %0d", phase, lane,
                       lane_absent_count[8 * lane +: 8], expected));
      end
    end
  endtask

  task automatic expect_moves(input string phase, input int absences);
    for (int lane = 0; lane < 4; lane++) begin
      if (leaves[lane] != ((lane == ABSENT_LANE) ? absences : 0)) begin
        fail($sformatf("%s: lane %0d left the samples %0d times, expected %0d", phase, lane, leaves[lane],
                       (lane == ABSENT_LANE) ? absences : 0));
      end
      if (joins[lane] != ((lane == ABSENT_LANE) ? absences + 1 : 1)) begin
        fail($sformatf("%s: lane %0d joined the samples %0d times, expected %0d", phase, lane, joins[lane],
                       (lane == ABSENT_LANE) ? absences + 1 : 1));
      end
    end
  endtask

  task automatic set_stay(input logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      must_stay[lane] = lanes[lane];
    end
  endtask

  // SEQUENCE
  int seed;
  logic [3:0] others;
  string phase;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("BENCH FAIL: no core period, +core_period_ns=NS must be given");
      $finish;
    end
    if (ABSENT_LANE < 0 || ABSENT_LANE > 3) begin
      $display("BENCH FAIL: ABSENT_LANE %0d is no lane", ABSENT_LANE);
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
    others = 4'hf & ~4'(1 << ABSENT_LANE);
    errors = 0;
    samples = 0;
    forget_stream();
    set_stay(4'h0);
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    configured = 1'b1;
    #100;
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;

    // Alignment from reset
    // The lanes start a few words before a marker, because a lane that starts just after its marker cannot be
    // told from a late one.
    wait_block_position(250);
    for (int lane = 0; lane < 4; lane++) begin
      lane_connected[lane] = 1'b1;
    end
    wait_words(300);
    expect_state("alignment", 4'hf);
    expect_counts("alignment", 0);
    set_stay(others);

    // Repeated absences
    // Each absence starts late in a block and ends long before the lane's next marker, so the lane rejoins at
    // the next block start and every absence costs one block. Odd absences hold the lane in reset, even ones
    // stop its words until another lane holds nine.
    for (int absence = 1; absence <= ABSENCES; absence++) begin
      wait_block_position(160);
      lane_connected[ABSENT_LANE] = 1'b0;
      if (absence % 2 == 1) begin
        phase = $sformatf("absence %0d (lane reset)", absence);
        lane_rst_n[ABSENT_LANE] = 1'b0;
        wait_words(8);
        if (lane_present[ABSENT_LANE]) begin
          fail($sformatf("%s: lane %0d present 1, expected 0", phase, ABSENT_LANE));
        end
        expect_state({phase, ", in reset"}, others);
        expect_counts({phase, ", in reset"}, absence);
        lane_rst_n[ABSENT_LANE] = 1'b1;
      end else begin
        phase = $sformatf("absence %0d (words stopped)", absence);
        wait_words(40);
        if (lane_present[ABSENT_LANE]) begin
          fail($sformatf("%s: lane %0d present 1, expected 0", phase, ABSENT_LANE));
        end
        expect_state({phase, ", starved"}, others);
        expect_counts({phase, ", starved"}, absence);
      end
      lane_connected[ABSENT_LANE] = 1'b1;

      wait_block_position(20);
      expect_state({phase, ", rejoined"}, 4'hf);
      expect_counts({phase, ", rejoined"}, absence);
      expect_moves({phase, ", rejoined"}, absence);
      if (lane_present !== 4'hf) begin
        fail($sformatf("%s, rejoined: present %b, expected 1111", phase, lane_present));
      end
    end
    $display("absences of lane %0d: %0d, count %0d", ABSENT_LANE, ABSENCES,
             lane_absent_count[8 * ABSENT_LANE +: 8]);

    // Core reset clears the saturated count
    set_stay(4'h0);
    wait_block_position(128);
    core_rst_n = 1'b0;
    #200;
    forget_stream();
    core_rst_n = 1'b1;
    wait_words(300);
    expect_state("core reset", 4'hf);
    expect_counts("core reset", 0);

    $display("core period %0.2f ns, samples %0d", core_period, samples);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #4ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
