// Register port: request/acknowledge handshake, configuration and status registers, memory windows.
module reg_port #(
  parameter int HYPOTHESES = 1
) (
  input  logic        clock,
  input  logic        reset_n,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // CONFIGURATION
  output logic        conditioner_enable,
  output logic        detector_enable,
  output logic        engine_enable,
  output logic        dc_enable,
  output logic [3:0]  output_shift,
  output logic        raw_arm,
  output logic [10:0] raw_count,
  output logic [7:0]  factor,
  output logic [23:0] floor,
  output logic [7:0]  drift_step,
  output logic [15:0] search_threshold,
  output logic [3:0]  soft_shift,
  output logic [9:0]  frame_timeout,
  output logic [3:0]  overflow_clear,
  output logic [3:0]  skew_clear,

  // STATUS
  input  logic        raw_busy,
  input  logic        raw_done,
  input  logic [11:0] raw_words,
  input  logic [3:0]  lane_present,
  input  logic [3:0]  lane_overflow,
  input  logic [3:0]  lane_skew_error,
  input  logic [3:0]  lane_aligned,
  input  logic [31:0] lane_absent_count,
  input  logic [11:0] written_count,
  input  logic [31:0] sample_count,
  input  logic [31:0] detector_blocks,
  input  logic [31:0] detector_queued,
  input  logic [31:0] detector_suppressed,
  input  logic [15:0] detector_lost,
  input  logic [15:0] detector_skipped,
  input  logic [8:0]  detector_queue_count,
  input  logic [15:0] engine_dropped,
  input  logic [15:0] engine_no_context,
  input  logic [15:0] engine_searches,
  input  logic [15:0] engine_search_fails,
  input  logic [6:0]  engine_contexts,
  input  logic [31:0] engine_symbols,
  input  logic        engine_busy,
  input  logic        engine_queue_pending,
  input  logic [31:0] frames_sent,
  input  logic [15:0] copy_drops,
  input  logic [15:0] bad_headers,

  // SAMPLE BUFFER
  output logic        register_write_request,
  output logic [11:0] register_write_address,
  output logic [31:0] register_write_data,
  input  logic        register_write_done,
  output logic        register_append_request,
  output logic [31:0] register_append_data,
  input  logic        register_append_done,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data,

  // MEMORY TEST ACCESS
  output logic        test_write,
  output logic [8:0]  test_address,
  output logic [31:0] test_write_data,
  output logic        fft_test_request,
  input  logic        fft_test_done,
  input  logic [31:0] fft_test_read_data,
  output logic        context_test_request,
  input  logic        context_test_done,
  input  logic [31:0] context_test_read_data,
  output logic        soft_test_request,
  input  logic        soft_test_done,
  input  logic [31:0] soft_test_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WAIT,
    HOLD
  } port_state_t;

  port_state_t state;
  logic        request_seen;
  logic [13:0] address;
  logic        write;
  logic [31:0] write_data;

  // COMMAND
  // reg_addr, reg_write and reg_wdata reach no register but these three, which load one cycle after reg_req is
  // first seen high. The inputs are held from two cycles before reg_req rises until reg_ack rises, so the
  // two-cycle multicycle path on them holds.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      address <= '0;
      write <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (state == IDLE && request_seen) begin
        address <= reg_addr;
        write <= reg_write;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (state == IDLE && request_seen) begin
      write_data <= reg_wdata;
    end
  end

  assign register_write_address = address[11:0];
  assign register_write_data = write_data;
  assign register_append_data = write_data;
  assign read_address = address[11:0];
  assign test_write = write;
  assign test_address = address[8:0];
  assign test_write_data = write_data;

  // METAL REVISION
  logic [3:0]  metal_revision;

  revision_bit u_revision0 (.value (metal_revision[0]));
  revision_bit u_revision1 (.value (metal_revision[1]));
  revision_bit u_revision2 (.value (metal_revision[2]));
  revision_bit u_revision3 (.value (metal_revision[3]));

  // DECODE
  logic        in_registers;
  logic        in_buffer;
  logic        in_fft;
  logic        in_context;
  logic        in_soft;
  logic        append;
  logic [31:0] register_value;
  logic        done;
  logic [31:0] memory_value;

  assign in_registers = (address[13:6] == 8'd0);
  assign in_buffer = (address[13:12] == 2'b01) && (address[11:10] != 2'b11);
  assign in_fft = (address[13:9] == 5'b10000);
  assign in_context = (address[13:8] == 6'b100010);
  assign in_soft = (address[13:9] == 5'b10010);
  assign append = in_registers && write && (address[5:0] == 6'h0A);

  always_comb begin
    case (address[5:0])
      6'h00: register_value = {16'h5542, 8'd0, metal_revision, 4'(HYPOTHESES)};
      6'h01: register_value = {20'd0, output_shift, 4'd0,
                               dc_enable, engine_enable, detector_enable, conditioner_enable};
      6'h02: register_value = {5'd0, raw_count, 15'd0, raw_busy};
      6'h03: register_value = {4'd0, raw_words, 14'd0, raw_done, raw_busy};
      6'h04: register_value = {16'd0, lane_aligned, lane_skew_error, lane_overflow, lane_present};
      6'h05: register_value = lane_absent_count;
      6'h08: register_value = {20'd0, written_count};
      6'h09: register_value = sample_count;
      6'h10: register_value = {24'd0, factor};
      6'h11: register_value = {8'd0, floor};
      6'h12: register_value = detector_blocks;
      6'h13: register_value = detector_queued;
      6'h14: register_value = detector_suppressed;
      6'h15: register_value = {detector_skipped, detector_lost};
      6'h16: register_value = {23'd0, detector_queue_count};
      6'h20: register_value = {24'd0, drift_step};
      6'h21: register_value = {16'd0, search_threshold};
      6'h22: register_value = {engine_no_context, engine_dropped};
      6'h23: register_value = {engine_search_fails, engine_searches};
      6'h24: register_value = {25'd0, engine_contexts};
      6'h25: register_value = engine_symbols;
      6'h26: register_value = {30'd0, engine_queue_pending, engine_busy};
      6'h30: register_value = {28'd0, soft_shift};
      6'h31: register_value = {22'd0, frame_timeout};
      6'h32: register_value = frames_sent;
      6'h33: register_value = {bad_headers, copy_drops};
      default: register_value = '0;
    endcase
  end

  assign done = register_write_done || register_append_done || fft_test_done || context_test_done ||
                soft_test_done || read_valid;

  always_comb begin
    memory_value = '0;
    if (in_buffer) begin
      memory_value = read_data;
    end else if (in_fft) begin
      memory_value = fft_test_read_data;
    end else if (in_context) begin
      memory_value = context_test_read_data;
    end else if (in_soft) begin
      memory_value = soft_test_read_data;
    end
  end

  // HANDSHAKE AND ACCESS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      register_write_request <= 1'b0;
      register_append_request <= 1'b0;
      read_request <= 1'b0;
      fft_test_request <= 1'b0;
      context_test_request <= 1'b0;
      soft_test_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (in_registers && !append) begin
            reg_ack <= 1'b1;
            reg_rdata <= write ? 32'd0 : register_value;
            state <= HOLD;
          end else if (in_registers || in_buffer || in_fft || in_context || in_soft) begin
            register_append_request <= append;
            register_write_request <= in_buffer && write;
            read_request <= in_buffer && !write;
            fft_test_request <= in_fft;
            context_test_request <= in_context;
            soft_test_request <= in_soft;
            state <= WAIT;
          end else begin
            reg_ack <= 1'b1;
            state <= HOLD;
          end
        end
        WAIT: begin
          read_request <= read_request && !read_grant;
          if (done) begin
            register_write_request <= 1'b0;
            register_append_request <= 1'b0;
            fft_test_request <= 1'b0;
            context_test_request <= 1'b0;
            soft_test_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= write ? 32'd0 : memory_value;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!request_seen) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CONFIGURATION REGISTERS
  logic register_write;

  assign register_write = (state == ACCESS) && in_registers && write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      conditioner_enable <= 1'b1;
      detector_enable <= 1'b1;
      engine_enable <= 1'b1;
      dc_enable <= 1'b1;
      output_shift <= 4'd10;
      raw_arm <= 1'b0;
      raw_count <= 11'd1535;
      factor <= 8'd16;
      floor <= 24'd256;
      drift_step <= 8'd4;
      search_threshold <= 16'd64;
      soft_shift <= 4'd8;
      frame_timeout <= 10'd512;
      overflow_clear <= '0;
      skew_clear <= '0;
    end else begin
      raw_arm <= 1'b0;
      overflow_clear <= '0;
      skew_clear <= '0;
      if (register_write) begin
        case (address[5:0])
          6'h01: begin
            conditioner_enable <= write_data[0];
            detector_enable <= write_data[1];
            engine_enable <= write_data[2];
            dc_enable <= write_data[3];
            output_shift <= write_data[11:8];
          end
          6'h02: begin
            raw_arm <= write_data[0];
            raw_count <= write_data[26:16];
          end
          6'h04: begin
            overflow_clear <= write_data[7:4];
            skew_clear <= write_data[11:8];
          end
          6'h10: factor <= write_data[7:0];
          6'h11: floor <= write_data[23:0];
          6'h20: drift_step <= write_data[7:0];
          6'h21: search_threshold <= write_data[15:0];
          6'h30: soft_shift <= write_data[3:0];
          6'h31: frame_timeout <= write_data[9:0];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
