// -----------------------------------------------------------------------------
// fce_drain.sv
// Round-robin record drain to the result DMA port
// -----------------------------------------------------------------------------

module fce_drain
  import fce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_port,
  input  logic                      scan_en,

  // Record buffer pointers, lane side
  input  logic [CHANNELS-1:0][7:0]  rec_wr_ptr,
  output logic [CHANNELS-1:0][7:0]  rec_rd_ptr,

  // Record buffer read ports
  output logic [CHANNELS-1:0]       buffer_enable,
  output logic [8:0]                buffer_addr,
  input  logic [CHANNELS-1:0][31:0] buffer_rdata,

  // Result DMA, east pins
  output logic [31:0]               dma_rec_data,
  output logic                      dma_rec_valid,
  output logic                      dma_rec_last,
  input  logic                      dma_rec_ready
);

  localparam int FIFO_DEPTH = 4;

  // ===========================================================================
  // Write pointers, registered at both ends
  // ===========================================================================

  // The extra stage keeps a read of a new record well behind the wrapper's
  // own input register and the macro's falling-edge write.
  logic [CHANNELS-1:0][7:0] lane_wr_ptr_q;
  logic [CHANNELS-1:0][7:0] wr_ptr_q;
  logic [CHANNELS-1:0][7:0] committed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_wr_ptr_q <= '0;
      wr_ptr_q      <= '0;
      committed_q   <= '0;
    end else begin
      lane_wr_ptr_q <= rec_wr_ptr;
      wr_ptr_q      <= lane_wr_ptr_q;
      committed_q   <= wr_ptr_q;
    end
  end

  // ===========================================================================
  // Record selection
  // ===========================================================================

  logic [CHANNELS-1:0][7:0] issue_ptr_q;
  logic [CHANNELS-1:0]      available;
  logic                     active_q;
  logic [1:0]               lane_q;
  logic [1:0]               word_q;
  logic [1:0]               next_lane_q;
  logic                     pick_valid;
  logic [1:0]               pick_lane;

  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      available[n] = (committed_q[n] != issue_ptr_q[n]);
    end
  end

  // First buffer with a record, searching from the one after the last served
  always_comb begin
    pick_valid = 1'b0;
    pick_lane  = next_lane_q;
    for (int k = CHANNELS - 1; k >= 0; k--) begin
      if (available[2'(next_lane_q + 2'(k))]) begin
        pick_valid = 1'b1;
        pick_lane  = 2'(next_lane_q + 2'(k));
      end
    end
  end

  // ===========================================================================
  // Word reads
  // ===========================================================================

  logic [2:0] fifo_count;
  logic [1:0] flight_count;
  logic       space;
  logic       issue;

  // Reads are issued only while the buffer can take every word in flight
  assign space = (3'(flight_count) + fifo_count) < 3'(FIFO_DEPTH);
  assign issue = active_q & space;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q    <= 1'b0;
      lane_q      <= 2'd0;
      word_q      <= 2'd0;
      next_lane_q <= 2'd0;
      issue_ptr_q <= '0;
    end else if (!active_q) begin
      active_q <= pick_valid;
      lane_q   <= pick_lane;
      word_q   <= 2'd0;
    end else if (issue) begin
      word_q <= word_q + 2'd1;
      if (word_q == 2'd3) begin
        active_q    <= 1'b0;
        next_lane_q <= lane_q + 2'd1;
        for (int n = 0; n < CHANNELS; n++) begin
          if (lane_q == 2'(n)) begin
            issue_ptr_q[n] <= issue_ptr_q[n] + 8'd1;
          end
        end
      end
    end
  end

  logic [CHANNELS-1:0] read_enable_q;
  logic [8:0]          read_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= '0;
    end else begin
      for (int n = 0; n < CHANNELS; n++) begin
        read_enable_q[n] <= issue && lane_q == 2'(n);
      end
    end
  end

  logic [7:0] issue_ptr;

  always_comb begin
    issue_ptr = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (lane_q == 2'(n)) begin
        issue_ptr = issue_ptr_q[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr_q <= {issue_ptr[6:0], word_q};
    end
  end

  assign buffer_enable = read_enable_q;
  assign buffer_addr   = read_addr_q;

  // Read tags: address register, macro latch, wrapper read flop
  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic       last;
  } tag_t;

  tag_t tag_issue;
  tag_t tag_addr_q;
  tag_t tag_read_q;
  tag_t tag_data_q;

  assign tag_issue.valid = issue;
  assign tag_issue.lane  = lane_q;
  assign tag_issue.last  = (word_q == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_addr_q <= '0;
      tag_read_q <= '0;
      tag_data_q <= '0;
    end else begin
      tag_addr_q <= tag_issue;
      tag_read_q <= tag_addr_q;
      tag_data_q <= tag_read_q;
    end
  end

  assign flight_count = 2'(tag_addr_q.valid) + 2'(tag_read_q.valid) + 2'(tag_data_q.valid);

  // ===========================================================================
  // Word buffer
  // ===========================================================================

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  lane;
    logic        last;
  } word_t;

  logic [2:0] fifo_wr_q;
  logic [2:0] fifo_rd_q;
  word_t      fifo_in;
  word_t      fifo_entry [FIFO_DEPTH];
  logic       fifo_pop;

  assign fifo_in.data = buffer_rdata[tag_data_q.lane];
  assign fifo_in.lane = tag_data_q.lane;
  assign fifo_in.last = tag_data_q.last;
  assign fifo_count   = fifo_wr_q - fifo_rd_q;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo_entry
    logic  entry_clk;
    word_t entry_q;

    fce_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_data_q.valid && fifo_wr_q[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= fifo_in;
    end

    assign fifo_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_q <= '0;
      fifo_rd_q <= '0;
    end else begin
      fifo_wr_q <= fifo_wr_q + 3'(tag_data_q.valid);
      fifo_rd_q <= fifo_rd_q + 3'(fifo_pop);
    end
  end

  // ===========================================================================
  // Output register at the pins
  // ===========================================================================

  logic       out_valid_q;
  word_t      out_q;
  logic       out_load;

  assign out_load = (fifo_count != 3'd0) & (~out_valid_q | dma_rec_ready);
  assign fifo_pop = out_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_q       <= '0;
    end else begin
      if (out_load) begin
        out_valid_q <= 1'b1;
        out_q       <= fifo_entry[fifo_rd_q[1:0]];
      end else if (dma_rec_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign dma_rec_data  = out_q.data;
  assign dma_rec_valid = out_valid_q & ~rst_port;
  assign dma_rec_last  = out_q.last;

  // ===========================================================================
  // Read pointers, returned when a record's last word is taken
  // ===========================================================================

  logic [CHANNELS-1:0][7:0] rd_ptr_q;
  logic [CHANNELS-1:0][7:0] lane_rd_ptr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr_q      <= '0;
      lane_rd_ptr_q <= '0;
    end else begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (out_valid_q && dma_rec_ready && out_q.last && out_q.lane == 2'(n)) begin
          rd_ptr_q[n] <= rd_ptr_q[n] + 8'd1;
        end
      end
      lane_rd_ptr_q <= rd_ptr_q;
    end
  end

  assign rec_rd_ptr = lane_rd_ptr_q;

endmodule
