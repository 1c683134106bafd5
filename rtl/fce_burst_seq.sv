// -----------------------------------------------------------------------------
// fce_burst_seq.sv
// Command check, burst queues and lane context streams
// -----------------------------------------------------------------------------

module fce_burst_seq
  import fce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_port,
  input  logic                      rst_fe_on_core,
  input  logic                      rst_cfg,
  input  logic                      scan_en,

  // Commands from the south pins, bits 63:35 ignored
  input  logic [34:0]               sq_cmd_data,
  input  logic                      sq_cmd_valid,
  output logic                      sq_cmd_ready,

  // Engine state
  input  logic                      engine_run,
  output logic                      running,
  output logic                      ev_cmd_reject,

  // Queue-time table reads
  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output logic                      fetch_seed,
  output logic [7:0]                fetch_page,
  output logic [7:0]                fetch_index0,
  output logic [7:0]                fetch_index1,
  input  logic                      fetch_done,
  input  logic [31:0]               fetch_seed_data,
  input  logic [31:0]               fetch_scramble0,
  input  logic [31:0]               fetch_scramble1,

  // Lanes
  output logic       [CHANNELS-1:0] ctx_valid,
  input  logic       [CHANNELS-1:0] ctx_ready,
  output burst_ctx_t [CHANNELS-1:0] ctx,
  input  logic       [CHANNELS-1:0] flush_start,
  input  logic       [CHANNELS-1:0] flushing,

  // Pages open at the flush, for the lanes' abort records
  output logic [CHANNELS-1:0][DIES-1:0]       flush_open,
  output logic [CHANNELS-1:0][DIES-1:0][7:0]  open_page,
  output logic [CHANNELS-1:0][DIES-1:0][11:0] open_block
);

  localparam int QUEUE_DEPTH = 8;
  localparam int LANE_DEPTH  = 2;
  localparam int FETCH_DEPTH = 4;
  localparam int TOKEN_BITS  = 3;

  typedef struct packed {
    logic [1:0]              channel;
    logic [DIE_BITS-1:0]     die;
    logic                    page_start;
    logic [7:0]              page;
    logic [11:0]             block;
    logic [SEGMENT_BITS-1:0] start_segment;
    logic [SEGMENT_BITS-1:0] segments;
  } fetch_entry_t;

  // Flush state per channel, declared ahead of the command check
  logic [CHANNELS-1:0] flush_seen_q;
  logic [CHANNELS-1:0] flushing_seen_q;
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] queue_full;

  // ===========================================================================
  // Command registers
  // ===========================================================================

  logic        ready_q;
  logic [1:0]  holdoff_q;
  logic        command_take;
  logic        pin_valid_q;
  logic [34:0] pin_data_q;
  logic [34:0] command_q;
  logic        command_clk;

  // Ready falls in the cycle the synchronized reset rises, not one later
  assign sq_cmd_ready = ready_q & ~rst_port;
  assign command_take = sq_cmd_valid & sq_cmd_ready;

  // Pin register, then a held copy that the check stages read in place: the
  // next acceptance is at least 4 cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= command_take;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= sq_cmd_data;
  end

  fce_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (pin_valid_q),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_q <= pin_data_q;
  end

  // Command fields
  logic [1:0]              pin_channel;
  logic [DIE_BITS-1:0]     pin_die;
  logic [SEGMENT_BITS-1:0] pin_segments;
  logic [1:0]              command_channel;
  logic [DIE_BITS-1:0]     command_die;
  logic                    command_page_start;
  logic [7:0]              command_page;
  logic [11:0]             command_block;
  logic [SEGMENT_BITS-1:0] command_segments;

  assign pin_channel        = pin_data_q[CMD_CHANNEL_LSB +: 2];
  assign pin_die            = pin_data_q[CMD_DIE_LSB +: DIE_BITS];
  assign pin_segments       = pin_data_q[CMD_SEGMENTS_LSB +: SEGMENT_BITS];
  assign command_channel    = command_q[CMD_CHANNEL_LSB +: 2];
  assign command_die        = command_q[CMD_DIE_LSB +: DIE_BITS];
  assign command_page_start = command_q[CMD_PAGE_START_BIT];
  assign command_page       = command_q[CMD_PAGE_LSB +: 8];
  assign command_block      = command_q[CMD_BLOCK_LSB +: 12];
  assign command_segments   = command_q[CMD_SEGMENTS_LSB +: SEGMENT_BITS];

  // ===========================================================================
  // Die state lookup
  // ===========================================================================

  logic                    die_open_q     [CHANNELS][DIES];
  logic [SEGMENT_BITS-1:0] die_position_q [CHANNELS][DIES];

  logic                    lookup_open;
  logic [SEGMENT_BITS-1:0] lookup_position;

  always_comb begin
    lookup_open     = 1'b0;
    lookup_position = '0;
    for (int d = 0; d < DIES; d++) begin
      if (pin_die == DIE_BITS'(d)) begin
        lookup_open     = die_open_q[pin_channel][d];
        lookup_position = die_position_q[pin_channel][d];
      end
    end
  end

  logic                    lookup_valid_q;
  logic                    lookup_open_q;
  logic [SEGMENT_BITS-1:0] lookup_position_q;
  logic                    lookup_die_ok_q;
  logic                    lookup_segments_ok_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= pin_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_open_q        <= lookup_open;
    lookup_position_q    <= lookup_position;
    lookup_die_ok_q      <= ({1'b0, pin_die} < (DIE_BITS + 1)'(DIES));
    lookup_segments_ok_q <= (pin_segments != '0) &&
                            (pin_segments <= SEGMENT_BITS'(SEGMENTS_PER_PAGE));
  end

  // ===========================================================================
  // Command decision and die state update
  // ===========================================================================

  logic [SEGMENT_BITS:0]   end_position;
  logic                    command_reject;
  logic                    command_discard;
  logic                    command_apply;
  logic                    command_accept;
  logic [SEGMENT_BITS-1:0] start_segment;
  logic [SEGMENT_BITS-1:0] new_position;

  assign end_position = {1'b0, lookup_position_q} + {1'b0, command_segments};

  always_comb begin
    if (command_page_start) begin
      command_reject = !lookup_die_ok_q || !lookup_segments_ok_q || lookup_open_q;
    end else begin
      command_reject = !lookup_die_ok_q || !lookup_segments_ok_q || !lookup_open_q ||
                       (end_position > (SEGMENT_BITS + 1)'(SEGMENTS_PER_PAGE));
    end
  end

  // A command that meets a flush of its channel in the check stages was
  // accepted at the pins before ready fell. It opens or ends its die's page
  // like any other (command_apply), so the flush's open set holds the page
  // it starts, and it is then discarded like the queued ones.
  assign command_discard = flush_seen_q[command_channel] | busy[command_channel];
  assign command_apply   = lookup_valid_q & ~command_reject;
  assign command_accept  = command_apply & ~command_discard;
  assign start_segment   = command_page_start ? '0 : lookup_position_q;
  assign new_position    = command_page_start ? command_segments : end_position[SEGMENT_BITS-1:0];

  logic reject_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_q <= 1'b0;
    end else begin
      reject_q <= lookup_valid_q & command_reject & ~command_discard;
    end
  end

  assign ev_cmd_reject = reject_q;

  // A flush closes its channel's pages two cycles after it is seen here,
  // once the last command accepted before ready fell has passed the check
  // stage: ready is low from the cycle after the flush is seen, so that
  // command reaches the check two cycles after it at the latest.
  logic [CHANNELS-1:0] flush_wait_q;
  logic [CHANNELS-1:0] flush_close_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_wait_q  <= '0;
      flush_close_q <= '0;
    end else begin
      flush_wait_q  <= flush_seen_q;
      flush_close_q <= flush_wait_q;
    end
  end

  logic                                  command_open;
  logic [CHANNELS-1:0][DIES-1:0]         apply_hit;

  assign command_open = (new_position != SEGMENT_BITS'(SEGMENTS_PER_PAGE));

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < DIES; d++) begin
        apply_hit[c][d] = command_apply && command_channel == 2'(c) &&
                          command_die == DIE_BITS'(d);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < DIES; d++) begin
        if (rst || flush_close_q[c]) begin
          die_open_q[c][d]     <= 1'b0;
          die_position_q[c][d] <= '0;
        end else if (apply_hit[c][d]) begin
          die_open_q[c][d]     <= command_open;
          die_position_q[c][d] <= new_position;
        end
      end
    end
  end

  // Page and block of each die's last page start. A flush takes a copy of
  // the open set as it clears it, with the command in the check stage in
  // that cycle; the lane reads the copy in the next cycle, after its
  // pipeline has drained, and these registers later, and no command is
  // accepted until the flush ends.
  logic [CHANNELS-1:0][DIES-1:0] flush_open_q;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_open_page
    for (genvar d = 0; d < DIES; d++) begin : g_die
      logic        start_clk;
      logic [7:0]  page_q;
      logic [11:0] block_q;

      fce_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (apply_hit[c][d] && command_page_start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
      );

      always_ff @(posedge start_clk) begin
        page_q  <= command_page;
        block_q <= command_block;
      end

      assign open_page[c][d]  = page_q;
      assign open_block[c][d] = block_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        flush_open_q[c] <= '0;
      end else if (flush_close_q[c]) begin
        for (int d = 0; d < DIES; d++) begin
          flush_open_q[c][d] <= apply_hit[c][d] ? command_open : die_open_q[c][d];
        end
      end
    end
  end

  assign flush_open = flush_open_q;

  // ===========================================================================
  // Fetch queue: commands waiting for their seed and scramble words
  // ===========================================================================

  logic [2:0]             fetch_wr_q;
  logic [2:0]             fetch_issue_q;
  logic [2:0]             fetch_rd_q;
  logic [2:0]             fetch_count;
  logic [FETCH_DEPTH-1:0] fetch_killed_q;
  fetch_entry_t           fetch_new;
  fetch_entry_t           fetch_entry   [FETCH_DEPTH];
  logic [1:0]             fetch_channel [FETCH_DEPTH];
  fetch_entry_t           fetch_issue_entry;
  fetch_entry_t           fetch_head;

  assign fetch_new.channel       = command_channel;
  assign fetch_new.die           = command_die;
  assign fetch_new.page_start    = command_page_start;
  assign fetch_new.page          = command_page;
  assign fetch_new.block         = command_block;
  assign fetch_new.start_segment = start_segment;
  assign fetch_new.segments      = command_segments;

  for (genvar i = 0; i < FETCH_DEPTH; i++) begin : g_fetch_entry
    logic         entry_clk;
    fetch_entry_t entry_q;

    fce_clock_gate u_gate (
      .clk         (clk),
      .enable      (command_accept && fetch_wr_q[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= fetch_new;
    end

    assign fetch_entry[i]   = entry_q;
    assign fetch_channel[i] = entry_q.channel;
  end

  assign fetch_count       = fetch_wr_q - fetch_rd_q;
  assign fetch_issue_entry = fetch_entry[fetch_issue_q[1:0]];
  assign fetch_head        = fetch_entry[fetch_rd_q[1:0]];

  // Table read request for the oldest command not yet issued
  assign fetch_valid  = (fetch_issue_q != fetch_wr_q);
  assign fetch_seed   = fetch_issue_entry.page_start;
  assign fetch_page   = fetch_issue_entry.page;
  assign fetch_index0 = fetch_issue_entry.start_segment[7:0];
  assign fetch_index1 = fetch_issue_entry.start_segment[7:0] + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_wr_q    <= '0;
      fetch_issue_q <= '0;
      fetch_rd_q    <= '0;
    end else begin
      if (command_accept) begin
        fetch_wr_q <= fetch_wr_q + 3'd1;
      end
      if (fetch_valid && fetch_ready) begin
        fetch_issue_q <= fetch_issue_q + 3'd1;
      end
      if (fetch_done) begin
        fetch_rd_q <= fetch_rd_q + 3'd1;
      end
    end
  end

  // A flush marks its channel's commands, which are then dropped on return
  always_ff @(posedge clk) begin
    for (int i = 0; i < FETCH_DEPTH; i++) begin
      if (rst) begin
        fetch_killed_q[i] <= 1'b0;
      end else if (command_accept && fetch_wr_q[1:0] == 2'(i)) begin
        fetch_killed_q[i] <= 1'b0;
      end else if (flush_seen_q[fetch_channel[i]]) begin
        fetch_killed_q[i] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Burst queues
  // ===========================================================================

  logic                fetch_keep;
  burst_ctx_t          queue_in;
  logic [CHANNELS-1:0] queue_push;
  logic [CHANNELS-1:0] queue_load;
  logic [CHANNELS-1:0] send;

  assign fetch_keep = fetch_done & ~fetch_killed_q[fetch_rd_q[1:0]] &
                      ~flush_seen_q[fetch_head.channel] & ~busy[fetch_head.channel];

  assign queue_in.die           = fetch_head.die;
  assign queue_in.page_start    = fetch_head.page_start;
  assign queue_in.page          = fetch_head.page;
  assign queue_in.block         = fetch_head.block;
  assign queue_in.start_segment = fetch_head.start_segment;
  assign queue_in.segments      = fetch_head.segments;
  assign queue_in.seed          = fetch_seed_data;
  assign queue_in.scramble0     = fetch_scramble0;
  assign queue_in.scramble1     = fetch_scramble1;

  // Sequencer side of the lane streams
  logic       [CHANNELS-1:0] send_valid_q;
  logic       [CHANNELS-1:0] send_token_q;
  burst_ctx_t [CHANNELS-1:0] send_ctx_q;

  // Lane side of the lane streams
  logic       [CHANNELS-1:0] lane_blocked_q;
  logic       [CHANNELS-1:0] lane_flush_q;
  logic       [CHANNELS-1:0] lane_flushing_q;
  logic       [CHANNELS-1:0] lane_taken_q;
  logic       [CHANNELS-1:0] lane_cleared_q;
  logic       [CHANNELS-1:0] lane_take;

  // Returns at the sequencer
  logic       [CHANNELS-1:0] taken_seen_q;
  logic       [CHANNELS-1:0] cleared_seen_q;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    // -------------------------------------------------------------------------
    // Queue storage
    // -------------------------------------------------------------------------

    logic [3:0] queue_wr_q;
    logic [3:0] queue_rd_q;
    burst_ctx_t queue_entry [QUEUE_DEPTH];

    // Every return for the channel loads the entry at the write pointer,
    // and only a kept one moves the pointer, so the flush and busy terms stay
    // off the entry gates. A dropped return finds fewer than 8 entries
    // queued, so it loads a free entry, which the next kept return loads
    // again before the pointer passes it.
    assign queue_push[c] = fetch_keep && fetch_head.channel == 2'(c);
    assign queue_load[c] = fetch_done && fetch_head.channel == 2'(c);

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic       entry_clk;
      burst_ctx_t entry_q;

      fce_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_load[c] && queue_wr_q[2:0] == 3'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= queue_in;
      end

      assign queue_entry[i] = entry_q;
    end

    // -------------------------------------------------------------------------
    // Credits, flush tokens and occupancy
    // -------------------------------------------------------------------------

    // Each flush seen here sends one token down the stream. The lane side
    // unblocks and returns an acknowledge per token, and the channel stays
    // busy until every token has come back, so no context sent before the
    // flush can reach the lane after it.
    logic [1:0]            credit_q;
    logic [TOKEN_BITS-1:0] token_q;
    logic [3:0]            occupancy_q;
    logic                  queue_empty;

    assign queue_empty   = (queue_wr_q == queue_rd_q);
    assign queue_full[c] = (occupancy_q >= 4'(QUEUE_DEPTH));
    assign busy[c]       = (token_q != '0);
    assign send[c]       = ~queue_empty & (credit_q != 2'd0) & ~busy[c] & ~flush_seen_q[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_wr_q  <= '0;
        queue_rd_q  <= '0;
        credit_q    <= 2'(LANE_DEPTH);
        token_q     <= '0;
        occupancy_q <= '0;
      end else if (flush_seen_q[c]) begin
        queue_wr_q  <= '0;
        queue_rd_q  <= '0;
        credit_q    <= 2'(LANE_DEPTH);
        token_q     <= token_q + TOKEN_BITS'(1) - TOKEN_BITS'(cleared_seen_q[c]);
        occupancy_q <= '0;
      end else if (busy[c]) begin
        token_q     <= token_q - TOKEN_BITS'(cleared_seen_q[c]);
      end else begin
        queue_wr_q  <= queue_wr_q + 4'(queue_push[c]);
        queue_rd_q  <= queue_rd_q + 4'(send[c]);
        credit_q    <= credit_q + 2'(taken_seen_q[c]) - 2'(send[c]);
        occupancy_q <= occupancy_q
                       + 4'(command_accept && command_channel == 2'(c))
                       - 4'(taken_seen_q[c]);
      end
    end

    // -------------------------------------------------------------------------
    // Sequencer side register
    // -------------------------------------------------------------------------

    logic send_clk;

    fce_clock_gate u_send_gate (
      .clk         (clk),
      .enable      (send[c]),
      .test_enable (scan_en),
      .gated_clk   (send_clk)
    );

    always_ff @(posedge send_clk) begin
      send_ctx_q[c] <= queue_entry[queue_rd_q[2:0]];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        send_valid_q[c] <= 1'b0;
        send_token_q[c] <= 1'b0;
      end else begin
        send_valid_q[c] <= send[c];
        send_token_q[c] <= flush_seen_q[c];
      end
    end

    // -------------------------------------------------------------------------
    // Lane side buffer
    // -------------------------------------------------------------------------

    // Contexts are written straight from the wire. A flush start blocks and
    // empties the buffer until the sequencer's token arrives.
    logic       lane_wr_q;
    logic       lane_rd_q;
    logic [1:0] lane_count_q;
    logic       lane_arrive;
    burst_ctx_t lane_entry [LANE_DEPTH];

    assign lane_arrive = send_valid_q[c] & ~lane_blocked_q[c] & ~flush_start[c];

    for (genvar j = 0; j < LANE_DEPTH; j++) begin : g_lane_entry
      logic       entry_clk;
      burst_ctx_t entry_q;

      fce_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_arrive && lane_wr_q == 1'(j)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= send_ctx_q[c];
      end

      assign lane_entry[j] = entry_q;
    end

    assign ctx_valid[c] = ~lane_blocked_q[c] & (lane_count_q != 2'd0);
    assign ctx[c]       = lane_entry[lane_rd_q];
    assign lane_take[c] = ctx_valid[c] & ctx_ready[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_blocked_q[c] <= 1'b0;
        lane_wr_q         <= 1'b0;
        lane_rd_q         <= 1'b0;
        lane_count_q      <= 2'd0;
      end else if (flush_start[c] || send_token_q[c]) begin
        lane_blocked_q[c] <= flush_start[c];
        lane_wr_q         <= 1'b0;
        lane_rd_q         <= 1'b0;
        lane_count_q      <= 2'd0;
      end else begin
        lane_wr_q         <= lane_wr_q ^ lane_arrive;
        lane_rd_q         <= lane_rd_q ^ lane_take[c];
        lane_count_q      <= lane_count_q + 2'(lane_arrive) - 2'(lane_take[c]);
      end
    end

    // -------------------------------------------------------------------------
    // Lane side status registers and their returns
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_flush_q[c]    <= 1'b0;
        lane_flushing_q[c] <= 1'b0;
        lane_taken_q[c]    <= 1'b0;
        lane_cleared_q[c]  <= 1'b0;
        flush_seen_q[c]    <= 1'b0;
        flushing_seen_q[c] <= 1'b0;
        taken_seen_q[c]    <= 1'b0;
        cleared_seen_q[c]  <= 1'b0;
      end else begin
        lane_flush_q[c]    <= flush_start[c];
        lane_flushing_q[c] <= flushing[c];
        lane_taken_q[c]    <= lane_take[c];
        lane_cleared_q[c]  <= send_token_q[c];
        flush_seen_q[c]    <= lane_flush_q[c];
        flushing_seen_q[c] <= lane_flushing_q[c];
        taken_seen_q[c]    <= lane_taken_q[c];
        cleared_seen_q[c]  <= lane_cleared_q[c];
      end
    end

  end

  // ===========================================================================
  // Ready and running
  // ===========================================================================

  logic accept_open;
  logic running_q;
  logic cfg_reset_q;

  // The clk_cfg reset is a clk_cfg flop output, so it is sampled here as an
  // ordinary timed path and holds ready low before CTRL.ENABLE falls.
  always_ff @(posedge clk) begin
    cfg_reset_q <= rst_cfg;
  end

  // Ready never depends on the command, so one full queue holds every channel
  assign accept_open = engine_run & ~rst_fe_on_core & ~cfg_reset_q & ~(|flushing_seen_q) &
                       ~(|flush_seen_q) & ~(|busy) & ~(|queue_full) &
                       (fetch_count < 3'(FETCH_DEPTH));

  // Ready stays low for three cycles after each acceptance, which spaces
  // commands by 4 cycles and lets the check update the die state first.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q   <= 1'b0;
      holdoff_q <= 2'd0;
      running_q <= 1'b0;
    end else begin
      ready_q   <= accept_open & ~command_take & (holdoff_q <= 2'd1);
      holdoff_q <= command_take ? 2'd3 : holdoff_q - 2'(holdoff_q != 2'd0);
      running_q <= engine_run & ~rst_fe_on_core & ~cfg_reset_q & ~(|flushing_seen_q) & ~(|busy);
    end
  end

  assign running = running_q;

endmodule
