module register_driver (
  input  logic        clock,
  input  logic        reset_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [13:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);
  timeunit 1ns;
  timeprecision 1ps;

  int  timeout_cycles = 20000;
  bit  checking = 1'b0;           // set once the first reset has acted
  int  errors = 0;                // protocol faults of the design
  int  hold_violations = 0;       // held-input rule broken by the bench
  int  accesses = 0;
  real edge_time = -1.0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL register port: %s (%0t)", message, $realtime);
    end
  endfunction

  // Inputs are sampled on a rising edge and driven 1 ns after it.
  task automatic step();
    @(posedge clock);
    edge_time = $realtime;
  endtask

  task automatic settle();
    if ($realtime < edge_time || $realtime > edge_time + 1.0) begin
      step();
    end
    #(edge_time + 1.0 - $realtime);
  endtask

  // ACCESS
  // Address, write and data change just after an edge and reg_req rises two
  // edges later. Unchanged inputs have been stable through the previous access,
  // so back-to-back requests to one address wait only for reg_ack to fall.
  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;

    settle();
    if (reg_write !== write || reg_addr !== address || (write && reg_wdata !== data)) begin
      reg_write = write;
      reg_addr = address;
      if (write) begin
        reg_wdata = data;
      end
      step();
      step();
    end

    waited = 0;
    while (reg_ack !== 1'b0 && waited < timeout_cycles) begin
      step();
      waited++;
    end
    settle();
    reg_req = 1'b1;

    waited = 0;
    do begin
      step();
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout_cycles);

    if (reg_ack !== 1'b1) begin
      report($sformatf("no acknowledge within %0d cycles for %s of 0x%04h", timeout_cycles,
                       write ? "a write" : "a read", address));
      read_data = 'x;
    end else begin
      read_data = reg_rdata;
    end
    settle();
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      step();
    end
    accesses++;
  endtask

  task automatic write_word(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_word(input logic [13:0] address, output logic [31:0] data);
    access(1'b0, address, reg_wdata, data);
  endtask

  // Breaks the held-input rule on purpose: the address changes one edge before
  // reg_req rises. The checker below must count it.
  task automatic early_request(input logic [13:0] address, output logic [31:0] read_data);
    int waited;

    settle();
    while (reg_ack !== 1'b0) begin
      step();
    end
    settle();
    reg_write = 1'b0;
    reg_addr = address;
    step();
    settle();
    reg_req = 1'b1;

    waited = 0;
    do begin
      step();
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout_cycles);
    read_data = reg_rdata;
    settle();
    reg_req = 1'b0;
  endtask

  // HELD-INPUT CHECK AND PROTOCOL MONITOR
  // Address, write and data must not change in the two edges before the edge
  // that sees reg_req rise, nor until reg_ack is seen high. Breaking that rule
  // is the bench's fault, so it is counted rather than failed here.
  logic [46:0] held;
  logic [46:0] held_last = '0;
  int          held_edges = 0;
  logic        request_last = 1'b0;
  logic        ack_last = 1'b0;
  logic        reset_last = 1'b0;
  bit          waiting = 1'b0;

  always @(posedge clock) begin
    held = {reg_write, reg_addr, reg_wdata};
    if (held === held_last) begin
      held_edges++;
    end else begin
      held_edges = 1;
    end

    if (reg_req === 1'b1 && request_last !== 1'b1 && held_edges < 3) begin
      hold_violations++;
      $display("register port: inputs held %0d edges before the request rose (%0t)", held_edges - 1, $realtime);
    end
    if (waiting && held !== held_last) begin
      hold_violations++;
      $display("register port: inputs changed before the acknowledge (%0t)", $realtime);
    end
    if (reg_req === 1'b1 && request_last !== 1'b1) begin
      waiting = 1'b1;
    end
    if (reg_ack === 1'b1 || reg_req !== 1'b1) begin
      waiting = 1'b0;
    end

    if (checking) begin
      if (reset_n === 1'b0) begin
        if (reg_ack !== 1'b0) begin
          report("reg_ack high during core reset");
        end
      end else if (reset_last === 1'b1) begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
          report("reg_ack unknown");
        end
        if (reg_ack === 1'b1 && ack_last === 1'b0 && request_last !== 1'b1) begin
          report("reg_ack rose without a request");
        end
        if (reg_ack === 1'b0 && ack_last === 1'b1 && request_last === 1'b1) begin
          report("reg_ack fell while reg_req was high");
        end
        if (reg_ack === 1'b0 && reg_rdata !== '0) begin
          report($sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
        end
      end
    end

    held_last = held;
    request_last = reg_req;
    ack_last = reg_ack;
    reset_last = reset_n;
  end

  // A reset in scan mode can come and go between two clock edges.
  always @(negedge reset_n) begin
    reset_last = 1'b0;
  end

endmodule
