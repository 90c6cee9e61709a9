// Lane input register and elastic buffer from a lane clock into the core clock.
module lane_rx (
  input  logic        lane_clock,
  input  logic        lane_reset_n,
  input  logic [15:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_marker,
  input  logic        core_clock,
  input  logic        core_reset_n,
  output logic        word_available,
  output logic [15:0] head_data,
  output logic        head_marker,
  output logic [4:0]  fill_level,
  output logic        lane_in_reset,
  input  logic        pop,
  input  logic        flush
);

  logic               input_valid;
  logic [16:0]        input_word;         // marker and data
  logic [15:0][16:0]  entries;
  logic               write_enabled;
  logic [4:0]         write_pointer;
  logic [4:0]         write_gray;
  logic [4:0]         write_next;
  logic [4:0]         read_gray_lane;
  logic               full;
  logic               write_word;
  logic               word_dropped;
  logic               drop_core;
  logic               lane_ready;
  logic [4:0]         write_gray_core;
  logic [4:0]         write_count;
  logic [4:0]         read_pointer;
  logic [4:0]         read_gray;
  logic [4:0]         read_next;
  logic [4:0]         difference;

  // INPUT REGISTER
  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    input_word <= {lane_marker, lane_data};
  end

  // WRITE SIDE
  // The lane writes only after the core has seen both resets released, so a
  // reset on either side leaves the pair of pointers cleared together.
  sync_cell u_core_reset_copy (
    .clock    (lane_clock),
    .reset_n  (lane_reset_n),
    .data_in  (lane_ready),
    .data_out (write_enabled)
  );

  sync_cell #(.WIDTH(5)) u_read_gray_sync (
    .clock    (lane_clock),
    .reset_n  (lane_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_lane)
  );

  assign full = (write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]});
  assign write_word = input_valid & write_enabled & ~full;
  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (!write_enabled) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_word) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // A word that finds the buffer full is dropped and flagged to the core. The
  // core cannot infer the drop from its own fill level, because its pops during
  // the read pointer's synchronizer delay can keep that level below 16. The
  // flag lasts a lane cycle, which is longer than two core cycles.
  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      word_dropped <= 1'b0;
    end else begin
      word_dropped <= input_valid & write_enabled & full;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (write_word) begin
      entries[write_pointer[3:0]] <= input_word;
    end
  end

  // READ SIDE
  sync_cell u_lane_reset_copy (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (lane_reset_n),
    .data_out (lane_ready)
  );

  sync_cell #(.WIDTH(5)) u_write_gray_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  sync_cell u_drop_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (word_dropped),
    .data_out (drop_core)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_count[bit_index] = ^(write_gray_core >> bit_index);
    end
  end

  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (!lane_ready) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (flush) begin
      read_pointer <= write_count;
      read_gray <= write_gray_core;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // CORE OUTPUTS
  // Outputs are forced empty while the lane reset's copy clears the read pointer,
  // because the pointers pass through an inconsistent state for that cycle. A
  // dropped word reads as a full buffer.
  assign difference = write_count - read_pointer;
  assign fill_level = !lane_ready ? 5'd0 : drop_core ? 5'd16 : difference;
  assign word_available = lane_ready & (write_gray_core != read_gray);
  assign lane_in_reset = ~lane_ready;

  // Entries behind the synchronized write pointer are stable when read here.
  assign head_data = entries[read_pointer[3:0]][15:0];
  assign head_marker = entries[read_pointer[3:0]][16];

endmodule
