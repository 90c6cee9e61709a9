module lane_driver (
  input  var bit      clock_on,
  input  var real     clock_period,  // ns
  input  var real     clock_shift,   // ns, added to the clock's phase as it grows
  input  var real     word_period,   // ns, rate of the sample stream
  input  var real     stream_start,  // ns, when word 0 leaves the source
  input  var real     stream_delay,  // ns, this lane's latency behind the source
  input  var int      restart,       // a new value restarts the stream at word 0
  input  var int      stop_index,    // first word that is not sent
  input  var int      marker_base,   // first word that carries a marker
  input  logic [15:0] word,          // stream word at index
  output logic        lane_clk,
  output logic [15:0] lane_data,
  output logic        lane_valid,
  output logic        lane_marker,
  output int          index,
  output real         last_rise
);
  timeunit 1ns;
  timeprecision 1ps;

  real next_edge = 0.0;
  real applied_shift = 0.0;
  int  restart_seen = 0;

  // CLOCK
  // Edges are placed on an absolute time line, so that rounding to the time
  // precision does not pile up into a frequency error of tens of ppm. A
  // stopped clock rests low.
  initial begin
    lane_clk = 1'b0;
    applied_shift = 0.0;
    #1;
    next_edge = $realtime;
    forever begin
      if (!lane_clk && !clock_on) begin
        wait (clock_on);
        next_edge = $realtime;
      end
      next_edge = next_edge + clock_period / 2.0 + (clock_shift - applied_shift);
      applied_shift = clock_shift;
      #(next_edge - $realtime);
      lane_clk = ~lane_clk;
    end
  end

  // STREAM
  initial begin
    index = 0;
    restart_seen = 0;
    lane_data = '0;
    lane_valid = 1'b0;
    lane_marker = 1'b0;
    last_rise = 0.0;
  end

  // A word is sent once the source has produced it, so a lane whose clock is
  // faster than the stream drops valid now and then. Data and marker carry
  // noise while valid is low.
  always @(posedge lane_clk) begin
    last_rise = $realtime;
    if (restart != restart_seen) begin
      restart_seen = restart;
      index = 0;
      lane_data <= 16'($urandom);
      lane_marker <= 1'($urandom);
      lane_valid <= 1'b0;
    end else if (index < stop_index && $realtime >= stream_start + stream_delay + index * word_period) begin
      lane_data <= word;
      lane_marker <= index >= marker_base && (index - marker_base) % 256 == 0;
      lane_valid <= 1'b1;
      index = index + 1;
    end else begin
      lane_data <= 16'($urandom);
      lane_marker <= 1'($urandom);
      lane_valid <= 1'b0;
    end
  end

endmodule
