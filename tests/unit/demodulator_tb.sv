// Unit testbench of the demodulator against a bit-exact model of its symbols, slots and frames.
`timescale 1ns/1ps
module demodulator_tb;

  // CLOCK, GATE AND RESET
  logic        core_clock = 1'b0;
  logic        clock_enable;
  logic        gated_clock;
  logic        reset_n;

  always #6 core_clock = ~core_clock;

  // DUT
  logic [31:0] sample_count;
  logic [3:0]  soft_shift;
  logic [9:0]  frame_timeout;
  logic        symbol_valid;
  logic        symbol_abort;
  logic [5:0]  symbol_context;
  logic [5:0]  symbol_index;
  logic [15:0] s0_re;
  logic [15:0] s0_im;
  logic [15:0] s1_re;
  logic [15:0] s1_im;
  logic [31:0] reference;
  logic        previous_decision;
  logic [7:0]  header;
  logic        symbol_ready;
  logic        result_valid;
  logic [31:0] new_reference;
  logic        decision;
  logic [7:0]  new_header;
  logic        release_context;
  logic [31:0] frame_data;
  logic        frame_valid;
  logic        frame_last;
  logic        frame_ready;
  logic [31:0] frames_sent;
  logic [15:0] copy_drops;
  logic [15:0] bad_headers;
  logic        test_request;
  logic        test_write;
  logic [8:0]  test_address;
  logic [31:0] test_write_data;
  logic        test_done;
  logic [31:0] test_read_data;
  logic        clock_request;

  // The top level gates the clock with a latch cell; this is its behaviour.
  always_latch begin
    if (!core_clock) begin
      clock_enable <= clock_request | symbol_valid | test_request;
    end
  end

  assign gated_clock = core_clock & clock_enable;

  demodulator dut (
    .clock             (gated_clock),
    .core_clock        (core_clock),
    .clock_enable      (clock_request | symbol_valid | test_request),
    .test_enable       (1'b0),
    .reset_n           (reset_n),
    .sample_count      (sample_count),
    .soft_shift        (soft_shift),
    .frame_timeout     (frame_timeout),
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
    .frame_data        (frame_data),
    .frame_valid       (frame_valid),
    .frame_last        (frame_last),
    .frame_ready       (frame_ready),
    .frames_sent       (frames_sent),
    .copy_drops        (copy_drops),
    .bad_headers       (bad_headers),
    .test_request      (test_request),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_done         (test_done),
    .test_read_data    (test_read_data),
    .clock_request     (clock_request)
  );

  int errors = 0;

  // Inputs change 1 ns after the rising edge and outputs are sampled at the falling edge.
  task automatic cycle();
    @(posedge core_clock);
    #1;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // MODEL
  function automatic int sat8(input longint x);
    if (x > 127) begin
      return 127;
    end
    if (x < -128) begin
      return -128;
    end
    return int'(x);
  endfunction

  int          slot_received [64];
  bit          slot_waiting [64];
  int          slot_active [64];
  longint      slot_opened [64];
  int          slot_values [64][32];
  bit          frame_expected [64];
  logic [31:0] expected_beats [64][9];
  int          frame_order [$];
  int          expected_drops = 0;
  int          expected_bad = 0;
  int          expected_frames = 0;

  function automatic void model_reset();
    for (int slot = 0; slot < 64; slot++) begin
      slot_received[slot] = 0;
      slot_waiting[slot] = 0;
      slot_active[slot] = 0;
      frame_expected[slot] = 0;
    end
  endfunction

  // Marks the slots that may be sent.
  function automatic void model_scan();
    longint block = longint'(sample_count >> 9);
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_received[slot] != 0 && !slot_waiting[slot] && slot_active[slot] == 0 &&
          (slot_received[slot] == 7 || block - slot_opened[slot] >= longint'(frame_timeout))) begin
        slot_waiting[slot] = 1;
        frame_expected[slot] = 1;
        expected_beats[slot][0] = {6'(slot), 3'(slot_received[slot]), 23'd0};
        for (int word = 0; word < 8; word++) begin
          for (int lane = 0; lane < 4; lane++) begin
            expected_beats[slot][word + 1][8 * lane +: 8] = 8'(slot_values[slot][4 * word + lane]);
          end
        end
      end
    end
  endfunction

  // ENGINE SIDE
  int          context_reference [64][4];
  bit          context_previous [64];
  logic [7:0]  context_header [64];
  int          context_index [64];

  function automatic void context_start(input int ctx);
    for (int part = 0; part < 4; part++) begin
      int magnitude = 30 + int'($urandom_range(0, 90));
      context_reference[ctx][part] = $urandom_range(0, 1) ? magnitude : -magnitude;
    end
    context_previous[ctx] = 0;
    context_header[ctx] = '0;
    context_index[ctx] = 2;
  endfunction

  function automatic int clamp16(input longint x);
    if (x > 32767) begin
      return 32767;
    end
    if (x < -32768) begin
      return -32768;
    end
    return int'(x);
  endfunction

  // Sends symbol n of a context. With steer set, the samples follow the reference so that the differential
  // bit comes out as bit; otherwise the samples are random and kind picks their range.
  task automatic send_symbol(input int ctx, input bit steer, input bit bit_value, input int kind);
    int      samples [4];
    int      updated [4];
    longint  z;
    bit      expect_decision;
    int      value;
    logic [7:0] expect_header;
    bit      expect_release;
    int      n = context_index[ctx];
    int      wait_cycles;

    for (int part = 0; part < 4; part++) begin
      if (steer) begin
        bit flip = context_previous[ctx] ^ bit_value;
        longint ideal = longint'(context_reference[ctx][part]) * 256 + longint'($urandom_range(0, 600)) - 300;
        samples[part] = clamp16(flip ? -ideal : ideal);
      end else if (kind == 0) begin
        samples[part] = int'($urandom_range(0, 65535)) - 32768;
      end else if (kind == 1) begin
        samples[part] = int'($urandom_range(0, 4000)) - 2000;
      end else begin
        samples[part] = $urandom_range(0, 1) ? 32767 : -32768;
      end
    end

    // arithmetic of the plan
    z = 0;
    for (int part = 0; part < 4; part++) begin
      z += longint'(samples[part]) * longint'(context_reference[ctx][part]);
    end
    expect_decision = (z < 0);
    value = sat8(z >>> soft_shift);
    if (context_previous[ctx]) begin
      value = sat8(-value);
    end
    for (int part = 0; part < 4; part++) begin
      longint flipped = expect_decision ? -longint'(samples[part]) : longint'(samples[part]);
      int target = sat8(flipped >>> 8);
      updated[part] = context_reference[ctx][part] + ((target - context_reference[ctx][part]) >>> 2);
    end
    expect_header = context_header[ctx];
    if (n >= 2 && n <= 9) begin
      expect_header = {context_header[ctx][6:0], value < 0};
    end

    // slots
    expect_release = (n >= 41);
    if (n == 9) begin
      int copy = expect_header[7:6];
      int tag = expect_header[5:0];
      if (copy == 0) begin
        expect_release = 1;
        expected_bad++;
      end else if (slot_waiting[tag] || slot_received[tag][copy - 1]) begin
        expect_release = 1;
        expected_drops++;
      end else begin
        if (slot_received[tag] == 0) begin
          slot_opened[tag] = longint'(sample_count >> 9);
          for (int position = 0; position < 32; position++) begin
            slot_values[tag][position] = 0;
          end
        end
        slot_active[tag] = (slot_received[tag] == 0) ? 1 : slot_active[tag] + 1;
        slot_received[tag] |= 1 << (copy - 1);
      end
    end else if (n >= 10 && n <= 41) begin
      int tag = context_header[ctx][5:0];
      slot_values[tag][n - 10] = sat8(slot_values[tag][n - 10] + value);
      if (n == 41 && slot_active[tag] > 0) begin
        slot_active[tag]--;
      end
    end

    // handshake
    symbol_valid = 1'b1;
    symbol_abort = 1'b0;
    symbol_context = 6'(ctx);
    symbol_index = 6'(n);
    s0_re = 16'(samples[0]);
    s0_im = 16'(samples[1]);
    s1_re = 16'(samples[2]);
    s1_im = 16'(samples[3]);
    reference = {8'(context_reference[ctx][3]), 8'(context_reference[ctx][2]),
                 8'(context_reference[ctx][1]), 8'(context_reference[ctx][0])};
    previous_decision = context_previous[ctx];
    header = context_header[ctx];
    do begin
      @(negedge core_clock);
    end while (!symbol_ready);
    cycle();
    symbol_valid = 1'b0;
    s0_re = 16'($urandom);
    reference = $urandom;
    wait_cycles = 0;
    do begin
      @(negedge core_clock);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("no result");
        return;
      end
    end while (!result_valid);
    cycle();

    if (decision !== expect_decision) begin
      fail($sformatf("context %0d symbol %0d: decision %b, expected %b", ctx, n, decision, expect_decision));
    end
    for (int part = 0; part < 4; part++) begin
      if (new_reference[8 * part +: 8] !== 8'(updated[part])) begin
        fail($sformatf("context %0d symbol %0d: reference part %0d is %0d, expected %0d", ctx, n, part,
                       $signed(new_reference[8 * part +: 8]), updated[part]));
      end
    end
    if (new_header !== expect_header) begin
      fail($sformatf("context %0d symbol %0d: header %h, expected %h", ctx, n, new_header, expect_header));
    end
    if (release_context !== expect_release) begin
      fail($sformatf("context %0d symbol %0d: release %b, expected %b", ctx, n, release_context, expect_release));
    end

    for (int part = 0; part < 4; part++) begin
      context_reference[ctx][part] = updated[part];
    end
    context_previous[ctx] = expect_decision;
    context_header[ctx] = expect_header;
    context_index[ctx] = n + 1;
  endtask

  // Hands a context back without symbol values, as the engine does with a track that window admission refuses.
  // A copy in its payload ends in its slot and keeps the values it has added. Before the payload no slot is
  // touched.
  task automatic send_abort(input int ctx);
    int n = context_index[ctx];
    int tag = context_header[ctx][5:0];
    int wait_cycles;

    if (n >= 10 && n <= 41 && slot_active[tag] > 0) begin
      slot_active[tag]--;
    end

    symbol_valid = 1'b1;
    symbol_abort = 1'b1;
    symbol_context = 6'(ctx);
    symbol_index = 6'(n);
    s0_re = 16'($urandom);
    s0_im = 16'($urandom);
    s1_re = 16'($urandom);
    s1_im = 16'($urandom);
    reference = $urandom;
    previous_decision = 1'($urandom);
    header = context_header[ctx];
    do begin
      @(negedge core_clock);
    end while (!symbol_ready);
    cycle();
    symbol_valid = 1'b0;
    symbol_abort = 1'($urandom);
    wait_cycles = 0;
    do begin
      @(negedge core_clock);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail($sformatf("context %0d aborted at symbol %0d: no result", ctx, n));
        return;
      end
    end while (!result_valid);
    if (release_context !== 1'b1) begin
      fail($sformatf("context %0d aborted at symbol %0d: release %b, expected 1", ctx, n, release_context));
    end
    cycle();
    context_index[ctx] = 63;
  endtask

  function automatic logic [7:0] frame_header(input int copy, input int tag);
    return {2'(copy), 6'(tag)};
  endfunction

  // Runs whole bursts side by side, one symbol of each in turn, from symbol 2 to symbol 41 or until dropped.
  task automatic run_bursts(input int contexts [$], input logic [7:0] headers [$], input int kind);
    foreach (contexts[position]) begin
      context_start(contexts[position]);
    end
    run_symbols(contexts, headers, kind, 41);
  endtask

  // Goes on with started bursts up to symbol last.
  task automatic run_symbols(input int contexts [$], input logic [7:0] headers [$], input int kind, input int last);
    bit live [64];
    int remaining = 0;
    foreach (contexts[position]) begin
      live[contexts[position]] = (context_index[contexts[position]] <= last);
      remaining += live[contexts[position]];
    end
    while (remaining > 0) begin
      foreach (contexts[position]) begin
        int ctx = contexts[position];
        if (live[ctx]) begin
          int n = context_index[ctx];
          if (n <= 9) begin
            send_symbol(ctx, 1, headers[position][9 - n], kind);
          end else begin
            send_symbol(ctx, 0, 0, kind);
          end
          if (n == 9 && context_header[ctx] !== headers[position]) begin
            fail($sformatf("stimulus: context %0d header %h, wanted %h", ctx, context_header[ctx],
                           headers[position]));
          end
          if (release_context || n == last) begin
            live[ctx] = 0;
            remaining--;
          end
          repeat ($urandom_range(0, 3)) cycle();
        end
      end
    end
  endtask

  // Three copies of one frame, from three contexts in a row.
  task automatic run_frame(input int first_context, input int tag);
    int contexts [$];
    logic [7:0] headers [$];
    contexts = '{first_context, first_context + 1, first_context + 2};
    headers = '{frame_header(1, tag), frame_header(2, tag), frame_header(3, tag)};
    run_bursts(contexts, headers, 0);
  endtask

  // The model marks the slots that may be sent at once, and the demodulator within the next few hundred cycles.
  task automatic settle();
    model_scan();
    repeat (300) cycle();
  endtask

  // FRAME MONITOR
  int          beat_count = 0;
  logic [31:0] beats [9];
  logic        held = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  int          ready_mode = 0;       // 0 random, 1 low, 2 high

  always @(posedge core_clock) begin
    #1;
    case (ready_mode)
      0: frame_ready = 1'($urandom_range(0, 3) != 0);
      1: frame_ready = 1'b0;
      default: frame_ready = 1'b1;
    endcase
  end

  always @(negedge core_clock or negedge reset_n) begin
    if (!reset_n) begin
      held = 1'b0;
      beat_count = 0;
    end else begin
      if (held && (!frame_valid || frame_data !== held_data || frame_last !== held_last)) begin
        fail("frame beat changed while not accepted");
      end
      if (!frame_valid && frame_last !== 1'b0) begin
        fail("frame_last high without frame_valid");
      end
      held = frame_valid && !frame_ready;
      held_data = frame_data;
      held_last = frame_last;
      if (frame_valid && frame_ready) begin
        beats[beat_count] = frame_data;
        if (frame_last !== (beat_count == 8)) begin
          fail($sformatf("frame_last %b on beat %0d", frame_last, beat_count));
        end
        beat_count++;
        if (beat_count == 9) begin
          check_frame();
          beat_count = 0;
        end
      end
    end
  end

  function automatic void check_frame();
    int tag = beats[0][31:26];
    if (!frame_expected[tag]) begin
      fail($sformatf("unexpected frame for slot %0d", tag));
      return;
    end
    for (int beat = 0; beat < 9; beat++) begin
      if (beats[beat] !== expected_beats[tag][beat]) begin
        fail($sformatf("slot %0d beat %0d: %h, expected %h", tag, beat, beats[beat], expected_beats[tag][beat]));
      end
    end
    frame_expected[tag] = 0;
    slot_waiting[tag] = 0;
    slot_received[tag] = 0;
    frame_order.push_back(tag);
    expected_frames++;
  endfunction

  task automatic wait_frames_out();
    int cycles = 0;
    bit pending = 1;
    while (pending && cycles < 20000) begin
      @(posedge core_clock);
      cycles++;
      pending = 0;
      for (int slot = 0; slot < 64; slot++) begin
        pending |= frame_expected[slot];
      end
    end
    if (pending) begin
      for (int slot = 0; slot < 64; slot++) begin
        if (frame_expected[slot]) begin
          fail($sformatf("frame of slot %0d expected, none sent within 20000 cycles", slot));
        end
      end
    end
    repeat (5) cycle();
  endtask

  // TEST ACCESS
  task automatic soft_access(input bit write, input int address, input logic [31:0] data,
                             output logic [31:0] read_value);
    int cycles = 0;
    test_request = 1'b1;
    test_write = write;
    test_address = 9'(address);
    test_write_data = data;
    do begin
      @(negedge core_clock);
      cycles++;
    end while (!test_done && cycles < 100);
    if (!test_done) begin
      fail("test access not done");
    end
    read_value = test_read_data;
    cycle();
    test_request = 1'b0;
    test_write = 1'($urandom);
    test_address = 9'($urandom);
  endtask

  task automatic check_slot_words(input int slot);
    logic [31:0] word;
    for (int position = 0; position < 8; position++) begin
      soft_access(0, 8 * slot + position, 0, word);
      for (int lane = 0; lane < 4; lane++) begin
        if (word[8 * lane +: 8] !== 8'(slot_values[slot][4 * position + lane])) begin
          fail($sformatf("SOFT slot %0d value %0d: %0d, expected %0d", slot, 4 * position + lane,
                         $signed(word[8 * lane +: 8]), slot_values[slot][4 * position + lane]));
        end
      end
    end
  endtask

  // Writes and reads back words of slot 63, which no burst uses, while other traffic may run.
  task automatic test_traffic(input int accesses);
    logic [31:0] shadow [8];
    logic [31:0] word;
    for (int position = 0; position < 8; position++) begin
      shadow[position] = $urandom;
      soft_access(1, 8 * 63 + position, shadow[position], word);
    end
    repeat (accesses) begin
      int position = $urandom_range(0, 7);
      if ($urandom_range(0, 1)) begin
        shadow[position] = $urandom;
        soft_access(1, 8 * 63 + position, shadow[position], word);
      end else begin
        soft_access(0, 8 * 63 + position, 0, word);
        if (word !== shadow[position]) begin
          fail($sformatf("SOFT word %0d read %h, expected %h", 8 * 63 + position, word, shadow[position]));
        end
      end
      repeat ($urandom_range(0, 5)) cycle();
    end
  endtask

  task automatic check_counters();
    if (copy_drops !== 16'(expected_drops) || bad_headers !== 16'(expected_bad) ||
        frames_sent !== 32'(expected_frames)) begin
      fail($sformatf("counters %0d %0d %0d, expected %0d %0d %0d", copy_drops, bad_headers, frames_sent,
                     expected_drops, expected_bad, expected_frames));
    end
  endtask

  task automatic do_reset();
    reset_n = 1'b0;
    repeat (3) cycle();
    if (frame_valid !== 1'b0 || frame_last !== 1'b0 || frame_data !== 32'd0 || result_valid !== 1'b0 ||
        symbol_ready !== 1'b1 || clock_request !== 1'b0 || test_done !== 1'b0 || frames_sent !== 32'd0 ||
        copy_drops !== 16'd0 || bad_headers !== 16'd0 || release_context !== 1'b0 || decision !== 1'b0 ||
        new_header !== 8'd0 || new_reference !== 32'd0) begin
      fail("outputs in reset");
    end
    cycle();
    reset_n = 1'b1;
    model_reset();
    expected_drops = 0;
    expected_bad = 0;
    expected_frames = 0;
  endtask

  // Test accesses that run beside the symbol traffic of the main sequence.
  int background_accesses = 0;

  initial begin
    forever begin
      wait (background_accesses > 0);
      test_traffic(background_accesses);
      background_accesses = 0;
    end
  end

  // SEQUENCE
  initial begin
    int contexts [$];
    logic [7:0] headers [$];
    logic [31:0] word;

    reset_n = 1'b0;
    sample_count = 32'd0;
    soft_shift = 4'd8;
    frame_timeout = 10'd512;
    symbol_valid = 1'b0;
    symbol_abort = 1'b0;
    test_request = 1'b0;
    test_write = 1'b0;
    test_address = '0;
    test_write_data = '0;
    symbol_context = '0;
    symbol_index = '0;
    s0_re = '0;
    s0_im = '0;
    s1_re = '0;
    s1_im = '0;
    reference = '0;
    previous_decision = 1'b0;
    header = '0;
    model_reset();
    do_reset();

    // three copies of one frame, in order of copy index and out of it
    $display("three copies");
    contexts = '{0, 1, 2};
    headers = '{frame_header(1, 5), frame_header(3, 5), frame_header(2, 5)};
    run_bursts(contexts, headers, 0);
    settle();
    wait_frames_out();

    soft_shift = 4'd3;
    contexts = '{7, 3, 12};
    headers = '{frame_header(2, 33), frame_header(1, 33), frame_header(3, 33)};
    run_bursts(contexts, headers, 1);
    settle();
    wait_frames_out();

    // a repeated copy, a bad header and a timeout with two copies
    $display("drops and timeout");
    soft_shift = 4'd15;
    contexts = '{4, 5, 6, 8};
    headers = '{frame_header(1, 9), frame_header(2, 9), frame_header(2, 9), frame_header(0, 9)};
    run_bursts(contexts, headers, 1);
    settle();
    if (frame_expected[9]) begin
      fail("slot 9 sent before its timeout");
    end
    check_slot_words(9);
    sample_count = sample_count + (32'd511 << 9);
    settle();
    if (frame_expected[9]) begin
      fail("slot 9 sent one block early");
    end
    sample_count = sample_count + (32'd1 << 9);
    settle();
    wait_frames_out();
    check_counters();

    // a slot that timed out opens afresh
    contexts = '{4, 5};
    headers = '{frame_header(3, 9), frame_header(1, 9)};
    run_bursts(contexts, headers, 1);
    settle();
    contexts = '{6};
    headers = '{frame_header(2, 9)};
    run_bursts(contexts, headers, 1);
    settle();
    wait_frames_out();

    // saturating sums with no shift, and symbols outside the burst
    $display("saturation");
    soft_shift = 4'd0;
    contexts = '{10, 11, 12};
    headers = '{frame_header(3, 0), frame_header(2, 0), frame_header(1, 0)};
    run_bursts(contexts, headers, 2);
    settle();
    wait_frames_out();
    context_start(20);
    context_index[20] = 1;
    send_symbol(20, 0, 0, 0);
    context_index[20] = 45;
    send_symbol(20, 0, 0, 0);
    context_start(22);
    context_header[22] = frame_header(1, 45);
    context_index[22] = 41;
    send_symbol(22, 0, 0, 0);
    contexts = '{23, 24};
    headers = '{frame_header(1, 45), frame_header(2, 45)};
    run_bursts(contexts, headers, 1);
    settle();
    contexts = '{25};
    headers = '{frame_header(3, 45)};
    run_bursts(contexts, headers, 1);
    settle();
    wait_frames_out();

    // the timeout is kept across a wrap of the 10-bit block difference while a copy is still in its payload
    $display("long payload");
    soft_shift = 4'd6;
    frame_timeout = 10'd1023;
    contexts = '{21};
    headers = '{frame_header(2, 17)};
    context_start(21);
    while (context_index[21] <= 20) begin
      send_symbol(21, context_index[21] <= 9, headers[0][(9 - context_index[21]) & 7], 1);
    end
    sample_count = sample_count + (32'd1023 << 9);
    repeat (300) cycle();
    sample_count = sample_count + (32'd2 << 9);
    while (context_index[21] <= 41) begin
      send_symbol(21, 0, 0, 1);
    end
    settle();
    wait_frames_out();

    // frames that wait leave lowest slot first, and a copy for a waiting slot is dropped
    $display("order");
    frame_timeout = 10'd2;
    soft_shift = 4'd9;
    ready_mode = 1;
    frame_order.delete();
    contexts = '{30, 31, 32};
    headers = '{frame_header(1, 30), frame_header(2, 30), frame_header(3, 30)};
    run_bursts(contexts, headers, 1);
    settle();
    contexts = '{33, 34, 35, 36, 37};
    headers = '{frame_header(1, 40), frame_header(1, 10), frame_header(2, 40), frame_header(2, 10),
                frame_header(3, 40)};
    run_bursts(contexts, headers, 0);
    settle();
    sample_count = sample_count + (32'd2 << 9);
    settle();
    contexts = '{39};
    headers = '{frame_header(3, 10)};
    run_bursts(contexts, headers, 0);
    if (!release_context) begin
      fail("copy for a waiting slot not dropped");
    end
    test_traffic(20);
    ready_mode = 2;
    wait_frames_out();
    if (frame_order.size() != 3 || frame_order[0] != 30 || frame_order[1] != 10 || frame_order[2] != 40) begin
      fail($sformatf("frame order %p", frame_order));
    end
    ready_mode = 0;
    frame_timeout = 10'd512;
    check_counters();

    // SOFT reads of the frame output, the payload additions and test access meet
    $display("concurrent access");
    ready_mode = 1;
    frame_timeout = 10'd0;
    for (int tag = 20; tag < 36; tag++) begin
      contexts = '{tag};
      headers = '{frame_header(1 + tag % 3, tag)};
      run_bursts(contexts, headers, 1);
      settle();
    end
    contexts = '{40, 41, 42};
    headers = '{frame_header(1, 62), frame_header(2, 62), frame_header(3, 62)};
    foreach (contexts[position]) begin
      context_start(contexts[position]);
    end
    run_symbols(contexts, headers, 0, 11);
    ready_mode = 2;
    background_accesses = 400;
    run_symbols(contexts, headers, 0, 41);
    wait (background_accesses == 0);
    settle();
    ready_mode = 0;
    wait_frames_out();
    frame_timeout = 10'd512;
    check_counters();

    // copies aborted in their payload end in their slots, and earlier aborts touch no slot
    $display("aborted copies");
    soft_shift = 4'd7;
    contexts = '{43, 44, 45};
    headers = '{frame_header(1, 50), frame_header(2, 50), frame_header(3, 50)};
    foreach (contexts[position]) begin
      context_start(contexts[position]);
    end
    run_symbols(contexts, headers, 1, 19);
    send_abort(44);
    settle();
    check_slot_words(50);
    contexts = '{43, 45};
    headers = '{frame_header(1, 50), frame_header(3, 50)};
    run_symbols(contexts, headers, 1, 41);
    settle();
    wait_frames_out();

    frame_timeout = 10'd0;
    contexts = '{46};
    headers = '{frame_header(2, 51)};
    context_start(46);
    run_symbols(contexts, headers, 1, 9);
    send_abort(46);
    settle();
    wait_frames_out();
    contexts = '{47};
    headers = '{frame_header(3, 52)};
    context_start(47);
    run_symbols(contexts, headers, 0, 40);
    send_abort(47);
    settle();
    wait_frames_out();

    contexts = '{48};
    headers = '{frame_header(1, 53)};
    context_start(48);
    run_symbols(contexts, headers, 1, 15);
    for (int n = 0; n <= 9; n++) begin
      context_start(49);
      context_header[49] = frame_header(2, 53);
      context_index[49] = n;
      send_abort(49);
    end
    settle();
    check_slot_words(53);
    run_symbols(contexts, headers, 1, 41);
    settle();
    wait_frames_out();
    frame_timeout = 10'd512;
    check_counters();

    // the clock stops once nothing is left to do
    repeat (20) cycle();
    if (clock_request !== 1'b0 || clock_enable !== 1'b0) begin
      fail("clock still requested when idle");
    end

    // reset in the middle of a frame
    $display("reset");
    ready_mode = 1;
    contexts = '{50, 51, 52};
    headers = '{frame_header(1, 44), frame_header(2, 44), frame_header(3, 44)};
    run_bursts(contexts, headers, 1);
    settle();
    ready_mode = 0;
    repeat (3) begin
      do begin
        @(negedge core_clock);
      end while (!(frame_valid && frame_ready));
    end
    do_reset();
    repeat (50) cycle();
    if (frame_valid !== 1'b0) begin
      fail("frame left after reset");
    end
    contexts = '{50, 51, 52};
    headers = '{frame_header(3, 44), frame_header(1, 44), frame_header(2, 44)};
    run_bursts(contexts, headers, 0);
    settle();
    wait_frames_out();
    check_counters();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $fatal(1);
  end

endmodule
