// Unit testbench of the conditioner against a bit-exact model of its arithmetic.
`timescale 1ns / 1ps

module conditioner_tb;

  localparam int BLOCKS = 27;
  localparam int SAMPLES = BLOCKS * 256;
  localparam logic signed [9:0] TAPS [16] = '{
    -10'sd35, -10'sd68, -10'sd77, -10'sd32, 10'sd82, 10'sd244, 10'sd405, 10'sd505,
    10'sd505, 10'sd405, 10'sd244, 10'sd82, -10'sd32, -10'sd77, -10'sd68, -10'sd35
  };

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        sample_valid = 1'b0;
  logic [63:0] sample_data = '0;
  logic        sample_block_start = 1'b0;
  logic        sample_ready;
  logic        conditioner_enable = 1'b1;
  logic        dc_enable = 1'b1;
  logic [3:0]  output_shift = 4'd10;
  logic        raw_arm = 1'b0;
  logic [10:0] raw_count = '0;
  logic        raw_busy;
  logic        raw_done;
  logic [11:0] raw_words;
  logic        append_valid;
  logic [31:0] append_data;
  logic        raw_write_valid;
  logic [11:0] raw_write_address;
  logic [31:0] raw_write_data;

  conditioner dut (.*);

  always #6 clock = ~clock;

  int errors = 0;
  int words_checked = 0;
  int filters_checked = 0;
  int raw_checked = 0;
  int raw_expected_address = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $time);
    errors++;
  endtask

  // REFERENCE MODEL
  logic [39:0]        model_integrator [4][4];
  logic [39:0]        model_comb [4][4];
  logic signed [17:0] model_history [4][16];
  longint             model_dc [4];
  int                 model_next_index = 0;
  int                 saturations [4];   // 18-bit high and low, 8-bit high and low

  logic [31:0]        expected_word [$];
  int                 expected_block [$];
  logic [17:0]        expected_filter [$];

  function automatic longint saturate(input longint value, input int bits, input int counter);
    longint limit;
    limit = longint'(1) <<< (bits - 1);
    if (value > limit - 1) begin
      saturations[counter]++;
      return limit - 1;
    end
    if (value < -limit) begin
      saturations[counter + 1]++;
      return -limit;
    end
    return value;
  endfunction

  function automatic longint wrap28(input longint value);
    logic [27:0] low;
    low = value[27:0];
    return longint'(signed'(low));
  endfunction

  task automatic model_sample(input logic [63:0] data, input logic block_start, input int block);
    logic [39:0] value;
    logic [39:0] difference;
    logic [31:0] word;
    longint      sum;
    longint      y;
    longint      e;
    longint      r;
    int          j;
    j = block_start ? 0 : model_next_index;
    model_next_index = (j + 1) % 256;
    for (int c = 0; c < 4; c++) begin
      value = {{24{data[16 * c + 15]}}, data[16 * c +: 16]};
      model_integrator[c][0] = model_integrator[c][0] + value;
      for (int k = 1; k < 4; k++) begin
        model_integrator[c][k] = model_integrator[c][k] + model_integrator[c][k - 1];
      end
      if (j % 64 == 63) begin
        value = model_integrator[c][3];
        for (int k = 0; k < 4; k++) begin
          difference = value - model_comb[c][k];
          model_comb[c][k] = value;
          value = difference;
        end
        for (int k = 15; k > 0; k--) begin
          model_history[c][k] = model_history[c][k - 1];
        end
        model_history[c][0] = value[39:22];
        if (j == 255) begin
          sum = 0;
          for (int k = 0; k < 16; k++) begin
            sum += longint'(TAPS[k]) * longint'(model_history[c][k]);
          end
          y = saturate(sum >>> 11, 18, 0);
          expected_filter.push_back(18'(y));
          if (dc_enable) begin
            e = y - (model_dc[c] >>> 10);
            model_dc[c] = wrap28(model_dc[c] + e);
          end else begin
            e = y;
          end
          r = (e + ((output_shift > 0) ? (longint'(1) <<< (output_shift - 1)) : 0)) >>> output_shift;
          word[8 * c +: 8] = 8'(saturate(r, 8, 2));
        end
      end
    end
    if (j == 255) begin
      expected_word.push_back(word);
      expected_block.push_back(block);
    end
  endtask

  // STIMULUS
  localparam int TONE = 0;
  localparam int SQUARE = 1;
  int waveform = TONE;
  real amplitude = 12000.0;
  int offset_step = 1800;          // lane c gets offset_step * (c - 1.4)
  logic [63:0] sample_log [SAMPLES];
  int raw_start = -1;            // first sample of the running raw capture
  int raw_armed = 0;

  function automatic logic [63:0] make_sample(input int n);
    logic [63:0] data;
    real         phase;
    int          value;
    for (int c = 0; c < 4; c++) begin
      if (waveform == TONE) begin
        phase = 6.283185307179586 * (real'(n) / 1869.0 + 0.23 * c);
        value = offset_step * (5 * c - 7) / 5 + $rtoi(amplitude * $cos(phase)) + int'($urandom_range(0, 4)) - 2;
      end else begin
        value = (((n / 640) + c) % 2 == 0) ? 32767 : -32768;
      end
      data[16 * c +: 16] = 16'(value);
    end
    return data;
  endfunction

  task automatic send(input logic [63:0] data, input logic block_start);
    sample_valid = 1'b1;
    sample_data = data;
    sample_block_start = block_start;
    while (!sample_ready) begin
      @(negedge clock);
    end
    @(negedge clock);
    sample_valid = 1'b0;
    if (sample_ready) begin
      fail("sample_ready high in the cycle after a sample");
    end
  endtask

  initial begin
    logic [63:0] data;
    logic        block_start;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        model_integrator[c][k] = '0;
        model_comb[c][k] = '0;
      end
      for (int k = 0; k < 16; k++) begin
        model_history[c][k] = '0;
      end
      model_dc[c] = 0;
    end
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    for (int n = 0; n < SAMPLES; n++) begin
      block_start = (n % 256 == 0);
      data = make_sample(n);
      sample_log[n] = data;
      if (raw_armed != 0 && raw_start < 0 && block_start) begin
        raw_start = n;
      end
      if (raw_start >= 0 && raw_count == 11'd511 && n == raw_start + 100) begin
        raw_arm = 1'b1;     // ignored while busy
      end
      model_sample(data, block_start, n / 256);
      send(data, block_start);
      raw_arm = 1'b0;
      if (n == 20 * 256 - 1) begin
        conditioner_enable = 1'b1;
      end
      repeat ($urandom_range(0, 2)) @(negedge clock);
    end
    repeat (300) @(negedge clock);
    if (expected_word.size() != 0) begin
      fail($sformatf("%0d expected words never appeared", expected_word.size()));
    end
    for (int i = 0; i < 4; i++) begin
      if (saturations[i] == 0) begin
        fail($sformatf("saturation case %0d never exercised", i));
      end
    end
    if (expected_filter.size() != 0) begin
      fail($sformatf("%0d expected filter outputs never appeared", expected_filter.size()));
    end
    $display("conditioner_tb: %0d words, %0d filter outputs and %0d raw words checked", words_checked,
             filters_checked, raw_checked);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // CHECKS
  function automatic bit dropped(input int block);
    return block == 13 || block == 14 || block == 18;
  endfunction

  always @(negedge clock) begin
    if (reset_n && $isunknown({sample_ready, append_valid, raw_busy, raw_done, raw_words, raw_write_valid})) begin
      fail("unknown control output");
    end
    if (reset_n && (append_valid || raw_write_valid)
        && $isunknown({append_valid ? append_data : raw_write_data, raw_write_address})) begin
      fail("unknown write data");
    end
    if (reset_n && append_valid) begin
      while (expected_block.size() != 0 && dropped(expected_block[0])) begin
        void'(expected_block.pop_front());
        void'(expected_word.pop_front());
      end
      if (expected_word.size() == 0) begin
        fail("append with no expected word");
      end else begin
        if (append_data !== expected_word[0]) begin
          fail($sformatf("block %0d word %h, expected %h", expected_block[0], append_data, expected_word[0]));
        end
        words_checked++;
        action(expected_block[0]);
        void'(expected_block.pop_front());
        void'(expected_word.pop_front());
      end
    end
    if (reset_n && dut.u_fir.fir_valid) begin
      if (expected_filter.size() == 0) begin
        fail("filter output with no expected value");
      end else begin
        if (dut.u_fir.fir_value !== expected_filter[0]) begin
          fail($sformatf("filter output %h, expected %h", dut.u_fir.fir_value, expected_filter[0]));
        end
        filters_checked++;
        void'(expected_filter.pop_front());
      end
    end
    if (reset_n && append_valid && raw_busy) begin
      fail("append while raw capture is busy");
    end
    if (reset_n && raw_write_valid) begin
      if (raw_start < 0) begin
        fail("raw write before the capture started");
      end else begin
        if (raw_write_address !== 12'(raw_expected_address)) begin
          fail($sformatf("raw address %0d, expected %0d", raw_write_address, raw_expected_address));
        end
        if (raw_write_data !== sample_log[raw_start + raw_expected_address / 2][32 * (raw_expected_address % 2) +: 32]) begin
          fail($sformatf("raw data at %0d", raw_expected_address));
        end
        raw_expected_address++;
        raw_checked++;
      end
    end
  end

  task automatic arm(input int count);
    raw_count = 11'(count);
    raw_arm = 1'b1;
    raw_armed = 1;
    raw_start = -1;
    raw_expected_address = 0;
    @(negedge clock);
    raw_arm = 1'b0;
    if (!raw_busy || raw_done || raw_words != 0) begin
      fail("raw capture not armed");
    end
  endtask

  task automatic check_raw(input int words);
    if (raw_busy || !raw_done || raw_words != 12'(words) || raw_expected_address != words) begin
      fail($sformatf("raw capture ended with busy %0b done %0b words %0d, %0d seen", raw_busy, raw_done, raw_words,
                     raw_expected_address));
    end
  endtask

  task automatic action(input int block);
    case (block)
      3: begin
        amplitude = 28.0;
        offset_step = 3;
        dc_enable = 1'b0;
        output_shift = 4'd0;
      end
      10: begin
        amplitude = 12000.0;
        offset_step = 1800;
        output_shift = 4'd3;
      end
      11: begin
        waveform = SQUARE;
        dc_enable = 1'b1;
        output_shift = 4'd0;
      end
      12: begin
        fork
          arm(511);
        join_none
      end
      15: begin
        check_raw(1024);
        waveform = TONE;
        output_shift = 4'd15;
      end
      16: output_shift = 4'd9;
      17: begin
        conditioner_enable = 1'b0;
        amplitude = 100.0;
        offset_step = 10;
        output_shift = 4'd2;
      end
      22: begin
        fork
          arm(2);
        join_none
      end
      24: check_raw(6);
      default: ;
    endcase
  endtask

  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
