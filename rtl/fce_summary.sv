// -----------------------------------------------------------------------------
// fce_summary.sv
// Per-die summary, drop and reject counters
// -----------------------------------------------------------------------------

module fce_summary
  import fce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      clear,

  // Codeword results from the lanes
  input  logic [CHANNELS-1:0]       result_valid,
  input  cw_result_t [CHANNELS-1:0] result,
  input  logic [CHANNELS-1:0]       result_page_done,

  // Drop and reject events
  input  logic [CHANNELS-1:0]       ev_drop_beat,
  input  logic [CHANNELS-1:0]       ev_drop_record,
  input  logic                      ev_cmd_reject,

  // Register read, word address bits 9:2
  input  logic [7:0]                read_addr,
  output logic [31:0]               read_data
);

  // ===========================================================================
  // Results, registered at both ends
  // ===========================================================================

  logic       [CHANNELS-1:0] lane_valid_q;
  cw_result_t [CHANNELS-1:0] lane_result_q;
  logic       [CHANNELS-1:0] lane_page_done_q;
  logic       [CHANNELS-1:0] count_valid_q;
  cw_result_t [CHANNELS-1:0] count_result_q;
  logic       [CHANNELS-1:0] count_page_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_q  <= '0;
      count_valid_q <= '0;
    end else begin
      lane_valid_q  <= result_valid;
      count_valid_q <= lane_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_result_q     <= result;
    lane_page_done_q  <= result_page_done;
    count_result_q    <= lane_result_q;
    count_page_done_q <= lane_page_done_q;
  end

  // ===========================================================================
  // Per-die counters
  // ===========================================================================

  // Each counter is kept as two 16-bit halves. A counted result takes three
  // cycles: the die's low halves are selected into registers, the low halves
  // are added, and any carry is added to the high halves. Results of one
  // channel are at least 8 cycles apart, so the stages never meet the same
  // die twice. Abort records are not counted, and a clear cancels the
  // updates in flight.
  logic [15:0] pages_lo     [CHANNELS][DIES];
  logic [15:0] pages_hi     [CHANNELS][DIES];
  logic [15:0] codewords_lo [CHANNELS][DIES];
  logic [15:0] codewords_hi [CHANNELS][DIES];
  logic [15:0] over_lo      [CHANNELS][DIES];
  logic [15:0] over_hi      [CHANNELS][DIES];
  logic [15:0] bits_lo      [CHANNELS][DIES];
  logic [15:0] bits_hi      [CHANNELS][DIES];
  logic [CHANNELS-1:0] carry_pending;
  logic                zero;

  assign zero = rst | clear;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    // -------------------------------------------------------------------------
    // Stage 1: select the die's low halves
    // -------------------------------------------------------------------------

    logic                  count;
    logic [15:0]           pages_select;
    logic [15:0]           codewords_select;
    logic [15:0]           over_select;
    logic [15:0]           bits_select;

    assign count = count_valid_q[c] & ~count_result_q[c].abort;

    always_comb begin
      pages_select     = '0;
      codewords_select = '0;
      over_select      = '0;
      bits_select      = '0;
      for (int d = 0; d < DIES; d++) begin
        if (count_result_q[c].die == DIE_BITS'(d)) begin
          pages_select     = pages_lo[c][d];
          codewords_select = codewords_lo[c][d];
          over_select      = over_lo[c][d];
          bits_select      = bits_lo[c][d];
        end
      end
    end

    logic                  select_clk;
    logic                  select_valid_q;
    logic [DIE_BITS-1:0]   select_die_q;
    logic                  select_page_done_q;
    logic                  select_over_q;
    logic [COUNT_BITS-1:0] select_fail_q;
    logic [15:0]           pages_op_q;
    logic [15:0]           codewords_op_q;
    logic [15:0]           over_op_q;
    logic [15:0]           bits_op_q;

    fce_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (count),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_die_q       <= count_result_q[c].die;
      select_page_done_q <= count_page_done_q[c];
      select_over_q      <= count_result_q[c].over;
      select_fail_q      <= count_result_q[c].fail_count;
      pages_op_q         <= pages_select;
      codewords_op_q     <= codewords_select;
      over_op_q          <= over_select;
      bits_op_q          <= bits_select;
    end

    // -------------------------------------------------------------------------
    // Stage 2: low halves
    // -------------------------------------------------------------------------

    logic [16:0]         pages_low_sum;
    logic [16:0]         codewords_low_sum;
    logic [16:0]         over_low_sum;
    logic [16:0]         bits_low_sum;
    logic                low_valid_q;
    logic [DIE_BITS-1:0] low_die_q;
    logic [3:0]          carry_q;

    assign pages_low_sum     = {1'b0, pages_op_q} + 17'(select_page_done_q);
    assign codewords_low_sum = {1'b0, codewords_op_q} + 17'd1;
    assign over_low_sum      = {1'b0, over_op_q} + 17'(select_over_q);
    assign bits_low_sum      = {1'b0, bits_op_q} + 17'(select_fail_q);

    always_ff @(posedge clk) begin
      if (zero) begin
        select_valid_q <= 1'b0;
        low_valid_q    <= 1'b0;
      end else begin
        select_valid_q <= count;
        low_valid_q    <= select_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      low_die_q <= select_die_q;
      carry_q   <= {bits_low_sum[16], over_low_sum[16], codewords_low_sum[16], pages_low_sum[16]};
    end

    // -------------------------------------------------------------------------
    // Stage 3: carry into the high halves
    // -------------------------------------------------------------------------

    logic        carry;
    logic [15:0] pages_high_select;
    logic [15:0] codewords_high_select;
    logic [15:0] over_high_select;
    logic [15:0] bits_high_select;

    assign carry            = low_valid_q & (|carry_q);
    assign carry_pending[c] = carry;

    always_comb begin
      pages_high_select     = '0;
      codewords_high_select = '0;
      over_high_select      = '0;
      bits_high_select      = '0;
      for (int d = 0; d < DIES; d++) begin
        if (low_die_q == DIE_BITS'(d)) begin
          pages_high_select     = pages_hi[c][d];
          codewords_high_select = codewords_hi[c][d];
          over_high_select      = over_hi[c][d];
          bits_high_select      = bits_hi[c][d];
        end
      end
    end

    // -------------------------------------------------------------------------
    // Counter banks
    // -------------------------------------------------------------------------

    for (genvar d = 0; d < DIES; d++) begin : g_die
      logic        low_clk;
      logic        high_clk;
      logic [15:0] pages_lo_q;
      logic [15:0] pages_hi_q;
      logic [15:0] codewords_lo_q;
      logic [15:0] codewords_hi_q;
      logic [15:0] over_lo_q;
      logic [15:0] over_hi_q;
      logic [15:0] bits_lo_q;
      logic [15:0] bits_hi_q;

      fce_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (zero | (select_valid_q && select_die_q == DIE_BITS'(d))),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      fce_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (zero | (carry && low_die_q == DIE_BITS'(d))),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk) begin
        if (zero) begin
          pages_lo_q     <= '0;
          codewords_lo_q <= '0;
          over_lo_q      <= '0;
          bits_lo_q      <= '0;
        end else begin
          pages_lo_q     <= pages_low_sum[15:0];
          codewords_lo_q <= codewords_low_sum[15:0];
          over_lo_q      <= over_low_sum[15:0];
          bits_lo_q      <= bits_low_sum[15:0];
        end
      end

      always_ff @(posedge high_clk) begin
        if (zero) begin
          pages_hi_q     <= '0;
          codewords_hi_q <= '0;
          over_hi_q      <= '0;
          bits_hi_q      <= '0;
        end else begin
          pages_hi_q     <= pages_high_select + 16'(carry_q[0]);
          codewords_hi_q <= codewords_high_select + 16'(carry_q[1]);
          over_hi_q      <= over_high_select + 16'(carry_q[2]);
          bits_hi_q      <= bits_high_select + 16'(carry_q[3]);
        end
      end

      assign pages_lo[c][d]     = pages_lo_q;
      assign pages_hi[c][d]     = pages_hi_q;
      assign codewords_lo[c][d] = codewords_lo_q;
      assign codewords_hi[c][d] = codewords_hi_q;
      assign over_lo[c][d]      = over_lo_q;
      assign over_hi[c][d]      = over_hi_q;
      assign bits_lo[c][d]      = bits_lo_q;
      assign bits_hi[c][d]      = bits_hi_q;
    end
  end

  // ===========================================================================
  // Drop and reject counters
  // ===========================================================================

  logic [CHANNELS-1:0] drop_beat_q;
  logic [CHANNELS-1:0] drop_record_q;
  logic                reject_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_beat_q   <= '0;
      drop_record_q <= '0;
      reject_q      <= 1'b0;
    end else begin
      drop_beat_q   <= ev_drop_beat;
      drop_record_q <= ev_drop_record;
      reject_q      <= ev_cmd_reject;
    end
  end

  logic [31:0] dropped_beats   [CHANNELS];
  logic [31:0] dropped_records [CHANNELS];
  logic [31:0] rejected_commands;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_drop
    logic        beat_clk;
    logic        record_clk;
    logic [31:0] beats_q;
    logic [31:0] records_q;

    fce_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (rst | clear | drop_beat_q[c]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    fce_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (rst | clear | drop_record_q[c]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (rst || clear) begin
        beats_q <= '0;
      end else begin
        beats_q <= beats_q + 32'd1;
      end
    end

    always_ff @(posedge record_clk) begin
      if (rst || clear) begin
        records_q <= '0;
      end else begin
        records_q <= records_q + 32'd1;
      end
    end

    assign dropped_beats[c]   = beats_q;
    assign dropped_records[c] = records_q;
  end

  logic reject_clk;

  fce_clock_gate u_reject_gate (
    .clk         (clk),
    .enable      (rst | clear | reject_q),
    .test_enable (scan_en),
    .gated_clk   (reject_clk)
  );

  always_ff @(posedge reject_clk) begin
    if (rst || clear) begin
      rejected_commands <= '0;
    end else begin
      rejected_commands <= rejected_commands + 32'd1;
    end
  end

  // ===========================================================================
  // Register read
  // ===========================================================================

  // Word addresses 0x10 to 0x18 hold the drop and reject counters, and
  // 0x40 to 0xBF the summary block of 32 words per channel.
  logic [7:0]  read_addr_q;
  logic [31:0] read_mux;
  logic [6:0]  summary_offset;
  logic [1:0]  summary_channel;
  logic [2:0]  summary_die;
  logic [1:0]  summary_counter;

  // The address comes from clk_cfg flops and is registered here first
  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
  end

  assign summary_offset  = 7'(read_addr_q - 8'h40);
  assign summary_channel = summary_offset[6:5];
  assign summary_die     = summary_offset[4:2];
  assign summary_counter = summary_offset[1:0];

  always_comb begin
    read_mux = '0;
    if (read_addr_q[7:3] == 5'h02) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (read_addr_q[2:0] == 3'(c)) begin
          read_mux = dropped_beats[c];
        end
        if (read_addr_q[2:0] == 3'(c + 4)) begin
          read_mux = dropped_records[c];
        end
      end
    end else if (read_addr_q == 8'h18) begin
      read_mux = rejected_commands;
    end else if (read_addr_q >= 8'h40 && read_addr_q < 8'hC0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int d = 0; d < DIES; d++) begin
          if (summary_channel == 2'(c) && summary_die == 3'(d)) begin
            case (summary_counter)
              2'd0:    read_mux = {pages_hi[c][d], pages_lo[c][d]};
              2'd1:    read_mux = {codewords_hi[c][d], codewords_lo[c][d]};
              2'd2:    read_mux = {over_hi[c][d], over_lo[c][d]};
              default: read_mux = {bits_hi[c][d], bits_lo[c][d]};
            endcase
          end
        end
      end
    end
  end

  // The read register holds while a carry is on its way to a high half, so
  // a read never sees a low half that has wrapped without its carry.
  always_ff @(posedge clk) begin
    if (!(|carry_pending)) begin
      read_data <= read_mux;
    end
  end

endmodule
