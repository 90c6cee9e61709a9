// Burst engine: job scheduling, search and tracking over the sample buffer, contexts and the occupied-bin mask.
module engine #(
  parameter int HYPOTHESES = 1
) (
  input  logic         clock,
  input  logic         core_clock,            // ahead of the unit's clock gate
  input  logic         clock_enable,          // the unit's clock gate enable
  input  logic         test_enable,
  input  logic         reset_n,
  input  logic [31:0]  sample_count,

  // CONFIGURATION
  input  logic         engine_enable,
  input  logic [7:0]   drift_step,
  input  logic [15:0]  search_threshold,

  // SAMPLE BUFFER READ PORT
  output logic         read_request,
  output logic [11:0]  read_address,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  // DETECTION QUEUE AND MASK
  input  logic         queue_valid,
  input  logic [8:0]   queue_bin,
  input  logic [22:0]  queue_block,
  output logic         queue_pop,
  output logic [511:0] engine_mask,
  output logic         mask_busy,
  input  logic         detector_analysing,

  // DEMODULATOR
  output logic         symbol_valid,
  output logic         symbol_abort,
  output logic [5:0]   symbol_context,
  output logic [5:0]   symbol_index,
  output logic [15:0]  s0_re,
  output logic [15:0]  s0_im,
  output logic [15:0]  s1_re,
  output logic [15:0]  s1_im,
  output logic [31:0]  reference,
  output logic         previous_decision,
  output logic [7:0]   header,
  input  logic         symbol_ready,
  input  logic         result_valid,
  input  logic [31:0]  new_reference,
  input  logic         decision,
  input  logic [7:0]   new_header,
  input  logic         release_context,

  // CTX TEST ACCESS
  input  logic         test_request,
  input  logic         test_write,
  input  logic [7:0]   test_address,
  input  logic [31:0]  test_write_data,
  output logic         test_done,
  output logic [31:0]  test_read_data,

  // STATUS
  output logic [15:0]  dropped,        // jobs refused by window admission
  output logic [15:0]  no_context,     // detections refused for lack of a free context
  output logic [15:0]  searches,
  output logic [15:0]  search_fails,
  output logic [31:0]  suppressed,     // queue heads dropped because their bin was masked
  output logic [6:0]   contexts_in_use,
  output logic [31:0]  symbols,
  output logic         busy,
  output logic         queue_pending,

  output logic         clock_request
);

  // PARAMETERS
  localparam int PASSES = 8 / HYPOTHESES;
  localparam int SLOT_BITS = (HYPOTHESES == 4) ? 2 : 1;
  localparam int TERMS = 32 * HYPOTHESES;
  localparam int POST_LAST = TERMS + 5;

  // The slack in words is ceil(job cycles / 813.8) + 1, written in integers.
  localparam int SEARCH_SLACK = (163840 / HYPOTHESES + 8137) / 8138 + 1;
  localparam int TRACK_SLACK = (10240 + 8137) / 8138 + 1;

  if (HYPOTHESES != 1 && HYPOTHESES != 2 && HYPOTHESES != 4) begin : hypotheses_check
    // Elaboration stops here because the module does not exist.
    hypotheses_must_be_1_2_or_4 u_stop ();
  end

  typedef enum logic [3:0] {
    IDLE,
    SWEEP,
    QUEUE,
    SEARCH_LOAD,
    SEARCH_RUN,
    SEARCH_POST,
    SEARCH_END,
    FETCH,
    TRACK_RUN,
    OFFER,
    RESULT,
    RELEASE,
    WRITE
  } state_t;

  typedef enum logic [1:0] {
    SWEEP_VALID,
    SWEEP_MASK,
    SWEEP_SCAN
  } sweep_t;

  typedef enum logic [1:0] {
    QUEUE_WAIT,
    QUEUE_DROP,
    QUEUE_SUPPRESS,
    QUEUE_SEARCH
  } queue_action_t;

  function automatic logic [8:0] bin_of(input logic [23:0] frequency);
    return frequency[23:15] + {8'd0, frequency[14]};
  endfunction

  // Buffer bank of a block: block mod 6 = 2 ((block >> 1) mod 3) + block[0], with the mod 3 by digit sums.
  function automatic logic [2:0] bank_of(input logic [22:0] block);
    logic [5:0] digits;
    logic [3:0] folded;
    logic [1:0] residue;
    digits = '0;
    for (int k = 0; k < 11; k++) begin
      digits = digits + {4'd0, block[2 * k + 1 +: 2]};
    end
    folded = {2'd0, digits[1:0]} + {2'd0, digits[3:2]} + {2'd0, digits[5:4]};
    case (folded)
      4'd1, 4'd4, 4'd7: residue = 2'd1;
      4'd2, 4'd5, 4'd8: residue = 2'd2;
      default: residue = 2'd0;
    endcase
    return {residue, block[0]};
  endfunction

  function automatic logic [5:0] lowest_free(input logic [63:0] used);
    lowest_free = '0;
    for (int k = 63; k >= 0; k--) begin
      if (!used[k]) begin
        lowest_free = 6'(k);
      end
    end
  endfunction

  // (S0 + S1) >>> 9 of two 16-bit values always fits 8 bits, so its saturation needs no logic.
  function automatic logic [7:0] reference_part(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] total;
    total = {first[15], first} + {second[15], second};
    return total[16:9];
  endfunction

  // INPUT COPIES
  // Leaving reset counts as enabled, so reset is no enable edge: CTX holds no defined contexts after power-up.
  logic        enabled;
  logic [31:0] write_count;
  logic [7:0]  drift_setting;
  logic [15:0] threshold_setting;
  logic        block_parity;
  logic        queue_seen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enabled <= 1'b1;
      write_count <= '0;
      drift_setting <= '0;
      threshold_setting <= '0;
      block_parity <= 1'b0;
      queue_seen <= 1'b0;
    end else begin
      enabled <= engine_enable;
      write_count <= sample_count;
      drift_setting <= drift_step;
      threshold_setting <= search_threshold;
      block_parity <= write_count[9];
      queue_seen <= queue_valid;
    end
  end

  assign queue_pending = queue_seen;

  // DECLARATIONS
  state_t               state;
  logic [7:0]           step;
  sweep_t               sweep_kind;
  logic [6:0]           sweep_index;
  logic                 sweep_issue;
  logic                 sweep_read1;
  logic                 sweep_read2;
  logic [5:0]           sweep_slot1;
  logic [5:0]           sweep_slot2;
  logic [5:0]           scan_slot;
  logic                 sweep_done;
  logic                 hit;
  logic                 load_request;
  logic                 scan_request;
  logic [63:0]          valid;
  logic                 tracking;
  logic                 aborting;      // the job hands a refused track to the demodulator
  logic                 muting;        // the job advances a muted context without a datapath run
  logic                 scan_muted;
  logic                 finishing;     // the job's symbol is the burst's last
  logic                 allocating;
  logic                 write_free;
  logic                 write_muted;
  logic                 write_short;   // words 0 and 1 only
  logic                 rebuild_after;
  logic [2:0]           pass;
  queue_action_t        queue_action;
  logic                 threshold_met;
  logic                 free_any;
  logic [5:0]           free_index;

  logic [5:0]           job_context;
  logic [29:0]          job_word;      // word 0 below the valid bit: bin, h, n, b
  logic [7:0]           job_header;
  logic                 job_decision;
  logic [31:0]          job_reference;
  logic [8:0]           job_bin;
  logic [22:0]          job_block;     // first block of the job
  logic                 job_masked;
  logic [8:0]           bin_before;
  logic [13:0]          symbol_drift;  // frequency change over one symbol, in units of 2^10
  logic [23:0]          muted_frequency;
  logic                 muted_moves;
  logic [2:0]           start_bank;

  logic [2:0]           best_hypothesis;
  logic [23:0]          best_phase;
  logic [23:0]          best_frequency;
  logic [31:0]          best_reference;
  logic [33:0]          best_energy;
  logic                 better;
  logic [SLOT_BITS-1:0] better_slot;

  logic                 mask_clear;
  logic                 mask_set;
  logic [8:0]           mask_bin;

  logic                 admission_evaluate;
  logic                 admission_decided;
  logic                 admission_ready;
  logic                 admission_admitted;

  logic                 context_read_enable;
  logic [7:0]           context_read_address;
  logic [31:0]          context_read_data;
  logic                 context_write_enable;
  logic [7:0]           context_write_address;
  logic [31:0]          context_write_data;
  logic                 engine_read;
  logic [7:0]           engine_read_address;
  logic                 engine_write;
  logic [7:0]           engine_write_address;
  logic [31:0]          engine_write_data;
  logic                 test_read_issue;
  logic                 test_write_issue;
  logic                 test_active;

  logic                 finished;
  logic                 sample_restart;
  logic                 sample_capture;
  logic                 sample_last;
  logic                 reader_start;
  logic [23:0]          phases [HYPOTHESES];
  logic [23:0]          frequencies [HYPOTHESES];
  logic [63:0]          symbol_values [HYPOTHESES];
  logic [63:0]          previous_values [HYPOTHESES];
  logic                 datapath_finished [HYPOTHESES];

  // SWEEPS
  // A sweep reads one word of each context, one a cycle: word 0 of all contexts to reload the valid table,
  // word 1 of valid contexts to rebuild the mask, or word 0 of valid contexts to find the lowest ready track.
  // A hit ends the sweep, so it issues no read in its own cycle. The two reads still in flight are lost.
  assign sweep_issue = (state == SWEEP) && !hit && !sweep_index[6]
                       && (sweep_kind == SWEEP_VALID || valid[sweep_index[5:0]]);
  assign sweep_done = sweep_index[6] && !sweep_read1 && !sweep_read2 && !admission_decided && !mask_set;
  assign hit = (state == SWEEP) && (sweep_kind == SWEEP_SCAN) && admission_decided && admission_ready && enabled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_read1 <= 1'b0;
      sweep_read2 <= 1'b0;
      sweep_slot1 <= '0;
      sweep_slot2 <= '0;
      scan_slot <= '0;
      scan_muted <= 1'b0;
    end else begin
      sweep_read1 <= sweep_issue;
      sweep_read2 <= sweep_read1 && (state == SWEEP);
      sweep_slot1 <= sweep_index[5:0];
      sweep_slot2 <= sweep_slot1;
      scan_slot <= sweep_slot2;
      scan_muted <= context_read_data[30];
    end
  end

  // ADMISSION
  assign admission_evaluate = (state == SWEEP && sweep_kind == SWEEP_SCAN && sweep_read2)
                              || (state == QUEUE && step == 8'd1);

  engine_admission #(
    .SEARCH_SLACK (SEARCH_SLACK),
    .TRACK_SLACK  (TRACK_SLACK)
  ) u_admission (
    .clock        (clock),
    .reset_n      (reset_n),
    .evaluate     (admission_evaluate),
    .search       (state == QUEUE),
    .search_block (job_block),
    .track_block  (context_read_data[11:0]),
    .track_symbol (context_read_data[17:12]),
    .sample_count (write_count),
    .decided      (admission_decided),
    .ready        (admission_ready),
    .admitted     (admission_admitted)
  );

  // CONTROL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      step <= '0;
      sweep_kind <= SWEEP_VALID;
      sweep_index <= '0;
      load_request <= 1'b0;
      scan_request <= 1'b0;
      tracking <= 1'b0;
      aborting <= 1'b0;
      muting <= 1'b0;
      allocating <= 1'b0;
      write_free <= 1'b0;
      write_muted <= 1'b0;
      write_short <= 1'b0;
      rebuild_after <= 1'b0;
      pass <= '0;
      queue_action <= QUEUE_WAIT;
      queue_pop <= 1'b0;
      symbol_valid <= 1'b0;
      job_context <= '0;
      threshold_met <= 1'b0;
      free_any <= 1'b0;
      free_index <= '0;
      dropped <= '0;
      no_context <= '0;
      searches <= '0;
      search_fails <= '0;
      suppressed <= '0;
      symbols <= '0;
    end else begin
      step <= step + 8'd1;
      queue_pop <= 1'b0;
      if (engine_enable && !enabled) begin
        load_request <= 1'b1;
      end
      if ((write_count[9] != block_parity) || (queue_valid && !queue_seen)) begin
        scan_request <= 1'b1;
      end

      case (state)
        IDLE: begin
          step <= '0;
          sweep_index <= '0;
          if (load_request) begin
            load_request <= 1'b0;
            sweep_kind <= SWEEP_VALID;
            state <= SWEEP;
          end else if (enabled && scan_request && !queue_pop) begin
            // The queue shows its next head only after the cycle of a pop.
            scan_request <= 1'b0;
            sweep_kind <= SWEEP_SCAN;
            if (valid != 64'd0) begin
              state <= SWEEP;
            end else if (queue_valid) begin
              state <= QUEUE;
            end
          end
        end

        SWEEP: begin
          if (!sweep_index[6]) begin
            sweep_index <= sweep_index + 7'd1;
          end
          if (hit) begin
            // A muted context reads no samples, so window admission does not apply to it.
            job_context <= scan_slot;
            step <= '0;
            tracking <= 1'b1;
            allocating <= 1'b0;
            muting <= scan_muted;
            aborting <= !admission_admitted && !scan_muted;
            if (!admission_admitted && !scan_muted) begin
              dropped <= dropped + 16'd1;
            end
            state <= FETCH;
          end else if (sweep_done) begin
            step <= '0;
            sweep_index <= '0;
            if (sweep_kind == SWEEP_VALID) begin
              sweep_kind <= SWEEP_MASK;
            end else if (sweep_kind == SWEEP_MASK) begin
              scan_request <= 1'b1;
              state <= IDLE;
            end else if (enabled && queue_valid && !scan_request) begin
              state <= QUEUE;
            end else begin
              state <= IDLE;
            end
          end
        end

        QUEUE: begin
          // A block end seen since the scan may have made a track ready, and tracks go first.
          if (step == 8'd2) begin
            if (!admission_ready || scan_request) begin
              queue_action <= QUEUE_WAIT;
            end else if (!admission_admitted) begin
              queue_action <= QUEUE_DROP;
            end else if (job_masked) begin
              queue_action <= QUEUE_SUPPRESS;
            end else begin
              queue_action <= QUEUE_SEARCH;
            end
          end
          if (step == 8'd3) begin
            queue_pop <= (queue_action != QUEUE_WAIT);
            case (queue_action)
              QUEUE_WAIT: begin
                state <= IDLE;
              end
              QUEUE_DROP: begin
                dropped <= dropped + 16'd1;
                scan_request <= 1'b1;
                state <= IDLE;
              end
              QUEUE_SUPPRESS: begin
                suppressed <= suppressed + 32'd1;
                scan_request <= 1'b1;
                state <= IDLE;
              end
              default: begin
                tracking <= 1'b0;
                pass <= '0;
                state <= SEARCH_LOAD;
              end
            endcase
          end
        end

        SEARCH_LOAD: begin
          state <= SEARCH_RUN;
        end

        SEARCH_RUN: begin
          if (finished) begin
            step <= '0;
            state <= SEARCH_POST;
          end
        end

        SEARCH_POST: begin
          if (step == 8'(POST_LAST)) begin
            step <= '0;
            if (pass == 3'(PASSES - 1)) begin
              state <= SEARCH_END;
            end else begin
              pass <= pass + 3'd1;
              state <= SEARCH_LOAD;
            end
          end
        end

        SEARCH_END: begin
          if (step == 8'd0) begin
            threshold_met <= (best_energy[33:16] >= {2'b00, threshold_setting});
            free_any <= (valid != {64{1'b1}});
            free_index <= lowest_free(valid);
          end else begin
            searches <= searches + 16'd1;
            step <= '0;
            sweep_index <= '0;
            if (threshold_met && free_any) begin
              job_context <= free_index;
              allocating <= 1'b1;
              write_free <= 1'b0;
              write_muted <= 1'b0;
              write_short <= 1'b0;
              rebuild_after <= 1'b1;
              state <= WRITE;
            end else begin
              if (threshold_met) begin
                no_context <= no_context + 16'd1;
              end else begin
                search_fails <= search_fails + 16'd1;
              end
              sweep_kind <= SWEEP_MASK;
              state <= SWEEP;
            end
          end
        end

        FETCH: begin
          // A refused track still goes to the demodulator, without symbol values, so its copy ends in its slot.
          // A muted context only moves on by one symbol, and is freed after the burst's last one.
          if (step == 8'd5) begin
            if (muting) begin
              step <= '0;
              write_free <= finishing;
              write_muted <= 1'b1;
              write_short <= 1'b1;
              rebuild_after <= finishing || muted_moves;
              state <= finishing ? RELEASE : WRITE;
            end else if (aborting) begin
              symbol_valid <= 1'b1;
              state <= OFFER;
            end else begin
              state <= TRACK_RUN;
            end
          end
        end

        TRACK_RUN: begin
          if (finished) begin
            symbol_valid <= 1'b1;
            state <= OFFER;
          end
        end

        OFFER: begin
          if (symbol_ready) begin
            symbol_valid <= 1'b0;
            state <= RESULT;
          end
        end

        RESULT: begin
          // A release before the burst's last symbol mutes the context, so its bins stay masked while the
          // burst is still on the air.
          if (result_valid) begin
            if (!aborting) begin
              symbols <= symbols + 32'd1;
            end
            allocating <= 1'b0;
            write_free <= release_context && finishing;
            write_muted <= release_context;
            write_short <= aborting;
            rebuild_after <= (release_context && finishing)
                             || (aborting ? muted_moves : (bin_of(frequencies[0]) != bin_before));
            step <= '0;
            state <= (release_context && finishing) ? RELEASE : WRITE;
          end
        end

        RELEASE: begin
          // Free only while the detector is idle, so that a block still holding the burst is flagged with its
          // bins masked. The wait is made here, where mask_busy is low, because the detector stops on mask_busy.
          if (!detector_analysing) begin
            step <= '0;
            state <= WRITE;
          end
        end

        default: begin                 // WRITE
          if (write_free || (write_short && step == 8'd1) || step == 8'd3) begin
            step <= '0;
            sweep_index <= '0;
            if (rebuild_after) begin
              sweep_kind <= SWEEP_MASK;
              state <= SWEEP;
            end else begin
              scan_request <= 1'b1;
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // A pending load or scan counts as busy, so that busy stays high through IDLE between two jobs.
  assign busy = (state != IDLE) || load_request || (engine_enable && !enabled) || (enabled && scan_request);
  assign mask_busy = (state == WRITE && rebuild_after) || (state == SWEEP && sweep_kind != SWEEP_SCAN);

  // VALID TABLE
  // contexts_in_use counts the valid contexts that are not muted.
  logic allocate;
  logic release_track;
  logic mute_track;

  assign allocate = (state == SEARCH_END) && (step != 8'd0) && threshold_met && free_any;
  assign release_track = (state == RELEASE) && !detector_analysing;
  assign mute_track = (state == RESULT) && result_valid && release_context && !finishing;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      contexts_in_use <= '0;
    end else if (state == IDLE && load_request) begin
      contexts_in_use <= '0;
    end else if (state == SWEEP && sweep_kind == SWEEP_VALID && sweep_read2) begin
      valid[sweep_slot2] <= context_read_data[31];
      contexts_in_use <= contexts_in_use + {6'd0, context_read_data[31] && !context_read_data[30]};
    end else if (allocate) begin
      valid[free_index] <= 1'b1;
      contexts_in_use <= contexts_in_use + 7'd1;
    end else if (release_track) begin
      valid[job_context] <= 1'b0;
      if (!muting) begin
        contexts_in_use <= contexts_in_use - 7'd1;
      end
    end else if (mute_track) begin
      contexts_in_use <= contexts_in_use - 7'd1;
    end
  end

  // JOB WINDOW
  // A track starts at block b + 2n, with b completed to the latest block at or before W with those low bits.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_bin <= '0;
      job_block <= '0;
      job_masked <= 1'b0;
      start_bank <= '0;
    end else begin
      if (state == QUEUE && step == 8'd0) begin
        job_bin <= queue_bin;
        job_block <= queue_block;
      end else if (state == FETCH && step == 8'd2) begin
        job_block <= {write_count[31:21] - {10'd0, write_count[20:9] < context_read_data[11:0]}, context_read_data[11:0]}
                     + {16'd0, context_read_data[17:12], 1'b0};
      end
      if (state == QUEUE && step == 8'd1) begin
        job_masked <= engine_mask[job_bin];
      end
      start_bank <= bank_of(job_block);
    end
  end

  // TRACKED CONTEXT
  // Words 0 to 3 of the context come back in FETCH steps 2 to 5. A refused track reads only words 0 and 1, since
  // the demodulator takes no more than its index and header, and so does a muted context.
  logic signed [4:0] slope;            // 2h - 7

  assign slope = signed'({1'b0, job_word[20:18], 1'b1}) - 5'sd8;
  assign finishing = (job_word[17:12] >= 6'd41);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_word <= '0;
      job_header <= '0;
      job_decision <= 1'b0;
      job_reference <= '0;
      bin_before <= '0;
      symbol_drift <= '0;
      muted_frequency <= '0;
    end else begin
      if (state == FETCH && step == 8'd2) begin
        job_word <= context_read_data[29:0];
      end
      if (state == FETCH && step == 8'd3) begin
        job_header <= context_read_data[7:0];
        bin_before <= bin_of(context_read_data[31:8]);
        symbol_drift <= 14'(slope * signed'({2'b00, drift_setting}));
      end

      // Without a datapath run the frequency moves on by 1,024 drift steps, as the NCO would over the symbol.
      if (state == FETCH && step == 8'd4) begin
        muted_frequency <= {frequencies[0][23:10] + symbol_drift, frequencies[0][9:0]};
      end
      if (state == FETCH && step == 8'd4 && !aborting && !muting) begin
        job_decision <= context_read_data[24];
      end
      if (state == FETCH && step == 8'd5 && !aborting && !muting) begin
        job_reference <= context_read_data;
      end
      if (state == FETCH && step == 8'd5 && muting) begin
        job_word[17:12] <= job_word[17:12] + 6'd1;
      end
      if (state == RESULT && result_valid) begin
        job_word[17:12] <= job_word[17:12] + 6'd1;
        job_header <= new_header;
        job_decision <= decision;
        job_reference <= new_reference;
      end
      if (allocate) begin
        job_word <= {job_bin, best_hypothesis, 6'd2, job_block[11:0]};
      end
    end
  end

  assign muted_moves = (bin_of(muted_frequency) != bin_before);

  assign symbol_abort = aborting;
  assign symbol_context = job_context;
  assign symbol_index = job_word[17:12];
  assign s0_re = symbol_values[0][15:0];
  assign s0_im = symbol_values[0][31:16];
  assign s1_re = symbol_values[0][47:32];
  assign s1_im = symbol_values[0][63:48];
  assign reference = job_reference;
  assign previous_decision = job_decision;
  assign header = job_header;

  // DATAPATHS
  // A search runs every datapath over one pass; a track runs datapath 0 alone.
  assign reader_start = (state == SEARCH_LOAD) || (state == FETCH && step == 8'd5 && !aborting && !muting);

  engine_reader u_reader (
    .clock          (clock),
    .reset_n        (reset_n),
    .start          (reader_start),
    .start_bank     (start_bank),
    .two_symbols    (!tracking),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .sample_restart (sample_restart),
    .sample_capture (sample_capture),
    .sample_last    (sample_last)
  );

  for (genvar slot = 0; slot < HYPOTHESES; slot++) begin : hypothesis
    logic       load_frequency;
    logic       load_phase;
    logic [2:0] number;

    assign load_frequency = (state == SEARCH_LOAD) || (slot == 0 && state == FETCH && step == 8'd3);
    assign load_phase = (state == SEARCH_LOAD)
                        || (slot == 0 && state == FETCH && step == 8'd4 && !aborting && !muting);
    assign number = tracking ? job_word[20:18] : 3'(pass * 3'(HYPOTHESES) + 3'(slot));

    engine_datapath u_datapath (
      .clock           (clock),
      .reset_n         (reset_n),
      .load_frequency  (load_frequency),
      .load_phase      (load_phase),
      .start_frequency (tracking ? context_read_data[31:8] : {job_bin, 15'd0}),
      .start_phase     (tracking ? context_read_data[23:0] : 24'd0),
      .hypothesis      (number),
      .drift_step      (drift_setting),
      .sample_valid    (read_valid && (slot == 0 || !tracking)),
      .sample_restart  (sample_restart),
      .sample_capture  (sample_capture),
      .sample_last     (sample_last),
      .sample_data     (read_data),
      .phase           (phases[slot]),
      .frequency       (frequencies[slot]),
      .symbol          (symbol_values[slot]),
      .previous        (previous_values[slot]),
      .finished        (datapath_finished[slot])
    );
  end

  assign finished = datapath_finished[0];

  // ENERGIES
  // In SEARCH_POST, step counts slot, symbol value and nibble; the four values of the first symbol come first.
  logic [SLOT_BITS-1:0] term_slot;
  logic [2:0]           term_select;
  logic [63:0]          term_values;
  logic [15:0]          term;

  assign term_slot = step[5 +: SLOT_BITS];
  assign term_select = step[4:2];
  assign term_values = term_select[2] ? symbol_values[term_slot] : previous_values[term_slot];
  assign term = term_values[16 * term_select[1:0] +: 16];

  engine_energy #(
    .SLOT_BITS (SLOT_BITS)
  ) u_energy (
    .clock       (clock),
    .reset_n     (reset_n),
    .clear       (state == SEARCH_LOAD && pass == 3'd0),
    .term_valid  (state == SEARCH_POST && step < 8'(TERMS)),
    .term        (term),
    .nibble      (step[1:0]),
    .term_first  (step[4:0] == 5'd0),
    .term_last   (step[4:0] == 5'd31),
    .term_slot   (term_slot),
    .best_energy (best_energy),
    .better      (better),
    .better_slot (better_slot)
  );

  always_ff @(posedge clock) begin
    if (better) begin
      best_hypothesis <= 3'(pass * 3'(HYPOTHESES)) + 3'(better_slot);
      best_phase <= phases[better_slot];
      best_frequency <= frequencies[better_slot];
      best_reference <= {reference_part(previous_values[better_slot][63:48], symbol_values[better_slot][63:48]),
                         reference_part(previous_values[better_slot][47:32], symbol_values[better_slot][47:32]),
                         reference_part(previous_values[better_slot][31:16], symbol_values[better_slot][31:16]),
                         reference_part(previous_values[better_slot][15:0], symbol_values[better_slot][15:0])};
    end
  end

  // OCCUPIED-BIN MASK
  // The first cycle of a mask sweep clears the mask; each word 1 read sets its context's current bins a cycle
  // after it returns. A search sets its own bins in the cycle before the queue pop.
  assign mask_clear = (state == SWEEP) && (sweep_kind == SWEEP_MASK) && (sweep_index == 7'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mask_set <= 1'b0;
    end else begin
      mask_set <= (state == SWEEP && sweep_kind == SWEEP_MASK && sweep_read2)
                  || (state == QUEUE && step == 8'd2 && admission_ready && admission_admitted && !job_masked
                      && !scan_request);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mask_bin <= '0;
    end else if (state == QUEUE) begin
      mask_bin <= job_bin;
    end else begin
      mask_bin <= bin_of(context_read_data[31:8]);
    end
  end

  engine_mask u_mask (
    .core_clock   (core_clock),
    .clock_enable (clock_enable),
    .test_enable  (test_enable),
    .reset_n      (reset_n),
    .clear        (mask_clear),
    .set          (mask_set),
    .bin          (mask_bin),
    .mask         (engine_mask)
  );

  // CONTEXT MEMORY
  always_comb begin
    engine_read = sweep_issue || (state == FETCH && step < ((aborting || muting) ? 8'd2 : 8'd4));
    engine_read_address = (state == FETCH) ? {job_context, step[1:0]} : {sweep_index[5:0], 1'b0, sweep_kind == SWEEP_MASK};
    engine_write = (state == WRITE);
    engine_write_address = {job_context, step[1:0]};
    case (step[1:0])
      2'd0: engine_write_data = write_free ? 32'd0 : {1'b1, write_muted, job_word};
      2'd1: engine_write_data = {allocating ? best_frequency : write_short ? muted_frequency : frequencies[0],
                                 allocating ? 8'd0 : job_header};
      2'd2: engine_write_data = {7'd0, !allocating && job_decision, allocating ? best_phase : phases[0]};
      default: engine_write_data = allocating ? best_reference : job_reference;
    endcase
  end

  engine_test_port u_test_port (
    .clock                (clock),
    .reset_n              (reset_n),
    .test_request         (test_request),
    .test_write           (test_write),
    .test_address         (test_address),
    .test_done            (test_done),
    .engine_read          (engine_read),
    .engine_write         (engine_write),
    .engine_write_address (engine_write_address),
    .read_issue           (test_read_issue),
    .write_issue          (test_write_issue),
    .active               (test_active)
  );

  assign context_read_enable = engine_read || test_read_issue;
  assign context_read_address = engine_read ? engine_read_address : test_address;
  assign context_write_enable = engine_write || test_write_issue;
  assign context_write_address = engine_write ? engine_write_address : test_address;
  assign context_write_data = engine_write ? engine_write_data : test_write_data;

  sram_256x32 u_context_memory (
    .clock         (clock),
    .core_clock    (core_clock),
    .clock_enable  (clock_enable),
    .test_enable   (test_enable),
    .write_enable  (context_write_enable),
    .write_mask    (4'hF),
    .write_address (context_write_address),
    .write_data    (context_write_data),
    .read_enable   (context_read_enable),
    .read_address  (context_read_address),
    .read_data     (context_read_data)
  );

  assign test_read_data = context_read_data;

  // CLOCK REQUEST
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clock_request <= 1'b0;
    end else begin
      clock_request <= (state != IDLE) || load_request || test_active || (engine_enable != enabled)
                       || (enabled && (scan_request || queue_valid || valid != 64'd0));
    end
  end

endmodule
