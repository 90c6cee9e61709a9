// Unit testbench of the engine against a bit-exact model of its search, tracking and scheduling.
`timescale 1ns/1ps
module engine_tb;

  parameter int HYPOTHESES = 2;

  // CLOCK, GATE AND RESET
  logic core_clock = 1'b0;
  logic clock_enable = 1'b0;
  logic gated_clock;
  logic reset_n;
  logic enable_seen = 1'b1;
  logic enable_event;

  always #6 core_clock = ~core_clock;

  assign gated_clock = core_clock & clock_enable;

  // DUT
  logic [31:0]  sample_count = '0;
  logic         engine_enable = 1'b1;
  logic [7:0]   drift_step = 8'd4;
  logic [15:0]  search_threshold = 16'd64;
  logic         read_request;
  logic [11:0]  read_address;
  logic         read_grant;
  logic         read_valid;
  logic [31:0]  read_data;
  logic         queue_valid;
  logic [8:0]   queue_bin;
  logic [22:0]  queue_block;
  logic         queue_pop;
  logic [511:0] engine_mask;
  logic         mask_busy;
  logic         detector_analysing = 1'b0;
  logic         symbol_valid;
  logic         symbol_abort;
  logic [5:0]   symbol_context;
  logic [5:0]   symbol_index;
  logic [15:0]  s0_re;
  logic [15:0]  s0_im;
  logic [15:0]  s1_re;
  logic [15:0]  s1_im;
  logic [31:0]  reference;
  logic         previous_decision;
  logic [7:0]   header;
  logic         symbol_ready = 1'b0;
  logic         result_valid = 1'b0;
  logic [31:0]  new_reference = '0;
  logic         decision = 1'b0;
  logic [7:0]   new_header = '0;
  logic         release_context = 1'b0;
  logic         test_request = 1'b0;
  logic         test_write = 1'b0;
  logic [7:0]   test_address = '0;
  logic [31:0]  test_write_data = '0;
  logic         test_done;
  logic [31:0]  test_read_data;
  logic [15:0]  dropped;
  logic [15:0]  no_context;
  logic [15:0]  searches;
  logic [15:0]  search_fails;
  logic [31:0]  suppressed;
  logic [6:0]   contexts_in_use;
  logic [31:0]  symbols;
  logic         busy;
  logic         queue_pending;
  logic         clock_request;

  // CLOCK GATE
  // The top level wakes the engine on a queue entry, a test access or a change of the enable bit, and gates
  // the clock with a latch cell. Every input of the gate changes on a rising edge here, so the latch is
  // modelled by a register on the falling edge.
  always_ff @(posedge core_clock) begin
    enable_seen <= engine_enable;
  end

  assign enable_event = (engine_enable != enable_seen);

  always_ff @(negedge core_clock) begin
    clock_enable <= clock_request | queue_valid | test_request | enable_event;
  end

  engine #(
    .HYPOTHESES (HYPOTHESES)
  ) dut (
    .clock             (gated_clock),
    .core_clock        (core_clock),
    .clock_enable      (clock_request | queue_valid | test_request | enable_event),
    .test_enable       (1'b0),
    .reset_n           (reset_n),
    .sample_count      (sample_count),
    .engine_enable     (engine_enable),
    .drift_step        (drift_step),
    .search_threshold  (search_threshold),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .queue_valid       (queue_valid),
    .queue_bin         (queue_bin),
    .queue_block       (queue_block),
    .queue_pop         (queue_pop),
    .engine_mask       (engine_mask),
    .mask_busy         (mask_busy),
    .detector_analysing (detector_analysing),
    .symbol_valid      (symbol_valid),
    .symbol_abort      (symbol_abort),
    .symbol_context    (symbol_context),
    .symbol_index      (symbol_index),
    .s0_re             (s0_re),
    .s0_im             (s0_im),
    .s1_re             (s1_re),
    .s1_im             (s1_im),
    .reference         (reference),
    .previous_decision (previous_decision),
    .header            (header),
    .symbol_ready      (symbol_ready),
    .result_valid      (result_valid),
    .new_reference     (new_reference),
    .decision          (decision),
    .new_header        (new_header),
    .release_context   (release_context),
    .test_request      (test_request),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_done         (test_done),
    .test_read_data    (test_read_data),
    .dropped           (dropped),
    .no_context        (no_context),
    .searches          (searches),
    .search_fails      (search_fails),
    .suppressed        (suppressed),
    .contexts_in_use   (contexts_in_use),
    .symbols           (symbols),
    .busy              (busy),
    .queue_pending     (queue_pending),
    .clock_request     (clock_request)
  );

  // CHECKING
  int errors = 0;
  bit workload = 1'b0;                 // full grants and no symbol checks
  int offered = 0;                     // symbols taken by the demodulator model
  int aborted = 0;                     // refused tracks handed to it without symbol values
  int pops_before_offer = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s", what);
    end
  endtask

  // The sequence drives and samples 1 ns after each rising edge, clear of the edge's own updates.
  task automatic tick();
    @(posedge core_clock);
    #1;
  endtask

  // SIGNAL
  // Bursts are DBPSK tones whose phase follows the NCO of their own bin and drift hypothesis.
  typedef struct {
    int  start_block;
    int  bin;
    int  hypothesis;
    real amplitude;
    real carrier;
  } burst_t;

  burst_t bursts [$];

  function automatic int quantize(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 127.0) begin
      return 127;
    end
    if (rounded < -128.0) begin
      return -128;
    end
    return int'(rounded);
  endfunction

  function automatic int noise(int sample, int channel);
    int unsigned hash;
    hash = (sample * 32'd2654435761) ^ (channel * 32'd40503) ^ 32'h5bd1e995;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'd2246822519;
    hash = hash ^ (hash >> 13);
    return int'(hash % 7) - 3;
  endfunction

  function automatic logic [31:0] sample_word(int sample);
    real parts [4];
    logic [31:0] word;
    for (int p = 0; p < 4; p++) begin
      parts[p] = 0.0;
    end
    foreach (bursts[k]) begin
      longint t;
      longint drift_value;
      longint phase;
      real angle;
      real polarity;
      int symbol;
      t = longint'(sample) - 512 * longint'(bursts[k].start_block);
      if (t >= 0 && t < 42 * 1024) begin
        drift_value = (2 * bursts[k].hypothesis - 7) * 4;
        phase = (longint'(bursts[k].bin) * 32768 * t + drift_value * (t * (t - 1) / 2)) & 64'hFFFFFF;
        angle = 2.0 * 3.141592653589793 * real'(phase) / 16777216.0 + bursts[k].carrier;
        symbol = int'(t / 1024);
        polarity = (symbol == 2 || symbol == 5) ? -1.0 : 1.0;
        parts[0] += polarity * bursts[k].amplitude * $cos(angle);
        parts[1] += polarity * bursts[k].amplitude * $sin(angle);
        parts[2] += polarity * 0.6 * bursts[k].amplitude * $cos(angle + 1.0);
        parts[3] += polarity * 0.6 * bursts[k].amplitude * $sin(angle + 1.0);
      end
    end
    for (int p = 0; p < 4; p++) begin
      word[8 * p +: 8] = 8'(quantize(parts[p] + real'(noise(sample, p))));
    end
    return word;
  endfunction

  // SAMPLE BUFFER
  // Reads are granted in most cycles only, as when the register port or detector wins, and return four
  // cycles after the grant.
  logic [31:0] buffer [3072];
  int          written = 0;
  logic        grant_allowed = 1'b1;
  logic [3:0]  grant_pipe = '0;
  logic [11:0] address_pipe [3];

  // Appends one sample a cycle up to the target count.
  task automatic advance_to(input int target);
    while (written < target) begin
      buffer[written % 3072] = sample_word(written);
      written++;
      sample_count = 32'(written);
      tick();
    end
  endtask

  assign read_grant = read_request && grant_allowed;

  always_ff @(posedge core_clock) begin
    grant_allowed <= workload || ($urandom % 4) != 0;
    grant_pipe <= {grant_pipe[2:0], read_grant};
    address_pipe[0] <= read_address;
    address_pipe[1] <= address_pipe[0];
    address_pipe[2] <= address_pipe[1];
    read_valid <= grant_pipe[2];
    read_data <= grant_pipe[2] ? buffer[address_pipe[2]] : 32'hDEAD_BEEF;
  end

  // DETECTION QUEUE
  int queue_bins [$];
  int queue_blocks [$];

  always_comb begin
    queue_valid = (queue_bins.size() != 0);
    queue_bin = queue_valid ? 9'(queue_bins[0]) : 9'd0;
    queue_block = queue_valid ? 23'(queue_blocks[0]) : 23'd0;
  end

  always @(posedge core_clock) begin
    if (queue_pop) begin
      check(queue_valid, "queue popped while empty");
      if (offered == 0) begin
        pops_before_offer++;
      end
      void'(queue_bins.pop_front());
      void'(queue_blocks.pop_front());
    end
  end

  // MODEL
  int cosine_table [256];
  int sine_table [256];

  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  initial begin
    for (int i = 0; i < 256; i++) begin
      cosine_table[i] = round_away(511.0 * $cos(2.0 * 3.141592653589793 * i / 256.0));
      sine_table[i] = round_away(511.0 * $sin(2.0 * 3.141592653589793 * i / 256.0));
    end
  end

  function automatic int signed_byte(logic [31:0] word, int position);
    return int'(signed'(word[8 * position +: 8]));
  endfunction

  // Symbol values {re0, im0, re1, im1} of each 1,024-sample symbol, and the NCO after the last sample.
  task automatic integrate(input int first, input int count, input int phase_in, input int frequency_in,
                           input int hypothesis, output int values [8], output int phase_out,
                           output int frequency_out);
    longint accumulators [4];
    int phase;
    int frequency;
    int drift_value;
    phase = phase_in;
    frequency = frequency_in;
    drift_value = (2 * hypothesis - 7) * int'(drift_step);
    for (int m = 0; m < count; m++) begin
      logic [31:0] word;
      int c;
      int s;
      int i0;
      int q0;
      int i1;
      int q1;
      if (m % 1024 == 0) begin
        for (int p = 0; p < 4; p++) begin
          accumulators[p] = 0;
        end
      end
      word = sample_word(first + m);
      c = cosine_table[phase >> 16];
      s = sine_table[phase >> 16];
      i0 = signed_byte(word, 0);
      q0 = signed_byte(word, 1);
      i1 = signed_byte(word, 2);
      q1 = signed_byte(word, 3);
      accumulators[0] += i0 * c + q0 * s;
      accumulators[1] += q0 * c - i0 * s;
      accumulators[2] += i1 * c + q1 * s;
      accumulators[3] += q1 * c - i1 * s;
      phase = (phase + frequency) & 32'hFFFFFF;
      frequency = (frequency + drift_value) & 32'hFFFFFF;
      if (m % 1024 == 1023) begin
        for (int p = 0; p < 4; p++) begin
          values[4 * (m / 1024) + p] = int'(accumulators[p] >>> 12);
        end
      end
    end
    phase_out = phase;
    frequency_out = frequency;
  endtask

  typedef struct {
    longint      energies [8];
    int          values [8][8];
    int          best;
    int          phase;
    int          frequency;
    logic [31:0] reference;
  } search_t;

  function automatic logic [31:0] reference_of(int values [8]);
    logic [31:0] word;
    for (int p = 0; p < 4; p++) begin
      word[8 * p +: 8] = 8'((values[p] + values[4 + p]) >>> 9);
    end
    return word;
  endfunction

  task automatic model_search(input int bin, input int block, output search_t result);
    longint best_energy;
    best_energy = -1;
    for (int h = 0; h < 8; h++) begin
      int values [8];
      int phase;
      int frequency;
      integrate(512 * block, 2048, 0, bin << 15, h, values, phase, frequency);
      result.values[h] = values;
      result.energies[h] = 0;
      for (int p = 0; p < 8; p++) begin
        result.energies[h] += longint'(values[p]) * longint'(values[p]);
      end
      if (result.energies[h] > best_energy) begin
        best_energy = result.energies[h];
        result.best = h;
        result.phase = phase;
        result.frequency = frequency;
        result.reference = reference_of(values);
      end
    end
  endtask

  function automatic int drift_over_symbol(int hypothesis);
    return 1024 * (2 * hypothesis - 7) * int'(drift_step);
  endfunction

  function automatic int current_bin(int frequency);
    return ((frequency + (1 << 14)) >> 15) % 512;
  endfunction

  function automatic logic [511:0] neighbours(int bin);
    logic [511:0] bits;
    bits = '0;
    bits[(bin + 511) % 512] = 1'b1;
    bits[bin] = 1'b1;
    bits[(bin + 1) % 512] = 1'b1;
    return bits;
  endfunction

  // DEMODULATOR
  // Checks the offered symbol against the expected one and answers after a few cycles.
  logic [5:0]  expected_context;
  logic [5:0]  expected_index;
  int          expected_values [4];
  logic [31:0] expected_reference;
  logic        expected_decision;
  logic [7:0]  expected_header;
  logic [31:0] answer_reference;
  logic        answer_decision;
  logic [7:0]  answer_header;
  logic        answer_release = 1'b0;
  logic        answer_abort = 1'b0;
  int          answer_delay = 0;
  logic [5:0]  abort_context;
  logic [5:0]  abort_index;
  logic [7:0]  abort_header;

  // An aborted symbol is answered with release, as the demodulator does.
  always @(posedge core_clock) begin
    result_valid <= 1'b0;
    symbol_ready <= ($urandom % 3) != 0 && answer_delay == 0;
    if (symbol_valid && symbol_ready && symbol_abort === 1'b1) begin
      aborted++;
      check(symbol_context == abort_context, $sformatf("aborted symbol context %0d, expected %0d", symbol_context,
                                                       abort_context));
      check(symbol_index == abort_index, $sformatf("aborted symbol index %0d, expected %0d", symbol_index,
                                                   abort_index));
      check(header == abort_header, $sformatf("aborted symbol header %h, expected %h", header, abort_header));
      answer_abort <= 1'b1;
      answer_delay <= 3 + ($urandom % 6);
      symbol_ready <= 1'b0;
    end else if (symbol_valid && symbol_ready && workload) begin
      check(symbol_abort === 1'b0, "symbol_abort not low on a tracked symbol");
      offered++;
      answer_delay <= 3 + ($urandom % 6);
      symbol_ready <= 1'b0;
    end else if (symbol_valid && symbol_ready) begin
      check(symbol_abort === 1'b0, "symbol_abort not low on a tracked symbol");
      offered++;
      check(symbol_context == expected_context, $sformatf("symbol context %0d", symbol_context));
      check(symbol_index == expected_index, $sformatf("symbol index %0d", symbol_index));
      check(int'(signed'(s0_re)) == expected_values[0], $sformatf("s0_re %0d, model %0d", signed'(s0_re), expected_values[0]));
      check(int'(signed'(s0_im)) == expected_values[1], $sformatf("s0_im %0d, model %0d", signed'(s0_im), expected_values[1]));
      check(int'(signed'(s1_re)) == expected_values[2], $sformatf("s1_re %0d, model %0d", signed'(s1_re), expected_values[2]));
      check(int'(signed'(s1_im)) == expected_values[3], $sformatf("s1_im %0d, model %0d", signed'(s1_im), expected_values[3]));
      check(reference == expected_reference, $sformatf("reference %h, model %h", reference, expected_reference));
      check(previous_decision == expected_decision, "previous decision");
      check(header == expected_header, "header");
      answer_delay <= 3 + ($urandom % 6);
      symbol_ready <= 1'b0;
    end else if (answer_delay == 1) begin
      result_valid <= 1'b1;
      new_reference <= answer_reference;
      decision <= answer_decision;
      new_header <= answer_header;
      release_context <= answer_release || answer_abort;
      answer_abort <= 1'b0;
      answer_delay <= 0;
    end else if (answer_delay > 1) begin
      answer_delay <= answer_delay - 1;
    end
  end

  // TEST ACCESS
  task automatic context_write(input int address, input logic [31:0] data);
    test_request = 1'b1;
    test_write = 1'b1;
    test_address = 8'(address);
    test_write_data = data;
    do begin
      tick();
    end while (!test_done);
    test_request = 1'b0;
    tick();
  endtask

  // Reads hold the request for four cycles after done, as a slow requester may, and get exactly one done.
  task automatic context_read(input int address, output logic [31:0] data);
    test_request = 1'b1;
    test_write = 1'b0;
    test_address = 8'(address);
    do begin
      tick();
    end while (!test_done);
    data = test_read_data;
    repeat (4) begin
      tick();
      check(!test_done, "second done for one read request");
    end
    test_request = 1'b0;
    tick();
  endtask

  task automatic check_context(input int number, input logic [31:0] words [4], input string what);
    for (int w = 0; w < 4; w++) begin
      logic [31:0] data;
      context_read(4 * number + w, data);
      check(data == words[w], $sformatf("%s: context %0d word %0d is %h, model %h", what, number, w, data, words[w]));
    end
  endtask

  // Waits until the engine has been idle, with nothing queued or offered, for 100 cycles.
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      tick();
      quiet = (busy || queue_valid || symbol_valid || answer_delay != 0) ? 0 : quiet + 1;
    end
  endtask

  // Waits until the engine has been idle for 100 cycles, while entries may wait in the queue.
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      tick();
      quiet = busy ? 0 : quiet + 1;
    end
  endtask

  task automatic check_mask(input logic [511:0] expected, input string what);
    wait (!mask_busy);
    check(engine_mask == expected, $sformatf("%s: mask differs", what));
  endtask

  // While the detector analyses, a released context stays valid and masked. The engine waits with mask_busy
  // low, since the detector stops on mask_busy and would never finish.
  task automatic check_release_waits(input int answers, input int number, input int in_use,
                                     input logic [511:0] mask, input string what);
    int busy_cycles;
    busy_cycles = 0;
    while (offered + aborted < answers || answer_delay != 0 || result_valid) begin
      tick();
    end
    repeat (300) begin
      tick();
      busy_cycles += int'(mask_busy);
    end
    check(busy_cycles == 0, $sformatf("%s: mask_busy high for %0d cycles while waiting for the detector", what,
                                      busy_cycles));
    check(busy, $sformatf("%s: engine idle while the detector still analyses", what));
    check(dut.u_context_memory.u_macro.memory[4 * number][31] === 1'b1 && contexts_in_use == 7'(in_use),
          $sformatf("%s: context %0d freed while the detector analyses (%0d in use)", what, number, contexts_in_use));
    check(engine_mask == mask, $sformatf("%s: bins of context %0d left the mask before the detector was idle", what,
                                         number));
    detector_analysing = 1'b0;
  endtask

  // MASK MONITOR
  // While watched and not busy, the mask covers the current bins of every valid context in CTX.
  bit watch_mask = 1'b0;

  always @(posedge core_clock) begin
    if (watch_mask && !mask_busy) begin
      logic [511:0] needed;
      needed = '0;
      for (int c = 0; c < 64; c++) begin
        if (dut.u_context_memory.u_macro.memory[4 * c][31] === 1'b1) begin
          needed |= neighbours(current_bin(int'(dut.u_context_memory.u_macro.memory[4 * c + 1][31:8])));
        end
      end
      check((needed & ~engine_mask) == '0, "a valid context's bin is missing from the mask");
    end
  end

  // S VALUES OF THE FIRST SEARCH PASS
  logic [63:0] pass_symbol [HYPOTHESES];
  logic [63:0] pass_previous [HYPOTHESES];
  logic        pass_finished;

  for (genvar i = 0; i < HYPOTHESES; i++) begin : peek
    assign pass_symbol[i] = dut.hypothesis[i].u_datapath.symbol;
    assign pass_previous[i] = dut.hypothesis[i].u_datapath.previous;
  end

  assign pass_finished = dut.hypothesis[0].u_datapath.finished;

  task automatic check_first_pass(input search_t model);
    do begin
      tick();
    end while (!pass_finished);
    for (int i = 0; i < HYPOTHESES; i++) begin
      for (int p = 0; p < 4; p++) begin
        check(int'(signed'(pass_previous[i][16 * p +: 16])) == model.values[i][p],
              $sformatf("hypothesis %0d first symbol part %0d: %0d, model %0d", i, p,
                        signed'(pass_previous[i][16 * p +: 16]), model.values[i][p]));
        check(int'(signed'(pass_symbol[i][16 * p +: 16])) == model.values[i][4 + p],
              $sformatf("hypothesis %0d second symbol part %0d: %0d, model %0d", i, p,
                        signed'(pass_symbol[i][16 * p +: 16]), model.values[i][4 + p]));
      end
    end
  endtask

  // WATCHDOG
  initial begin
    repeat (2_000_000) tick();
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  // The search slack in words is ceil(search cycles / 813.8) + 1.
  localparam int search_slack = (163840 / HYPOTHESES + 8137) / 8138 + 1;

  search_t     first;
  search_t     second;
  search_t     third;
  search_t     fourth;
  logic [31:0] words [4];
  int          values [8];
  int          end_phase;
  int          end_frequency;
  int          muted_frequency;

  // One symbol at full load: 64 tracks and 32 x P searches become ready at one block end, and the cycles
  // until all are done are counted. Drift is off so that no track moves onto a searched bin.
  task automatic run_workload();
    int start;
    int cycles;
    workload = 1'b1;
    drift_step = 8'd0;
    engine_enable = 1'b0;
    advance_to(512 * 16 - 1);
    for (int c = 0; c < 64; c++) begin
      context_write(4 * c, {2'b10, 9'(4 * c), 3'(c % 8), 6'd2, 12'd10});
      context_write(4 * c + 1, {9'(4 * c), 15'd0, 8'd0});
      context_write(4 * c + 2, 32'd0);
      context_write(4 * c + 3, 32'd0);
    end
    for (int j = 0; j < 32 * HYPOTHESES; j++) begin
      queue_bins.push_back(2 + 4 * j);
      queue_blocks.push_back(12);
    end
    engine_enable = 1'b1;
    repeat (10) tick();
    wait_quiet();
    advance_to(512 * 16);
    start = int'($time / 12);
    wait_idle();
    cycles = int'($time / 12) - start - 100;
    $display("workload: %0d symbols, %0d searches in %0d cycles", offered, searches, cycles);
    check(offered == 64 && searches == 16'(32 * HYPOTHESES), "every job of the symbol done");
    check(cycles < 833000, "symbol done within 833,000 cycles");
  endtask

  initial begin
    reset_n = 1'b0;
    repeat (4) tick();
    reset_n = 1'b1;
    repeat (4) tick();
    if ($test$plusargs("workload")) begin
      run_workload();
    end else begin
      run_functions();
    end
    check(dut.u_context_memory.u_macro.collisions == 0, "a read and a write of one CTX word met");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  task automatic run_functions();
    // The context memory holds no defined contexts after power-up, so every word 0 is cleared first.
    engine_enable = 1'b0;
    repeat (4) tick();
    for (int c = 0; c < 64; c++) begin
      context_write(4 * c, 32'd0);
    end
    engine_enable = 1'b1;
    repeat (10) tick();
    wait_idle();
    check(contexts_in_use == 7'd0 && engine_mask == '0, "no context after clearing");

    $display("hypotheses per read %0d, search slack %0d words", HYPOTHESES, search_slack);
    bursts.push_back('{start_block: 10, bin: 100, hypothesis: 7, amplitude: 60.0, carrier: 0.3});
    bursts.push_back('{start_block: 20, bin: 300, hypothesis: 2, amplitude: 50.0, carrier: 1.1});

    // Search of burst 1 on its preamble, allocating context 0, with its first sample at the admission limit.
    watch_mask = 1'b1;
    advance_to(512 * 10 + 3072 - search_slack);
    model_search(100, 10, first);
    queue_bins.push_back(100);
    queue_blocks.push_back(10);
    check_first_pass(first);
    wait_idle();
    check(searches == 16'd1 && search_fails == 16'd0 && contexts_in_use == 7'd1, "counters after the first search");
    check(longint'(dut.best_energy) == first.energies[first.best], $sformatf("best energy %0d, model %0d",
          dut.best_energy, first.energies[first.best]));
    words = '{{2'b10, 9'd100, 3'(first.best), 6'd2, 12'd10}, {24'(first.frequency), 8'd0},
              {8'd0, 24'(first.phase)}, first.reference};
    check_context(0, words, "search");
    check_mask(neighbours(current_bin(first.frequency)), "after the first search");
    $display("search: best hypothesis %0d, energy %0d", first.best, first.energies[first.best]);

    // Symbol 2 of context 0 and a search on noise become ready at the same block end, and the track goes first.
    integrate(512 * 10 + 2048, 1024, first.phase, first.frequency, first.best, values, end_phase, end_frequency);
    expected_context = 6'd0;
    expected_index = 6'd2;
    expected_values = '{values[0], values[1], values[2], values[3]};
    expected_reference = first.reference;
    expected_decision = 1'b0;
    expected_header = 8'd0;
    answer_reference = 32'h1122_3344;
    answer_decision = 1'b1;
    answer_header = 8'hA5;
    answer_release = 1'b0;
    queue_bins.push_back(400);
    queue_blocks.push_back(12);
    pops_before_offer = 0;
    fork
      begin
        // A test read of word 0 raised in the cycle the engine writes it back waits for the write and returns
        // the new word.
        logic [31:0] data;
        do begin
          tick();
        end while (!dut.engine_write);
        context_read(0, data);
        check(data == {2'b10, 9'd100, 3'(first.best), 6'd3, 12'd10}, $sformatf("read meeting the write-back: %h", data));
      end
    join_none
    advance_to(8200);
    wait_idle();
    check(offered == 1 && symbols == 32'd1, "one symbol tracked");
    check(pops_before_offer == 0, "queue head taken before the ready track");
    check(searches == 16'd2 && search_fails == 16'd1, "search on noise fails");
    words = '{{2'b10, 9'd100, 3'(first.best), 6'd3, 12'd10}, {24'(end_frequency), 8'hA5},
              {8'd1, 24'(end_phase)}, 32'h1122_3344};
    check_context(0, words, "tracking write-back");
    check_mask(neighbours(current_bin(end_frequency)), "after tracking");

    // A stale queue head is dropped and a masked one suppressed.
    queue_bins.push_back(200);
    queue_blocks.push_back(3);
    queue_bins.push_back(current_bin(end_frequency));
    queue_blocks.push_back(12);
    wait_idle();
    check(dropped == 16'd1, $sformatf("dropped %0d after a stale queue head", dropped));
    check(suppressed == 32'd1, $sformatf("suppressed %0d after a masked queue head", suppressed));
    check(searches == 16'd2 && contexts_in_use == 7'd1, "no search for them");

    // A search whose first sample is one word past the admission limit is dropped.
    advance_to(512 * 12 + 3072 - search_slack + 1);
    queue_bins.push_back(200);
    queue_blocks.push_back(12);
    wait_idle();
    check(dropped == 16'd2 && searches == 16'd2, "search past its window dropped");

    // A queue head whose window is not complete yet waits in the queue.
    queue_bins.push_back(200);
    queue_blocks.push_back(15);
    wait_quiet();
    check(queue_bins.size() == 1 && dropped == 16'd2, "queue head waits for its window");

    watch_mask = 1'b0;

    // Symbol 3 of context 0 is one word past its window when the engine is enabled again, and is dropped, as
    // is the waiting queue head. The track goes to the demodulator as an aborted symbol. The burst is still on
    // the air, so the context is muted without a wait for the detector, and it moves on through symbol 4, whose
    // window is written, by the drift alone.
    engine_enable = 1'b0;
    advance_to(512 * 10 + 3 * 1024 + 3072 - 3 + 1);
    abort_context = 6'd0;
    abort_index = 6'd3;
    abort_header = 8'hA5;
    detector_analysing = 1'b1;
    engine_enable = 1'b1;
    repeat (10) tick();
    wait_idle();
    detector_analysing = 1'b0;
    check(dropped == 16'd4 && contexts_in_use == 7'd0, "stale track and queue head dropped");
    check(aborted == 1 && offered == 1 && symbols == 32'd1,
          $sformatf("refused track offered as an aborted symbol (%0d aborted, %0d symbols)", aborted, symbols));
    muted_frequency = (end_frequency + 2 * drift_over_symbol(first.best)) & 32'hFF_FFFF;
    words = '{{2'b11, 9'd100, 3'(first.best), 6'd5, 12'd10}, {24'(muted_frequency), 8'hA5}, {8'd1, 24'(end_phase)},
              32'h1122_3344};
    check_context(0, words, "muted track");
    check_mask(neighbours(current_bin(muted_frequency)), "with the muted track");

    // Contexts loaded through the test port are picked up on the enable edge: burst 2 in context 9.
    advance_to(512 * 20 + 2048 + 5);
    model_search(300, 20, second);
    engine_enable = 1'b0;
    wait_idle();
    for (int c = 0; c < 64; c++) begin
      context_write(4 * c, 32'd0);
    end
    words = '{{2'b10, 9'd300, 3'(second.best), 6'd2, 12'd20}, {24'(second.frequency), 8'd0},
              {8'd0, 24'(second.phase)}, second.reference};
    for (int w = 0; w < 4; w++) begin
      context_write(4 * 9 + w, words[w]);
    end
    advance_to(512 * 20 + 3072 + 10);
    integrate(512 * 20 + 2048, 1024, second.phase, second.frequency, second.best, values, end_phase, end_frequency);
    expected_context = 6'd9;
    expected_index = 6'd2;
    expected_values = '{values[0], values[1], values[2], values[3]};
    expected_reference = second.reference;
    expected_decision = 1'b0;
    expected_header = 8'd0;
    answer_release = 1'b1;
    detector_analysing = 1'b1;
    engine_enable = 1'b1;
    repeat (10) tick();
    wait_idle();
    detector_analysing = 1'b0;
    check(offered == 2 && symbols == 32'd2, "loaded context tracked");
    check(contexts_in_use == 7'd0, "released context muted");
    words = '{{2'b11, 9'd300, 3'(second.best), 6'd3, 12'd20}, {24'(end_frequency), 8'hA5}, {8'd1, 24'(end_phase)},
              32'h1122_3344};
    check_context(9, words, "context muted by its release at symbol 2");
    check_mask(neighbours(current_bin(end_frequency)), "with the muted context");

    // With every context in use, a successful search is refused.
    engine_enable = 1'b0;
    wait_idle();
    for (int c = 0; c < 64; c++) begin
      context_write(4 * c, {2'b10, 9'd0, 3'd0, 6'd40, 12'd26});
      context_write(4 * c + 1, 32'd0);
    end
    engine_enable = 1'b1;
    repeat (10) tick();
    wait_idle();
    check(contexts_in_use == 7'd64, $sformatf("%0d contexts loaded", contexts_in_use));
    check_mask(neighbours(0), "with every context at bin 0");
    model_search(300, 22, third);
    check(third.energies[third.best] >= 64 * 65536, "model search passes the threshold");
    queue_bins.push_back(300);
    queue_blocks.push_back(22);
    wait_idle();
    check(no_context == 16'd1 && searches == 16'd3, "search refused for lack of a context");
    check_mask(neighbours(0), "after the refused search");

    // Once context 63 is free, the same search takes it, with header and decision cleared after earlier tracks.
    // Without drift every hypothesis has the same energy, and the lowest one wins; the threshold is zero.
    engine_enable = 1'b0;
    drift_step = 8'd0;
    search_threshold = 16'd0;
    wait_idle();
    context_write(4 * 63, 32'd0);
    engine_enable = 1'b1;
    repeat (10) tick();
    wait_idle();
    model_search(300, 22, fourth);
    check(fourth.best == 0 && fourth.energies[7] == fourth.energies[0], "model hypotheses tie without drift");
    queue_bins.push_back(300);
    queue_blocks.push_back(22);
    wait_idle();
    check(searches == 16'd4 && contexts_in_use == 7'd64, "search allocates the free context");
    words = '{{2'b10, 9'd300, 3'd0, 6'd2, 12'd22}, {24'(fourth.frequency), 8'd0},
              {8'd0, 24'(fourth.phase)}, fourth.reference};
    check_context(63, words, "allocation after tracks");
    check_mask(neighbours(0) | neighbours(current_bin(fourth.frequency)), "after the allocation");
    drift_step = 8'd4;
    search_threshold = 16'd64;

    // After a reset, a loaded track whose window began before the reset is dropped.
    reset_n = 1'b0;
    repeat (3) tick();
    reset_n = 1'b1;
    written = 0;
    advance_to(600);
    check(dropped == 16'd0 && contexts_in_use == 7'd0, "counters after reset");
    engine_enable = 1'b0;
    repeat (4) tick();
    for (int c = 0; c < 64; c++) begin
      context_write(4 * c, (c == 5) ? {2'b10, 9'd7, 3'd0, 6'd0, 12'd4095} : 32'd0);
    end
    context_write(4 * 5 + 1, 32'd0);
    abort_context = 6'd5;
    abort_index = 6'd0;
    abort_header = 8'd0;
    engine_enable = 1'b1;
    repeat (10) tick();
    wait_idle();
    check(dropped == 16'd1 && contexts_in_use == 7'd0, "track from before the reset dropped");
    check(offered == 2 && aborted == 2, "no symbol values offered for it, only an aborted symbol");

    // Its context is muted and follows the drift to symbol 41 of a burst from block -1, without a symbol
    // offered, counted or dropped. It is freed once symbol 41's window is written and the detector is idle.
    watch_mask = 1'b1;
    advance_to(512 * 83 - 1);
    wait_idle();
    muted_frequency = (41 * drift_over_symbol(0)) & 32'hFF_FFFF;
    context_read(4 * 5, words[0]);
    context_read(4 * 5 + 1, words[1]);
    check(words[0] == {2'b11, 9'd7, 3'd0, 6'd41, 12'd4095} && words[1] == {24'(muted_frequency), answer_header},
          $sformatf("muted context before its last symbol: %h %h", words[0], words[1]));
    check(offered == 2 && aborted == 2 && symbols == 32'd0 && dropped == 16'd1 && contexts_in_use == 7'd0,
          "no symbol offered, counted or dropped for a muted context");
    check_mask(neighbours(current_bin(muted_frequency)), "with the muted context before its last symbol");
    detector_analysing = 1'b1;
    advance_to(512 * 83);
    check_release_waits(4, 5, 0, neighbours(current_bin(muted_frequency)), "muted context at symbol 41");
    wait_idle();
    watch_mask = 1'b0;
    context_read(4 * 5, words[0]);
    check(words[0] == 32'd0 && contexts_in_use == 7'd0 && offered == 2 && aborted == 2,
          "muted context freed after symbol 41 without a symbol");
    check_mask('0, "after the muted context is freed");
  endtask

endmodule

// Behavioural stand-in for the CTX macro, used in place of the kit's model, which reports every access.
// Address and controls are registered on the rising edge and read data follows the falling edge. A read that
// meets a write of the same address returns the old word and is counted, since the engine must never cause one.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];
  logic        read_enable;
  logic [31:0] read_word;
  int          collisions = 0;

  assign dout0 = 32'd0;

  // MEETINGS
  always_ff @(posedge clk1) begin
    if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
      collisions <= collisions + 1;
    end
  end

  // PORTS
  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          memory[addr0][8 * b +: 8] <= din0[8 * b +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk1) begin
    read_enable <= !csb1;
    read_word <= memory[addr1];
  end

  always_ff @(negedge clk1) begin
    if (read_enable) begin
      dout1 <= read_word;
    end
  end

endmodule
