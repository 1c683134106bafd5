// -----------------------------------------------------------------------------
// fce_lane.sv
// One compare lane: capture to record
// -----------------------------------------------------------------------------

module fce_lane
  import fce_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  // Clocks and resets
  input  logic                  clk_core,
  input  logic                  clk_fe,
  input  logic                  rst_core,
  input  logic                  rst_fe,
  input  logic                  rst_core_on_fe,
  input  logic                  rst_fe_on_core,
  input  logic                  scan_en,

  // Read data, clk_fe
  input  logic [63:0]           fe_data,
  input  logic                  fe_valid,
  input  logic                  fe_last,

  // Engine state and configuration sources
  input  logic                  engine_run,
  input  logic [COUNT_BITS-1:0] threshold,
  input  logic [63:0]           mask,

  // Burst contexts from the sequencer
  input  logic                  ctx_valid,
  output logic                  ctx_ready,
  input  burst_ctx_t            ctx,

  // Scramble word requests
  output logic                  scr_req_valid,
  input  logic                  scr_req_ready,
  output logic [7:0]            scr_req_index,
  input  logic                  scr_rsp_valid,
  input  logic [31:0]           scr_rsp_data,

  // Record buffer write port
  output logic                  rec_write,
  output logic [8:0]            rec_addr,
  output logic [31:0]           rec_data,
  output logic [7:0]            rec_wr_ptr,
  input  logic [7:0]            rec_rd_ptr,

  // Flag toward the south pins
  output logic                  flag_valid,
  output logic [2:0]            flag_die,
  output logic [2:0]            flag_codeword,

  // Codeword results
  output logic                  result_valid,
  output cw_result_t            result,
  output logic                  result_page_done,

  // Status
  output logic                  flushing,
  output logic                  flush_start,

  // Dies of this channel with an open page at the last flush, and the page
  // and block of each die's last accepted page start, from the sequencer
  input  logic [DIES-1:0]       flush_open,
  input  logic [DIES-1:0][7:0]  open_page,
  input  logic [DIES-1:0][11:0] open_block,
  output logic                  ev_slip,
  output logic                  ev_drop_beat,
  output logic                  ev_drop_record,
  output logic                  ev_burst_length
);

  // ---------------------------------------------------------------------------
  // Capture and crossing buffer
  // ---------------------------------------------------------------------------

  logic        rst_write;
  logic        rst_read;
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [63:0] read_data;
  logic        read_valid;
  logic        read_first;
  logic        read_last;

  // Either domain's reset restarts both sides of the buffer
  assign rst_write = rst_fe | rst_core_on_fe;
  assign rst_read  = rst_core | rst_fe_on_core;

  fce_fe_capture u_capture (
    .clk_fe     (clk_fe),
    .rst        (rst_write),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .fe_last    (fe_last),
    .beat_data  (capture_data),
    .beat_valid (capture_valid),
    .beat_first (capture_first),
    .beat_last  (capture_last)
  );

  fce_cdc_fifo u_buffer (
    .clk_fe      (clk_fe),
    .rst_write   (rst_write),
    .write_valid (capture_valid),
    .write_first (capture_first),
    .write_last  (capture_last),
    .write_data  (capture_data),
    .clk_core    (clk_core),
    .rst_read    (rst_read),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_last   (read_last),
    .read_data   (read_data),
    .slip        (ev_slip)
  );

  // ---------------------------------------------------------------------------
  // Beat acceptance (C0)
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_ABORT,
    FLUSH_WAIT
  } flush_phase_t;

  burst_ctx_t              context_q;
  logic                    context_valid_q;
  logic                    in_burst_q;
  logic [DIE_BITS-1:0]     burst_die_q;
  logic [SEGMENT_BITS-1:0] segments_left_q;
  logic [2:0]              beat_q;
  flush_phase_t            flush_phase_q;
  logic                    flush_active;
  logic                    run_q;

  logic live;
  logic final_beat;
  logic take_first;
  logic take_next;
  logic compared;
  logic drop_beat;
  logic missing_context;
  logic length_error;
  logic run_fall;
  logic flush_request;
  logic flush_begin;
  logic segment_start;
  logic segment_end;

  assign live       = engine_run & ~flush_active;
  assign final_beat = (segments_left_q == SEGMENT_BITS'(1)) & (beat_q == 3'd7);

  // A first mark opens a burst only with a context at hand
  assign take_first      = read_valid & read_first & ~in_burst_q & live & context_valid_q;
  assign take_next       = read_valid & ~read_first & in_burst_q & live;
  assign compared        = take_first | take_next;
  assign drop_beat       = read_valid & ~compared;
  assign missing_context = read_valid & read_first & ~in_burst_q & live & ~context_valid_q;

  // Length errors: last too early, last missing, or a new burst inside one
  assign length_error = (take_first & read_last)
                      | (take_next & (read_last != final_beat))
                      | (read_valid & read_first & in_burst_q & live);

  assign run_fall      = run_q & ~engine_run;

  // Configuration shadows
  // THRESHOLD and MASK are refused while the engine runs, so under a running
  // engine they change only when clk_cfg is reset. The shadows load only
  // after the engine has been stopped for longer than the beat pipeline, so
  // every beat already accepted is counted with the values it started with.
  logic [2:0] stopped_count_q;
  logic       shadow_load;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stopped_count_q <= '1;
    end else if (engine_run) begin
      stopped_count_q <= '0;
    end else if (stopped_count_q != '1) begin
      stopped_count_q <= stopped_count_q + 1'b1;
    end
  end

  assign shadow_load = rst_core | (stopped_count_q == '1);
  assign flush_request = rst_fe_on_core | run_fall | missing_context | length_error;
  assign flush_begin   = flush_request & ~flush_active;

  assign segment_start = take_next & (beat_q == 3'd0);
  assign segment_end   = take_next & (beat_q == 3'd7);

  // Active burst
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      in_burst_q <= 1'b0;
    end else if (flush_request) begin
      in_burst_q <= 1'b0;
    end else if (take_first) begin
      in_burst_q <= 1'b1;
    end else if (take_next && final_beat) begin
      in_burst_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_first) begin
      burst_die_q     <= context_q.die;
      segments_left_q <= context_q.segments;
      beat_q          <= 3'd1;
    end else if (take_next) begin
      beat_q <= beat_q + 1'b1;
      if (beat_q == 3'd7) begin
        segments_left_q <= segments_left_q - 1'b1;
      end
    end
  end

  // Events
  logic drop_beat_q;
  logic burst_length_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      drop_beat_q    <= 1'b0;
      burst_length_q <= 1'b0;
    end else begin
      drop_beat_q    <= drop_beat;
      burst_length_q <= length_error;
    end
  end

  assign ev_drop_beat    = drop_beat_q;
  assign ev_burst_length = burst_length_q;

  // ---------------------------------------------------------------------------
  // Context buffer
  // ---------------------------------------------------------------------------

  logic context_clk;
  logic context_discard;
  logic context_push;

  // Contexts that arrive while the lane flushes or is stopped are taken and
  // dropped, so a late context never meets a later burst.
  assign context_discard = flush_active | flush_request | ~engine_run;
  assign ctx_ready       = ~rst_core & (~context_valid_q | flush_active | ~engine_run);
  assign context_push    = ctx_valid & ctx_ready & ~context_discard;

  fce_clock_gate u_context_gate (
    .clk         (clk_core),
    .enable      (context_push),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_q <= ctx;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      context_valid_q <= 1'b0;
    end else if (context_discard) begin
      context_valid_q <= 1'b0;
    end else if (context_push) begin
      context_valid_q <= 1'b1;
    end else if (take_first) begin
      context_valid_q <= 1'b0;
    end
  end

  // Page and block wait here until the page's first beat reaches C4
  logic        pending_clk;
  logic [7:0]  pending_page_q;
  logic [11:0] pending_block_q;

  fce_clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (take_first && context_q.page_start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_page_q  <= context_q.page;
    pending_block_q <= context_q.block;
  end

  // ---------------------------------------------------------------------------
  // Scramble words
  // ---------------------------------------------------------------------------

  localparam int OWED_BITS = 3;

  logic [1:0][31:0]     slot_word;
  logic                 slot_head_q;
  logic [1:0]           slot_count_q;
  logic                 slot_tail;
  logic [31:0]          word_current_q;
  logic                 word_clk;
  logic [31:0]          head_word;
  logic [31:0]          word_c0;
  logic                 response_keep;
  logic                 request_due;
  logic                 request_accept;
  logic                 request_wait;
  logic [7:0]           request_index;
  logic                 scr_req_valid_q;
  logic [7:0]           scr_req_index_q;
  logic [OWED_BITS-1:0] owed_q;
  logic [OWED_BITS-1:0] owed_next;
  logic [OWED_BITS-1:0] discard_q;

  // Segment k asks for the word of segment k + 2
  assign request_due   = (take_first & (context_q.segments > SEGMENT_BITS'(2)))
                       | (segment_start & (segments_left_q > SEGMENT_BITS'(2)));
  assign request_index = take_first ? context_q.start_segment[7:0] + 8'd2 : scr_req_index_q + 8'd1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      scr_req_valid_q <= 1'b0;
    end else if (request_due) begin
      scr_req_valid_q <= 1'b1;
    end else if (scr_req_ready) begin
      scr_req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_due) begin
      scr_req_index_q <= request_index;
    end
  end

  assign scr_req_valid = scr_req_valid_q;
  assign scr_req_index = scr_req_index_q;

  // Responses to requests made before a flush are discarded, including the
  // response to a request that is still waiting for acceptance
  assign request_accept = scr_req_valid_q & scr_req_ready;
  assign request_wait   = request_due | (scr_req_valid_q & ~scr_req_ready);
  assign owed_next      = owed_q + OWED_BITS'(request_accept) - OWED_BITS'(scr_rsp_valid);
  assign response_keep  = scr_rsp_valid & (discard_q == '0);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      owed_q    <= '0;
      discard_q <= '0;
    end else begin
      owed_q <= owed_next;
      if (flush_begin) begin
        discard_q <= owed_next + OWED_BITS'(request_wait);
      end else if (scr_rsp_valid && discard_q != '0) begin
        discard_q <= discard_q - 1'b1;
      end
    end
  end

  // Word queue, two deep. A word that arrives in the cycle its segment
  // starts is taken straight from the response.
  assign slot_tail = slot_head_q ^ slot_count_q[0];
  assign head_word = (slot_count_q == '0) ? scr_rsp_data : slot_word[slot_head_q];

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic        slot_clk;
    logic        slot_load;
    logic [31:0] slot_q;

    assign slot_load = take_first ? (i == 0) : (response_keep && slot_tail == 1'(i));

    fce_clock_gate u_slot_gate (
      .clk         (clk_core),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= take_first ? context_q.scramble1 : scr_rsp_data;
    end

    assign slot_word[i] = slot_q;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      slot_head_q  <= 1'b0;
      slot_count_q <= '0;
    end else if (take_first) begin
      slot_head_q  <= 1'b0;
      slot_count_q <= 2'd1;
    end else begin
      slot_head_q  <= slot_head_q ^ segment_start;
      slot_count_q <= slot_count_q + 2'(response_keep) - 2'(segment_start);
    end
  end

  // Word of the current segment
  fce_clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (take_first | segment_start),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_current_q <= take_first ? context_q.scramble0 : head_word;
  end

  // The die and word of the next beat are chosen before the buffer is read. A
  // beat that finds no burst open can only start one from the context buffer.
  assign word_c0 = !in_burst_q     ? context_q.scramble0
                 : (beat_q == 3'd0) ? head_word
                 :                    word_current_q;

  // ---------------------------------------------------------------------------
  // Expected data and compare (C0 to C1)
  // ---------------------------------------------------------------------------

  logic [DIE_BITS-1:0] die_c0;
  logic                load_c0;
  logic [63:0]         expected;
  logic [63:0]         fail_bits;

  assign die_c0  = in_burst_q ? burst_die_q : context_q.die;
  assign load_c0 = ~in_burst_q & context_q.page_start;

  fce_expgen u_expgen (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .die      (die_c0),
    .load     (load_c0),
    .seed     (context_q.seed),
    .word     (word_c0),
    .advance  (compared),
    .expected (expected)
  );

  // Beat tags along C1 to C4
  typedef struct packed {
    logic [DIE_BITS-1:0] die;
    logic                segment_end;
    logic                page_start;
  } beat_tag_t;

  logic                c1_valid_q;
  logic                c2_valid_q;
  logic                c3_valid_q;
  logic                c4_valid_q;
  logic                c4_abort_q;
  beat_tag_t           c1_tag_q;
  beat_tag_t           c2_tag_q;
  beat_tag_t           c3_tag_q;
  beat_tag_t           c4_tag_q;
  logic                abort_issue;
  logic [DIE_BITS-1:0] abort_die;
  logic                abort_fresh;
  logic                c4_fresh_q;
  logic [7:0]          c4_abort_page_q;
  logic [11:0]         c4_abort_block_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      c1_valid_q <= 1'b0;
      c2_valid_q <= 1'b0;
      c3_valid_q <= 1'b0;
      c4_valid_q <= 1'b0;
      c4_abort_q <= 1'b0;
    end else begin
      c1_valid_q <= compared;
      c2_valid_q <= c1_valid_q;
      c3_valid_q <= c2_valid_q;
      c4_valid_q <= c3_valid_q;
      c4_abort_q <= abort_issue;
    end
  end

  // Abort records enter at C4 once the pipeline has drained
  always_ff @(posedge clk_core) begin
    c1_tag_q.die         <= die_c0;
    c1_tag_q.segment_end <= segment_end;
    c1_tag_q.page_start  <= take_first & context_q.page_start;
    c2_tag_q             <= c1_tag_q;
    c3_tag_q             <= c2_tag_q;
    if (abort_issue) begin
      c4_tag_q.die         <= abort_die;
      c4_tag_q.segment_end <= 1'b0;
      c4_tag_q.page_start  <= 1'b0;
    end else begin
      c4_tag_q <= c3_tag_q;
    end
  end

  // An aborted page is fresh unless the counters hold it open, that is, unless
  // one of its beats was compared. A die whose last command of a page was
  // accepted has no open page in the command sense, so the flush writes no
  // abort record for it even while its last bursts are compared.
  always_ff @(posedge clk_core) begin
    if (abort_issue) begin
      c4_fresh_q       <= abort_fresh;
      c4_abort_page_q  <= open_page[abort_die];
      c4_abort_block_q <= open_block[abort_die];
    end
  end

  fce_compare u_compare (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .load      (compared),
    .beat      (read_data),
    .expected  (expected),
    .mask        (mask),
    .shadow_load (shadow_load),
    .advance   (c1_valid_q),
    .fail_bits (fail_bits)
  );

  // ---------------------------------------------------------------------------
  // Popcount and counters (C2 to C4)
  // ---------------------------------------------------------------------------

  logic [6:0]      beat_count;
  logic            beat_fail;
  logic [DIES-1:0]        open;
  logic [DIES-1:0][7:0]   count_page;
  logic [DIES-1:0][11:0]  count_block;
  logic                   flush_clear;

  logic                             record_valid;
  logic                             record_over;
  logic                             record_abort;
  logic                             record_page_done;
  logic [DIE_BITS-1:0]              record_die;
  logic [7:0]                       record_page;
  logic [11:0]                      record_block;
  logic [2:0]                       record_codeword;
  logic [COUNT_BITS-1:0]            record_fail_count;
  logic [SEGMENTS_PER_CODEWORD-1:0] record_segment_fail;
  logic [5:0]                       record_segments_seen;

  fce_popcount u_popcount (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .advance_c2 (c2_valid_q),
    .fail_bits  (fail_bits),
    .advance_c3 (c3_valid_q),
    .count      (beat_count),
    .any_fail   (beat_fail)
  );

  fce_fail_count u_fail_count (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .threshold            (threshold),
    .shadow_load          (shadow_load),
    .beat_valid           (c4_valid_q),
    .abort                (c4_abort_q),
    .die                  (c4_tag_q.die),
    .segment_end          (c4_tag_q.segment_end),
    .page_start           (c4_tag_q.page_start),
    .count                (beat_count),
    .any_fail             (beat_fail),
    .page                 (pending_page_q),
    .block                (pending_block_q),
    .abort_fresh          (c4_fresh_q),
    .abort_page           (c4_abort_page_q),
    .abort_block          (c4_abort_block_q),
    .flush_clear          (flush_clear),
    .open                 (open),
    .open_page            (count_page),
    .open_block           (count_block),
    .record_valid         (record_valid),
    .record_over          (record_over),
    .record_abort         (record_abort),
    .record_page_done     (record_page_done),
    .record_die           (record_die),
    .record_page          (record_page),
    .record_block         (record_block),
    .record_codeword      (record_codeword),
    .record_fail_count    (record_fail_count),
    .record_segment_fail  (record_segment_fail),
    .record_segments_seen (record_segments_seen)
  );

  // ---------------------------------------------------------------------------
  // Records (C5)
  // ---------------------------------------------------------------------------

  logic compress_busy;

  fce_compress #(
    .CHANNEL (CHANNEL)
  ) u_compress (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .record_valid         (record_valid),
    .record_over          (record_over),
    .record_abort         (record_abort),
    .record_page_done     (record_page_done),
    .record_die           (record_die),
    .record_page          (record_page),
    .record_block         (record_block),
    .record_codeword      (record_codeword),
    .record_fail_count    (record_fail_count),
    .record_segment_fail  (record_segment_fail),
    .record_segments_seen (record_segments_seen),
    .rec_write            (rec_write),
    .rec_addr             (rec_addr),
    .rec_data             (rec_data),
    .rec_wr_ptr           (rec_wr_ptr),
    .rec_rd_ptr           (rec_rd_ptr),
    .flag_valid           (flag_valid),
    .flag_die             (flag_die),
    .flag_codeword        (flag_codeword),
    .result_valid         (result_valid),
    .result               (result),
    .result_page_done     (result_page_done),
    .drop_record          (ev_drop_record),
    .busy                 (compress_busy)
  );

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  // The last compared beat reaches C4 four cycles after the flush begins and
  // its record is written in the four cycles after that. The first abort is
  // issued so that its record follows on the next cycle.
  localparam int DRAIN_CYCLES  = 5;
  localparam int RECORD_CYCLES = RECORD_WORDS;

  logic [2:0]      flush_timer_q;
  logic [DIES-1:0] abort_pending_q;
  logic            flush_start_q;

  always_comb begin
    abort_die = '0;
    for (int d = DIES - 1; d >= 0; d--) begin
      if (abort_pending_q[d]) begin
        abort_die = DIE_BITS'(d);
      end
    end
  end

  assign abort_issue  = (flush_phase_q == FLUSH_ABORT) && flush_timer_q == '0 && abort_pending_q != '0;
  assign abort_fresh  = ~open[abort_die] | (count_page[abort_die] != open_page[abort_die])
                      | (count_block[abort_die] != open_block[abort_die]);
  assign flush_clear  = (flush_phase_q == FLUSH_ABORT) && flush_timer_q == '0 && abort_pending_q == '0;
  assign flush_active = flush_phase_q != FLUSH_IDLE;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      flush_phase_q   <= FLUSH_IDLE;
      flush_timer_q   <= '0;
      abort_pending_q <= '0;
      flush_start_q   <= 1'b0;
      run_q           <= 1'b0;
    end else begin
      run_q         <= engine_run;
      flush_start_q <= flush_begin;
      unique case (flush_phase_q)
        FLUSH_IDLE: begin
          if (flush_begin) begin
            flush_phase_q <= FLUSH_DRAIN;
            flush_timer_q <= 3'(DRAIN_CYCLES);
          end
        end
        FLUSH_DRAIN: begin
          if (flush_timer_q == '0) begin
            flush_phase_q   <= FLUSH_ABORT;
            abort_pending_q <= flush_open;
          end else begin
            flush_timer_q <= flush_timer_q - 1'b1;
          end
        end
        FLUSH_ABORT: begin
          if (flush_timer_q != '0) begin
            flush_timer_q <= flush_timer_q - 1'b1;
          end else if (abort_pending_q != '0) begin
            abort_pending_q <= abort_pending_q & (abort_pending_q - 1'b1);
            flush_timer_q   <= 3'(RECORD_CYCLES - 1);
          end else begin
            flush_phase_q <= FLUSH_WAIT;
          end
        end
        default: begin
          if (!compress_busy && !rst_fe_on_core) begin
            flush_phase_q <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flushing    = flush_active | rst_fe_on_core;
  assign flush_start = flush_start_q;

endmodule
