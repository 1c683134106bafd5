// -----------------------------------------------------------------------------
// fce_fail_count.sv
// Per-die codeword fail counters and threshold compare
// -----------------------------------------------------------------------------

module fce_fail_count
  import fce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // Threshold source, clk_cfg, and its load enable
  input  logic [COUNT_BITS-1:0]            threshold,
  input  logic                             shadow_load,

  // Beat or abort at C4
  input  logic                             beat_valid,
  input  logic                             abort,
  input  logic [DIE_BITS-1:0]              die,
  input  logic                             segment_end,
  input  logic                             page_start,
  input  logic [6:0]                       count,
  input  logic                             any_fail,
  input  logic [7:0]                       page,
  input  logic [11:0]                      block,

  // An abort of a page that had no beat compared yet, with its page and
  // block; and the end of a flush, which leaves no page open
  input  logic                             abort_fresh,
  input  logic [7:0]                       abort_page,
  input  logic [11:0]                      abort_block,
  input  logic                             flush_clear,

  // Pages that have had a beat compared and not yet ended
  output logic [DIES-1:0]                  open,
  output logic [DIES-1:0][7:0]             open_page,
  output logic [DIES-1:0][11:0]            open_block,

  // Record at C4
  output logic                             record_valid,
  output logic                             record_over,
  output logic                             record_abort,
  output logic                             record_page_done,
  output logic [DIE_BITS-1:0]              record_die,
  output logic [7:0]                       record_page,
  output logic [11:0]                      record_block,
  output logic [2:0]                       record_codeword,
  output logic [COUNT_BITS-1:0]            record_fail_count,
  output logic [SEGMENTS_PER_CODEWORD-1:0] record_segment_fail,
  output logic [5:0]                       record_segments_seen
);

  localparam int SEGMENTS      = SEGMENTS_PER_CODEWORD;
  localparam int LAST_SEGMENT  = SEGMENTS_PER_CODEWORD - 1;
  localparam int LAST_CODEWORD = CODEWORDS_PER_PAGE - 1;

  // Threshold shadow
  logic [COUNT_BITS-1:0] threshold_shadow_q;

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      threshold_shadow_q <= threshold;
    end
  end

  // ---------------------------------------------------------------------------
  // Die select, add and compare
  // ---------------------------------------------------------------------------

  logic [DIES-1:0][COUNT_BITS-1:0] die_count;
  logic [DIES-1:0][SEGMENTS-1:0]   die_segment_fail;
  logic [DIES-1:0][5:0]            die_segment;
  logic [DIES-1:0]                 die_partial;
  logic [DIES-1:0][2:0]            die_codeword;
  logic [DIES-1:0][7:0]            die_page;
  logic [DIES-1:0][11:0]           die_block;

  logic [COUNT_BITS-1:0] selected_count;
  logic [SEGMENTS-1:0]   selected_segment_fail;
  logic [5:0]            selected_segment;
  logic                  selected_partial;
  logic [2:0]            selected_codeword;
  logic [7:0]            selected_page;
  logic [11:0]           selected_block;

  always_comb begin
    selected_count        = '0;
    selected_segment_fail = '0;
    selected_segment      = '0;
    selected_partial      = 1'b0;
    selected_codeword     = '0;
    selected_page         = '0;
    selected_block        = '0;
    for (int d = 0; d < DIES; d++) begin
      if (die == DIE_BITS'(d)) begin
        selected_count        = die_count[d];
        selected_segment_fail = die_segment_fail[d];
        selected_segment      = die_segment[d];
        selected_partial      = die_partial[d];
        selected_codeword     = die_codeword[d];
        selected_page         = die_page[d];
        selected_block        = die_block[d];
      end
    end
  end

  // The first beat of a page, and the abort of a page not yet started, start
  // from a cleared codeword
  logic                  start;
  logic [COUNT_BITS-1:0] base_count;
  logic [SEGMENTS-1:0]   base_segment_fail;
  logic [5:0]            base_segment;
  logic [2:0]            base_codeword;
  logic [6:0]            beat_count;
  logic [COUNT_BITS-1:0] new_count;
  logic [SEGMENTS-1:0]   new_segment_fail;
  logic                  codeword_end;
  logic                  page_end;
  logic                  over;

  assign start             = (beat_valid & page_start) | (abort & abort_fresh);
  assign base_count        = start ? '0 : selected_count;
  assign base_segment_fail = start ? '0 : selected_segment_fail;
  assign base_segment      = start ? '0 : selected_segment;
  assign base_codeword     = start ? '0 : selected_codeword;

  assign beat_count       = beat_valid ? count : '0;
  assign new_segment_fail = base_segment_fail | (SEGMENTS'(beat_valid & any_fail) << base_segment);

  assign codeword_end = beat_valid & segment_end & (base_segment == 6'(LAST_SEGMENT));
  assign page_end     = codeword_end & (base_codeword == 3'(LAST_CODEWORD));

  // Add and compare
  // The count is split at the width of a beat's count. The upper half is
  // compared with the threshold for both values of the carry while the lower
  // half is added, which keeps the select, add and compare in one cycle.
  localparam int LOW_BITS  = 7;
  localparam int HIGH_BITS = COUNT_BITS - LOW_BITS;

  logic [LOW_BITS:0]    low_sum;
  logic                 carry;
  logic [HIGH_BITS-1:0] base_high;
  logic [HIGH_BITS-1:0] threshold_high;
  logic [LOW_BITS-1:0]  threshold_low;
  logic                 high_greater;
  logic                 high_equal;
  logic                 high_one_below;
  logic                 low_greater;

  assign low_sum        = {1'b0, base_count[LOW_BITS-1:0]} + {1'b0, beat_count};
  assign carry          = low_sum[LOW_BITS];
  assign base_high      = base_count[COUNT_BITS-1:LOW_BITS];
  assign threshold_high = threshold_shadow_q[COUNT_BITS-1:LOW_BITS];
  assign threshold_low  = threshold_shadow_q[LOW_BITS-1:0];
  assign new_count      = {base_high + HIGH_BITS'(carry), low_sum[LOW_BITS-1:0]};

  assign high_greater   = base_high > threshold_high;
  assign high_equal     = base_high == threshold_high;
  assign high_one_below = ({1'b0, base_high} + 1'b1) == {1'b0, threshold_high};
  assign low_greater    = low_sum[LOW_BITS-1:0] > threshold_low;

  assign over = carry ? (high_greater | high_equal | (high_one_below & low_greater))
                      : (high_greater | (high_equal & low_greater));

  // ---------------------------------------------------------------------------
  // Per-die state
  // ---------------------------------------------------------------------------

  for (genvar d = 0; d < DIES; d++) begin : g_die
    logic                  hit;
    logic                  count_clk;
    logic                  page_clk;
    logic [COUNT_BITS-1:0] count_q;
    logic [SEGMENTS-1:0]   segment_fail_q;
    logic [5:0]            segment_q;
    logic                  partial_q;
    logic [2:0]            codeword_q;
    logic [7:0]            page_q;
    logic [11:0]           block_q;
    logic                  open_q;

    assign hit = beat_valid && die == DIE_BITS'(d);

    // Codeword counters
    fce_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (codeword_end) begin
        count_q        <= '0;
        segment_fail_q <= '0;
        segment_q      <= '0;
        codeword_q     <= base_codeword + 1'b1;
      end else begin
        count_q        <= new_count;
        segment_fail_q <= new_segment_fail;
        segment_q      <= base_segment + 6'(segment_end);
        codeword_q     <= base_codeword;
      end
      partial_q <= ~segment_end;
    end

    // Page and block of the open page
    fce_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (hit && page_start),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      page_q  <= page;
      block_q <= block;
    end

    // Open page
    always_ff @(posedge clk) begin
      if (rst || flush_clear) begin
        open_q <= 1'b0;
      end else if (abort && die == DIE_BITS'(d)) begin
        open_q <= 1'b0;
      end else if (hit && page_start) begin
        open_q <= 1'b1;
      end else if (hit && page_end) begin
        open_q <= 1'b0;
      end
    end

    assign die_count[d]        = count_q;
    assign die_segment_fail[d] = segment_fail_q;
    assign die_segment[d]      = segment_q;
    assign die_partial[d]      = partial_q;
    assign die_codeword[d]     = codeword_q;
    assign die_page[d]         = page_q;
    assign die_block[d]        = block_q;
    assign open[d]             = open_q;
    assign open_page[d]        = page_q;
    assign open_block[d]       = block_q;
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  // An abort record counts a segment that was only partly compared
  assign record_valid         = codeword_end | abort;
  assign record_over          = codeword_end & over;
  assign record_abort         = abort;
  assign record_page_done     = page_end;
  assign record_die           = die;
  assign record_page          = (abort & abort_fresh) ? abort_page : selected_page;
  assign record_block         = (abort & abort_fresh) ? abort_block : selected_block;
  assign record_codeword      = base_codeword;
  assign record_fail_count    = new_count;
  assign record_segment_fail  = new_segment_fail;
  assign record_segments_seen = !abort     ? 6'(SEGMENTS)
                              : abort_fresh ? 6'd0
                              :               selected_segment + 6'(selected_partial);

endmodule
