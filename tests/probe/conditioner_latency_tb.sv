// Measurement bench, not a test: the latency from a block's last sample word at the lane pins to the buffer
// word that the conditioner writes for it, as the plan's Conditioner section states it.
//
// The four lanes leave reset and stream from power-up with the skews, clock offsets and phases that the seed
// draws. CONTROL is 0x0001 (conditioner writes on, detector and engine off) and BUFFER_SAMPLE is read back to
// back through the register port, as a user of the block would see the words arrive.
//
// For every block m the reference is the last rising lane clock edge, over the four lanes, that takes stream
// sample 256m + 255 with lane_valid high. A word is written at the core_clk edge that counts it into
// BUFFER_SAMPLE (the sample buffer's write pointer moves). The bench prints one WORD line per word with the
// latency in core cycles, and checks that each latency lies inside the bracket that the register port gives:
// after the first edge that saw reg_req of the last read returning the old count, and no later than reg_ack
// of the first read returning the new one.
//
// Run: BENCH_TOP=conditioner_latency_tb BENCH_EXTRA="tests/top/lane_slip_tb.sv tests/probe/conditioner_latency_tb.sv" \
//        BENCH_BUILD=build/probe tools/bench.sh seed=N,blocks=B[,spread=S]
// spread (in words, 0 to 6) fixes the distance between the earliest and the latest lane; without it the seed
// draws it.
module conditioner_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [13:0] CONTROL       = 14'h0001;
  localparam logic [13:0] LANE_STATUS   = 14'h0004;
  localparam logic [13:0] BUFFER_SAMPLE = 14'h0009;
  localparam logic [31:0] LANES_ALIGNED = 32'h0000_F00F;

  localparam int  STREAM_DEPTH = 16384;
  localparam real LANE_PERIOD  = 38.14;
  localparam int  PPM_LIMIT    = 100;
  localparam int  MAX_BLOCKS   = 64;

  // CLOCKS
  real    core_period = 12.0;
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   lane_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint cycle = 0;

  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // LANES
  real         word_period = LANE_PERIOD * (1.0 + 100.0e-6);
  real         stream_start = 1.0e12;
  real         lane_clock_period [4];
  real         lane_clock_shift [4];
  real         lane_delay [4];
  int          lane_restart [4] = '{0, 0, 0, 0};
  int          slip_index [4] = '{-1, -1, -1, -1};
  int          slip_step [4] = '{0, 0, 0, 0};
  int          lane_index [4];
  logic [15:0] lane_word [4];
  logic        lane_clk [4];
  logic [15:0] lane_data [4];
  logic        lane_valid [4];
  logic        lane_marker [4];
  logic [63:0] stream [STREAM_DEPTH];

  for (genvar n = 0; n < 4; n++) begin : lanes
    assign lane_word[n] = stream[lane_index[n] % STREAM_DEPTH][16 * n +: 16];

    slip_lane_driver driver (
      .clock_period (lane_clock_period[n]),
      .clock_shift  (lane_clock_shift[n]),
      .word_period  (word_period),
      .stream_start (stream_start),
      .stream_delay (lane_delay[n]),
      .restart      (lane_restart[n]),
      .slip_index   (slip_index[n]),
      .slip_step    (slip_step[n]),
      .word         (lane_word[n]),
      .lane_clk     (lane_clk[n]),
      .lane_data    (lane_data[n]),
      .lane_valid   (lane_valid[n]),
      .lane_marker  (lane_marker[n]),
      .index        (lane_index[n])
    );
  end

  // Words taken at the pins: a rising lane clock edge with lane_valid high takes the word on lane_data. The
  // stream has no slips, so the count of words taken is the stream index.
  int  taken [4] = '{0, 0, 0, 0};
  real last_sample_edge [4][MAX_BLOCKS];

  for (genvar n = 0; n < 4; n++) begin : pins
    always @(posedge lane_clk[n]) begin
      if (lane_rst_n[n] && lane_valid[n] === 1'b1) begin
        if (taken[n] % 256 == 255 && taken[n] / 256 < MAX_BLOCKS) begin
          last_sample_edge[n][taken[n] / 256] = $realtime;
        end
        taken[n]++;
      end
    end
  end

  // REGISTER PORT
  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [31:0] frame_data;
  logic        frame_valid;
  logic        frame_last;
  logic        frame_ready;
  logic [11:0] scan_out;

  register_driver registers (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack)
  );

  frame_monitor frames (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_last  (frame_last),
    .frame_ready (frame_ready)
  );

  unbrx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_rst_n0  (lane_rst_n[0]),
    .lane_rst_n1  (lane_rst_n[1]),
    .lane_rst_n2  (lane_rst_n[2]),
    .lane_rst_n3  (lane_rst_n[3]),
    .lane_data0   (lane_data[0]),
    .lane_data1   (lane_data[1]),
    .lane_data2   (lane_data[2]),
    .lane_data3   (lane_data[3]),
    .lane_valid0  (lane_valid[0]),
    .lane_valid1  (lane_valid[1]),
    .lane_valid2  (lane_valid[2]),
    .lane_valid3  (lane_valid[3]),
    .lane_marker0 (lane_marker[0]),
    .lane_marker1 (lane_marker[1]),
    .lane_marker2 (lane_marker[2]),
    .lane_marker3 (lane_marker[3]),
    .frame_data   (frame_data),
    .frame_valid  (frame_valid),
    .frame_last   (frame_last),
    .frame_ready  (frame_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (12'h000),
    .scan_out     (scan_out)
  );

  // Words as the buffer counts them: the core_clk edge at which the write pointer moves.
  real write_edge [$];

  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_sample_buffer.pointer_write === 1'b1) begin
      write_edge.push_back($realtime);
    end
  end

  // Reads as the port sees them: the first edge with reg_req high, and the edge with reg_ack high.
  real req_edge = -1.0;
  real read_req [$];
  real read_ack [$];
  logic [31:0] read_value [$];
  bit  req_seen = 1'b0;

  always @(posedge core_clk) begin
    if (reg_req === 1'b1 && !req_seen) begin
      req_seen = 1'b1;
      req_edge = $realtime;
    end
    if (reg_ack === 1'b1 && req_seen) begin
      req_seen = 1'b0;
      if (reg_write === 1'b0 && reg_addr == BUFFER_SAMPLE) begin
        read_req.push_back(req_edge);
        read_ack.push_back($realtime);
        read_value.push_back(reg_rdata);
      end
    end
  end

  // RUN
  int    seed = 1;
  int    blocks = 12;
  real   spread = -1.0;
  int    failures = 0;
  real   skew [4];

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL conditioner latency: %s (%0t)", message, $realtime);
    end
  endfunction

  task automatic draw_lanes();
    int early;
    int late;

    if (spread < 0.0) begin
      spread = $urandom_range(600) / 100.0;
    end
    for (int n = 0; n < 4; n++) begin
      lane_clock_period[n] = LANE_PERIOD * (1.0 - ($urandom_range(2 * PPM_LIMIT * 10) - PPM_LIMIT * 10.0) * 1.0e-7);
      lane_clock_shift[n] = $urandom_range(999) * LANE_PERIOD / 1000.0;
      skew[n] = $urandom_range(1000) * spread / 1000.0;
    end
    early = $urandom_range(3);
    late = (early + 1 + $urandom_range(2)) % 4;
    skew[early] = 0.0;
    skew[late] = spread;
    for (int n = 0; n < 4; n++) begin
      lane_delay[n] = skew[n] * word_period;
      lane_restart[n]++;
    end
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      stream[i] = {$urandom, $urandom};
    end
  endtask

  task automatic report();
    int  first_read;
    int  m;
    int  late;
    real reference;
    real latency;
    real low;
    real high;
    real lowest = 1.0e9;
    real highest = -1.0e9;

    first_read = 0;
    foreach (write_edge[w]) begin
      // The block of a word is the latest one whose last sample has reached every lane before the write.
      m = -1;
      reference = 0.0;
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        real latest = -1.0;
        int  lane_late = 0;
        for (int n = 0; n < 4; n++) begin
          if (taken[n] <= 256 * b + 255) begin
            latest = 1.0e15;
          end else if (last_sample_edge[n][b] > latest) begin
            latest = last_sample_edge[n][b];
            lane_late = n;
          end
        end
        if (latest < write_edge[w]) begin
          m = b;
          reference = latest;
          late = lane_late;
        end
      end
      if (m < 0) begin
        fail($sformatf("word %0d written at %0.3f ns before any block's last sample", w, write_edge[w]));
        continue;
      end
      latency = (write_edge[w] - reference) / core_period;
      if (w > 0 && latency > 256.0 * LANE_PERIOD / core_period) begin
        fail($sformatf("word %0d: %0.2f cycles after block %0d, a block lost", w, latency, m));
      end

      // Port bracket: the last read returning the old count and the first one returning the new one.
      low = -1.0;
      high = -1.0;
      foreach (read_value[r]) begin
        if (read_value[r] == 32'(w)) begin
          low = read_req[r];
        end else if (read_value[r] == 32'(w + 1) && high < 0.0) begin
          high = read_ack[r];
        end
      end
      if (low < 0.0 || high < 0.0) begin
        fail($sformatf("word %0d: the reads give no bracket", w));
      end else if (write_edge[w] <= low || write_edge[w] > high) begin
        fail($sformatf("word %0d: write at %0.3f ns outside the port's bracket %0.3f to %0.3f ns", w, write_edge[w],
                       low, high));
      end
      $display("WORD seed %0d spread %0.2f skews %0.2f %0.2f %0.2f %0.2f last_lane %0d block %0d latency %0.2f port %0.2f %0.2f",
               seed, spread, skew[0], skew[1], skew[2], skew[3], late, m, latency, (low - reference) / core_period,
               (high - reference) / core_period);
      if (latency < lowest) lowest = latency;
      if (latency > highest) highest = latency;
    end
    if (write_edge.size() < blocks) begin
      fail($sformatf("%0d words written, expected at least %0d", write_edge.size(), blocks));
    end
    $display("RANGE seed %0d spread %0.2f words %0d lowest %0.2f highest %0.2f", seed, spread, write_edge.size(),
             lowest, highest);
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("spread=%f", spread));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.0;
    end
    if (blocks > MAX_BLOCKS - 8) begin
      blocks = MAX_BLOCKS - 8;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    // Power-up: lanes out of reset and streaming, then the core.
    draw_lanes();
    $display("conditioner_latency_tb: seed %0d, core period %0.3f ns, spread %0.2f words, skews %0.2f %0.2f %0.2f %0.2f, lane clocks %0.1f %0.1f %0.1f %0.1f ppm",
             seed, core_period, spread, skew[0], skew[1], skew[2], skew[3],
             1.0e6 * (1.0 - lane_clock_period[0] / LANE_PERIOD), 1.0e6 * (1.0 - lane_clock_period[1] / LANE_PERIOD),
             1.0e6 * (1.0 - lane_clock_period[2] / LANE_PERIOD), 1.0e6 * (1.0 - lane_clock_period[3] / LANE_PERIOD));
    #(2.0 + $urandom_range(999) * core_period / 1000.0);
    for (int n = 0; n < 4; n++) begin
      lane_rst_n[n] = 1'b1;
    end
    stream_start = $realtime + 4.0 * LANE_PERIOD;
    repeat (6) @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    registers.checking = 1'b1;
    frames.checking = 1'b1;

    registers.write_word(CONTROL, 32'h0000_0001);
    while (write_edge.size() <= blocks) begin
      registers.read_word(BUFFER_SAMPLE, value);
      if (cycle > 2000 + blocks * 1000) begin
        fail($sformatf("%0d words after %0d cycles", write_edge.size(), cycle));
        break;
      end
    end
    registers.read_word(BUFFER_SAMPLE, value);   // the last word's new count
    registers.read_word(LANE_STATUS, value);
    if ((value & LANES_ALIGNED) != LANES_ALIGNED) begin
      fail($sformatf("LANE_STATUS 0x%08h, lanes not all present and aligned", value));
    end
    report();
    if (failures + registers.errors + frames.errors + registers.hold_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL conditioner latency: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
