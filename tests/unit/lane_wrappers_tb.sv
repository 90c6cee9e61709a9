`timescale 1ns/1ps

module lane_wrappers_tb;

  // The kit's macro models give read data 3 ns after the falling edge, so the capture is timed at the grade's
  // core period (+core_period_ns).
  real         period;

  logic        clock;
  logic        unit_enable;
  logic        unit_clock;
  logic        write_enable;
  logic [3:0]  write_mask;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data_large;
  logic [31:0] read_data_small;
  logic        gate_enable;
  logic        test_enable;
  logic        gated_clock;
  logic        scan_clock;
  logic        select;
  logic        muxed_clock;
  int          errors;
  int          gated_edges;
  int          write_edges;
  int          read_edges;

  // DESIGN
  // The memories sit behind a unit clock gate, as in the detector, engine and demodulator.
  clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .test_enable (1'b0),
    .gated_clock (unit_clock)
  );

  sram_512x32 u_large (
    .clock         (unit_clock),
    .core_clock    (clock),
    .clock_enable  (unit_enable),
    .test_enable   (1'b0),
    .write_enable  (write_enable),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_large)
  );

  sram_256x32 u_small (
    .clock         (unit_clock),
    .core_clock    (clock),
    .clock_enable  (unit_enable),
    .test_enable   (1'b0),
    .write_enable  (write_enable),
    .write_mask    (write_mask),
    .write_address (write_address[7:0]),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address[7:0]),
    .read_data     (read_data_small)
  );

  clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  clock_mux u_mux (
    .functional_clock (clock),
    .scan_clock       (scan_clock),
    .select           (select),
    .clock            (muxed_clock)
  );

  initial begin
    clock = 1'b0;
    if (!$value$plusargs("core_period_ns=%f", period) || period <= 0.0) begin
      $display("BENCH FAIL: no core period, +core_period_ns=NS must be given");
      $finish;
    end
    forever begin
      #(period / 2.0);
      clock = ~clock;
    end
  end

  initial begin
    scan_clock = 1'b0;
    forever begin
      #25.0;
      scan_clock = ~scan_clock;
    end
  end

  always @(posedge gated_clock) begin
    gated_edges++;
  end

  always @(posedge u_large.u_macro.clk0) begin
    write_edges++;
  end

  always @(posedge u_large.u_macro.clk1) begin
    read_edges++;
  end

  task automatic expect_edges(input string step, input int writes, input int reads);
    if (write_edges != writes || read_edges != reads) begin
      fail($sformatf("%s: %0d write and %0d read clock edges at the macro, expected %0d and %0d", step, write_edges,
                     read_edges, writes, reads));
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  // Inputs change a little after the rising edge, as from a flop.
  task automatic next_cycle();
    @(posedge clock);
    #1.0;
  endtask

  task automatic write_word(input int address, input logic [3:0] mask, input logic [31:0] data);
    write_enable = 1'b1;
    write_address = 9'(address);
    write_mask = mask;
    write_data = data;
    next_cycle();
    write_enable = 1'b0;
  endtask

  task automatic expect_read(input string step, input logic [31:0] expected_large, input logic [31:0] expected_small);
    if (read_data_large !== expected_large) begin
      fail($sformatf("%s: 512x32 read %h, expected %h", step, read_data_large, expected_large));
    end
    if (read_data_small !== expected_small) begin
      fail($sformatf("%s: 256x32 read %h, expected %h", step, read_data_small, expected_small));
    end
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    gated_edges = 0;
    write_edges = 0;
    read_edges = 0;
    unit_enable = 1'b1;
    write_enable = 1'b0;
    read_enable = 1'b0;
    write_mask = 4'h0;
    write_address = 9'd0;
    write_data = 32'd0;
    read_address = 9'd0;
    gate_enable = 1'b0;
    test_enable = 1'b0;
    select = 1'b0;
    next_cycle();

    // Memories: a read in cycle t is valid in cycle t + 2 and held
    write_word(5, 4'hf, 32'h1234_5678);
    write_word(6, 4'hf, 32'hcafe_f00d);
    write_word(6, 4'b0101, 32'h00aa_00bb);
    write_word(300, 4'hf, 32'h3000_0001);
    read_enable = 1'b1;
    read_address = 9'd5;
    next_cycle();
    read_address = 9'd6;
    next_cycle();
    read_address = 9'd300;
    expect_read("cycle t + 2 of address 5", 32'h1234_5678, 32'h1234_5678);
    next_cycle();
    read_enable = 1'b0;
    expect_read("masked write of address 6", 32'hcaaa_f0bb, 32'hcaaa_f0bb);
    next_cycle();
    expect_read("address 300", 32'h3000_0001, 32'h3000_0001);
    write_word(300, 4'hf, 32'h0);
    repeat (5) begin
      next_cycle();
    end
    expect_read("held", 32'h3000_0001, 32'h3000_0001);
    expect_edges("one edge for each access", 5, 3);

    // Memories behind a stopped unit clock: a read's data waits on the macro's pins for the capture, and a port
    // whose enable stays high while the clock is stopped makes no further access
    write_word(7, 4'hf, 32'h0bad_cafe);
    read_enable = 1'b1;
    read_address = 9'd7;
    next_cycle();
    unit_enable = 1'b0;
    read_address = 9'd5;
    repeat (4) begin
      next_cycle();
    end
    expect_read("read before the stop not yet captured", 32'h3000_0001, 32'h3000_0001);
    read_enable = 1'b0;
    unit_enable = 1'b1;
    next_cycle();
    expect_read("read captured after the stop", 32'h0bad_cafe, 32'h0bad_cafe);
    write_enable = 1'b1;
    write_address = 9'd8;
    write_mask = 4'hf;
    write_data = 32'h8888_0001;
    next_cycle();
    unit_enable = 1'b0;
    write_data = 32'h8888_0002;
    repeat (3) begin
      next_cycle();
    end
    write_enable = 1'b0;
    unit_enable = 1'b1;
    next_cycle();
    read_enable = 1'b1;
    read_address = 9'd8;
    next_cycle();
    read_enable = 1'b0;
    next_cycle();
    expect_read("write before the stop", 32'h8888_0001, 32'h8888_0001);
    expect_edges("no edge while the unit clock is stopped", 7, 5);

    // Clock gate
    gated_edges = 0;
    repeat (4) begin
      next_cycle();
    end
    if (gated_edges != 0) begin
      fail($sformatf("%0d gated edges while disabled", gated_edges));
    end
    gate_enable = 1'b1;
    repeat (4) begin
      next_cycle();
    end
    gate_enable = 1'b0;
    test_enable = 1'b1;
    repeat (4) begin
      next_cycle();
    end
    test_enable = 1'b0;
    next_cycle();
    if (gated_edges != 8) begin
      fail($sformatf("%0d gated edges, expected 8", gated_edges));
    end

    // Clock multiplexer, checked 2 ns after each edge of the selected clock
    repeat (10) begin
      @(clock);
      #2.0;
      if (muxed_clock !== clock) begin
        fail("multiplexer does not follow the functional clock");
      end
    end
    select = 1'b1;
    repeat (10) begin
      @(scan_clock);
      #2.0;
      if (muxed_clock !== scan_clock) begin
        fail("multiplexer does not follow the scan clock");
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
