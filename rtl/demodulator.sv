// DBPSK demodulator: symbol decisions, header decision, soft-bit combining in SOFT and frame output.
module demodulator (
  input  logic        clock,
  input  logic        core_clock,           // ahead of the unit's clock gate
  input  logic        clock_enable,         // the unit's clock gate enable
  input  logic        test_enable,
  input  logic        reset_n,
  input  logic [31:0] sample_count,
  input  logic [3:0]  soft_shift,
  input  logic [9:0]  frame_timeout,

  // SYMBOLS FROM THE ENGINE
  input  logic        symbol_valid,
  input  logic        symbol_abort,
  input  logic [5:0]  symbol_context,
  input  logic [5:0]  symbol_index,
  input  logic [15:0] s0_re,
  input  logic [15:0] s0_im,
  input  logic [15:0] s1_re,
  input  logic [15:0] s1_im,
  input  logic [31:0] reference,
  input  logic        previous_decision,
  input  logic [7:0]  header,
  output logic        symbol_ready,

  // RESULTS TO THE ENGINE
  output logic        result_valid,
  output logic [31:0] new_reference,
  output logic        decision,
  output logic [7:0]  new_header,
  output logic        release_context,

  // FRAME STREAM
  output logic [31:0] frame_data,
  output logic        frame_valid,
  output logic        frame_last,
  input  logic        frame_ready,

  // COUNTERS
  output logic [31:0] frames_sent,
  output logic [15:0] copy_drops,
  output logic [15:0] bad_headers,

  // SOFT TEST ACCESS
  input  logic        test_request,
  input  logic        test_write,
  input  logic [8:0]  test_address,
  input  logic [31:0] test_write_data,
  output logic        test_done,
  output logic [31:0] test_read_data,

  output logic        clock_request
);

  typedef enum logic [3:0] {
    IDLE,
    MULTIPLY,
    UPDATE,
    SHIFT,
    DECIDE,
    SLOT,
    CLEAR,
    SOFT_READ,
    SOFT_WAIT,
    SOFT_ADD,
    SOFT_WRITE,
    COUNT,
    RESULT
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [4:0]  step;
  logic [5:0]  index;                  // symbol number n
  logic        previous;
  logic [63:0] samples;                // {s1_im, s1_re, s0_im, s0_re}, rotated one part at a time
  logic [23:0] multiplicand;
  logic [7:0]  multiplier;
  logic [25:0] accumulator;
  logic [7:0]  soft_value;
  logic [5:0]  slot_index;
  logic [31:0] soft_read_data;

  // SLOTS
  logic [5:0]  head;
  logic [1:0]  copy;
  logic [2:0]  copy_bit;
  logic        duplicate;
  logic        start;
  logic        free;
  logic [5:0]  send_slot;
  logic [2:0]  head_received;
  logic        head_waiting;
  logic        any_open;

  assign copy = new_header[7:6];
  assign copy_bit = {copy == 2'd3, copy == 2'd2, copy == 2'd1};

  demodulator_slots u_slots (
    .clock         (clock),
    .reset_n       (reset_n),
    .block         (sample_count[18:9]),
    .frame_timeout (frame_timeout),
    .head          (head),
    .slot_index    (slot_index),
    .check         (state == SLOT && copy != 2'd0),
    .copy_bit      (copy_bit),
    .finish        (state == COUNT),
    .duplicate     (duplicate),
    .start         (start),
    .free          (free),
    .free_index    (send_slot),
    .head_received (head_received),
    .head_waiting  (head_waiting),
    .any_open      (any_open)
  );

  // SYMBOL ARITHMETIC
  logic [25:0] partial;
  logic [25:0] product_sum;
  logic [16:0] flipped;
  logic [8:0]  target_wide;
  logic [7:0]  target;
  logic [8:0]  difference;
  logic [7:0]  updated;
  logic        high;
  logic        low;
  logic [7:0]  clamped;
  logic [7:0]  value;
  logic [7:0]  header_next;

  assign partial = {{2{multiplicand[23]}}, multiplicand};
  assign product_sum = (step[2:0] == 3'd7) ? accumulator - partial : accumulator + partial;

  assign flipped = accumulator[25] ? 17'd0 - {samples[15], samples[15:0]} : {samples[15], samples[15:0]};
  assign target_wide = flipped[16:8];
  assign target = (target_wide == 9'd128) ? 8'd127 : target_wide[7:0];
  assign difference = {target[7], target} - {new_reference[7], new_reference[7:0]};
  assign updated = new_reference[7:0] + {difference[8], difference[8:2]};

  assign high = !accumulator[25] && (accumulator[24:7] != 18'd0);
  assign low = accumulator[25] && (accumulator[24:7] != 18'h3FFFF);
  assign clamped = high ? 8'h7F : low ? 8'h80 : accumulator[7:0];
  assign value = !previous ? clamped : (clamped == 8'h80) ? 8'h7F : 8'd0 - clamped;
  assign header_next = (index >= 6'd2 && index <= 6'd9) ? {new_header[6:0], value[7]} : new_header;

  // SOFT ADDITION
  logic [4:0]  offset;                 // payload symbol number, n - 10
  logic [7:0]  stored;
  logic [8:0]  sum;
  logic [7:0]  sum_clamped;

  assign offset = 5'(index - 6'd10);
  assign stored = soft_read_data[8 * offset[1:0] +: 8];
  assign sum = {stored[7], stored} + {soft_value[7], soft_value};
  assign sum_clamped = (sum[8] == sum[7]) ? sum[7:0] : sum[8] ? 8'h80 : 8'h7F;

  // CONTROL
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        // An aborted copy in its payload ends in its slot as after symbol 41, and adds nothing to SOFT.
        if (symbol_valid && symbol_abort) begin
          next_state = (symbol_index >= 6'd10 && symbol_index <= 6'd41) ? COUNT : RESULT;
        end else if (symbol_valid) begin
          next_state = MULTIPLY;
        end
      end
      MULTIPLY: begin
        if (step == 5'd31) begin
          next_state = UPDATE;
        end
      end
      UPDATE: begin
        if (step[1:0] == 2'd3) begin
          next_state = SHIFT;
        end
      end
      SHIFT: begin
        if (step[3:0] == soft_shift) begin
          next_state = DECIDE;
        end
      end
      DECIDE: begin
        if (index == 6'd9) begin
          next_state = SLOT;
        end else if (index >= 6'd10 && index <= 6'd41) begin
          next_state = SOFT_READ;
        end else begin
          next_state = RESULT;
        end
      end
      SLOT: begin
        if (copy == 2'd0 || (head == slot_index && !start)) begin
          next_state = RESULT;
        end else if (start) begin
          next_state = CLEAR;
        end
      end
      CLEAR: begin
        if (step[2:0] == 3'd7) begin
          next_state = RESULT;
        end
      end
      SOFT_READ: next_state = SOFT_WAIT;
      SOFT_WAIT: next_state = SOFT_ADD;
      SOFT_ADD: next_state = SOFT_WRITE;
      SOFT_WRITE: begin
        if (index == 6'd41) begin
          next_state = COUNT;
        end else begin
          next_state = RESULT;
        end
      end
      COUNT: begin
        if (head == slot_index) begin
          next_state = RESULT;
        end
      end
      RESULT: next_state = IDLE;
    endcase
  end

  assign symbol_ready = (state == IDLE);
  assign result_valid = (state == RESULT);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      step <= '0;
      index <= '0;
      previous <= 1'b0;
      slot_index <= '0;
      new_reference <= '0;
      decision <= 1'b0;
      new_header <= '0;
      release_context <= 1'b0;
      copy_drops <= '0;
      bad_headers <= '0;
      clock_request <= 1'b0;
    end else begin
      state <= next_state;
      step <= (next_state == state) ? step + 5'd1 : 5'd0;
      clock_request <= (next_state != IDLE) || any_open;
      case (state)
        IDLE: begin
          if (symbol_valid) begin
            index <= symbol_index;
            previous <= previous_decision;
            new_reference <= reference;
            new_header <= header;
            slot_index <= header[5:0];
            release_context <= symbol_abort;
          end
        end
        MULTIPLY: begin
          if (step[2:0] == 3'd7) begin
            new_reference <= {new_reference[7:0], new_reference[31:8]};
          end
        end
        UPDATE: begin
          new_reference <= {updated, new_reference[31:8]};
          decision <= accumulator[25];
        end
        DECIDE: begin
          new_header <= header_next;
          slot_index <= header_next[5:0];
          release_context <= (index >= 6'd41);
        end
        SLOT: begin
          if (copy == 2'd0) begin
            bad_headers <= bad_headers + 16'd1;
            release_context <= 1'b1;
          end else if (head == slot_index && duplicate) begin
            copy_drops <= copy_drops + 16'd1;
            release_context <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // DATAPATH
  // These registers are loaded when a symbol is taken, before they are used, so they have no reset.
  always_ff @(posedge clock) begin
    case (state)
      IDLE: begin
        samples <= {s1_im, s1_re, s0_im, s0_re};
        multiplicand <= {{8{s0_re[15]}}, s0_re};
        multiplier <= reference[7:0];
        accumulator <= '0;
      end
      MULTIPLY: begin
        if (multiplier[0]) begin
          accumulator <= product_sum;
        end
        if (step[2:0] == 3'd7) begin
          multiplicand <= {{8{samples[31]}}, samples[31:16]};
          multiplier <= new_reference[15:8];
          samples <= {samples[15:0], samples[63:16]};
        end else begin
          multiplicand <= {multiplicand[22:0], 1'b0};
          multiplier <= {1'b0, multiplier[7:1]};
        end
      end
      UPDATE: samples <= {samples[15:0], samples[63:16]};
      SHIFT: begin
        if (step[3:0] != soft_shift) begin
          accumulator <= {accumulator[25], accumulator[25:1]};
        end
      end
      DECIDE: soft_value <= value;
      SOFT_ADD: soft_value <= sum_clamped;
      default: begin
      end
    endcase
  end

  // SOFT MEMORY
  // The controller goes first on both ports, then the frame output, then test access.
  logic        sender_request;
  logic        sender_grant;
  logic [8:0]  sender_address;
  logic        controller_read;
  logic        controller_write;
  logic        test_busy;
  logic        test_read_stage;
  logic        test_read_issue;
  logic        test_write_issue;
  logic        soft_write_enable;
  logic [3:0]  soft_write_mask;
  logic [8:0]  soft_write_address;
  logic [31:0] soft_write_data;
  logic        soft_read_enable;
  logic [8:0]  soft_read_address;

  assign controller_read = (state == SOFT_READ);
  assign controller_write = (state == CLEAR) || (state == SOFT_WRITE);
  assign sender_grant = !controller_read;
  assign test_read_issue = test_request && !test_write && !test_busy && !controller_read && !sender_request;
  assign test_write_issue = test_request && test_write && !test_busy && !controller_write;

  assign soft_read_enable = controller_read || sender_request || test_read_issue;
  assign soft_read_address = controller_read ? {slot_index, offset[4:2]} :
                             sender_request ? sender_address :
                             test_address;

  assign soft_write_enable = controller_write || test_write_issue;
  assign soft_write_address = !controller_write ? test_address :
                              (state == CLEAR) ? {slot_index, step[2:0]} :
                              {slot_index, offset[4:2]};
  assign soft_write_mask = (!controller_write || state == CLEAR) ? 4'hF : 4'b0001 << offset[1:0];
  assign soft_write_data = !controller_write ? test_write_data : (state == CLEAR) ? 32'd0 : {4{soft_value}};

  sram_512x32 u_soft_memory (
    .clock         (clock),
    .core_clock    (core_clock),
    .clock_enable  (clock_enable),
    .test_enable   (test_enable),
    .write_enable  (soft_write_enable),
    .write_mask    (soft_write_mask),
    .write_address (soft_write_address),
    .write_data    (soft_write_data),
    .read_enable   (soft_read_enable),
    .read_address  (soft_read_address),
    .read_data     (soft_read_data)
  );

  // TEST ACCESS
  // A write is done in the next cycle and a read two cycles after it is issued, with its data on test_read_data.
  // test_busy stays high through the done cycle, so the request that is still high then starts nothing.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_busy <= 1'b0;
      test_read_stage <= 1'b0;
      test_done <= 1'b0;
    end else begin
      test_busy <= (test_busy && !test_done) || test_read_issue || test_write_issue;
      test_read_stage <= test_read_issue;
      test_done <= test_write_issue || test_read_stage;
    end
  end

  assign test_read_data = soft_read_data;

  // FRAME OUTPUT
  demodulator_frame u_frame (
    .clock         (clock),
    .reset_n       (reset_n),
    .head          (head),
    .head_waiting  (head_waiting),
    .head_received (head_received),
    .send_slot     (send_slot),
    .free          (free),
    .read_request  (sender_request),
    .read_grant    (sender_grant),
    .read_address  (sender_address),
    .read_data     (soft_read_data),
    .frame_data    (frame_data),
    .frame_valid   (frame_valid),
    .frame_last    (frame_last),
    .frame_ready   (frame_ready),
    .frames_sent   (frames_sent)
  );

endmodule
