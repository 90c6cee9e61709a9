// Frame output: sends the lowest waiting slot as a header beat and eight beats of soft values.
module demodulator_frame (
  input  logic        clock,
  input  logic        reset_n,

  // SLOTS
  input  logic [5:0]  head,
  input  logic        head_waiting,
  input  logic [2:0]  head_received,
  output logic [5:0]  send_slot,
  output logic        free,

  // SOFT READS
  output logic        read_request,
  input  logic        read_grant,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,

  // FRAME STREAM
  output logic [31:0] frame_data,
  output logic        frame_valid,
  output logic        frame_last,
  input  logic        frame_ready,
  output logic [31:0] frames_sent
);

  typedef enum logic [2:0] {
    SELECT,
    HEADER,
    PAYLOAD,
    DRAIN,
    RELEASE
  } sender_t;

  sender_t     sender;
  logic        scanning;               // the ring has passed slot 0 since the selection began
  logic [2:0]  send_received;
  logic [2:0]  beat;
  logic        read_pending;           // read granted in the previous cycle
  logic        read_arrival;           // its data is on read_data now
  logic        stage_valid;
  logic        stage_last;
  logic [31:0] stage_data;
  logic        output_open;
  logic        last_accepted;

  // SEQUENCE
  assign read_request = (sender == PAYLOAD) && !stage_valid && !read_pending && !read_arrival;
  assign read_address = {send_slot, beat};
  assign free = (sender == RELEASE);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sender <= SELECT;
      scanning <= 1'b0;
      send_slot <= '0;
      send_received <= '0;
      beat <= '0;
      read_pending <= 1'b0;
      read_arrival <= 1'b0;
      frames_sent <= '0;
    end else begin
      case (sender)
        // The first waiting slot at the head after slot 0 is the lowest one, since slots only change there.
        SELECT: begin
          scanning <= scanning || (head == 6'd0);
          if ((scanning || head == 6'd0) && head_waiting) begin
            scanning <= 1'b0;
            send_slot <= head;
            send_received <= head_received;
            sender <= HEADER;
          end
        end
        HEADER: begin
          if (!stage_valid) begin
            sender <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (read_arrival && beat == 3'd7) begin
            sender <= DRAIN;
          end
        end
        DRAIN: begin
          if (last_accepted) begin
            sender <= RELEASE;
          end
        end
        RELEASE: begin
          if (head == send_slot) begin
            sender <= SELECT;
          end
        end
      endcase
      read_pending <= read_request && read_grant;
      read_arrival <= read_pending;
      if (read_arrival) begin
        beat <= beat + 3'd1;
      end
      if (last_accepted) begin
        frames_sent <= frames_sent + 32'd1;
      end
    end
  end

  // STAGE
  // The next beat waits here, so frame_ready only has to steer the output registers.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else if (sender == HEADER && !stage_valid) begin
      stage_valid <= 1'b1;
      stage_last <= 1'b0;
    end else if (read_arrival) begin
      stage_valid <= 1'b1;
      stage_last <= (beat == 3'd7);
    end else if (output_open) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (sender == HEADER && !stage_valid) begin
      stage_data <= {send_slot, send_received, 23'd0};
    end else if (read_arrival) begin
      stage_data <= read_data;
    end
  end

  // OUTPUT REGISTERS
  assign output_open = !frame_valid || frame_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
      frame_last <= 1'b0;
      frame_data <= '0;
      last_accepted <= 1'b0;
    end else begin
      if (output_open) begin
        frame_valid <= stage_valid;
        frame_last <= stage_valid && stage_last;
      end
      if (output_open && stage_valid) begin
        frame_data <= stage_data;
      end
      last_accepted <= frame_valid && frame_ready && frame_last;
    end
  end

endmodule
