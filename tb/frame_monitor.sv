module frame_monitor (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [31:0] frame_data,
  input  logic        frame_valid,
  input  logic        frame_last,
  output logic        frame_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPACITY = 32 * 9;

  int          ready_percent = 100;   // chance of frame_ready in a cycle
  bit          checking = 1'b0;       // set once the first reset has acted
  int          errors = 0;
  int          beat_count = 0;
  int          frame_count = 0;
  int          stalls = 0;
  logic [31:0] captured [CAPACITY];

  logic [31:0] data_last = '0;
  logic        valid_last = 1'b0;
  logic        last_last = 1'b0;
  logic        ready_last = 1'b0;
  logic        reset_last = 1'b0;

  initial begin
    frame_ready = 1'b0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL frame stream: %s (%0t)", message, $realtime);
    end
  endfunction

  always @(posedge clock) begin
    if (checking) begin
      if (reset_n === 1'b0) begin
        if (frame_valid !== 1'b0) begin
          report("frame_valid high during core reset");
        end
      end else if (reset_last === 1'b1) begin
        if (frame_valid !== 1'b0 && frame_valid !== 1'b1) begin
          report("frame_valid unknown");
        end

        // STALLED BEAT HOLDS
        if (valid_last === 1'b1 && ready_last === 1'b0) begin
          stalls++;
          if (frame_valid !== 1'b1 || frame_data !== data_last || frame_last !== last_last) begin
            report("beat changed while frame_ready was low");
          end
        end

        // TRANSFER
        if (frame_valid === 1'b1 && frame_ready === 1'b1) begin
          if (beat_count < CAPACITY) begin
            captured[beat_count] = frame_data;
          end
          if (frame_last !== (beat_count % 9 == 8)) begin
            report($sformatf("frame_last is %b on beat %0d of a frame", frame_last, beat_count % 9));
          end
          if ($isunknown(frame_data)) begin
            report("frame_data unknown during a transfer");
          end
          beat_count++;
          if (beat_count % 9 == 0) begin
            frame_count++;
          end
        end
      end
    end

    data_last = frame_data;
    valid_last = frame_valid;
    last_last = frame_last;
    ready_last = frame_ready;
    reset_last = reset_n;
    frame_ready <= $urandom_range(99) < ready_percent;
  end

  // A reset in scan mode can come and go between two clock edges.
  always @(negedge reset_n) begin
    reset_last = 1'b0;
  end

endmodule
