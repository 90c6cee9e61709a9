// Unit testbench of the register port with behavioural models of the buffer and memory test ports.
`timescale 1ns/1ps
module reg_port_tb;

  localparam int HYPOTHESES = 4;

  // CLOCK AND RESET
  logic        clock = 1'b0;
  logic        reset_n;

  always #6 clock = ~clock;

  // DUT
  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        conditioner_enable;
  logic        detector_enable;
  logic        engine_enable;
  logic        dc_enable;
  logic [3:0]  output_shift;
  logic        raw_arm;
  logic [10:0] raw_count;
  logic [7:0]  factor;
  logic [23:0] floor;
  logic [7:0]  drift_step;
  logic [15:0] search_threshold;
  logic [3:0]  soft_shift;
  logic [9:0]  frame_timeout;
  logic [3:0]  overflow_clear;
  logic [3:0]  skew_clear;
  logic        raw_busy;
  logic        raw_done;
  logic [11:0] raw_words;
  logic [3:0]  lane_present;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_skew_error;
  logic [3:0]  lane_aligned;
  logic [31:0] lane_absent_count;
  logic [11:0] written_count;
  logic [31:0] sample_count;
  logic [31:0] detector_blocks;
  logic [31:0] detector_queued;
  logic [31:0] detector_suppressed;
  logic [15:0] detector_lost;
  logic [15:0] detector_skipped;
  logic [6:0]  detector_queue_count;
  logic [15:0] engine_dropped;
  logic [15:0] engine_no_context;
  logic [15:0] engine_searches;
  logic [15:0] engine_search_fails;
  logic [6:0]  engine_contexts;
  logic [31:0] engine_symbols;
  logic        engine_busy;
  logic        engine_queue_pending;
  logic [31:0] frames_sent;
  logic [15:0] copy_drops;
  logic [15:0] bad_headers;
  logic        register_write_request;
  logic [11:0] register_write_address;
  logic [31:0] register_write_data;
  logic        register_write_done;
  logic        register_append_request;
  logic [31:0] register_append_data;
  logic        register_append_done;
  logic        read_request;
  logic [11:0] read_address;
  logic        read_grant;
  logic        read_valid;
  logic [31:0] read_data;
  logic        test_write;
  logic [8:0]  test_address;
  logic [31:0] test_write_data;
  logic        fft_test_request;
  logic        fft_test_done;
  logic [31:0] fft_test_read_data;
  logic        context_test_request;
  logic        context_test_done;
  logic [31:0] context_test_read_data;
  logic        soft_test_request;
  logic        soft_test_done;
  logic [31:0] soft_test_read_data;

  reg_port #(
    .HYPOTHESES (HYPOTHESES)
  ) dut (
    .clock                   (clock),
    .reset_n                 (reset_n),
    .reg_req                 (reg_req),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_rdata               (reg_rdata),
    .reg_ack                 (reg_ack),
    .conditioner_enable      (conditioner_enable),
    .detector_enable         (detector_enable),
    .engine_enable           (engine_enable),
    .dc_enable               (dc_enable),
    .output_shift            (output_shift),
    .raw_arm                 (raw_arm),
    .raw_count               (raw_count),
    .factor                  (factor),
    .floor                   (floor),
    .drift_step              (drift_step),
    .search_threshold        (search_threshold),
    .soft_shift              (soft_shift),
    .frame_timeout           (frame_timeout),
    .overflow_clear          (overflow_clear),
    .skew_clear              (skew_clear),
    .raw_busy                (raw_busy),
    .raw_done                (raw_done),
    .raw_words               (raw_words),
    .lane_present            (lane_present),
    .lane_overflow           (lane_overflow),
    .lane_skew_error         (lane_skew_error),
    .lane_aligned            (lane_aligned),
    .lane_absent_count       (lane_absent_count),
    .written_count           (written_count),
    .sample_count            (sample_count),
    .detector_blocks         (detector_blocks),
    .detector_queued         (detector_queued),
    .detector_suppressed     (detector_suppressed),
    .detector_lost           (detector_lost),
    .detector_skipped        (detector_skipped),
    .detector_queue_count    (detector_queue_count),
    .engine_dropped          (engine_dropped),
    .engine_no_context       (engine_no_context),
    .engine_searches         (engine_searches),
    .engine_search_fails     (engine_search_fails),
    .engine_contexts         (engine_contexts),
    .engine_symbols          (engine_symbols),
    .engine_busy             (engine_busy),
    .engine_queue_pending    (engine_queue_pending),
    .frames_sent             (frames_sent),
    .copy_drops              (copy_drops),
    .bad_headers             (bad_headers),
    .register_write_request  (register_write_request),
    .register_write_address  (register_write_address),
    .register_write_data     (register_write_data),
    .register_write_done     (register_write_done),
    .register_append_request (register_append_request),
    .register_append_data    (register_append_data),
    .register_append_done    (register_append_done),
    .read_request            (read_request),
    .read_address            (read_address),
    .read_grant              (read_grant),
    .read_valid              (read_valid),
    .read_data               (read_data),
    .test_write              (test_write),
    .test_address            (test_address),
    .test_write_data         (test_write_data),
    .fft_test_request        (fft_test_request),
    .fft_test_done           (fft_test_done),
    .fft_test_read_data      (fft_test_read_data),
    .context_test_request    (context_test_request),
    .context_test_done       (context_test_done),
    .context_test_read_data  (context_test_read_data),
    .soft_test_request       (soft_test_request),
    .soft_test_done          (soft_test_done),
    .soft_test_read_data     (soft_test_read_data)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Inputs change 1 ns after the rising edge and outputs are sampled at the falling edge.
  task automatic cycle();
    @(posedge clock);
    #1;
  endtask

  // SAMPLE BUFFER MODEL
  // Writes and appends finish after a random delay with a one-cycle done. The read port grants at random in the
  // same cycle and returns the word four cycles after the grant.
  logic [31:0] buffer [4096];
  logic [31:0] appended [$];
  int          write_delay = -1;
  int          append_delay = -1;
  logic [31:0] read_pipeline [4];
  logic [3:0]  read_pipeline_valid = '0;

  always @(posedge clock) begin
    #1;
    read_grant = read_request && ($urandom_range(0, 2) == 0);
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      register_write_done <= 1'b0;
      register_append_done <= 1'b0;
      read_pipeline_valid <= '0;
      read_valid <= 1'b0;
      write_delay = -1;
      append_delay = -1;
    end else begin
      register_write_done <= 1'b0;
      if (register_write_request && !register_write_done && write_delay < 0) begin
        write_delay = $urandom_range(0, 4);
      end
      if (write_delay == 0) begin
        buffer[register_write_address] = register_write_data;
        register_write_done <= 1'b1;
      end
      if (write_delay >= 0) begin
        write_delay--;
      end

      register_append_done <= 1'b0;
      if (register_append_request && !register_append_done && append_delay < 0) begin
        append_delay = $urandom_range(0, 4);
      end
      if (append_delay == 0) begin
        appended.push_back(register_append_data);
        register_append_done <= 1'b1;
      end
      if (append_delay >= 0) begin
        append_delay--;
      end

      read_pipeline_valid <= {read_pipeline_valid[2:0], read_request && read_grant};
      read_pipeline[0] <= buffer[read_address];
      for (int stage = 1; stage < 4; stage++) begin
        read_pipeline[stage] <= read_pipeline[stage - 1];
      end
      read_valid <= read_pipeline_valid[2];
      read_data <= read_pipeline_valid[2] ? read_pipeline[2] : $urandom;
    end
  end

  // MEMORY TEST PORT MODELS
  // Each finishes after a random delay with a one-cycle done and its read data valid in that cycle only.
  logic [31:0] fft_memory [512];
  logic [31:0] context_memory [256];
  logic [31:0] soft_memory [512];
  int          test_delay [3] = '{-1, -1, -1};
  logic [2:0]  test_done;

  assign fft_test_done = test_done[0];
  assign context_test_done = test_done[1];
  assign soft_test_done = test_done[2];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_done <= '0;
      test_delay = '{-1, -1, -1};
    end else begin
      logic [2:0] requests;
      requests = {soft_test_request, context_test_request, fft_test_request};
      test_done <= '0;
      fft_test_read_data <= $urandom;
      context_test_read_data <= $urandom;
      soft_test_read_data <= $urandom;
      for (int unit = 0; unit < 3; unit++) begin
        if (requests[unit] && !test_done[unit] && test_delay[unit] < 0) begin
          test_delay[unit] = $urandom_range(0, 6);
        end
        if (test_delay[unit] == 0) begin
          test_done[unit] <= 1'b1;
          case (unit)
            0: begin
              if (test_write) begin
                fft_memory[test_address] = test_write_data;
              end
              fft_test_read_data <= fft_memory[test_address];
            end
            1: begin
              if (test_write) begin
                context_memory[test_address[7:0]] = test_write_data;
              end
              context_test_read_data <= context_memory[test_address[7:0]];
            end
            default: begin
              if (test_write) begin
                soft_memory[test_address] = test_write_data;
              end
              soft_test_read_data <= soft_memory[test_address];
            end
          endcase
        end
        if (test_delay[unit] >= 0) begin
          test_delay[unit]--;
        end
      end
    end
  end

  // PORT CHECKS
  // Every request to a unit falls in the cycle after its done, and a buffer read is granted once.
  logic [5:0] done_last;
  logic [5:0] request_now;

  assign request_now = {soft_test_request, context_test_request, fft_test_request, read_request,
                        register_append_request, register_write_request};

  always @(negedge clock) begin
    if (reset_n) begin
      if (!reg_ack && reg_rdata !== 32'd0) begin
        fail("reg_rdata not zero while reg_ack is low");
      end
      if ((done_last & request_now) != 6'd0) begin
        fail($sformatf("request %b still high after done", done_last & request_now));
      end
      if ($countones(request_now) > 1) begin
        fail("more than one request at a time");
      end
    end
    done_last = {soft_test_done, context_test_done, fft_test_done, read_request && read_grant,
                 register_append_done, register_write_done};
  end

  // HELD INPUTS
  // The inputs must stay put from two cycles before reg_req rises until reg_ack rises.
  logic [46:0] held_value;
  logic [46:0] previous_value [2];
  logic        previous_request;
  logic        holding = 1'b0;

  always @(posedge clock) begin
    logic [46:0] value_now;
    value_now = {reg_write, reg_addr, reg_wdata};
    if (reg_req && !previous_request) begin
      holding = 1'b1;
      held_value = value_now;
      if (previous_value[0] !== value_now || previous_value[1] !== value_now) begin
        fail("held inputs changed within two cycles before reg_req");
      end
    end
    if (reg_ack || !reset_n) begin
      holding = 1'b0;
    end
    if (holding && value_now !== held_value) begin
      fail("held inputs changed before reg_ack");
    end
    previous_value[1] = previous_value[0];
    previous_value[0] = value_now;
    previous_request = reg_req;
  end

  // MASTER
  // Sets the held inputs, raises reg_req two cycles later and scrambles the inputs as soon as reg_ack is seen.
  task automatic access(input bit write, input int address, input logic [31:0] data, output logic [31:0] value);
    int cycles = 0;
    reg_write = write;
    reg_addr = 14'(address);
    reg_wdata = data;
    cycle();
    cycle();
    reg_req = 1'b1;
    do begin
      @(negedge clock);
      cycles++;
    end while (!reg_ack && cycles < 200);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address %h", address));
    end
    value = reg_rdata;
    reg_write = 1'($urandom);
    reg_addr = 14'($urandom);
    reg_wdata = $urandom;
    repeat ($urandom_range(0, 3)) begin
      cycle();
      if (!reg_ack || reg_rdata !== value) begin
        fail("reg_ack or reg_rdata changed before reg_req fell");
      end
    end
    cycle();
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clock);
      cycles++;
    end while (reg_ack && cycles < 10);
    if (reg_ack) begin
      fail("reg_ack stuck high");
    end
    repeat ($urandom_range(0, 2)) begin
      cycle();
      reg_addr = 14'($urandom);
    end
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] value;
    access(1, address, data, value);
    if (value !== 32'd0) begin
      fail($sformatf("write %h answered with data %h", address, value));
    end
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected);
    logic [31:0] value;
    access(0, address, 0, value);
    if (value !== expected) begin
      fail($sformatf("read %h: %h, expected %h", address, value, expected));
    end
  endtask

  task automatic randomize_status();
    raw_busy = 1'($urandom);
    raw_done = 1'($urandom);
    raw_words = 12'($urandom);
    lane_present = 4'($urandom);
    lane_overflow = 4'($urandom);
    lane_skew_error = 4'($urandom);
    lane_aligned = 4'($urandom);
    lane_absent_count = $urandom;
    written_count = 12'($urandom);
    sample_count = $urandom;
    detector_blocks = $urandom;
    detector_queued = $urandom;
    detector_suppressed = $urandom;
    detector_lost = 16'($urandom);
    detector_skipped = 16'($urandom);
    detector_queue_count = 7'($urandom);
    engine_dropped = 16'($urandom);
    engine_no_context = 16'($urandom);
    engine_searches = 16'($urandom);
    engine_search_fails = 16'($urandom);
    engine_contexts = 7'($urandom);
    engine_symbols = $urandom;
    engine_busy = 1'($urandom);
    engine_queue_pending = 1'($urandom);
    frames_sent = $urandom;
    copy_drops = 16'($urandom);
    bad_headers = 16'($urandom);
  endtask

  task automatic check_status();
    expect_read(16'h00, {16'h5542, 12'd0, 4'(HYPOTHESES)});
    expect_read(16'h02, {5'd0, raw_count, 15'd0, raw_busy});
    expect_read(16'h03, {4'd0, raw_words, 14'd0, raw_done, raw_busy});
    expect_read(16'h04, {16'd0, lane_aligned, lane_skew_error, lane_overflow, lane_present});
    expect_read(16'h05, lane_absent_count);
    expect_read(16'h08, {20'd0, written_count});
    expect_read(16'h09, sample_count);
    expect_read(16'h12, detector_blocks);
    expect_read(16'h13, detector_queued);
    expect_read(16'h14, detector_suppressed);
    expect_read(16'h15, {detector_skipped, detector_lost});
    expect_read(16'h16, {25'd0, detector_queue_count});
    expect_read(16'h22, {engine_no_context, engine_dropped});
    expect_read(16'h23, {engine_search_fails, engine_searches});
    expect_read(16'h24, {25'd0, engine_contexts});
    expect_read(16'h25, engine_symbols);
    expect_read(16'h26, {30'd0, engine_queue_pending, engine_busy});
    expect_read(16'h32, frames_sent);
    expect_read(16'h33, {bad_headers, copy_drops});
  endtask

  // Reads every configuration register and compares it with the output ports.
  task automatic check_configuration();
    expect_read(16'h01, {20'd0, output_shift, 4'd0, dc_enable, engine_enable, detector_enable, conditioner_enable});
    expect_read(16'h10, {24'd0, factor});
    expect_read(16'h11, {8'd0, floor});
    expect_read(16'h20, {24'd0, drift_step});
    expect_read(16'h21, {16'd0, search_threshold});
    expect_read(16'h30, {28'd0, soft_shift});
    expect_read(16'h31, {22'd0, frame_timeout});
  endtask

  // PULSES
  int arm_pulses = 0;
  logic [3:0] overflow_seen = '0;
  logic [3:0] skew_seen = '0;
  logic       pulse_last = 1'b0;

  always @(negedge clock) begin
    if (reset_n) begin
      if (raw_arm) begin
        arm_pulses++;
      end
      overflow_seen |= overflow_clear;
      skew_seen |= skew_clear;
      if (pulse_last && (raw_arm || overflow_clear != 4'd0 || skew_clear != 4'd0)) begin
        fail("clear or arm pulse longer than one cycle");
      end
      pulse_last = raw_arm || overflow_clear != 4'd0 || skew_clear != 4'd0;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] shadow [int];
    static int holes [$] = '{16'h06, 16'h0A, 16'h0F, 16'h3F, 16'h40, 16'h0FFF, 16'h1C00, 16'h1FFF, 16'h2300, 16'h23FF,
                      16'h2600, 16'h3FFF};

    reset_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    read_grant = 1'b0;
    randomize_status();
    repeat (3) cycle();
    reset_n = 1'b1;

    // reset values
    $display("reset values");
    if ({conditioner_enable, detector_enable, engine_enable, dc_enable, output_shift, raw_arm, raw_count, factor,
         floor, drift_step, search_threshold, soft_shift, frame_timeout, overflow_clear, skew_clear, reg_ack,
         reg_rdata, request_now} !==
        {4'b1111, 4'd10, 1'b0, 11'd1535, 8'd16, 24'd256, 8'd4, 16'd64, 4'd8, 10'd512, 8'd0, 1'b0, 32'd0, 6'd0}) begin
      fail("reset values");
    end
    expect_read(16'h01, 32'h0000_0A0F);
    expect_read(16'h02, {16'h05FF, 15'd0, raw_busy});
    check_configuration();
    check_status();

    // configuration registers and read-only registers
    $display("registers");
    repeat (20) begin
      int address;
      case ($urandom_range(0, 9))
        0: address = 16'h01;
        1: address = 16'h10;
        2: address = 16'h11;
        3: address = 16'h20;
        4: address = 16'h21;
        5: address = 16'h30;
        6: address = 16'h31;
        7: address = 16'h02;
        8: address = 16'h00;
        default: address = 16'h12 + $urandom_range(0, 20);
      endcase
      write_register(address, $urandom);
      randomize_status();
      check_configuration();
      check_status();
    end
    arm_pulses = 0;
    overflow_seen = '0;
    skew_seen = '0;
    write_register(16'h02, 32'h0123_0001);
    write_register(16'h02, 32'h0456_0000);
    if (arm_pulses != 1 || raw_count != 11'h456) begin
      fail($sformatf("raw arm pulses %0d, count %h", arm_pulses, raw_count));
    end
    write_register(16'h04, 32'h0000_0A50);
    if (overflow_seen != 4'h5 || skew_seen != 4'hA) begin
      fail($sformatf("lane clears %h %h", overflow_seen, skew_seen));
    end
    overflow_seen = '0;
    skew_seen = '0;
    write_register(16'h04, 32'hFFFF_F00F);
    if (overflow_seen != 4'h0 || skew_seen != 4'h0) begin
      fail("lane clears from other bits");
    end

    // addresses that hold nothing
    $display("holes");
    foreach (holes[position]) begin
      if (holes[position] != 16'h0A) begin
        write_register(holes[position], $urandom);
      end
      expect_read(holes[position], 32'd0);
    end
    if (appended.size() != 0) begin
      fail("append from a read");
    end
    check_configuration();

    // buffer window and append
    $display("buffer");
    repeat (40) begin
      automatic int word = $urandom_range(0, 3071);
      automatic logic [31:0] data = $urandom;
      write_register(16'h1000 + word, data);
      if (buffer[word] !== data) begin
        fail($sformatf("buffer word %0d: %h, expected %h", word, buffer[word], data));
      end
      expect_read(16'h1000 + word, data);
    end
    repeat (10) begin
      automatic logic [31:0] data = $urandom;
      write_register(16'h0A, data);
      if (appended.size() != 1 || appended[0] !== data) begin
        fail("append");
      end
      appended.delete();
    end

    // memory test windows
    $display("memories");
    repeat (120) begin
      automatic int kind = $urandom_range(0, 2);
      automatic int base = (kind == 0) ? 16'h2000 : (kind == 1) ? 16'h2200 : 16'h2400;
      automatic int size = (kind == 1) ? 256 : 512;
      automatic int address = base + $urandom_range(0, size - 1);
      if ($urandom_range(0, 1) || !shadow.exists(address)) begin
        shadow[address] = $urandom;
        write_register(address, shadow[address]);
      end else begin
        expect_read(address, shadow[address]);
      end
    end

    // a request in the first cycle after reset is answered, and none during reset
    $display("reset");
    reg_addr = 14'h10;
    reg_write = 1'b0;
    cycle();
    cycle();
    reg_req = 1'b1;
    reset_n = 1'b0;
    repeat (5) begin
      cycle();
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0 || request_now !== 6'd0) begin
        fail("answer during reset");
      end
    end
    reset_n = 1'b1;
    value = 0;
    do begin
      @(negedge clock);
      value++;
    end while (!reg_ack && value < 10);
    if (!reg_ack || reg_rdata !== 32'd16 || value > 4) begin
      fail($sformatf("request over reset: ack %b data %h after %0d cycles", reg_ack, reg_rdata, value));
    end
    cycle();
    reg_req = 1'b0;
    repeat (3) cycle();

    // reset in the middle of a memory access
    reg_addr = 14'h2400;
    reg_write = 1'b0;
    cycle();
    cycle();
    reg_req = 1'b1;
    repeat (3) cycle();
    reg_req = 1'b0;
    reset_n = 1'b0;
    cycle();
    if (reg_ack !== 1'b0 || request_now !== 6'd0 || soft_shift !== 4'd8) begin
      fail("state kept over reset");
    end
    reset_n = 1'b1;
    repeat (10) cycle();
    write_register(16'h30, 32'd3);
    expect_read(16'h30, 32'd3);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $fatal(1);
  end

endmodule
