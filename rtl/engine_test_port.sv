// Register-port access to the context memory in cycles that the engine leaves free.
module engine_test_port (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       test_request,
  input  logic       test_write,
  input  logic [7:0] test_address,
  output logic       test_done,
  input  logic       engine_read,
  input  logic       engine_write,
  input  logic [7:0] engine_write_address,
  output logic       read_issue,
  output logic       write_issue,
  output logic       active
);

  // ISSUE
  // A read never goes out in the cycle the engine writes the same word, so it returns the new word.
  logic busy;
  logic served;
  logic read_stage;
  logic pending;

  assign pending = test_request && !busy && !served;
  assign write_issue = pending && test_write && !engine_write;
  assign read_issue = pending && !test_write && !engine_read && !(engine_write && engine_write_address == test_address);

  // DONE
  // A write is done in the next cycle and a read two cycles after it goes out, with its data then on the
  // memory's read port. served holds off a second access until the request has fallen. The clock is kept
  // running while the request is high, so that served is cleared in the cycle the request falls.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      served <= 1'b0;
      read_stage <= 1'b0;
      test_done <= 1'b0;
    end else begin
      busy <= (busy && !test_done) || read_issue || write_issue;
      served <= test_request && (served || test_done);
      read_stage <= read_issue;
      test_done <= write_issue || read_stage;
    end
  end

  assign active = busy || test_request;

endmodule
