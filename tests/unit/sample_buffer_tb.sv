// Unit testbench of the sample buffer's write arbitration, counts and read pipeline.
`timescale 1ns / 1ps

module sample_buffer_tb;

  localparam int CYCLES = 16000;
  localparam int WORDS = 3072;
  localparam int LATENCY = 4;

  logic        clock = 1'b0;
  logic        test_enable = 1'b0;
  logic        reset_n = 1'b0;
  logic        append_valid = 1'b0;
  logic [31:0] append_data = '0;
  logic        raw_write_valid = 1'b0;
  logic [11:0] raw_write_address = '0;
  logic [31:0] raw_write_data = '0;
  logic        register_write_request = 1'b0;
  logic [11:0] register_write_address = '0;
  logic [31:0] register_write_data = '0;
  logic        register_write_done;
  logic        register_append_request = 1'b0;
  logic [31:0] register_append_data = '0;
  logic        register_append_done;
  logic [2:0]  read_request = '0;
  logic [11:0] read_address0 = '0;
  logic [11:0] read_address1 = '0;
  logic [11:0] read_address2 = '0;
  logic [2:0]  read_grant;
  logic [2:0]  read_valid;
  logic [31:0] read_data;
  logic [31:0] sample_count;
  logic [11:0] written_count;
  logic        block_done;

  sample_buffer dut (.*);

  always #6 clock = ~clock;

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $time);
    errors++;
  endtask

  // MODEL
  logic [31:0] model_memory [WORDS];
  bit          model_written [WORDS];
  int          model_pointer = 0;
  longint      model_count = 0;
  int          model_saturated = 0;
  bit          expect_write_done = 0;
  bit          expect_append_done = 0;
  bit          expect_block_done = 0;

  // expected read results, by the cycle in which they leave
  bit          pending_valid [LATENCY + 1];
  int          pending_requester [LATENCY + 1];
  bit          pending_known [LATENCY + 1];
  logic [31:0] pending_old [LATENCY + 1];
  logic [31:0] pending_new [LATENCY + 1];

  int reads_checked = 0;
  int register_writes = 0;
  int register_appends = 0;
  int same_cycle_meetings = 0;
  int blocks_seen = 0;
  int contested_grants = 0;

  function automatic logic [11:0] address_of(input int requester);
    case (requester)
      0: return read_address0;
      1: return read_address1;
      default: return read_address2;
    endcase
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    if (address < 12'(WORDS)) begin
      model_memory[address] = data;
      model_written[address] = 1'b1;
    end
  endtask

  task automatic model_append(input logic [31:0] data);
    model_write(12'(model_pointer), data);
    expect_block_done = (model_pointer % 512 == 511);
    model_pointer = (model_pointer + 1) % WORDS;
    model_count++;
    if (model_saturated < WORDS) begin
      model_saturated++;
    end
  endtask

  // CHECK AND MODEL, ONE CYCLE PER EDGE
  always @(posedge clock) begin
    logic [2:0]  expected_grant;
    logic [11:0] granted_address;
    logic [11:0] written_address;
    logic [31:0] written_data;
    bit          write_now;
    int          requester;
    if (reset_n) begin
      if ($isunknown({read_grant, read_valid, register_write_done, register_append_done, sample_count, written_count,
                      block_done})) begin
        fail("unknown control output");
      end

      // outputs of this cycle
      expected_grant = read_request[0] ? 3'b001 : read_request[1] ? 3'b010 : read_request[2] ? 3'b100 : 3'b000;
      if (read_grant !== expected_grant) begin
        fail($sformatf("grant %b for requests %b", read_grant, read_request));
      end
      if (read_valid !== (pending_valid[LATENCY] ? 3'(1 << pending_requester[LATENCY]) : 3'b000)) begin
        fail($sformatf("read_valid %b, expected requester %0d valid %0b", read_valid, pending_requester[LATENCY],
                       pending_valid[LATENCY]));
      end else if (pending_valid[LATENCY] && pending_known[LATENCY]) begin
        if (read_data !== pending_old[LATENCY] && read_data !== pending_new[LATENCY]) begin
          fail($sformatf("read data %h, expected %h", read_data, pending_old[LATENCY]));
        end
        reads_checked++;
      end
      if (register_write_done !== expect_write_done || register_append_done !== expect_append_done) begin
        fail($sformatf("done pulses %b%b, expected %b%b", register_write_done, register_append_done,
                       expect_write_done, expect_append_done));
      end
      if (sample_count !== 32'(model_count) || written_count !== 12'(model_saturated)) begin
        fail($sformatf("counts %0d %0d, expected %0d %0d", sample_count, written_count, model_count,
                       model_saturated));
      end
      if (block_done !== expect_block_done) begin
        fail("block_done");
      end
      blocks_seen += int'(block_done);

      // the write of this cycle
      expect_write_done = 0;
      expect_append_done = 0;
      expect_block_done = 0;
      write_now = 1;
      if (raw_write_valid) begin
        written_address = raw_write_address;
        written_data = raw_write_data;
      end else if (append_valid) begin
        written_address = 12'(model_pointer);
        written_data = append_data;
      end else if (register_write_request && !register_write_done && !register_append_done) begin
        written_address = register_write_address;
        written_data = register_write_data;
        expect_write_done = 1;
        register_writes++;
      end else if (register_append_request && !register_write_done && !register_append_done) begin
        written_address = 12'(model_pointer);
        written_data = register_append_data;
        expect_append_done = 1;
        register_appends++;
      end else begin
        write_now = 0;
      end

      // the read granted in this cycle sees the words written before it
      for (int i = LATENCY; i > 0; i--) begin
        pending_valid[i] = pending_valid[i - 1];
        pending_requester[i] = pending_requester[i - 1];
        pending_known[i] = pending_known[i - 1];
        pending_old[i] = pending_old[i - 1];
        pending_new[i] = pending_new[i - 1];
      end
      pending_valid[1] = (expected_grant != 3'b000);
      if (expected_grant != 3'b000) begin
        requester = expected_grant[0] ? 0 : expected_grant[1] ? 1 : 2;
        granted_address = address_of(requester);
        pending_requester[1] = requester;
        pending_known[1] = model_written[granted_address];
        pending_old[1] = model_memory[granted_address];
        pending_new[1] = model_memory[granted_address];
        if (write_now && written_address == granted_address) begin
          pending_new[1] = written_data;
          pending_known[1] = 1;
          same_cycle_meetings++;
        end
        if ($countones(read_request) > 1) begin
          contested_grants++;
        end
      end

      if (write_now) begin
        if (append_valid || expect_append_done) begin
          model_append(written_data);
        end else begin
          model_write(written_address, written_data);
        end
      end
    end
  end

  // STIMULUS
  // Requests follow the rules of their owners: the conditioner never writes
  // and appends in one cycle, a register request falls in the cycle after
  // its done pulse, and a read requester moves on only when granted.
  int raw_next = 0;
  bit raw_burst = 0;

  always @(posedge clock) begin
    int choice;
    if (reset_n) begin
      choice = $urandom_range(0, 99);
      append_valid <= 1'b0;
      raw_write_valid <= 1'b0;
      if (raw_burst) begin
        raw_write_valid <= 1'b1;
        raw_write_address <= 12'(raw_next);
        raw_write_data <= $urandom();
        raw_next = raw_next + 1;
        raw_burst = ($urandom_range(0, 15) != 0);
      end else if (choice < 20) begin
        append_valid <= 1'b1;
        append_data <= $urandom();
      end else if (choice < 22) begin
        raw_burst = 1;
        raw_next = ($urandom_range(0, 3) == 0) ? 3060 + $urandom_range(0, 20) : $urandom_range(0, WORDS - 1);
      end

      if (register_write_done) begin
        register_write_request <= 1'b0;
      end else if (register_append_done) begin
        register_append_request <= 1'b0;
      end else if (!register_write_request && !register_append_request) begin
        choice = $urandom_range(0, 99);
        if (choice < 10) begin
          register_write_request <= 1'b1;
          register_write_address <= 12'($urandom_range(0, WORDS - 1));
          register_write_data <= $urandom();
        end else if (choice < 20) begin
          register_append_request <= 1'b1;
          register_append_data <= $urandom();
        end
      end

      if (read_grant[0] || !read_request[0]) begin
        read_request[0] <= ($urandom_range(0, 9) == 0);
        read_address0 <= 12'($urandom_range(0, WORDS - 1));
      end
      if (read_grant[1] || !read_request[1]) begin
        read_request[1] <= ($urandom_range(0, 2) != 0);
        choice = $urandom_range(0, 3);
        if (read_grant[1]) begin
          read_address1 <= 12'((read_address1 + 1) % WORDS);
        end else if (choice == 0) begin
          read_address1 <= 12'(model_pointer);
        end else if (choice == 1) begin
          read_address1 <= 12'((model_pointer + WORDS - 1) % WORDS);
        end else begin
          read_address1 <= 12'($urandom_range(0, WORDS - 1));
        end
      end
      if (read_grant[2] || !read_request[2]) begin
        read_request[2] <= ($urandom_range(0, 1) != 0);
        read_address2 <= read_grant[2] ? 12'((read_address2 + 1) % WORDS) : 12'($urandom_range(0, WORDS - 1));
      end
    end
  end

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      model_written[i] = 0;
    end
    for (int i = 0; i <= LATENCY; i++) begin
      pending_valid[i] = 0;
    end
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (CYCLES) @(negedge clock);
    if (model_saturated != WORDS || model_count <= WORDS) begin
      fail("the buffer was never filled");
    end
    if (reads_checked < 1000 || register_writes < 50 || register_appends < 50 || same_cycle_meetings < 10
        || contested_grants < 100 || blocks_seen < 5) begin
      fail("traffic too thin");
    end
    $display("sample_buffer_tb: %0d reads, %0d register writes, %0d register appends, %0d appends, %0d blocks",
             reads_checked, register_writes, register_appends, model_count, blocks_seen);
    $display("sample_buffer_tb: %0d contested grants, %0d reads met a write of the same word", contested_grants,
             same_cycle_meetings);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
