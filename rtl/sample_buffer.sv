// Circular 3,072-word sample buffer in six banks with write arbitration and a shared read port.
module sample_buffer (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        reset_n,
  input  logic        append_valid,
  input  logic [31:0] append_data,
  input  logic        raw_write_valid,
  input  logic [11:0] raw_write_address,
  input  logic [31:0] raw_write_data,
  input  logic        register_write_request,
  input  logic [11:0] register_write_address,
  input  logic [31:0] register_write_data,
  output logic        register_write_done,
  input  logic        register_append_request,
  input  logic [31:0] register_append_data,
  output logic        register_append_done,
  input  logic [2:0]  read_request,           // register port, detector, engine
  input  logic [11:0] read_address0,
  input  logic [11:0] read_address1,
  input  logic [11:0] read_address2,
  output logic [2:0]  read_grant,
  output logic [2:0]  read_valid,
  output logic [31:0] read_data,
  output logic [31:0] sample_count,
  output logic [11:0] written_count,
  output logic        block_done
);

  localparam int BANKS = 6;
  localparam logic [11:0] LAST_ADDRESS = 12'd3071;
  localparam logic [11:0] FULL_COUNT = 12'd3072;

  logic              conditioner_write;
  logic              register_may_write;
  logic              window_write;
  logic              register_append;
  logic              pointer_write;
  logic              any_write;
  logic [11:0]       write_pointer;
  logic [11:0]       write_address;
  logic [31:0]       write_data;
  logic [BANKS-1:0]  bank_write;
  logic [8:0]        bank_write_address;
  logic [31:0]       bank_write_data;

  logic [11:0]       read_address;
  logic [BANKS-1:0]  bank_read;
  logic [8:0]        bank_read_address;
  logic [BANKS-1:0]  bank_stage [2];        // bank read, in cycles 2 and 3 after the grant
  logic [2:0]        grant_stage [3];       // grant, in cycles 1 to 3 after it
  logic [31:0]       bank_data [BANKS];
  logic [31:0]       selected_data;

  // WRITE ARBITRATION
  // Conditioner and raw capture writes go first. A register-port write waits
  // for a free cycle, and the cycle of its done pulse takes no new request.
  assign conditioner_write = append_valid | raw_write_valid;
  assign register_may_write = ~register_write_done & ~register_append_done & ~conditioner_write;
  assign window_write = register_write_request & register_may_write;
  assign register_append = register_append_request & ~register_write_request & register_may_write;
  assign pointer_write = append_valid | register_append;
  assign any_write = conditioner_write | window_write | register_append;

  always_comb begin
    if (raw_write_valid) begin
      write_address = raw_write_address;
      write_data = raw_write_data;
    end else if (window_write) begin
      write_address = register_write_address;
      write_data = register_write_data;
    end else begin
      write_address = write_pointer;
      write_data = append_valid ? append_data : register_append_data;
    end
  end

  // WRITE POINTER AND COUNTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      sample_count <= '0;
      written_count <= '0;
      block_done <= 1'b0;
      register_write_done <= 1'b0;
      register_append_done <= 1'b0;
    end else begin
      if (pointer_write) begin
        write_pointer <= (write_pointer == LAST_ADDRESS) ? 12'd0 : write_pointer + 12'd1;
        sample_count <= sample_count + 32'd1;
      end
      if (pointer_write & (written_count != FULL_COUNT)) begin
        written_count <= written_count + 12'd1;
      end
      block_done <= pointer_write & (write_pointer[8:0] == 9'd511);
      register_write_done <= window_write;
      register_append_done <= register_append;
    end
  end

  // WRITE REGISTER
  // Addresses 3,072 and above select no bank, so such writes are dropped.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_write <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write[b] <= any_write & (write_address[11:9] == 3'(b));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (any_write) begin
      bank_write_address <= write_address[8:0];
      bank_write_data <= write_data;
    end
  end

  // READ ARBITRATION
  assign read_grant[0] = read_request[0];
  assign read_grant[1] = read_request[1] & ~read_request[0];
  assign read_grant[2] = read_request[2] & ~read_request[1] & ~read_request[0];

  always_comb begin
    if (read_request[0]) begin
      read_address = read_address0;
    end else if (read_request[1]) begin
      read_address = read_address1;
    end else begin
      read_address = read_address2;
    end
  end

  // READ PIPELINE
  // Cycle 0 registers the address, the macros read in cycle 1 and the
  // wrappers capture in cycle 2; cycle 3 selects the bank, and the data
  // leaves in cycle 4.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_read <= '0;
      bank_stage[0] <= '0;
      bank_stage[1] <= '0;
      grant_stage[0] <= '0;
      grant_stage[1] <= '0;
      grant_stage[2] <= '0;
      read_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_read[b] <= (read_request != 3'd0) & (read_address[11:9] == 3'(b));
      end
      bank_stage[0] <= bank_read;
      bank_stage[1] <= bank_stage[0];
      grant_stage[0] <= read_grant;
      grant_stage[1] <= grant_stage[0];
      grant_stage[2] <= grant_stage[1];
      read_valid <= grant_stage[2];
    end
  end

  always_ff @(posedge clock) begin
    if (read_request != 3'd0) begin
      bank_read_address <= read_address[8:0];
    end
  end

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_data = selected_data | (bank_data[b] & {32{bank_stage[1][b]}});
    end
  end

  always_ff @(posedge clock) begin
    read_data <= selected_data;
  end

  // BANKS
  sram_512x32 u_bank0 (
    .clock         (clock),
    .core_clock    (clock),
    .clock_enable  (1'b1),
    .test_enable   (test_enable),
    .write_enable  (bank_write[0]),
    .write_mask    (4'hf),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_data[0])
  );

  sram_512x32 u_bank1 (
    .clock         (clock),
    .core_clock    (clock),
    .clock_enable  (1'b1),
    .test_enable   (test_enable),
    .write_enable  (bank_write[1]),
    .write_mask    (4'hf),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_data[1])
  );

  sram_512x32 u_bank2 (
    .clock         (clock),
    .core_clock    (clock),
    .clock_enable  (1'b1),
    .test_enable   (test_enable),
    .write_enable  (bank_write[2]),
    .write_mask    (4'hf),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read[2]),
    .read_address  (bank_read_address),
    .read_data     (bank_data[2])
  );

  sram_512x32 u_bank3 (
    .clock         (clock),
    .core_clock    (clock),
    .clock_enable  (1'b1),
    .test_enable   (test_enable),
    .write_enable  (bank_write[3]),
    .write_mask    (4'hf),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read[3]),
    .read_address  (bank_read_address),
    .read_data     (bank_data[3])
  );

  sram_512x32 u_bank4 (
    .clock         (clock),
    .core_clock    (clock),
    .clock_enable  (1'b1),
    .test_enable   (test_enable),
    .write_enable  (bank_write[4]),
    .write_mask    (4'hf),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read[4]),
    .read_address  (bank_read_address),
    .read_data     (bank_data[4])
  );

  sram_512x32 u_bank5 (
    .clock         (clock),
    .core_clock    (clock),
    .clock_enable  (1'b1),
    .test_enable   (test_enable),
    .write_enable  (bank_write[5]),
    .write_mask    (4'hf),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read[5]),
    .read_address  (bank_read_address),
    .read_data     (bank_data[5])
  );

endmodule
