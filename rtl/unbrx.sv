// Ultra-narrowband burst receiver: four lanes in, demodulated frames out.
module unbrx #(
  parameter int HYPOTHESES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [15:0] lane_data0,
  input  logic [15:0] lane_data1,
  input  logic [15:0] lane_data2,
  input  logic [15:0] lane_data3,
  input  logic        lane_valid0,
  input  logic        lane_valid1,
  input  logic        lane_valid2,
  input  logic        lane_valid3,
  input  logic        lane_marker0,
  input  logic        lane_marker1,
  input  logic        lane_marker2,
  input  logic        lane_marker3,

  output logic [31:0] frame_data,
  output logic        frame_valid,
  output logic        frame_last,
  input  logic        frame_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // CLOCKS AND RESETS
  logic       core_clock;
  logic [3:0] lane_clock;
  logic       core_reset_n;
  logic [3:0] lane_reset_n;

  clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .lane_clk     ({lane_clk3, lane_clk2, lane_clk1, lane_clk0}),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .core_rst_n   (core_rst_n),
    .lane_rst_n   ({lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0}),
    .core_clock   (core_clock),
    .lane_clock   (lane_clock),
    .core_reset_n (core_reset_n),
    .lane_reset_n (lane_reset_n)
  );

  // The chains are stitched in the layout, which drives scan_out from the chain ends.
  assign scan_out = '0;

  // LANES
  logic [3:0]  word_available;
  logic [63:0] head_data;
  logic [3:0]  head_marker;
  logic [19:0] fill_level;
  logic [3:0]  lane_in_reset;
  logic [3:0]  lane_pop;
  logic [3:0]  lane_flush;

  lane_rx u_lane_rx0 (
    .lane_clock     (lane_clock[0]),
    .lane_reset_n   (lane_reset_n[0]),
    .lane_data      (lane_data0),
    .lane_valid     (lane_valid0),
    .lane_marker    (lane_marker0),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .word_available (word_available[0]),
    .head_data      (head_data[15:0]),
    .head_marker    (head_marker[0]),
    .fill_level     (fill_level[4:0]),
    .lane_in_reset  (lane_in_reset[0]),
    .pop            (lane_pop[0]),
    .flush          (lane_flush[0])
  );

  lane_rx u_lane_rx1 (
    .lane_clock     (lane_clock[1]),
    .lane_reset_n   (lane_reset_n[1]),
    .lane_data      (lane_data1),
    .lane_valid     (lane_valid1),
    .lane_marker    (lane_marker1),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .word_available (word_available[1]),
    .head_data      (head_data[31:16]),
    .head_marker    (head_marker[1]),
    .fill_level     (fill_level[9:5]),
    .lane_in_reset  (lane_in_reset[1]),
    .pop            (lane_pop[1]),
    .flush          (lane_flush[1])
  );

  lane_rx u_lane_rx2 (
    .lane_clock     (lane_clock[2]),
    .lane_reset_n   (lane_reset_n[2]),
    .lane_data      (lane_data2),
    .lane_valid     (lane_valid2),
    .lane_marker    (lane_marker2),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .word_available (word_available[2]),
    .head_data      (head_data[47:32]),
    .head_marker    (head_marker[2]),
    .fill_level     (fill_level[14:10]),
    .lane_in_reset  (lane_in_reset[2]),
    .pop            (lane_pop[2]),
    .flush          (lane_flush[2])
  );

  lane_rx u_lane_rx3 (
    .lane_clock     (lane_clock[3]),
    .lane_reset_n   (lane_reset_n[3]),
    .lane_data      (lane_data3),
    .lane_valid     (lane_valid3),
    .lane_marker    (lane_marker3),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .word_available (word_available[3]),
    .head_data      (head_data[63:48]),
    .head_marker    (head_marker[3]),
    .fill_level     (fill_level[19:15]),
    .lane_in_reset  (lane_in_reset[3]),
    .pop            (lane_pop[3]),
    .flush          (lane_flush[3])
  );

  // DESKEW
  logic        sample_valid;
  logic [63:0] sample_data;
  logic        sample_block_start;
  logic        sample_ready;
  logic [3:0]  lane_present;
  logic [3:0]  lane_aligned;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_skew_error;
  logic [31:0] lane_absent_count;
  logic [3:0]  overflow_clear;
  logic [3:0]  skew_clear;

  deskew u_deskew (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .word_available     (word_available),
    .head_data          (head_data),
    .head_marker        (head_marker),
    .fill_level         (fill_level),
    .lane_in_reset      (lane_in_reset),
    .pop                (lane_pop),
    .flush              (lane_flush),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_block_start (sample_block_start),
    .sample_ready       (sample_ready),
    .lane_present       (lane_present),
    .lane_aligned       (lane_aligned),
    .lane_overflow      (lane_overflow),
    .lane_skew_error    (lane_skew_error),
    .lane_absent_count  (lane_absent_count),
    .overflow_clear     (overflow_clear),
    .skew_clear         (skew_clear)
  );

  // CONDITIONER
  logic        conditioner_enable;
  logic        dc_enable;
  logic [3:0]  output_shift;
  logic        raw_arm;
  logic [10:0] raw_count;
  logic        raw_busy;
  logic        raw_done;
  logic [11:0] raw_words;
  logic        append_valid;
  logic [31:0] append_data;
  logic        raw_write_valid;
  logic [11:0] raw_write_address;
  logic [31:0] raw_write_data;

  conditioner u_conditioner (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_block_start (sample_block_start),
    .sample_ready       (sample_ready),
    .conditioner_enable (conditioner_enable),
    .dc_enable          (dc_enable),
    .output_shift       (output_shift),
    .raw_arm            (raw_arm),
    .raw_count          (raw_count),
    .raw_busy           (raw_busy),
    .raw_done           (raw_done),
    .raw_words          (raw_words),
    .append_valid       (append_valid),
    .append_data        (append_data),
    .raw_write_valid    (raw_write_valid),
    .raw_write_address  (raw_write_address),
    .raw_write_data     (raw_write_data)
  );

  // SAMPLE BUFFER
  logic        register_write_request;
  logic [11:0] register_write_address;
  logic [31:0] register_write_data;
  logic        register_write_done;
  logic        register_append_request;
  logic [31:0] register_append_data;
  logic        register_append_done;
  logic [2:0]  read_request;
  logic [11:0] register_read_address;
  logic [11:0] detector_read_address;
  logic [11:0] engine_read_address;
  logic [2:0]  read_grant;
  logic [2:0]  read_valid;
  logic [31:0] read_data;
  logic [31:0] sample_count;
  logic [11:0] written_count;
  logic        block_done;

  sample_buffer u_sample_buffer (
    .clock                   (core_clock),
    .test_enable             (scan_en),
    .reset_n                 (core_reset_n),
    .append_valid            (append_valid),
    .append_data             (append_data),
    .raw_write_valid         (raw_write_valid),
    .raw_write_address       (raw_write_address),
    .raw_write_data          (raw_write_data),
    .register_write_request  (register_write_request),
    .register_write_address  (register_write_address),
    .register_write_data     (register_write_data),
    .register_write_done     (register_write_done),
    .register_append_request (register_append_request),
    .register_append_data    (register_append_data),
    .register_append_done    (register_append_done),
    .read_request            (read_request),
    .read_address0           (register_read_address),
    .read_address1           (detector_read_address),
    .read_address2           (engine_read_address),
    .read_grant              (read_grant),
    .read_valid              (read_valid),
    .read_data               (read_data),
    .sample_count            (sample_count),
    .written_count           (written_count),
    .block_done              (block_done)
  );

  // GATED CLOCKS
  // Each gate opens for its unit's own request and for the events that wake the unit from the free-running side.
  logic detector_clock;
  logic engine_clock;
  logic demodulator_clock;
  logic detector_clock_request;
  logic engine_clock_request;
  logic demodulator_clock_request;
  logic detector_wake;
  logic engine_wake;
  logic demodulator_wake;

  logic        test_write;
  logic [8:0]  test_address;
  logic [31:0] test_write_data;
  logic        fft_test_request;
  logic        fft_test_done;
  logic [31:0] fft_test_read_data;
  logic        context_test_request;
  logic        context_test_done;
  logic [31:0] context_test_read_data;
  logic        soft_test_request;
  logic        soft_test_done;
  logic [31:0] soft_test_read_data;

  logic        detector_enable;
  logic        engine_enable;
  logic        queue_valid;
  logic        symbol_valid;

  // The engine must see every change of its enable, or a quick disable and enable after a core reset would
  // pass unseen and the contexts in CTX would not be read again.
  logic engine_enable_seen;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      engine_enable_seen <= 1'b1;
    end else begin
      engine_enable_seen <= engine_enable;
    end
  end

  assign detector_wake    = detector_clock_request | block_done | fft_test_request;
  assign engine_wake      = engine_clock_request | engine_enable | (engine_enable ^ engine_enable_seen) | queue_valid |
                            context_test_request;
  assign demodulator_wake = demodulator_clock_request | symbol_valid | soft_test_request;

  clock_gate u_detector_clock_gate (
    .clock       (core_clock),
    .enable      (detector_wake),
    .test_enable (scan_en),
    .gated_clock (detector_clock)
  );

  clock_gate u_engine_clock_gate (
    .clock       (core_clock),
    .enable      (engine_wake),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  clock_gate u_demodulator_clock_gate (
    .clock       (core_clock),
    .enable      (demodulator_wake),
    .test_enable (scan_en),
    .gated_clock (demodulator_clock)
  );

  // DETECTOR
  logic [7:0]   factor;
  logic [23:0]  floor;
  logic [511:0] engine_mask;
  logic         mask_busy;
  logic         detector_analysing;
  logic [8:0]   queue_bin;
  logic [22:0]  queue_block;
  logic         queue_pop;
  logic [31:0]  detector_blocks;
  logic [31:0]  detector_queued;
  logic [31:0]  detector_suppressed;
  logic [15:0]  detector_lost;
  logic [15:0]  detector_skipped;
  logic [8:0]   detector_queue_count;

  detector #(
    .HYPOTHESES (HYPOTHESES)
  ) u_detector (
    .clock           (detector_clock),
    .core_clock      (core_clock),
    .clock_enable    (detector_wake),
    .test_enable     (scan_en),
    .reset_n         (core_reset_n),
    .block_done      (block_done),
    .sample_count    (sample_count),
    .read_request    (read_request[1]),
    .read_address    (detector_read_address),
    .read_grant      (read_grant[1]),
    .read_valid      (read_valid[1]),
    .read_data       (read_data),
    .detector_enable (detector_enable),
    .factor          (factor),
    .floor           (floor),
    .engine_mask     (engine_mask),
    .mask_busy       (mask_busy),
    .analysing       (detector_analysing),
    .queue_valid     (queue_valid),
    .queue_bin       (queue_bin),
    .queue_block     (queue_block),
    .queue_pop       (queue_pop),
    .blocks          (detector_blocks),
    .queued          (detector_queued),
    .suppressed      (detector_suppressed),
    .lost            (detector_lost),
    .skipped         (detector_skipped),
    .queue_count     (detector_queue_count),
    .test_request    (fft_test_request),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_write_data (test_write_data),
    .test_done       (fft_test_done),
    .test_read_data  (fft_test_read_data),
    .clock_request   (detector_clock_request)
  );

  // ENGINE
  logic [7:0]  drift_step;
  logic [15:0] search_threshold;
  logic        symbol_abort;
  logic [5:0]  symbol_context;
  logic [5:0]  symbol_index;
  logic [15:0] s0_re;
  logic [15:0] s0_im;
  logic [15:0] s1_re;
  logic [15:0] s1_im;
  logic [31:0] reference;
  logic        previous_decision;
  logic [7:0]  header;
  logic        symbol_ready;
  logic        result_valid;
  logic [31:0] new_reference;
  logic        decision;
  logic [7:0]  new_header;
  logic        release_context;
  logic [15:0] engine_dropped;
  logic [15:0] engine_no_context;
  logic [15:0] engine_searches;
  logic [15:0] engine_search_fails;
  logic [31:0] engine_suppressed;
  logic [6:0]  engine_contexts;
  logic [31:0] engine_symbols;
  logic        engine_busy;
  logic        engine_queue_pending;

  engine #(
    .HYPOTHESES (HYPOTHESES)
  ) u_engine (
    .clock             (engine_clock),
    .core_clock        (core_clock),
    .clock_enable      (engine_wake),
    .test_enable       (scan_en),
    .reset_n           (core_reset_n),
    .sample_count      (sample_count),
    .engine_enable     (engine_enable),
    .drift_step        (drift_step),
    .search_threshold  (search_threshold),
    .read_request      (read_request[2]),
    .read_address      (engine_read_address),
    .read_grant        (read_grant[2]),
    .read_valid        (read_valid[2]),
    .read_data         (read_data),
    .queue_valid       (queue_valid),
    .queue_bin         (queue_bin),
    .queue_block       (queue_block),
    .queue_pop         (queue_pop),
    .engine_mask       (engine_mask),
    .mask_busy         (mask_busy),
    .detector_analysing (detector_analysing),
    .symbol_valid      (symbol_valid),
    .symbol_abort      (symbol_abort),
    .symbol_context    (symbol_context),
    .symbol_index      (symbol_index),
    .s0_re             (s0_re),
    .s0_im             (s0_im),
    .s1_re             (s1_re),
    .s1_im             (s1_im),
    .reference         (reference),
    .previous_decision (previous_decision),
    .header            (header),
    .symbol_ready      (symbol_ready),
    .result_valid      (result_valid),
    .new_reference     (new_reference),
    .decision          (decision),
    .new_header        (new_header),
    .release_context   (release_context),
    .test_request      (context_test_request),
    .test_write        (test_write),
    .test_address      (test_address[7:0]),
    .test_write_data   (test_write_data),
    .test_done         (context_test_done),
    .test_read_data    (context_test_read_data),
    .dropped           (engine_dropped),
    .no_context        (engine_no_context),
    .searches          (engine_searches),
    .search_fails      (engine_search_fails),
    .suppressed        (engine_suppressed),
    .contexts_in_use   (engine_contexts),
    .symbols           (engine_symbols),
    .busy              (engine_busy),
    .queue_pending     (engine_queue_pending),
    .clock_request     (engine_clock_request)
  );

  // DEMODULATOR
  logic [3:0]  soft_shift;
  logic [9:0]  frame_timeout;
  logic [31:0] frames_sent;
  logic [15:0] copy_drops;
  logic [15:0] bad_headers;

  demodulator u_demodulator (
    .clock             (demodulator_clock),
    .core_clock        (core_clock),
    .clock_enable      (demodulator_wake),
    .test_enable       (scan_en),
    .reset_n           (core_reset_n),
    .sample_count      (sample_count),
    .soft_shift        (soft_shift),
    .frame_timeout     (frame_timeout),
    .symbol_valid      (symbol_valid),
    .symbol_abort      (symbol_abort),
    .symbol_context    (symbol_context),
    .symbol_index      (symbol_index),
    .s0_re             (s0_re),
    .s0_im             (s0_im),
    .s1_re             (s1_re),
    .s1_im             (s1_im),
    .reference         (reference),
    .previous_decision (previous_decision),
    .header            (header),
    .symbol_ready      (symbol_ready),
    .result_valid      (result_valid),
    .new_reference     (new_reference),
    .decision          (decision),
    .new_header        (new_header),
    .release_context   (release_context),
    .frame_data        (frame_data),
    .frame_valid       (frame_valid),
    .frame_last        (frame_last),
    .frame_ready       (frame_ready),
    .frames_sent       (frames_sent),
    .copy_drops        (copy_drops),
    .bad_headers       (bad_headers),
    .test_request      (soft_test_request),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .test_done         (soft_test_done),
    .test_read_data    (soft_test_read_data),
    .clock_request     (demodulator_clock_request)
  );

  // REGISTER PORT
  // Masked bins dropped by the detector and by the engine's check at the queue head count together.
  logic [31:0] suppressed_total;

  assign suppressed_total = detector_suppressed + engine_suppressed;

  reg_port #(
    .HYPOTHESES (HYPOTHESES)
  ) u_reg_port (
    .clock                   (core_clock),
    .reset_n                 (core_reset_n),
    .reg_req                 (reg_req),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_rdata               (reg_rdata),
    .reg_ack                 (reg_ack),
    .conditioner_enable      (conditioner_enable),
    .detector_enable         (detector_enable),
    .engine_enable           (engine_enable),
    .dc_enable               (dc_enable),
    .output_shift            (output_shift),
    .raw_arm                 (raw_arm),
    .raw_count               (raw_count),
    .factor                  (factor),
    .floor                   (floor),
    .drift_step              (drift_step),
    .search_threshold        (search_threshold),
    .soft_shift              (soft_shift),
    .frame_timeout           (frame_timeout),
    .overflow_clear          (overflow_clear),
    .skew_clear              (skew_clear),
    .raw_busy                (raw_busy),
    .raw_done                (raw_done),
    .raw_words               (raw_words),
    .lane_present            (lane_present),
    .lane_overflow           (lane_overflow),
    .lane_skew_error         (lane_skew_error),
    .lane_aligned            (lane_aligned),
    .lane_absent_count       (lane_absent_count),
    .written_count           (written_count),
    .sample_count            (sample_count),
    .detector_blocks         (detector_blocks),
    .detector_queued         (detector_queued),
    .detector_suppressed     (suppressed_total),
    .detector_lost           (detector_lost),
    .detector_skipped        (detector_skipped),
    .detector_queue_count    (detector_queue_count),
    .engine_dropped          (engine_dropped),
    .engine_no_context       (engine_no_context),
    .engine_searches         (engine_searches),
    .engine_search_fails     (engine_search_fails),
    .engine_contexts         (engine_contexts),
    .engine_symbols          (engine_symbols),
    .engine_busy             (engine_busy),
    .engine_queue_pending    (engine_queue_pending),
    .frames_sent             (frames_sent),
    .copy_drops              (copy_drops),
    .bad_headers             (bad_headers),
    .register_write_request  (register_write_request),
    .register_write_address  (register_write_address),
    .register_write_data     (register_write_data),
    .register_write_done     (register_write_done),
    .register_append_request (register_append_request),
    .register_append_data    (register_append_data),
    .register_append_done    (register_append_done),
    .read_request            (read_request[0]),
    .read_address            (register_read_address),
    .read_grant              (read_grant[0]),
    .read_valid              (read_valid[0]),
    .read_data               (read_data),
    .test_write              (test_write),
    .test_address            (test_address),
    .test_write_data         (test_write_data),
    .fft_test_request        (fft_test_request),
    .fft_test_done           (fft_test_done),
    .fft_test_read_data      (fft_test_read_data),
    .context_test_request    (context_test_request),
    .context_test_done       (context_test_done),
    .context_test_read_data  (context_test_read_data),
    .soft_test_request       (soft_test_request),
    .soft_test_done          (soft_test_done),
    .soft_test_read_data     (soft_test_read_data)
  );

endmodule
