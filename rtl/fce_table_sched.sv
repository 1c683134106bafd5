// -----------------------------------------------------------------------------
// fce_table_sched.sv
// Seed and scramble table read port scheduler
// -----------------------------------------------------------------------------

module fce_table_sched
  import fce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Queue-time reads from the sequencer
  input  logic                      fetch_valid,
  output logic                      fetch_ready,
  input  logic                      fetch_seed,
  input  logic [7:0]                fetch_page,
  input  logic [7:0]                fetch_index0,
  input  logic [7:0]                fetch_index1,
  output logic                      fetch_done,
  output logic [31:0]               fetch_seed_data,
  output logic [31:0]               fetch_scramble0,
  output logic [31:0]               fetch_scramble1,

  // Lane scramble requests
  input  logic [CHANNELS-1:0]       scr_req_valid,
  output logic [CHANNELS-1:0]       scr_req_ready,
  input  logic [CHANNELS-1:0][7:0]  scr_req_index,
  output logic [CHANNELS-1:0]       scr_rsp_valid,
  output logic [CHANNELS-1:0][31:0] scr_rsp_data,

  // Table read ports
  output logic                      seed_enable,
  output logic [7:0]                seed_addr,
  input  logic [31:0]               seed_rdata,
  output logic                      scramble_enable,
  output logic [7:0]                scramble_addr,
  input  logic [31:0]               scramble_rdata
);

  // ===========================================================================
  // Lane requests
  // ===========================================================================

  // A lane asks at most once per segment and is served within four cycles,
  // so one pending slot per lane is enough and the request is always taken.
  assign scr_req_ready = {CHANNELS{~rst}};

  logic [CHANNELS-1:0]      lane_req_valid_q;
  logic [CHANNELS-1:0][7:0] lane_req_index_q;
  logic [CHANNELS-1:0]      pending_q;
  logic [CHANNELS-1:0][7:0] pending_index_q;
  logic [CHANNELS-1:0]      grant;

  // Lane side and scheduler side registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_req_valid_q <= '0;
      pending_q        <= '0;
    end else begin
      lane_req_valid_q <= scr_req_valid;
      pending_q        <= (pending_q & ~grant) | lane_req_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_req_index_q <= scr_req_index;
    for (int n = 0; n < CHANNELS; n++) begin
      if (lane_req_valid_q[n]) begin
        pending_index_q[n] <= lane_req_index_q[n];
      end
    end
  end

  // Fixed priority among lanes, sequencer last
  always_comb begin
    grant = '0;
    for (int n = CHANNELS - 1; n >= 0; n--) begin
      if (pending_q[n]) begin
        grant    = '0;
        grant[n] = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Sequencer fetch slot
  // ===========================================================================

  logic       slot_valid_q;
  logic       slot_phase_q;
  logic       slot_seed_q;
  logic [7:0] slot_page_q;
  logic [7:0] slot_index0_q;
  logic [7:0] slot_index1_q;
  logic       slot_issue;

  assign fetch_ready = ~slot_valid_q;
  assign slot_issue  = slot_valid_q & ~(|pending_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= 1'b0;
      slot_phase_q <= 1'b0;
    end else if (fetch_valid && fetch_ready) begin
      slot_valid_q <= 1'b1;
      slot_phase_q <= 1'b0;
    end else if (slot_issue) begin
      slot_valid_q <= ~slot_phase_q;
      slot_phase_q <= ~slot_phase_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_ready) begin
      slot_seed_q   <= fetch_seed;
      slot_page_q   <= fetch_page;
      slot_index0_q <= fetch_index0;
      slot_index1_q <= fetch_index1;
    end
  end

  // ===========================================================================
  // Read port registers
  // ===========================================================================

  logic [7:0] lane_index;

  always_comb begin
    lane_index = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (grant[n]) begin
        lane_index = pending_index_q[n];
      end
    end
  end

  logic       scramble_enable_q;
  logic [7:0] scramble_addr_q;
  logic       seed_enable_q;
  logic [7:0] seed_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scramble_enable_q <= 1'b0;
      seed_enable_q     <= 1'b0;
    end else begin
      scramble_enable_q <= (|pending_q) | slot_issue;
      seed_enable_q     <= slot_issue & ~slot_phase_q & slot_seed_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|pending_q) begin
      scramble_addr_q <= lane_index;
    end else if (slot_issue) begin
      scramble_addr_q <= slot_phase_q ? slot_index1_q : slot_index0_q;
    end
    if (slot_issue && !slot_phase_q) begin
      seed_addr_q <= slot_page_q;
    end
  end

  assign scramble_enable = scramble_enable_q;
  assign scramble_addr   = scramble_addr_q;
  assign seed_enable     = seed_enable_q;
  assign seed_addr       = seed_addr_q;

  // ===========================================================================
  // Read tags
  // ===========================================================================

  // Tags follow each read through the address register, the macro's input
  // latch and the wrapper's read flop, so the last stage lines up with data.
  typedef struct packed {
    logic [CHANNELS-1:0] lane;
    logic                word0;
    logic                word1;
  } tag_t;

  tag_t tag_issue;
  tag_t tag_addr_q;
  tag_t tag_read_q;
  tag_t tag_data_q;

  assign tag_issue.lane  = grant;
  assign tag_issue.word0 = slot_issue & ~slot_phase_q;
  assign tag_issue.word1 = slot_issue & slot_phase_q;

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

  // ===========================================================================
  // Lane responses
  // ===========================================================================

  logic [CHANNELS-1:0] lane_rsp_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rsp_valid_q <= '0;
    end else begin
      lane_rsp_valid_q <= tag_data_q.lane;
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : g_lane_rsp
    logic        rsp_clk;
    logic [31:0] rsp_data_q;

    fce_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_data_q.lane[n]),
      .test_enable (scan_en),
      .gated_clk   (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      rsp_data_q <= scramble_rdata;
    end

    assign scr_rsp_data[n] = rsp_data_q;
  end

  assign scr_rsp_valid = lane_rsp_valid_q;

  // ===========================================================================
  // Sequencer responses
  // ===========================================================================

  logic        word0_clk;
  logic        word1_clk;
  logic [31:0] seed_data_q;
  logic [31:0] scramble0_q;
  logic [31:0] scramble1_q;
  logic        fetch_done_q;

  fce_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (tag_data_q.word0),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  fce_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (tag_data_q.word1),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    seed_data_q <= seed_rdata;
    scramble0_q <= scramble_rdata;
  end

  always_ff @(posedge word1_clk) begin
    scramble1_q <= scramble_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_done_q <= 1'b0;
    end else begin
      fetch_done_q <= tag_data_q.word1;
    end
  end

  assign fetch_done      = fetch_done_q;
  assign fetch_seed_data = seed_data_q;
  assign fetch_scramble0 = scramble0_q;
  assign fetch_scramble1 = scramble1_q;

endmodule
