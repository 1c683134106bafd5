// -----------------------------------------------------------------------------
// fce.sv
// Fail capture and compare engine, block top
// -----------------------------------------------------------------------------

module fce
  import fce_pkg::*;
(
  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_fe,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_fe_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Read data, north
  input  logic [63:0] fe_ch0_data,
  input  logic        fe_ch0_valid,
  input  logic        fe_ch0_last,
  input  logic [63:0] fe_ch1_data,
  input  logic        fe_ch1_valid,
  input  logic        fe_ch1_last,
  input  logic [63:0] fe_ch2_data,
  input  logic        fe_ch2_valid,
  input  logic        fe_ch2_last,
  input  logic [63:0] fe_ch3_data,
  input  logic        fe_ch3_valid,
  input  logic        fe_ch3_last,

  // Test sequencer, south
  input  logic [63:0] sq_cmd_data,
  input  logic        sq_cmd_valid,
  output logic        sq_cmd_ready,
  output logic [3:0]  sq_flag_valid,
  output logic [11:0] sq_flag_die,
  output logic [11:0] sq_flag_codeword,

  // Result DMA, east
  output logic [31:0] dma_rec_data,
  output logic        dma_rec_valid,
  output logic        dma_rec_last,
  input  logic        dma_rec_ready,

  // Registers, west
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  // ===========================================================================
  // Clock roots
  // ===========================================================================

  logic core_clk;
  logic cfg_clk;
  logic fe_clk;

  fce_clock_mux u_clk_core_mux (
    .func_clk  (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  fce_clock_mux u_clk_cfg_mux (
    .func_clk  (clk_cfg),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clk)
  );

  fce_clock_mux u_clk_fe_mux (
    .func_clk  (clk_fe),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fe_clk)
  );

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================

  // Regions of the clk_core reset
  // Lanes take the copy of their own index.
  localparam int REGION_SEQUENCER = 4;
  localparam int REGION_RECORD    = 5;
  localparam int REGION_STATUS    = 6;
  localparam int REGION_TOP       = 7;
  localparam int REGIONS          = 8;

  logic [REGIONS-1:0] rst_region;
  logic rst_cfg;
  logic rst_fe;
  logic rst_core_on_fe;
  logic rst_fe_on_core;
  logic rst_core_on_cfg;
  logic rst_core_port;

  fce_reset_sync #(
    .COPIES  (REGIONS),
    .RETIMED (1'b1)
  ) u_rst_core_sync (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_region)
  );

  // A second clk_core synchronizer gates sq_cmd_ready and dma_rec_valid, so
  // that the gating does not wait on the reset's distribution to every
  // clk_core register. It is retimed as well, so both release together.
  fce_reset_sync #(
    .COPIES  (1),
    .RETIMED (1'b1)
  ) u_rst_core_port_sync (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core_port)
  );

  fce_reset_sync u_rst_cfg_sync (
    .clk       (cfg_clk),
    .rst_n     (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst       (rst_cfg)
  );

  fce_reset_sync u_rst_fe_sync (
    .clk       (fe_clk),
    .rst_n     (rst_fe_n),
    .scan_mode (scan_mode),
    .rst       (rst_fe)
  );

  fce_reset_sync u_rst_core_on_fe (
    .clk       (fe_clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core_on_fe)
  );

  fce_reset_sync u_rst_fe_on_core (
    .clk       (core_clk),
    .rst_n     (rst_fe_n),
    .scan_mode (scan_mode),
    .rst       (rst_fe_on_core)
  );

  fce_reset_sync u_rst_core_on_cfg (
    .clk       (cfg_clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core_on_cfg)
  );

  // ===========================================================================
  // Lane signals
  // ===========================================================================

  logic       [CHANNELS-1:0][63:0]           fe_data;
  logic       [CHANNELS-1:0]                 fe_valid;
  logic       [CHANNELS-1:0]                 fe_last;

  logic                                      engine_run;
  logic       [CHANNELS-1:0]                 lane_run_q;
  logic       [CHANNELS-1:0][COUNT_BITS-1:0] threshold;
  logic       [CHANNELS-1:0][63:0]           mask;

  logic       [CHANNELS-1:0]                 ctx_valid;
  logic       [CHANNELS-1:0]                 ctx_ready;
  burst_ctx_t [CHANNELS-1:0]                 ctx;

  logic       [CHANNELS-1:0]                 scr_req_valid;
  logic       [CHANNELS-1:0]                 scr_req_ready;
  logic       [CHANNELS-1:0][7:0]            scr_req_index;
  logic       [CHANNELS-1:0]                 scr_rsp_valid;
  logic       [CHANNELS-1:0][31:0]           scr_rsp_data;

  logic       [CHANNELS-1:0]                 rec_write;
  logic       [CHANNELS-1:0][8:0]            rec_addr;
  logic       [CHANNELS-1:0][31:0]           rec_data;
  logic       [CHANNELS-1:0][7:0]            rec_wr_ptr;
  logic       [CHANNELS-1:0][7:0]            rec_rd_ptr;

  logic       [CHANNELS-1:0]                 flag_valid;
  logic       [CHANNELS-1:0][2:0]            flag_die;
  logic       [CHANNELS-1:0][2:0]            flag_codeword;

  logic       [CHANNELS-1:0]                 result_valid;
  cw_result_t [CHANNELS-1:0]                 result;
  logic       [CHANNELS-1:0]                 result_page_done;

  logic       [CHANNELS-1:0]                 flushing;
  logic       [CHANNELS-1:0]                 flush_start;
  logic [CHANNELS-1:0][DIES-1:0]             flush_open;
  logic [CHANNELS-1:0][DIES-1:0][7:0]        open_page;
  logic [CHANNELS-1:0][DIES-1:0][11:0]       open_block;
  logic       [CHANNELS-1:0]                 ev_slip;
  logic       [CHANNELS-1:0]                 ev_drop_beat;
  logic       [CHANNELS-1:0]                 ev_drop_record;
  logic       [CHANNELS-1:0]                 ev_burst_length;

  assign fe_data  = {fe_ch3_data, fe_ch2_data, fe_ch1_data, fe_ch0_data};
  assign fe_valid = {fe_ch3_valid, fe_ch2_valid, fe_ch1_valid, fe_ch0_valid};
  assign fe_last  = {fe_ch3_last, fe_ch2_last, fe_ch1_last, fe_ch0_last};

  // Engine state, registered again beside each lane
  always_ff @(posedge core_clk) begin
    if (rst_region[REGION_TOP]) begin
      lane_run_q <= '0;
    end else begin
      lane_run_q <= {CHANNELS{engine_run}};
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  fce_lane #(
    .CHANNEL (0)
  ) u_lane0 (
    .clk_core         (core_clk),
    .clk_fe           (fe_clk),
    .rst_core         (rst_region[0]),
    .rst_fe           (rst_fe),
    .rst_core_on_fe   (rst_core_on_fe),
    .rst_fe_on_core   (rst_fe_on_core),
    .scan_en          (scan_en),
    .fe_data          (fe_data[0]),
    .fe_valid         (fe_valid[0]),
    .fe_last          (fe_last[0]),
    .engine_run       (lane_run_q[0]),
    .threshold        (threshold[0]),
    .mask             (mask[0]),
    .ctx_valid        (ctx_valid[0]),
    .ctx_ready        (ctx_ready[0]),
    .ctx              (ctx[0]),
    .scr_req_valid    (scr_req_valid[0]),
    .scr_req_ready    (scr_req_ready[0]),
    .scr_req_index    (scr_req_index[0]),
    .scr_rsp_valid    (scr_rsp_valid[0]),
    .scr_rsp_data     (scr_rsp_data[0]),
    .rec_write        (rec_write[0]),
    .rec_addr         (rec_addr[0]),
    .rec_data         (rec_data[0]),
    .rec_wr_ptr       (rec_wr_ptr[0]),
    .rec_rd_ptr       (rec_rd_ptr[0]),
    .flag_valid       (flag_valid[0]),
    .flag_die         (flag_die[0]),
    .flag_codeword    (flag_codeword[0]),
    .result_valid     (result_valid[0]),
    .result           (result[0]),
    .result_page_done (result_page_done[0]),
    .flushing         (flushing[0]),
    .flush_start      (flush_start[0]),
    .flush_open       (flush_open[0]),
    .open_page        (open_page[0]),
    .open_block       (open_block[0]),
    .ev_slip          (ev_slip[0]),
    .ev_drop_beat     (ev_drop_beat[0]),
    .ev_drop_record   (ev_drop_record[0]),
    .ev_burst_length  (ev_burst_length[0])
  );

  fce_lane #(
    .CHANNEL (1)
  ) u_lane1 (
    .clk_core         (core_clk),
    .clk_fe           (fe_clk),
    .rst_core         (rst_region[1]),
    .rst_fe           (rst_fe),
    .rst_core_on_fe   (rst_core_on_fe),
    .rst_fe_on_core   (rst_fe_on_core),
    .scan_en          (scan_en),
    .fe_data          (fe_data[1]),
    .fe_valid         (fe_valid[1]),
    .fe_last          (fe_last[1]),
    .engine_run       (lane_run_q[1]),
    .threshold        (threshold[1]),
    .mask             (mask[1]),
    .ctx_valid        (ctx_valid[1]),
    .ctx_ready        (ctx_ready[1]),
    .ctx              (ctx[1]),
    .scr_req_valid    (scr_req_valid[1]),
    .scr_req_ready    (scr_req_ready[1]),
    .scr_req_index    (scr_req_index[1]),
    .scr_rsp_valid    (scr_rsp_valid[1]),
    .scr_rsp_data     (scr_rsp_data[1]),
    .rec_write        (rec_write[1]),
    .rec_addr         (rec_addr[1]),
    .rec_data         (rec_data[1]),
    .rec_wr_ptr       (rec_wr_ptr[1]),
    .rec_rd_ptr       (rec_rd_ptr[1]),
    .flag_valid       (flag_valid[1]),
    .flag_die         (flag_die[1]),
    .flag_codeword    (flag_codeword[1]),
    .result_valid     (result_valid[1]),
    .result           (result[1]),
    .result_page_done (result_page_done[1]),
    .flushing         (flushing[1]),
    .flush_start      (flush_start[1]),
    .flush_open       (flush_open[1]),
    .open_page        (open_page[1]),
    .open_block       (open_block[1]),
    .ev_slip          (ev_slip[1]),
    .ev_drop_beat     (ev_drop_beat[1]),
    .ev_drop_record   (ev_drop_record[1]),
    .ev_burst_length  (ev_burst_length[1])
  );

  fce_lane #(
    .CHANNEL (2)
  ) u_lane2 (
    .clk_core         (core_clk),
    .clk_fe           (fe_clk),
    .rst_core         (rst_region[2]),
    .rst_fe           (rst_fe),
    .rst_core_on_fe   (rst_core_on_fe),
    .rst_fe_on_core   (rst_fe_on_core),
    .scan_en          (scan_en),
    .fe_data          (fe_data[2]),
    .fe_valid         (fe_valid[2]),
    .fe_last          (fe_last[2]),
    .engine_run       (lane_run_q[2]),
    .threshold        (threshold[2]),
    .mask             (mask[2]),
    .ctx_valid        (ctx_valid[2]),
    .ctx_ready        (ctx_ready[2]),
    .ctx              (ctx[2]),
    .scr_req_valid    (scr_req_valid[2]),
    .scr_req_ready    (scr_req_ready[2]),
    .scr_req_index    (scr_req_index[2]),
    .scr_rsp_valid    (scr_rsp_valid[2]),
    .scr_rsp_data     (scr_rsp_data[2]),
    .rec_write        (rec_write[2]),
    .rec_addr         (rec_addr[2]),
    .rec_data         (rec_data[2]),
    .rec_wr_ptr       (rec_wr_ptr[2]),
    .rec_rd_ptr       (rec_rd_ptr[2]),
    .flag_valid       (flag_valid[2]),
    .flag_die         (flag_die[2]),
    .flag_codeword    (flag_codeword[2]),
    .result_valid     (result_valid[2]),
    .result           (result[2]),
    .result_page_done (result_page_done[2]),
    .flushing         (flushing[2]),
    .flush_start      (flush_start[2]),
    .flush_open       (flush_open[2]),
    .open_page        (open_page[2]),
    .open_block       (open_block[2]),
    .ev_slip          (ev_slip[2]),
    .ev_drop_beat     (ev_drop_beat[2]),
    .ev_drop_record   (ev_drop_record[2]),
    .ev_burst_length  (ev_burst_length[2])
  );

  fce_lane #(
    .CHANNEL (3)
  ) u_lane3 (
    .clk_core         (core_clk),
    .clk_fe           (fe_clk),
    .rst_core         (rst_region[3]),
    .rst_fe           (rst_fe),
    .rst_core_on_fe   (rst_core_on_fe),
    .rst_fe_on_core   (rst_fe_on_core),
    .scan_en          (scan_en),
    .fe_data          (fe_data[3]),
    .fe_valid         (fe_valid[3]),
    .fe_last          (fe_last[3]),
    .engine_run       (lane_run_q[3]),
    .threshold        (threshold[3]),
    .mask             (mask[3]),
    .ctx_valid        (ctx_valid[3]),
    .ctx_ready        (ctx_ready[3]),
    .ctx              (ctx[3]),
    .scr_req_valid    (scr_req_valid[3]),
    .scr_req_ready    (scr_req_ready[3]),
    .scr_req_index    (scr_req_index[3]),
    .scr_rsp_valid    (scr_rsp_valid[3]),
    .scr_rsp_data     (scr_rsp_data[3]),
    .rec_write        (rec_write[3]),
    .rec_addr         (rec_addr[3]),
    .rec_data         (rec_data[3]),
    .rec_wr_ptr       (rec_wr_ptr[3]),
    .rec_rd_ptr       (rec_rd_ptr[3]),
    .flag_valid       (flag_valid[3]),
    .flag_die         (flag_die[3]),
    .flag_codeword    (flag_codeword[3]),
    .result_valid     (result_valid[3]),
    .result           (result[3]),
    .result_page_done (result_page_done[3]),
    .flushing         (flushing[3]),
    .flush_start      (flush_start[3]),
    .flush_open       (flush_open[3]),
    .open_page        (open_page[3]),
    .open_block       (open_block[3]),
    .ev_slip          (ev_slip[3]),
    .ev_drop_beat     (ev_drop_beat[3]),
    .ev_drop_record   (ev_drop_record[3]),
    .ev_burst_length  (ev_burst_length[3])
  );

  // ===========================================================================
  // Flag registers beside the south pins
  // ===========================================================================

  logic [3:0]  flag_valid_q;
  logic [11:0] flag_die_q;
  logic [11:0] flag_codeword_q;

  // Die and codeword load only with a flag, so they stay known after reset
  always_ff @(posedge core_clk) begin
    if (rst_region[REGION_TOP]) begin
      flag_valid_q    <= '0;
      flag_die_q      <= '0;
      flag_codeword_q <= '0;
    end else begin
      flag_valid_q <= flag_valid;
      for (int n = 0; n < CHANNELS; n++) begin
        if (flag_valid[n]) begin
          flag_die_q[3*n +: 3]      <= flag_die[n];
          flag_codeword_q[3*n +: 3] <= flag_codeword[n];
        end
      end
    end
  end

  assign sq_flag_valid    = flag_valid_q;
  assign sq_flag_die      = flag_die_q;
  assign sq_flag_codeword = flag_codeword_q;

  // ===========================================================================
  // Lane events, registered beside each lane
  // ===========================================================================

  logic [CHANNELS-1:0] slip_q;
  logic [CHANNELS-1:0] drop_beat_q;
  logic [CHANNELS-1:0] drop_record_q;
  logic [CHANNELS-1:0] burst_length_q;

  always_ff @(posedge core_clk) begin
    if (rst_region[REGION_TOP]) begin
      slip_q         <= '0;
      drop_beat_q    <= '0;
      drop_record_q  <= '0;
      burst_length_q <= '0;
    end else begin
      slip_q         <= ev_slip;
      drop_beat_q    <= ev_drop_beat;
      drop_record_q  <= ev_drop_record;
      burst_length_q <= ev_burst_length;
    end
  end

  // ===========================================================================
  // Burst sequencer and table scheduler
  // ===========================================================================

  logic        running;
  logic        ev_cmd_reject;
  logic        fetch_valid;
  logic        fetch_ready;
  logic        fetch_seed;
  logic [7:0]  fetch_page;
  logic [7:0]  fetch_index0;
  logic [7:0]  fetch_index1;
  logic        fetch_done;
  logic [31:0] fetch_seed_data;
  logic [31:0] fetch_scramble0;
  logic [31:0] fetch_scramble1;

  fce_burst_seq u_burst_seq (
    .clk             (core_clk),
    .rst             (rst_region[REGION_SEQUENCER]),
    .rst_port        (rst_core_port),
    .rst_fe_on_core  (rst_fe_on_core),
    .rst_cfg         (rst_cfg),
    .scan_en         (scan_en),
    .sq_cmd_data     (sq_cmd_data[34:0]),
    .sq_cmd_valid    (sq_cmd_valid),
    .sq_cmd_ready    (sq_cmd_ready),
    .engine_run      (engine_run),
    .running         (running),
    .ev_cmd_reject   (ev_cmd_reject),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_seed      (fetch_seed),
    .fetch_page      (fetch_page),
    .fetch_index0    (fetch_index0),
    .fetch_index1    (fetch_index1),
    .fetch_done      (fetch_done),
    .fetch_seed_data (fetch_seed_data),
    .fetch_scramble0 (fetch_scramble0),
    .fetch_scramble1 (fetch_scramble1),
    .ctx_valid       (ctx_valid),
    .ctx_ready       (ctx_ready),
    .ctx             (ctx),
    .flush_start     (flush_start),
    .flushing        (flushing),
    .flush_open      (flush_open),
    .open_page       (open_page),
    .open_block      (open_block)
  );

  logic        seed_p1_enable;
  logic [7:0]  seed_p1_addr;
  logic [31:0] seed_p1_rdata;
  logic        scramble_p1_enable;
  logic [7:0]  scramble_p1_addr;
  logic [31:0] scramble_p1_rdata;

  fce_table_sched u_table_sched (
    .clk             (core_clk),
    .rst             (rst_region[REGION_SEQUENCER]),
    .scan_en         (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_seed      (fetch_seed),
    .fetch_page      (fetch_page),
    .fetch_index0    (fetch_index0),
    .fetch_index1    (fetch_index1),
    .fetch_done      (fetch_done),
    .fetch_seed_data (fetch_seed_data),
    .fetch_scramble0 (fetch_scramble0),
    .fetch_scramble1 (fetch_scramble1),
    .scr_req_valid   (scr_req_valid),
    .scr_req_ready   (scr_req_ready),
    .scr_req_index   (scr_req_index),
    .scr_rsp_valid   (scr_rsp_valid),
    .scr_rsp_data    (scr_rsp_data),
    .seed_enable     (seed_p1_enable),
    .seed_addr       (seed_p1_addr),
    .seed_rdata      (seed_p1_rdata),
    .scramble_enable (scramble_p1_enable),
    .scramble_addr   (scramble_p1_addr),
    .scramble_rdata  (scramble_p1_rdata)
  );

  // ===========================================================================
  // Tables
  // ===========================================================================

  logic        seed_p0_enable;
  logic        scramble_p0_enable;
  logic        table_write;
  logic [3:0]  table_wmask;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] seed_p0_rdata;
  logic [31:0] scramble_p0_rdata;

  fce_sram_256x32 u_seed_table (
    .clk       (core_clk),
    .rst       (rst_region[REGION_SEQUENCER]),
    .scan_en   (scan_en),
    .p0_enable (seed_p0_enable),
    .p0_write  (table_write),
    .p0_wmask  (table_wmask),
    .p0_addr   (table_addr),
    .p0_wdata  (table_wdata),
    .p0_rdata  (seed_p0_rdata),
    .p1_enable (seed_p1_enable),
    .p1_addr   (seed_p1_addr),
    .p1_rdata  (seed_p1_rdata)
  );

  fce_sram_256x32 u_scramble_table (
    .clk       (core_clk),
    .rst       (rst_region[REGION_SEQUENCER]),
    .scan_en   (scan_en),
    .p0_enable (scramble_p0_enable),
    .p0_write  (table_write),
    .p0_wmask  (table_wmask),
    .p0_addr   (table_addr),
    .p0_wdata  (table_wdata),
    .p0_rdata  (scramble_p0_rdata),
    .p1_enable (scramble_p1_enable),
    .p1_addr   (scramble_p1_addr),
    .p1_rdata  (scramble_p1_rdata)
  );

  // ===========================================================================
  // Record buffers and drain
  // ===========================================================================

  logic [CHANNELS-1:0]       buffer_enable;
  logic [8:0]                buffer_addr;
  logic [CHANNELS-1:0][31:0] buffer_rdata;

  // Port 0 is write-only here, so its read data is left open
  fce_sram_512x32 u_record_buf0 (
    .clk       (core_clk),
    .rst       (rst_region[REGION_RECORD]),
    .scan_en   (scan_en),
    .p0_enable (rec_write[0]),
    .p0_write  (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (rec_addr[0]),
    .p0_wdata  (rec_data[0]),
    .p0_rdata  (),
    .p1_enable (buffer_enable[0]),
    .p1_addr   (buffer_addr),
    .p1_rdata  (buffer_rdata[0])
  );

  fce_sram_512x32 u_record_buf1 (
    .clk       (core_clk),
    .rst       (rst_region[REGION_RECORD]),
    .scan_en   (scan_en),
    .p0_enable (rec_write[1]),
    .p0_write  (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (rec_addr[1]),
    .p0_wdata  (rec_data[1]),
    .p0_rdata  (),
    .p1_enable (buffer_enable[1]),
    .p1_addr   (buffer_addr),
    .p1_rdata  (buffer_rdata[1])
  );

  fce_sram_512x32 u_record_buf2 (
    .clk       (core_clk),
    .rst       (rst_region[REGION_RECORD]),
    .scan_en   (scan_en),
    .p0_enable (rec_write[2]),
    .p0_write  (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (rec_addr[2]),
    .p0_wdata  (rec_data[2]),
    .p0_rdata  (),
    .p1_enable (buffer_enable[2]),
    .p1_addr   (buffer_addr),
    .p1_rdata  (buffer_rdata[2])
  );

  fce_sram_512x32 u_record_buf3 (
    .clk       (core_clk),
    .rst       (rst_region[REGION_RECORD]),
    .scan_en   (scan_en),
    .p0_enable (rec_write[3]),
    .p0_write  (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (rec_addr[3]),
    .p0_wdata  (rec_data[3]),
    .p0_rdata  (),
    .p1_enable (buffer_enable[3]),
    .p1_addr   (buffer_addr),
    .p1_rdata  (buffer_rdata[3])
  );

  fce_drain u_drain (
    .clk           (core_clk),
    .rst           (rst_region[REGION_RECORD]),
    .rst_port      (rst_core_port),
    .scan_en       (scan_en),
    .rec_wr_ptr    (rec_wr_ptr),
    .rec_rd_ptr    (rec_rd_ptr),
    .buffer_enable (buffer_enable),
    .buffer_addr   (buffer_addr),
    .buffer_rdata  (buffer_rdata),
    .dma_rec_data  (dma_rec_data),
    .dma_rec_valid (dma_rec_valid),
    .dma_rec_last  (dma_rec_last),
    .dma_rec_ready (dma_rec_ready)
  );

  // ===========================================================================
  // Summary counters and registers
  // ===========================================================================

  logic        clear;
  logic [7:0]  summary_addr;
  logic [31:0] summary_data;

  fce_summary u_summary (
    .clk              (core_clk),
    .rst              (rst_region[REGION_STATUS]),
    .scan_en          (scan_en),
    .clear            (clear),
    .result_valid     (result_valid),
    .result           (result),
    .result_page_done (result_page_done),
    .ev_drop_beat     (drop_beat_q),
    .ev_drop_record   (drop_record_q),
    .ev_cmd_reject    (ev_cmd_reject),
    .read_addr        (summary_addr),
    .read_data        (summary_data)
  );

  fce_regs u_regs (
    .clk_cfg         (cfg_clk),
    .clk_core        (core_clk),
    .rst_cfg         (rst_cfg),
    .rst_core        (rst_region[REGION_STATUS]),
    .rst_core_on_cfg (rst_core_on_cfg),
    .scan_en         (scan_en),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .threshold       (threshold),
    .mask            (mask),
    .engine_run      (engine_run),
    .clear           (clear),
    .running         (running),
    .ev_slip         (slip_q),
    .ev_drop_beat    (drop_beat_q),
    .ev_drop_record  (drop_record_q),
    .ev_burst_length (burst_length_q),
    .ev_fe_reset     (rst_fe_on_core),
    .ev_cmd_reject   (ev_cmd_reject),
    .summary_addr    (summary_addr),
    .summary_data    (summary_data),
    .seed_enable     (seed_p0_enable),
    .scramble_enable (scramble_p0_enable),
    .table_write     (table_write),
    .table_wmask     (table_wmask),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .seed_rdata      (seed_p0_rdata),
    .scramble_rdata  (scramble_p0_rdata)
  );

  // ===========================================================================
  // Scan ports
  // ===========================================================================

  // Chains are stitched after synthesis; until then the outputs are held low
  assign scan_out = '0;

endmodule
