// Readiness and window admission of a job against the write pointer, in whole blocks plus an offset.
module engine_admission #(
  parameter int SEARCH_SLACK = 12,
  parameter int TRACK_SLACK = 3
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        evaluate,
  input  logic        search,
  input  logic [22:0] search_block,    // first block of a search
  input  logic [11:0] track_block,     // start block of a tracked burst, modulo 4,096
  input  logic [5:0]  track_symbol,    // its next symbol
  input  logic [31:0] sample_count,
  output logic        decided,         // one cycle after evaluate
  output logic        ready,
  output logic        admitted
);

  // DISTANCE FROM THE FIRST SAMPLE
  // difference is (W - s0) >> 9, and offset is W mod 512, so W - s0 = 512 difference + offset.
  localparam logic [8:0] SEARCH_LIMIT = 9'(512 - SEARCH_SLACK);
  localparam logic [8:0] TRACK_LIMIT = 9'(512 - TRACK_SLACK);

  logic [11:0] age;                    // blocks since the burst started
  logic [23:0] difference;
  logic [8:0]  offset;
  logic [2:0]  low_blocks;             // W >> 9 when W is below 4,096
  logic        beyond_start;
  logic        searching;

  assign age = sample_count[20:9] - track_block;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decided <= 1'b0;
      searching <= 1'b0;
      difference <= '0;
      offset <= '0;
      low_blocks <= '0;
      beyond_start <= 1'b0;
    end else begin
      decided <= evaluate;
      if (evaluate) begin
        searching <= search;
        difference <= search ? {1'b0, sample_count[31:9] - search_block} : {12'd0, age} - {17'd0, track_symbol, 1'b0};
        offset <= sample_count[8:0];
        low_blocks <= sample_count[11:9];
        beyond_start <= (sample_count[31:12] != 20'd0);
      end
    end
  end

  // DECISION
  // A job is ready once its last sample is written, and admitted while its first sample keeps the slack and
  // was written after reset.
  logic       in_window;
  logic       written;
  logic [8:0] limit;                   // largest offset in the last admissible block

  assign limit = searching ? SEARCH_LIMIT : TRACK_LIMIT;
  assign ready = !difference[23] && (difference[22:0] >= (searching ? 23'd4 : 23'd2));
  assign in_window = (difference[22:0] <= 23'd4) || (difference[22:0] == 23'd5 && offset <= limit);
  assign written = beyond_start || (difference[2:0] <= low_blocks);
  assign admitted = in_window && written;

endmodule
