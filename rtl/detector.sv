// Block detector with the FFT of both antennas, bin power flags and the detection queue.
module detector #(
  parameter int HYPOTHESES = 1
) (
  input  logic         clock,
  input  logic         core_clock,            // ahead of the unit's clock gate
  input  logic         clock_enable,          // the unit's clock gate enable
  input  logic         test_enable,
  input  logic         reset_n,

  // SAMPLE BUFFER
  input  logic         block_done,
  input  logic [31:0]  sample_count,
  output logic         read_request,
  output logic [11:0]  read_address,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  // CONFIGURATION
  input  logic         detector_enable,
  input  logic [7:0]   factor,
  input  logic [23:0]  floor,

  // ENGINE
  input  logic [511:0] engine_mask,
  input  logic         mask_busy,
  output logic         analysing,
  output logic         queue_valid,
  output logic [8:0]   queue_bin,
  output logic [22:0]  queue_block,
  input  logic         queue_pop,

  // STATUS
  output logic [31:0]  blocks,
  output logic [31:0]  queued,
  output logic [31:0]  suppressed,
  output logic [15:0]  lost,
  output logic [15:0]  skipped,
  output logic [8:0]   queue_count,

  // TEST ACCESS
  input  logic         test_request,
  input  logic         test_write,
  input  logic [8:0]   test_address,
  input  logic [31:0]  test_write_data,
  output logic         test_done,
  output logic [31:0]  test_read_data,

  output logic         clock_request
);

  localparam int PASS_LATENCY  = 7;                      // FFT read to bin power
  localparam int PASS_END      = 511 + PASS_LATENCY;
  localparam int TRANSFORM_END = 2 * (9 * 256 + 4) - 1;  // B write of the last butterfly
  localparam int SCAN_END      = 514;                    // 512 bins and both wrapped neighbours
  localparam int DECIDE_STEP   = PASS_LATENCY + 2;
  localparam int BANK_END      = 22;                     // block bits, most significant first

  typedef enum logic [2:0] {
    IDLE,
    START,
    LOAD,
    TRANSFORM,
    POWER,
    SUM,
    SCALE,
    SCAN
  } phase_type;

  phase_type   phase;
  phase_type   phase_next;
  logic        antenna;
  logic [12:0] position;        // arrivals, cycles or bins within the phase
  logic [12:0] position_next;
  logic [3:0]  step;
  logic [22:0] block;
  logic [31:0] block_bits;
  logic [3:0]  bank_double;
  logic [2:0]  bank_next;
  logic        granted;
  logic        start_load;

  logic [11:0] read_butterfly;
  logic [11:0] read_number;
  logic [11:0] write_number;
  logic [7:0]  twiddle_index;
  logic        halve;

  logic        detector_read;
  logic [8:0]  detector_read_address;
  logic        detector_write;
  logic [8:0]  detector_write_address;
  logic [23:0] detector_write_low;
  logic [15:0] load_sample;
  logic [23:0] load_word;
  logic        fft_read_enable;
  logic [8:0]  fft_read_address;
  logic [31:0] fft_read_data;
  logic        fft_write_enable;
  logic [3:0]  fft_write_mask;
  logic [8:0]  fft_write_address;
  logic [31:0] fft_write_data;

  logic [23:0] upper_result;
  logic [23:0] lower_result;
  logic [24:0] power;
  logic [7:0]  power_code;

  logic [33:0] power_total;
  logic [24:0] mean;
  logic [32:0] threshold;
  logic [24:0] power_center;
  logic        rising;
  logic        scan_end;
  logic        flagged;
  logic [8:0]  scan_bin;
  logic        waiting;
  logic        deciding;
  logic        masked;
  logic        push_valid;
  logic        queue_hit;
  logic        queue_hit_held;     // queue_hit one cycle late
  logic        queue_full;
  logic        queue_occupied_next;

  logic        launch_read;
  logic        launch_write;
  logic        test_launched;
  logic        test_active_next;
  logic [2:0]  test_read_pipe;

  function automatic logic [8:0] butterfly_address(input logic [11:0] number, input logic upper);
    logic [3:0] stage;
    logic [8:0] plain;
    logic [9:0] shifted;
    logic [8:0] address;
    stage   = number[11:8];
    plain   = {1'b0, number[7:0]};
    shifted = {1'b0, number[7:0], 1'b0};
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (bit_index < int'(stage)) begin
        address[bit_index] = plain[bit_index];
      end else if (bit_index == int'(stage)) begin
        address[bit_index] = upper;
      end else begin
        address[bit_index] = shifted[bit_index];
      end
    end
    return address;
  endfunction

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    logic [8:0] reversed;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      reversed[bit_index] = value[8 - bit_index];
    end
    return reversed;
  endfunction

  // PHASES
  assign scan_end = position == 13'(SCAN_END);
  assign analysing = phase != IDLE;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (block_done && detector_enable) begin
          phase_next = START;
        end
      end
      START: begin
        if (position == 13'(BANK_END)) begin
          phase_next = LOAD;
        end
      end
      LOAD: begin
        if (read_valid && position == 13'd511) begin
          phase_next = TRANSFORM;
        end
      end
      TRANSFORM: begin
        if (position == 13'(TRANSFORM_END)) begin
          phase_next = antenna ? SUM : POWER;
        end
      end
      POWER: begin
        if (position == 13'(PASS_END)) begin
          phase_next = LOAD;
        end
      end
      SUM: begin
        if (position == 13'(PASS_END)) begin
          phase_next = SCALE;
        end
      end
      SCALE: begin
        if (position == 13'd8) begin
          phase_next = SCAN;
        end
      end
      SCAN: begin
        if (scan_end) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  always_comb begin
    if (phase_next != phase) begin
      position_next = '0;
    end else if (phase == LOAD) begin
      position_next = position + 13'(read_valid);
    end else if (phase == SCAN) begin
      position_next = position + 13'(step == 4'(DECIDE_STEP) && !waiting);
    end else begin
      position_next = position + 13'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase    <= IDLE;
      position <= '0;
      step     <= '0;
      antenna  <= 1'b0;
    end else begin
      phase    <= phase_next;
      position <= position_next;
      if (phase_next != SCAN) begin
        step <= '0;
      end else if (step != 4'(DECIDE_STEP)) begin
        step <= step + 4'd1;
      end else if (!waiting) begin
        step <= '0;
      end
      if (start_load) begin
        antenna <= phase == POWER;
      end
    end
  end

  // BLOCK AND BANK
  // The block is taken from the last written sample, so block_done may come with or one cycle before the new count.
  always_ff @(posedge clock) begin
    if (phase == IDLE) begin
      block <= 23'((sample_count - 32'd1) >> 9);
    end
  end

  // The bank (block mod 6) is found one block bit per cycle in START, most significant first.
  assign block_bits  = {9'd0, block};
  assign bank_double = {read_address[11:9], block_bits[5'(BANK_END) - position[4:0]]};
  assign bank_next   = bank_double >= 4'd6 ? 3'(bank_double - 4'd6) : bank_double[2:0];

  // BUFFER READS
  assign granted    = read_request && read_grant;
  assign start_load = (phase == START && position == 13'(BANK_END)) || (phase == POWER && position == 13'(PASS_END));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      read_address <= '0;
    end else begin
      read_request <= start_load || (read_request && !(granted && read_address[8:0] == 9'd511));
      if (phase == IDLE) begin
        read_address[11:9] <= 3'd0;
      end else if (phase == START) begin
        read_address[11:9] <= bank_next;
      end
      if (granted) begin
        read_address[8:0] <= read_address[8:0] + 9'd1;
      end
    end
  end

  assign load_sample = antenna ? read_data[31:16] : read_data[15:0];
  assign load_word   = {{4{load_sample[15]}}, load_sample[15:8], {4{load_sample[7]}}, load_sample[7:0]};

  // TRANSFORM SCHEDULE
  // Butterfly n reads B in cycle 2n and A in cycle 2n + 5, and writes A and B in cycles 2n + 8 and 2n + 9.
  // A stage reads a word at least 248 cycles after the stage before has written it, so stages run back to back.
  assign read_butterfly = position[12:1];
  assign read_number    = position[0] ? read_butterfly - 12'd2 : read_butterfly;
  assign write_number   = read_butterfly - 12'd4;
  assign twiddle_index  = 8'(read_butterfly[7:0] << (4'd8 - read_butterfly[11:8]));
  assign halve          = write_number[11:8] >= 4'd4;

  // FFT MEMORY ACCESSES
  always_comb begin
    detector_read         = 1'b0;
    detector_read_address = position[8:0];
    case (phase)
      TRANSFORM: begin
        detector_read         = read_number[11:8] <= 4'd8;
        detector_read_address = butterfly_address(read_number, !position[0]);
      end
      POWER, SUM: begin
        detector_read = position < 13'd512;
      end
      SCAN: begin
        detector_read         = step == 4'd0 && !scan_end;
        detector_read_address = position[8:0] - 9'd1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    detector_write         = 1'b0;
    detector_write_address = bit_reverse(position[8:0]);
    detector_write_low     = load_word;
    case (phase)
      LOAD: begin
        detector_write = read_valid;
      end
      TRANSFORM: begin
        detector_write         = write_number[11:8] <= 4'd8;
        detector_write_address = butterfly_address(write_number, position[0]);
        detector_write_low     = position[0] ? lower_result : upper_result;
      end
      POWER: begin
        detector_write         = position >= 13'(PASS_LATENCY);
        detector_write_address = position[8:0] - 9'(PASS_LATENCY);
      end
      default: begin
      end
    endcase
  end

  assign launch_read  = test_request && !test_write && !test_launched && !detector_read;
  assign launch_write = test_request && test_write && !test_launched && !detector_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fft_read_enable  <= 1'b0;
      fft_write_enable <= 1'b0;
    end else begin
      fft_read_enable  <= detector_read || launch_read;
      fft_write_enable <= detector_write || launch_write;
    end
  end

  always_ff @(posedge clock) begin
    fft_read_address  <= launch_read ? test_address : detector_read_address;
    fft_write_address <= launch_write ? test_address : detector_write_address;
    fft_write_mask    <= launch_write ? 4'b1111 : (phase == POWER ? 4'b1000 : 4'b0111);
    fft_write_data    <= launch_write ? test_write_data : {power_code, detector_write_low};
  end

  sram_512x32 u_fft_memory (
    .clock         (clock),
    .core_clock    (core_clock),
    .clock_enable  (clock_enable),
    .test_enable   (test_enable),
    .write_enable  (fft_write_enable),
    .write_mask    (fft_write_mask),
    .write_address (fft_write_address),
    .write_data    (fft_write_data),
    .read_enable   (fft_read_enable),
    .read_address  (fft_read_address),
    .read_data     (fft_read_data)
  );

  // ARITHMETIC
  detector_datapath u_datapath (
    .clock         (clock),
    .memory_data   (fft_read_data),
    .transform     (phase == TRANSFORM),
    .odd           (position[0]),
    .twiddle_index (twiddle_index),
    .halve         (halve),
    .add_code      (antenna),
    .upper_result  (upper_result),
    .lower_result  (lower_result),
    .power         (power),
    .power_code    (power_code)
  );

  // MEAN AND THRESHOLD
  // The threshold is K m by shift and add, one factor bit per cycle, raised to the floor in the last cycle.
  assign mean = power_total[33:9];

  always_ff @(posedge clock) begin
    if (phase == SUM && position >= 13'(PASS_LATENCY)) begin
      power_total <= (position == 13'(PASS_LATENCY) ? 34'd0 : power_total) + 34'(power);
    end
    if (phase == SCALE) begin
      if (position[3]) begin
        if (threshold < 33'(floor)) begin
          threshold <= 33'(floor);
        end
      end else begin
        threshold <= (position == 13'd0 ? 33'd0 : {threshold[31:0], 1'b0}) +
                     (factor[3'd7 - position[2:0]] ? 33'(mean) : 33'd0);
      end
    end
  end

  // FLAGS
  // A bin takes ten steps: its read in step 0, its power in step 7, its comparison with the queue in step 8 and the
  // decision in step 9, which waits while mask_busy is high. Bin k is flagged when the power of bin k + 1 arrives, with the rise from bin k - 1 kept.
  always_ff @(posedge clock) begin
    if (phase == SCAN && step == 4'(PASS_LATENCY)) begin
      power_center <= power;
      scan_bin     <= position[8:0] - 9'd2;
    end
  end

  assign waiting  = flagged && mask_busy;
  assign deciding = phase == SCAN && step == 4'(DECIDE_STEP) && flagged && !mask_busy;
  assign masked   = engine_mask[scan_bin] || queue_hit_held;

  // The comparison of the bin with all 64 queue entries takes most of a cycle, so its result is registered before
  // the decision. Only this unit pushes, eight steps before the next decision, and an entry that the engine pops
  // in the cycle before already stands in the engine's mask, so the held result is never too old.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_hit_held <= 1'b0;
    end else begin
      queue_hit_held <= queue_hit;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rising     <= 1'b0;
      flagged    <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      if (phase == SCAN && step == 4'(PASS_LATENCY)) begin
        rising  <= power >= power_center;
        flagged <= position >= 13'd2 && rising && 33'(power_center) > threshold && power_center > power;
      end
      push_valid <= deciding && !masked;
    end
  end

  // QUEUE
  // An entry waits three blocks for its search window, so the queue holds four blocks of detections.
  detector_queue #(
    .DEPTH (64 * HYPOTHESES)
  ) u_queue (
    .clock         (clock),
    .core_clock    (core_clock),
    .clock_enable  (clock_enable),
    .test_enable   (test_enable),
    .reset_n       (reset_n),
    .push          (push_valid),
    .push_bin      (scan_bin),
    .push_block    (block),
    .pop           (queue_pop),
    .probe_bin     (scan_bin),
    .probe_hit     (queue_hit),
    .head_valid    (queue_valid),
    .head_bin      (queue_bin),
    .head_block    (queue_block),
    .count         (queue_count),
    .full          (queue_full),
    .occupied_next (queue_occupied_next)
  );

  // COUNTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      blocks     <= '0;
      queued     <= '0;
      suppressed <= '0;
      lost       <= '0;
      skipped    <= '0;
    end else begin
      if (phase == SCAN && scan_end) begin
        blocks <= blocks + 32'd1;
      end
      if (push_valid && !queue_full) begin
        queued <= queued + 32'd1;
      end
      if (push_valid && queue_full) begin
        lost <= lost + 16'd1;
      end
      if (deciding && masked) begin
        suppressed <= suppressed + 32'd1;
      end
      if (block_done && detector_enable && phase != IDLE) begin
        skipped <= skipped + 16'd1;
      end
    end
  end

  // TEST ACCESS
  assign test_active_next = test_launched ? !test_done : (launch_read || launch_write);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_launched  <= 1'b0;
      test_read_pipe <= '0;
      test_done      <= 1'b0;
    end else begin
      test_launched  <= test_active_next;
      test_read_pipe <= {test_read_pipe[1:0], launch_read};
      test_done      <= launch_write || test_read_pipe[2];
    end
  end

  always_ff @(posedge clock) begin
    if (test_read_pipe[2]) begin
      test_read_data <= fft_read_data;
    end
  end

  // CLOCK REQUEST
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clock_request <= 1'b0;
    end else begin
      clock_request <= phase_next != IDLE || queue_occupied_next || test_active_next;
    end
  end

endmodule
