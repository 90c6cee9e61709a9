// Unit testbench of the detector against a bit-exact model of its arithmetic and queue.
`timescale 1ns/1ps

module detector_tb;

  localparam real PI = 3.14159265358979323846;

  logic         clock = 1'b0;
  logic         reset_n = 1'b1;
  logic         gate_latch;
  logic         detector_clock;

  logic         block_done = 1'b0;
  logic [31:0]  sample_count = '0;
  logic         read_request;
  logic [11:0]  read_address;
  logic         read_grant;
  logic         read_valid = 1'b0;
  logic [31:0]  read_data = '0;
  logic         detector_enable = 1'b0;
  logic [7:0]   factor = 8'd16;
  logic [23:0]  floor = 24'd256;
  logic [511:0] engine_mask = '0;
  logic         mask_busy = 1'b0;
  logic         analysing;
  logic         queue_valid;
  logic [8:0]   queue_bin;
  logic [22:0]  queue_block;
  logic         queue_pop = 1'b0;
  logic [31:0]  blocks;
  logic [31:0]  queued;
  logic [31:0]  suppressed;
  logic [15:0]  lost;
  logic [15:0]  skipped;
  logic [6:0]   queue_count;
  logic         test_request = 1'b0;
  logic         test_write = 1'b0;
  logic [8:0]   test_address = '0;
  logic [31:0]  test_write_data = '0;
  logic         test_done;
  logic [31:0]  test_read_data;
  logic         clock_request;

  int           errors = 0;
  int           grant_percent = 100;
  logic         busy_noise = 1'b0;
  logic         background_reads = 1'b0;
  int           background_count = 0;
  int           gated_edges = 0;

  // CLOCKS
  always #6 clock = ~clock;

  // Behavioural copy of the top-level clock gate: the enable is latched while the clock is low.
  always_latch begin
    if (!clock) begin
      gate_latch = clock_request || block_done || test_request;
    end
  end

  assign detector_clock = clock && gate_latch;

  always @(posedge detector_clock) begin
    gated_edges++;
  end

  // DESIGN
  detector dut (
    .clock           (detector_clock),
    .core_clock      (clock),
    .clock_enable    (clock_request || block_done || test_request),
    .test_enable     (1'b0),
    .reset_n         (reset_n),
    .block_done      (block_done),
    .sample_count    (sample_count),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .detector_enable (detector_enable),
    .factor          (factor),
    .floor           (floor),
    .engine_mask     (engine_mask),
    .mask_busy       (mask_busy),
    .analysing       (analysing),
    .queue_valid     (queue_valid),
    .queue_bin       (queue_bin),
    .queue_block     (queue_block),
    .queue_pop       (queue_pop),
    .blocks          (blocks),
    .queued          (queued),
    .suppressed      (suppressed),
    .lost            (lost),
    .skipped         (skipped),
    .queue_count     (queue_count),
    .test_request    (test_request),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_write_data (test_write_data),
    .test_done       (test_done),
    .test_read_data  (test_read_data),
    .clock_request   (clock_request)
  );

  // SAMPLE BUFFER READ PORT
  // Every stimulus changes on the falling edge, so the design sees it settled at the next rising edge.
  logic [31:0] buffer [3072];
  logic        grant_allow = 1'b0;
  logic [3:0]  valid_pipe = '0;
  logic [31:0] data_pipe [4];

  assign read_grant = read_request && grant_allow;

  always @(negedge clock) begin
    read_valid = valid_pipe[3];
    read_data  = data_pipe[3];
    for (int stage = 3; stage > 0; stage--) begin
      valid_pipe[stage] = valid_pipe[stage - 1];
      data_pipe[stage]  = data_pipe[stage - 1];
    end
    grant_allow   = $urandom_range(99) < grant_percent;
    valid_pipe[0] = read_request && grant_allow;
    data_pipe[0]  = buffer[read_address];
    if (read_request && read_address >= 12'd3072) begin
      fail("buffer read outside the buffer");
    end
  end

  // ENGINE SIDE
  always @(negedge clock) begin
    mask_busy <= busy_noise && $urandom_range(3) == 0;
  end

  // MODEL
  logic [31:0] block_words [512];
  int          model_real [512];
  int          model_imag [512];
  int          model_code [512];
  int          model_power [512];
  logic [31:0] model_word [512];
  int          model_queue_bin [64];
  int          model_queue_block [64];
  int          model_count = 0;
  int          model_blocks = 0;
  int          model_queued = 0;
  int          model_suppressed = 0;
  int          model_lost = 0;
  int          model_skipped = 0;
  int          model_flagged = 0;
  int          model_stages = 9;
  int          model_ties = 0;
  int          tie_total = 0;
  int          saturations = 0;

  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int saturate(int value, int limit);
    if (value > limit - 1) begin
      return limit - 1;
    end
    if (value < -limit) begin
      return -limit;
    end
    return value;
  endfunction

  function automatic int saturate12(int value);
    saturations += int'(value != saturate(value, 2048));
    return saturate(value, 2048);
  endfunction

  function automatic int reverse9(int value);
    int reversed = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      reversed = reversed | (((value >> bit_index) & 1) << (8 - bit_index));
    end
    return reversed;
  endfunction

  function automatic int float_code(int value);
    int exponent = 0;
    if (value < 8) begin
      return value;
    end
    while ((value >> (exponent + 1)) != 0) begin
      exponent++;
    end
    return ((exponent - 2) << 3) | ((value >> (exponent - 3)) & 7);
  endfunction

  function automatic int float_value(int code);
    if ((code >> 3) == 0) begin
      return code;
    end
    return (8 + (code & 7)) << ((code >> 3) - 1);
  endfunction

  task automatic model_transform(input int antenna);
    int a;
    int b;
    int k;
    int weight_real;
    int weight_imag;
    int term_real;
    int term_imag;
    int sum_real;
    int sum_imag;
    int difference_real;
    int difference_imag;
    for (int n = 0; n < 512; n++) begin
      logic [15:0] sample;
      sample = antenna == 1 ? block_words[n][31:16] : block_words[n][15:0];
      model_real[reverse9(n)] = int'($signed(sample[7:0]));
      model_imag[reverse9(n)] = int'($signed(sample[15:8]));
    end
    // The stage count is a variable so that the simulator keeps these loops rolled.
    for (int stage = 0; stage < model_stages; stage++) begin
      for (int group = 0; group < 512; group += 2 << stage) begin
        for (int j = 0; j < (1 << stage); j++) begin
          a = group + j;
          b = a + (1 << stage);
          k = j << (8 - stage);
          weight_real = round_away(2047.0 * $cos(2.0 * PI * k / 512.0));
          weight_imag = round_away(-2047.0 * $sin(2.0 * PI * k / 512.0));
          term_real = (weight_real * model_real[b] - weight_imag * model_imag[b] + 1024) >>> 11;
          term_imag = (weight_real * model_imag[b] + weight_imag * model_real[b] + 1024) >>> 11;
          sum_real = model_real[a] + term_real;
          sum_imag = model_imag[a] + term_imag;
          difference_real = model_real[a] - term_real;
          difference_imag = model_imag[a] - term_imag;
          if (stage >= 4) begin
            sum_real = sum_real >>> 1;
            sum_imag = sum_imag >>> 1;
            difference_real = difference_real >>> 1;
            difference_imag = difference_imag >>> 1;
          end
          model_real[a] = saturate12(sum_real);
          model_imag[a] = saturate12(sum_imag);
          model_real[b] = saturate12(difference_real);
          model_imag[b] = saturate12(difference_imag);
        end
      end
    end
  endtask

  function automatic logic model_masked(int bin);
    if (engine_mask[bin]) begin
      return 1'b1;
    end
    for (int entry = 0; entry < model_count; entry++) begin
      if (((model_queue_bin[entry] - bin + 512) % 512) <= 1 || ((bin - model_queue_bin[entry] + 512) % 512) == 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic model_block(input int block_number);
    longint total = 0;
    longint threshold;
    int     left;
    int     right;
    for (int antenna = 0; antenna < 2; antenna++) begin
      model_transform(antenna);
      for (int k = 0; k < 512 && antenna == 0; k++) begin
        model_code[k] = float_code(model_real[k] * model_real[k] + model_imag[k] * model_imag[k]);
      end
    end
    for (int k = 0; k < 512; k++) begin
      model_word[k]  = {model_code[k][7:0], model_imag[k][11:0], model_real[k][11:0]};
      model_power[k] = float_value(model_code[k]) + model_real[k] * model_real[k] + model_imag[k] * model_imag[k];
      total += longint'(model_power[k]);
    end
    threshold = longint'(factor) * (total >> 9);
    if (threshold < longint'(floor)) begin
      threshold = longint'(floor);
    end
    model_flagged = 0;
    model_ties    = 0;
    for (int k = 0; k < 512; k++) begin
      left  = model_power[(k + 511) % 512];
      right = model_power[(k + 1) % 512];
      if (longint'(model_power[k]) > threshold && model_power[k] >= left && model_power[k] > right) begin
        model_flagged++;
        model_ties += int'(model_power[k] == left);
        tie_total  += int'(model_power[k] == left);
        if (model_masked(k)) begin
          model_suppressed++;
        end else if (model_count == 64) begin
          model_lost++;
        end else begin
          model_queue_bin[model_count]   = k;
          model_queue_block[model_count] = block_number;
          model_count++;
          model_queued++;
        end
      end
    end
    model_blocks++;
  endtask

  // STIMULUS
  function automatic logic [7:0] sample_byte(real value, int noise);
    int level = round_away(value);
    if (noise > 0) begin
      level = level + int'($urandom_range(2 * noise)) - noise;
    end
    return 8'(saturate(level, 128));
  endfunction

  task automatic make_block(input real tone0, input real tone1, input real amplitude0, input real amplitude1,
                            input int noise);
    real phase0 = 0.3;
    real phase1 = 1.1;
    real angle0;
    real angle1;
    for (int n = 0; n < 512; n++) begin
      angle0 = 2.0 * PI * tone0 * n / 512.0 + phase0;
      angle1 = 2.0 * PI * tone1 * n / 512.0 + phase1;
      block_words[n] = {sample_byte(amplitude1 * $sin(angle1), noise), sample_byte(amplitude1 * $cos(angle1), noise),
                        sample_byte(amplitude0 * $sin(angle0), noise), sample_byte(amplitude0 * $cos(angle0), noise)};
    end
  endtask

  task automatic complete_block(input int block_number);
    for (int n = 0; n < 512; n++) begin
      buffer[(block_number % 6) * 512 + n] = block_words[n];
    end
    announce_block(block_number);
  endtask

  // Odd blocks raise block_done one cycle before the sample count reaches the block end.
  task automatic announce_block(input int block_number);
    @(negedge clock);
    sample_count = 32'((block_number + 1) * 512 - block_number % 2);
    block_done   = 1'b1;
    @(negedge clock);
    sample_count = 32'((block_number + 1) * 512);
    block_done   = 1'b0;
  endtask

  // CHECKS
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endfunction

  task automatic test_access(input logic write, input int address, input logic [31:0] data, output logic [31:0] result);
    int wait_cycles = 0;
    @(negedge clock);
    test_request    = 1'b1;
    test_write      = write;
    test_address    = 9'(address);
    test_write_data = data;
    do begin
      @(negedge clock);
      wait_cycles++;
    end while (!test_done && wait_cycles < 20000);
    if (!test_done) begin
      fail($sformatf("test access to %0d never done", address));
    end
    result = test_read_data;
    @(negedge clock);
    test_request = 1'b0;
    if (test_done) begin
      fail("test done longer than one cycle");
    end
  endtask

  task automatic wait_blocks(input int count);
    int wait_cycles = 0;
    while (blocks != 32'(count) && wait_cycles < 100000) begin
      @(negedge clock);
      wait_cycles++;
    end
    if (blocks != 32'(count)) begin
      fail($sformatf("block %0d not analysed", count));
    end
  endtask

  task automatic check_memory(input string label);
    logic [31:0] word;
    int          mismatches = 0;
    for (int k = 0; k < 512; k++) begin
      test_access(1'b0, k, '0, word);
      if (word !== model_word[k]) begin
        if (mismatches < 8) begin
          $display("%s: FFT word %0d is %h, model %h", label, k, word, model_word[k]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d FFT words differ from the model", label, mismatches));
    end
  endtask

  task automatic check_counters(input string label);
    if (blocks !== 32'(model_blocks) || queued !== 32'(model_queued) || suppressed !== 32'(model_suppressed) ||
        lost !== 16'(model_lost) || skipped !== 16'(model_skipped) || queue_count !== 7'(model_count)) begin
      fail($sformatf("%s: counters %0d %0d %0d %0d %0d %0d, model %0d %0d %0d %0d %0d %0d", label,
                     blocks, queued, suppressed, lost, skipped, queue_count, model_blocks, model_queued,
                     model_suppressed, model_lost, model_skipped, model_count));
    end
    if (queue_valid !== (model_count != 0)) begin
      fail($sformatf("%s: queue_valid %b with %0d entries", label, queue_valid, model_count));
    end
    if (model_count != 0 && (queue_bin !== 9'(model_queue_bin[0]) || queue_block !== 23'(model_queue_block[0]))) begin
      fail($sformatf("%s: queue head (%0d, %0d), model (%0d, %0d)", label, queue_bin, queue_block,
                     model_queue_bin[0], model_queue_block[0]));
    end
  endtask

  task automatic pop_entries(input int count);
    for (int entry = 0; entry < count; entry++) begin
      @(negedge clock);
      if (!queue_valid || queue_bin !== 9'(model_queue_bin[0]) || queue_block !== 23'(model_queue_block[0])) begin
        fail($sformatf("queue head (%0d, %0d) valid %b, model (%0d, %0d)", queue_bin, queue_block, queue_valid,
                       model_queue_bin[0], model_queue_block[0]));
      end
      queue_pop = 1'b1;
      @(negedge clock);
      queue_pop = 1'b0;
      for (int shift = 1; shift < model_count; shift++) begin
        model_queue_bin[shift - 1]   = model_queue_bin[shift];
        model_queue_block[shift - 1] = model_queue_block[shift];
      end
      model_count--;
      repeat ($urandom_range(3)) @(negedge clock);
    end
  endtask

  // ANALYSING FLAG
  // The flag rises in the cycle after a block_done that the detector takes and falls in the cycle that the block
  // is counted, waits for mask_busy included. A block skipped while it is high leaves it high.
  logic        analysing_last = 1'b0;
  logic        take_last = 1'b0;
  logic [31:0] blocks_last = '0;
  int          analysing_rises = 0;
  int          analysing_errors = 0;

  always @(negedge clock) begin
    if (reset_n && analysing_errors < 5) begin
      if (analysing !== 1'b0 && analysing !== 1'b1) begin
        fail("analysing unknown");
        analysing_errors++;
      end else if (analysing && !analysing_last && !take_last) begin
        fail($sformatf("analysing rose without a block taken (block count %0d)", blocks));
        analysing_errors++;
      end else if (!analysing && take_last) begin
        fail($sformatf("block taken but analysing low (block count %0d)", blocks));
        analysing_errors++;
      end else if (!analysing && analysing_last && blocks == blocks_last) begin
        fail($sformatf("analysing fell before the block was counted (block count %0d)", blocks));
        analysing_errors++;
      end else if (analysing && analysing_last && blocks != blocks_last) begin
        fail($sformatf("analysing still high after the block was counted (block count %0d)", blocks));
        analysing_errors++;
      end
      analysing_rises += int'(analysing && !analysing_last);
    end
    take_last      = reset_n && block_done && detector_enable && !analysing;
    analysing_last = analysing;
    blocks_last    = blocks;
  end

  // Random register-port reads of the FFT memory while the detector runs; their data is not checked.
  always @(negedge clock) begin
    logic [31:0] ignored;
    if (background_reads && $urandom_range(199) == 0) begin
      test_access(1'b0, int'($urandom_range(511)), '0, ignored);
      background_count++;
    end
  end

  // SEQUENCE
  // Each scenario completes one block; the numbers below are the block, the tone bins, amplitude and noise.
  localparam int SCENARIOS = 9;

  int  scenario_block [SCENARIOS]      = '{3, 7, 9, 10, 13, 15, 16, 17, 18};
  real scenario_tone0 [SCENARIOS]      = '{5.0, 37.0, 0.0, 0.0, 200.0, 70.0, 101.0, 20.5, 102.0};
  real scenario_tone1 [SCENARIOS]      = '{9.0, 300.0, 0.0, 0.0, 201.0, 71.0, 400.0, 0.0, 399.0};
  real scenario_amplitude0 [SCENARIOS] = '{100.0, 170.0, 0.0, 0.0, 120.0, 120.0, 170.0, 100.0, 120.0};
  real scenario_amplitude1 [SCENARIOS] = '{100.0, 170.0, 0.0, 0.0, 120.0, 120.0, 170.0, 0.0, 120.0};
  int  scenario_noise [SCENARIOS]      = '{2, 3, 60, 60, 2, 2, 4, 0, 2};

  initial begin
    logic [31:0] word;
    int          seed;
    int          edges;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int address = 0; address < 3072; address++) begin
      buffer[address] = '0;
    end

    #1;
    reset_n = 1'b0;
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (3) @(negedge clock);

    // Test writes fill every byte with a pattern, so the first analysed block must overwrite all of it.
    for (int k = 0; k < 512; k++) begin
      model_word[k] = {8'hA5 ^ 8'(k), 24'hC3C3C3 ^ 24'(k * 7919)};
      test_access(1'b1, k, model_word[k], word);
    end

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      case (scenario)
        1: begin
          $display("block 7: full-scale tones at bins 37 and 300, bin 300 masked, a block skipped");
          detector_enable  = 1'b1;
          grant_percent    = 60;
          busy_noise       = 1'b1;
          background_reads = 1'b1;
          engine_mask[300] = 1'b1;
        end
        2: begin
          $display("block 9: noise at K = 1 and floor 0 overflows the queue");
          factor      = 8'd1;
          floor       = 24'd0;
          engine_mask = '0;
          for (int bin = 0; bin < 512; bin += 5) begin
            engine_mask[bin] = 1'b1;
          end
        end
        3: begin
          $display("block 10: the same noise after 20 pops");
          pop_entries(20);
          check_counters("after pops");
          grant_percent = 100;
        end
        4: begin
          $display("block 13: disabled in mid-block");
          pop_entries(model_count);
          check_counters("queue empty");
          factor      = 8'd16;
          floor       = 24'd256;
          engine_mask = '0;
        end
        5: begin
          $display("block 15: test write during the transform");
          detector_enable = 1'b1;
        end
        6: begin
          $display("block 16: full-scale tones at bins 101 and 400");
        end
        7: begin
          $display("block 17: a tone between bins 20 and 21 on antenna 0 alone gives two equal powers");
          factor = 8'd0;
          floor  = 24'd200000;
        end
        8: begin
          $display("block 18: tones beside the queued bins 101 and 400");
        end
        default: begin
          $display("block 3: detector disabled");
        end
      endcase

      if (scenario != 3) begin
        make_block(scenario_tone0[scenario], scenario_tone1[scenario], scenario_amplitude0[scenario],
                   scenario_amplitude1[scenario], scenario_noise[scenario]);
      end
      complete_block(scenario_block[scenario]);
      if (scenario != 0 && scenario != 5) begin
        model_block(scenario_block[scenario]);
      end

      case (scenario)
        1: begin
          repeat (3000) @(negedge clock);
          announce_block(8);
          model_skipped++;
        end
        4: begin
          repeat (1000) @(negedge clock);
          detector_enable = 1'b0;
          announce_block(14);
        end
        5: begin
          repeat (3000) @(negedge clock);
          test_access(1'b1, 70, 32'h12345678, word);
        end
        default: begin
        end
      endcase

      if (scenario == 0) begin
        repeat (200) @(negedge clock);
        if (clock_request !== 1'b0) begin
          fail("clock requested while idle");
        end
      end else begin
        wait_blocks(scenario);
      end
      background_reads = 1'b0;
      repeat (20) @(negedge clock);

      // The block with the test write is not compared, and its queue entries are dropped.
      if (scenario == 5) begin
        while (queue_valid) begin
          @(negedge clock);
          queue_pop = 1'b1;
          @(negedge clock);
          queue_pop = 1'b0;
        end
        model_count      = 0;
        model_blocks     = 5;
        model_queued     = int'(queued);
        model_suppressed = int'(suppressed);
        model_lost       = int'(lost);
      end else begin
        check_counters($sformatf("block %0d", scenario_block[scenario]));
        check_memory($sformatf("block %0d", scenario_block[scenario]));
        $display("  %0d bins flagged (%0d beside an equal one), %0d queued, %0d suppressed, %0d lost",
                 model_flagged, model_ties, queued, suppressed, lost);
      end
    end

    if (tie_total == 0) begin
      fail("no flagged bin had an equal neighbour");
    end
    $display("%0d register-port reads while the detector ran, %0d saturated values in the model", background_count,
             saturations);

    // The clock stops once the detector is idle with an empty queue.
    pop_entries(model_count);
    repeat (5) @(negedge clock);
    edges = gated_edges;
    repeat (100) @(negedge clock);
    if (clock_request !== 1'b0 || gated_edges != edges) begin
      fail($sformatf("clock still running when idle: %0d edges", gated_edges - edges));
    end
    if (analysing !== 1'b0 || analysing_rises != int'(blocks)) begin
      fail($sformatf("analysing %b when idle, raised %0d times for %0d blocks", analysing, analysing_rises, blocks));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Behavioural stand-in for the OpenRAM macro. A read that meets a write of the same word in one cycle returns
// the inverted word, so any reliance on that order shows up as a mismatch.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];
  logic        write_pending = 1'b0;
  logic [3:0]  mask_register;
  logic [8:0]  write_register;
  logic [31:0] data_register;
  logic        read_pending = 1'b0;
  logic [8:0]  read_register;
  logic        collision;

  assign dout0 = '0;

  always @(posedge clk0) begin
    write_pending  <= !csb0 && !web0;
    mask_register  <= wmask0;
    write_register <= addr0;
    data_register  <= din0;
  end

  always @(posedge clk1) begin
    read_pending  <= !csb1;
    read_register <= addr1;
    collision     <= !csb1 && !csb0 && !web0 && addr0 == addr1;
  end

  always @(negedge clk0) begin
    if (write_pending) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask_register[lane]) begin
          memory[write_register][lane * 8 +: 8] <= data_register[lane * 8 +: 8];
        end
      end
    end
  end

  always @(negedge clk1) begin
    if (read_pending) begin
      dout1 <= collision ? ~memory[read_register] : memory[read_register];
    end
  end

endmodule
