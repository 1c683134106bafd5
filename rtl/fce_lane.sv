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
  output logic                  ev_slip,
  output logic                  ev_drop_beat,
  output logic                  ev_drop_record,
  output logic                  ev_burst_length
);

endmodule
