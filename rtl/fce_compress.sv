// -----------------------------------------------------------------------------
// fce_compress.sv
// Codeword record writer for one record buffer
// -----------------------------------------------------------------------------

module fce_compress
  import fce_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // Record at C4
  input  logic                             record_valid,
  input  logic                             record_over,
  input  logic                             record_abort,
  input  logic                             record_page_done,
  input  logic [DIE_BITS-1:0]              record_die,
  input  logic [7:0]                       record_page,
  input  logic [11:0]                      record_block,
  input  logic [2:0]                       record_codeword,
  input  logic [COUNT_BITS-1:0]            record_fail_count,
  input  logic [SEGMENTS_PER_CODEWORD-1:0] record_segment_fail,
  input  logic [5:0]                       record_segments_seen,

  // Record buffer write port
  output logic                             rec_write,
  output logic [8:0]                       rec_addr,
  output logic [31:0]                      rec_data,
  output logic [7:0]                       rec_wr_ptr,
  input  logic [7:0]                       rec_rd_ptr,

  // Flag and result at C5
  output logic                             flag_valid,
  output logic [2:0]                       flag_die,
  output logic [2:0]                       flag_codeword,
  output logic                             result_valid,
  output cw_result_t                       result,
  output logic                             result_page_done,

  output logic                             drop_record,
  output logic                             busy
);

  // ---------------------------------------------------------------------------
  // Record staging
  // ---------------------------------------------------------------------------

  logic                             stage_clk;
  logic [DIE_BITS-1:0]              die_q;
  logic [7:0]                       page_q;
  logic [11:0]                      block_q;
  logic [2:0]                       codeword_q;
  logic                             over_q;
  logic                             abort_q;
  logic [COUNT_BITS-1:0]            fail_count_q;
  logic [SEGMENTS_PER_CODEWORD-1:0] segment_fail_q;
  logic [5:0]                       segments_seen_q;

  fce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    die_q           <= record_die;
    page_q          <= record_page;
    block_q         <= record_block;
    codeword_q      <= record_codeword;
    over_q          <= record_over;
    abort_q         <= record_abort;
    fail_count_q    <= record_fail_count;
    segment_fail_q  <= record_segment_fail;
    segments_seen_q <= record_segments_seen;
  end

  // ---------------------------------------------------------------------------
  // Word writer
  // ---------------------------------------------------------------------------

  logic        active_q;
  logic [1:0]  word_q;
  logic        dropped_q;
  logic [15:0] sequence_q;
  logic [7:0]  slot_q;
  logic [7:0]  wr_ptr_q;
  logic [7:0]  used;
  logic        full;
  logic        first_word;
  logic        last_word;
  logic        skip;

  // Full is judged once, at the first word of each record
  assign used       = slot_q - rec_rd_ptr;
  assign full       = used == 8'(RECORDS_PER_BUFFER);
  assign first_word = active_q & (word_q == 2'd0);
  assign last_word  = active_q & (word_q == 2'd3);
  assign skip       = first_word ? full : dropped_q;

  // A record takes four cycles, dropped or not. SEQUENCE counts both kinds.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q   <= 1'b0;
      word_q     <= '0;
      dropped_q  <= 1'b0;
      sequence_q <= '0;
      slot_q     <= '0;
    end else begin
      if (record_valid) begin
        active_q <= 1'b1;
        word_q   <= '0;
      end else if (active_q) begin
        word_q <= word_q + 1'b1;
        if (word_q == 2'd3) begin
          active_q <= 1'b0;
        end
      end
      if (first_word) begin
        dropped_q <= full;
      end
      if (last_word) begin
        sequence_q <= sequence_q + 1'b1;
        if (!dropped_q) begin
          slot_q <= slot_q + 1'b1;
        end
      end
    end
  end

  // Commit
  // The write pointer follows the last word by one cycle, so the drain never
  // reads a slot whose last word is still in the buffer's input register.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
    end else begin
      wr_ptr_q <= slot_q;
    end
  end

  // Record words
  always_comb begin
    unique case (word_q)
      2'd0:    rec_data = {abort_q, over_q, 2'b00, 2'(CHANNEL), die_q, codeword_q, page_q, block_q};
      2'd1:    rec_data = {sequence_q, 1'b0, fail_count_q};
      2'd2:    rec_data = segment_fail_q[31:0];
      default: rec_data = {22'd0, segments_seen_q, segment_fail_q[35:32]};
    endcase
  end

  assign rec_write  = active_q & ~skip;
  assign rec_addr   = {slot_q[6:0], word_q};
  assign rec_wr_ptr = wr_ptr_q;

  // ---------------------------------------------------------------------------
  // Flag, result and events
  // ---------------------------------------------------------------------------

  logic flag_valid_q;
  logic result_valid_q;
  logic page_done_q;
  logic drop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid_q   <= 1'b0;
      result_valid_q <= 1'b0;
      page_done_q    <= 1'b0;
      drop_q         <= 1'b0;
    end else begin
      flag_valid_q   <= record_valid & record_over;
      result_valid_q <= record_valid;
      page_done_q    <= record_valid & record_page_done;
      drop_q         <= first_word & full;
    end
  end

  assign flag_valid       = flag_valid_q;
  assign flag_die         = die_q;
  assign flag_codeword    = codeword_q;
  assign result_valid     = result_valid_q;
  assign result_page_done = page_done_q;
  assign drop_record      = drop_q;
  assign busy             = active_q | (slot_q != wr_ptr_q);

  always_comb begin
    result            = '0;
    result.die        = die_q;
    result.codeword   = codeword_q;
    result.abort      = abort_q;
    result.over       = over_q;
    result.fail_count = fail_count_q;
  end

endmodule
