// Aligns the four lanes on their block markers and fills absent lanes with zero.
module deskew (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [3:0]  word_available,
  input  logic [63:0] head_data,
  input  logic [3:0]  head_marker,
  input  logic [19:0] fill_level,
  input  logic [3:0]  lane_in_reset,
  output logic [3:0]  pop,
  output logic [3:0]  flush,
  output logic        sample_valid,
  output logic [63:0] sample_data,
  output logic        sample_block_start,
  input  logic        sample_ready,
  output logic [3:0]  lane_present,
  output logic [3:0]  lane_aligned,
  output logic [3:0]  lane_overflow,
  output logic [3:0]  lane_skew_error,
  output logic [31:0] lane_absent_count,
  input  logic [3:0]  overflow_clear,
  input  logic [3:0]  skew_clear
);

  logic [3:0]        view_reset;
  logic [3:0]        view_available;
  logic [3:0]        view_backlog;       // nine or more words held
  logic [3:0]        view_full;
  logic [3:0][16:0]  view_head;          // marker and data
  logic              view_fresh;
  logic [3:0]        at_marker;
  logic [3:0]        stream;
  logic              stream_backlog;
  logic              stream_held;        // a lane in the stream that is not starved
  logic [3:0]        starved;
  logic [3:0]        marked;
  logic [3:0]        unmarked;
  logic [3:0]        ahead;
  logic [3:0]        misaligned;
  logic [3:0]        kept;
  logic [3:0]        seeking;
  logic [3:0]        joining;
  logic [3:0]        discard;
  logic [3:0]        waiting;
  logic [3:0]        silent;             // out of reset, empty while another lane holds nine words
  logic              any_backlog;
  logic [3:0]        early;
  logic [3:0]        leaving;
  logic [3:0]        emitted_lanes;
  logic [3:0]        skew_event;
  logic [7:0]        block_count;        // aligned samples since the block start
  logic              block_due;
  logic              block_start;
  logic              complete;
  logic              window_passed;
  logic              ready_to_emit;
  logic              slot_free;
  logic              emit;

  // LANE VIEW
  // The lane state is registered once, and a decision is taken only on a view
  // that no pop or flush has made stale. This also paces the output to one
  // sample every two cycles.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      view_reset <= 4'hf;
      view_available <= 4'h0;
      view_backlog <= 4'h0;
      view_full <= 4'h0;
      view_fresh <= 1'b0;
    end else begin
      view_reset <= lane_in_reset;
      view_available <= word_available;
      for (int lane = 0; lane < 4; lane++) begin
        view_backlog[lane] <= (fill_level[5 * lane +: 5] >= 5'd9);
        view_full[lane] <= fill_level[5 * lane + 4];
      end
      view_fresh <= ~(|pop) & ~(|flush);
    end
  end

  // The head word is taken in every cycle, since it is read only with view_available; a load enable would cost
  // the slower enable flop on the storage array's 6 ns crossing bound.
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      view_head[lane] <= {head_marker[lane], head_data[16 * lane +: 16]};
    end
  end

  // LANES IN THE STREAM
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      at_marker[lane] = view_available[lane] & view_head[lane][16];
    end
  end

  assign stream = lane_aligned & ~view_reset & ~view_full;
  assign stream_backlog = |(stream & view_backlog);
  assign starved = stream & ~view_available & {4{stream_backlog}};
  assign stream_held = |(stream & (view_available | ~{4{stream_backlog}}));
  assign marked = stream & at_marker;
  assign unmarked = stream & view_available & ~at_marker;
  assign complete = &(view_available | ~stream) | stream_backlog;

  // BLOCK START
  // The count of aligned samples places the block start, so that one lane that
  // lost or repeated a word cannot move it. An earlier marker on every lane in
  // the stream starts a block, since the whole stream has lost a word.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      block_count <= 8'd0;
    end else if (emit) begin
      block_count <= block_start ? 8'd1 : block_count + 8'd1;
    end
  end

  assign block_due = (block_count == 8'd0);
  assign block_start = (|marked & (block_due | ~(|unmarked))) | (~stream_held & (|joining));

  // A lane in the stream has slipped when it has no marker at a block start or
  // shows one at any other sample, and it realigns like a returning lane. An
  // early marker stays at the head of its buffer, where it can join the block
  // start. With no marker at the due block start, every lane leaves.
  assign ahead = marked & {4{complete & ~block_due & (|unmarked)}};
  assign misaligned = (unmarked & {4{block_due}}) | ahead;
  assign kept = stream & ~starved & ~misaligned;
  assign leaving = lane_aligned & (view_reset | view_full | starved | misaligned);

  // LANES LOOKING FOR A MARKER
  assign seeking = ~lane_aligned & ~view_reset & ~view_full;
  assign joining = seeking & at_marker;
  assign discard = seeking & view_available & ~at_marker;
  assign waiting = seeking & ~silent & ~at_marker;

  // EMIT DECISION
  assign window_passed = |((marked | joining) & view_backlog);
  assign any_backlog = stream_backlog | window_passed;
  assign ready_to_emit = complete & (block_start ? (~(|waiting) | window_passed) : (stream_held & ~block_due));
  assign slot_free = ~sample_valid | sample_ready;
  assign emit = view_fresh & slot_free & ready_to_emit;
  assign emitted_lanes = kept | (joining & {4{block_start}});

  // An early marker is dropped once it has waited past the window, and the
  // lane then waits for its next one.
  assign early = joining & view_backlog & ~{4{block_start}};

  assign pop = ({4{emit}} & emitted_lanes) | ({4{view_fresh}} & (discard | early));
  assign flush = {4{view_fresh}} & view_full;

  // LANE STATE
  assign skew_event = ({4{view_fresh}} & misaligned) | ({4{emit & block_start}} & waiting);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_aligned <= 4'h0;
      lane_present <= 4'h0;
      lane_overflow <= 4'h0;
      lane_skew_error <= 4'h0;
      lane_absent_count <= 32'd0;
      silent <= 4'h0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (view_fresh & leaving[lane]) begin
          lane_aligned[lane] <= 1'b0;
        end else if (emit & emitted_lanes[lane]) begin
          lane_aligned[lane] <= 1'b1;
        end

        if (view_reset[lane]) begin
          lane_present[lane] <= 1'b0;
        end else if (view_available[lane]) begin
          lane_present[lane] <= 1'b1;
        end else if (stream_backlog) begin
          lane_present[lane] <= 1'b0;
        end

        // A lane just out of reset is waited for at a block start until it is seen to be silent.
        if (view_reset[lane] | view_available[lane]) begin
          silent[lane] <= 1'b0;
        end else if (any_backlog) begin
          silent[lane] <= 1'b1;
        end

        if (flush[lane]) begin
          lane_overflow[lane] <= 1'b1;
        end else if (overflow_clear[lane]) begin
          lane_overflow[lane] <= 1'b0;
        end

        if (skew_event[lane]) begin
          lane_skew_error[lane] <= 1'b1;
        end else if (skew_clear[lane]) begin
          lane_skew_error[lane] <= 1'b0;
        end

        if (view_fresh & leaving[lane] & (lane_absent_count[8 * lane +: 8] != 8'hff)) begin
          lane_absent_count[8 * lane +: 8] <= lane_absent_count[8 * lane +: 8] + 8'd1;
        end
      end
    end
  end

  // ALIGNED SAMPLE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_block_start <= 1'b0;
    end else if (emit) begin
      sample_valid <= 1'b1;
      sample_block_start <= block_start;
    end else if (sample_ready) begin
      sample_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (emit) begin
      for (int lane = 0; lane < 4; lane++) begin
        sample_data[16 * lane +: 16] <= emitted_lanes[lane] ? view_head[lane][15:0] : 16'd0;
      end
    end
  end

endmodule
