// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  input  logic scan_reset_n,
  output logic synchronized_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypass gives the tester direct control of every reset in the domain.
  assign synchronized_reset_n = scan_mode ? scan_reset_n : stage2;

endmodule
