// Simple dual-port 512x32 memory with a registered read port and a clock gate on each port.
module sram_512x32 (
  input  logic        clock,
  input  logic        core_clock,           // ahead of any unit clock gate
  input  logic        clock_enable,         // enable of the unit gate in front of clock
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic [31:0] unused_data;
  logic        read_pending;
  logic        write_clock;
  logic        read_clock;

  // PORT CLOCKS
  // The macro draws power on every clock edge whatever its chip selects, so each port's clock runs only in the
  // cycles of that port's accesses. Both gates take the free clock and the unit gate's enable, so that no gate
  // stands behind another. A stopped read clock holds the read data on the pins until it is captured.
  clock_gate u_write_clock_gate (
    .clock       (core_clock),
    .enable      (clock_enable & write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  clock_gate u_read_clock_gate (
    .clock       (core_clock),
    .enable      (clock_enable & read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_data),
    .clk1   (read_clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // READ CAPTURE
  always_ff @(posedge clock) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
