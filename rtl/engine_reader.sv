// Sample buffer reads of one pass, and the position within the job of each sample returned.
module engine_reader (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [2:0]  start_bank,      // the job starts at word 0 of this bank
  input  logic        two_symbols,     // 2,048 words for a search, else 1,024
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  output logic        sample_restart,
  output logic        sample_capture,
  output logic        sample_last
);

  // REQUESTS
  // The request stays high while words are left; a lost grant simply holds the address for the next cycle.
  logic [11:0] words_left;
  logic        long_job;
  logic [10:0] received;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      read_address <= '0;
      words_left <= '0;
      long_job <= 1'b0;
    end else if (start) begin
      read_request <= 1'b1;
      read_address <= {start_bank, 9'd0};
      words_left <= two_symbols ? 12'd2048 : 12'd1024;
      long_job <= two_symbols;
    end else if (read_request && read_grant) begin
      read_request <= (words_left != 12'd1);
      words_left <= words_left - 12'd1;
      if (read_address[8:0] != 9'd511) begin
        read_address <= read_address + 12'd1;
      end else if (read_address[11:9] == 3'd5) begin
        read_address <= '0;
      end else begin
        read_address <= {read_address[11:9] + 3'd1, 9'd0};
      end
    end
  end

  // SAMPLE POSITION
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      received <= '0;
    end else if (start) begin
      received <= '0;
    end else if (read_valid) begin
      received <= received + 11'd1;
    end
  end

  assign sample_restart = (received[9:0] == 10'd0);
  assign sample_capture = (received == 11'd1024);
  assign sample_last = (received == {long_job, 10'h3FF});

endmodule
