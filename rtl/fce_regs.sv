// -----------------------------------------------------------------------------
// fce_regs.sv
// AXI4-Lite registers and clk_core access agent
// -----------------------------------------------------------------------------

module fce_regs
  import fce_pkg::*;
(
  input  logic                                clk_cfg,
  input  logic                                clk_core,
  input  logic                                rst_cfg,
  input  logic                                rst_core,
  input  logic                                rst_core_on_cfg,
  input  logic                                scan_en,

  // AXI4-Lite, clk_cfg
  input  logic [15:0]                         axi_awaddr,
  input  logic                                axi_awvalid,
  output logic                                axi_awready,
  input  logic [31:0]                         axi_wdata,
  input  logic [3:0]                          axi_wstrb,
  input  logic                                axi_wvalid,
  output logic                                axi_wready,
  output logic [1:0]                          axi_bresp,
  output logic                                axi_bvalid,
  input  logic                                axi_bready,
  input  logic [15:0]                         axi_araddr,
  input  logic                                axi_arvalid,
  output logic                                axi_arready,
  output logic [31:0]                         axi_rdata,
  output logic [1:0]                          axi_rresp,
  output logic                                axi_rvalid,
  input  logic                                axi_rready,

  // Lane configuration, clk_cfg
  output logic [CHANNELS-1:0][COUNT_BITS-1:0] threshold,
  output logic [CHANNELS-1:0][63:0]           mask,

  // Engine control and status, clk_core
  output logic                                engine_run,
  output logic                                clear,
  input  logic                                running,

  // Error events, clk_core
  input  logic [CHANNELS-1:0]                 ev_slip,
  input  logic [CHANNELS-1:0]                 ev_drop_beat,
  input  logic [CHANNELS-1:0]                 ev_drop_record,
  input  logic [CHANNELS-1:0]                 ev_burst_length,
  input  logic                                ev_fe_reset,
  input  logic                                ev_cmd_reject,

  // Summary counter read, clk_core
  output logic [7:0]                          summary_addr,
  input  logic [31:0]                         summary_data,

  // Table port 0, clk_core
  output logic                                seed_enable,
  output logic                                scramble_enable,
  output logic                                table_write,
  output logic [3:0]                          table_wmask,
  output logic [7:0]                          table_addr,
  output logic [31:0]                         table_wdata,
  input  logic [31:0]                         seed_rdata,
  input  logic [31:0]                         scramble_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam int ERROR_BITS = 19;

  typedef enum logic [3:0] {
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_ERROR,
    REG_THRESHOLD,
    REG_MASK,
    REG_COUNTER,
    REG_SEED,
    REG_SCRAMBLE,
    REG_NONE
  } target_t;

  // ===========================================================================
  // Address map
  // ===========================================================================

  function automatic target_t decode(input logic [13:0] word);
    if (word == 14'h000) begin
      return REG_ID;
    end else if (word == 14'h001) begin
      return REG_CTRL;
    end else if (word == 14'h002) begin
      return REG_STATUS;
    end else if (word == 14'h003) begin
      return REG_ERROR;
    end else if (word >= 14'h004 && word < 14'h008) begin
      return REG_THRESHOLD;
    end else if (word >= 14'h008 && word < 14'h010) begin
      return REG_MASK;
    end else if (word >= 14'h010 && word <= 14'h018) begin
      return REG_COUNTER;
    end else if (word >= 14'h040 && word < 14'h0C0) begin
      return REG_COUNTER;
    end else if (word >= 14'h400 && word < 14'h500) begin
      return REG_SEED;
    end else if (word >= 14'h500 && word < 14'h600) begin
      return REG_SCRAMBLE;
    end
    return REG_NONE;
  endfunction

  function automatic logic is_core(input target_t target);
    return target == REG_COUNTER || target == REG_SEED || target == REG_SCRAMBLE;
  endfunction

  // ===========================================================================
  // Core readiness, clk_cfg
  // ===========================================================================

  logic core_up_q;
  logic core_ready_q;

  // The core side flag rises only after clk_core's own reset has ended, and
  // the synchronized pin clears readiness at once on every core reset.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_up_q & ~rst_core_on_cfg;
    end
  end

  // ===========================================================================
  // Access sequencing, clk_cfg
  // ===========================================================================

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ACCEPT,
    ST_EXECUTE,
    ST_CORE_START,
    ST_CORE_WAIT,
    ST_RESPOND
  } state_t;

  state_t      state_q;
  logic        access_write_q;
  logic [15:2] access_addr_q;
  logic [31:0] access_wdata_q;
  logic [3:0]  access_wstrb_q;
  logic        prefer_read_q;
  logic        awready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        core_req_q;
  logic        core_held_q;
  logic        withdraw;
  logic        core_ack;
  logic        core_written;
  logic [31:0] core_rdata;

  target_t     write_target;
  target_t     read_target;
  logic        write_open;
  logic        read_open;
  logic        take_write;
  logic        take_read;

  // A core address is held off while the core is not ready, and the ready
  // outputs come from flops because the port allows no input to output path.
  assign write_target = decode(axi_awaddr[15:2]);
  assign read_target  = decode(axi_araddr[15:2]);
  assign write_open   = axi_awvalid & axi_wvalid & (~is_core(write_target) | core_ready_q);
  assign read_open    = axi_arvalid & (~is_core(read_target) | core_ready_q);
  assign take_write   = write_open & (~read_open | ~prefer_read_q);
  assign take_read    = read_open & ~take_write;

  // Register targets of the held access
  target_t     target;
  logic        enable_q;
  logic        clear_q;
  logic [1:0]  channel;
  logic [31:0] strobe_mask;
  logic        refused;

  assign target       = decode(access_addr_q);
  assign channel      = (target == REG_MASK) ? access_addr_q[4:3] : access_addr_q[3:2];
  assign strobe_mask  = {{8{access_wstrb_q[3]}}, {8{access_wstrb_q[2]}},
                         {8{access_wstrb_q[1]}}, {8{access_wstrb_q[0]}}};
  assign refused      = enable_q &&
                        ((access_write_q && (target == REG_THRESHOLD || target == REG_MASK)) ||
                         target == REG_SEED || target == REG_SCRAMBLE);

  // Response of an access that the cfg side completes itself
  logic [1:0]  local_resp;
  logic        local_done;
  logic [31:0] local_rdata;

  always_comb begin
    local_done = 1'b1;
    local_resp = RESP_OKAY;
    if (target == REG_NONE) begin
      local_resp = RESP_DECERR;
    end else if (access_write_q &&
                 (target == REG_ID || target == REG_STATUS || target == REG_COUNTER)) begin
      local_resp = RESP_SLVERR;
    end else if (refused) begin
      local_resp = RESP_SLVERR;
    end else if (is_core(target)) begin
      local_done = 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      state_q        <= ST_IDLE;
      prefer_read_q  <= 1'b0;
      awready_q      <= 1'b0;
      arready_q      <= 1'b0;
      bvalid_q       <= 1'b0;
      rvalid_q       <= 1'b0;
      resp_q         <= RESP_OKAY;
      rdata_q        <= '0;
      core_req_q     <= 1'b0;
      core_held_q    <= 1'b0;
      access_write_q <= 1'b0;
    end else begin
      case (state_q)
        ST_IDLE: begin
          if (take_write || take_read) begin
            awready_q      <= take_write;
            arready_q      <= take_read;
            access_write_q <= take_write;
            prefer_read_q  <= take_write;
            core_held_q    <= take_write ? is_core(write_target) : is_core(read_target);
            state_q        <= ST_ACCEPT;
          end
        end

        ST_ACCEPT: begin
          awready_q <= 1'b0;
          arready_q <= 1'b0;
          state_q   <= withdraw ? ST_IDLE : ST_EXECUTE;
        end

        ST_EXECUTE: begin
          if (local_done) begin
            resp_q   <= local_resp;
            rdata_q  <= (local_resp == RESP_OKAY && !access_write_q) ? local_rdata : '0;
            bvalid_q <= access_write_q;
            rvalid_q <= ~access_write_q;
            state_q  <= ST_RESPOND;
          end else begin
            state_q  <= ST_CORE_START;
          end
        end

        // Four-phase handshake: a new request waits for the last acknowledge
        // to fall, and a core reset ends the access with SLVERR.
        ST_CORE_START: begin
          if (!core_ready_q) begin
            resp_q   <= RESP_SLVERR;
            rdata_q  <= '0;
            bvalid_q <= access_write_q;
            rvalid_q <= ~access_write_q;
            state_q  <= ST_RESPOND;
          end else if (!core_ack) begin
            core_req_q <= 1'b1;
            state_q    <= ST_CORE_WAIT;
          end
        end

        // A core reset refuses the access unless it is a table write that
        // the core side has already performed.
        ST_CORE_WAIT: begin
          if (!core_ready_q || core_ack) begin
            core_req_q <= 1'b0;
            resp_q     <= (core_ready_q || core_written) ? RESP_OKAY : RESP_SLVERR;
            rdata_q    <= (core_ready_q && !access_write_q) ? core_rdata : '0;
            bvalid_q   <= access_write_q;
            rvalid_q   <= ~access_write_q;
            state_q    <= ST_RESPOND;
          end
        end

        ST_RESPOND: begin
          if ((bvalid_q && axi_bready) || (rvalid_q && axi_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state_q  <= ST_IDLE;
          end
        end

        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  // Address and data are stable while valid is high, so they are taken in
  // the handshake cycle.
  logic access_clk;

  fce_clock_gate u_access_gate (
    .clk         (clk_cfg),
    .enable      (state_q == ST_ACCEPT),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr_q  <= access_write_q ? axi_awaddr[15:2] : axi_araddr[15:2];
    access_wdata_q <= axi_wdata;
    access_wstrb_q <= axi_wstrb;
  end

  // Handshakes stop in the cycle the synchronized reset rises. The ready of
  // a clk_core access chosen in the cycle that clk_core's reset reached
  // clk_cfg is withdrawn as well, and the access waits in IDLE, so no port
  // accepts a core access later than two cycles after rst_core_n falls.
  assign withdraw    = core_held_q & rst_core_on_cfg;
  assign axi_awready = awready_q & ~rst_cfg & ~withdraw;
  assign axi_wready  = awready_q & ~rst_cfg & ~withdraw;
  assign axi_arready = arready_q & ~rst_cfg & ~withdraw;
  assign axi_bvalid  = bvalid_q & ~rst_cfg;
  assign axi_bresp   = resp_q;
  assign axi_rvalid  = rvalid_q & ~rst_cfg;
  assign axi_rresp   = resp_q;
  assign axi_rdata   = rdata_q;

  // ===========================================================================
  // Configuration registers, clk_cfg
  // ===========================================================================

  logic register_write;

  assign register_write = (state_q == ST_EXECUTE) & access_write_q & local_done &
                          (local_resp == RESP_OKAY);

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      enable_q <= 1'b0;
      clear_q  <= 1'b0;
    end else begin
      clear_q <= 1'b0;
      if (register_write && target == REG_CTRL && access_wstrb_q[0]) begin
        enable_q <= access_wdata_q[0];
        clear_q  <= access_wdata_q[1];
      end
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : g_lane_config
    logic                  threshold_clk;
    logic                  mask_lo_clk;
    logic                  mask_hi_clk;
    logic [COUNT_BITS-1:0] threshold_q;
    logic [31:0]           mask_lo_q;
    logic [31:0]           mask_hi_q;

    fce_clock_gate u_threshold_gate (
      .clk         (clk_cfg),
      .enable      (rst_cfg | (register_write && target == REG_THRESHOLD && channel == 2'(n))),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    fce_clock_gate u_mask_lo_gate (
      .clk         (clk_cfg),
      .enable      (rst_cfg | (register_write && target == REG_MASK && channel == 2'(n) &&
                               !access_addr_q[2])),
      .test_enable (scan_en),
      .gated_clk   (mask_lo_clk)
    );

    fce_clock_gate u_mask_hi_gate (
      .clk         (clk_cfg),
      .enable      (rst_cfg | (register_write && target == REG_MASK && channel == 2'(n) &&
                               access_addr_q[2])),
      .test_enable (scan_en),
      .gated_clk   (mask_hi_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (rst_cfg) begin
        threshold_q <= '0;
      end else begin
        threshold_q <= (threshold_q & ~strobe_mask[COUNT_BITS-1:0]) |
                       (access_wdata_q[COUNT_BITS-1:0] & strobe_mask[COUNT_BITS-1:0]);
      end
    end

    always_ff @(posedge mask_lo_clk) begin
      if (rst_cfg) begin
        mask_lo_q <= '1;
      end else begin
        mask_lo_q <= (mask_lo_q & ~strobe_mask) | (access_wdata_q & strobe_mask);
      end
    end

    always_ff @(posedge mask_hi_clk) begin
      if (rst_cfg) begin
        mask_hi_q <= '1;
      end else begin
        mask_hi_q <= (mask_hi_q & ~strobe_mask) | (access_wdata_q & strobe_mask);
      end
    end

    assign threshold[n] = threshold_q;
    assign mask[n]      = {mask_hi_q, mask_lo_q};
  end

  // ===========================================================================
  // Error and status registers, clk_cfg
  // ===========================================================================

  logic [ERROR_BITS-1:0] error_q;
  logic [ERROR_BITS-1:0] error_set;
  logic [ERROR_BITS-1:0] error_clear;
  logic [17:0]           event_stretch_q;
  logic                  running_q;

  assign error_set     = {rst_core_on_cfg, event_stretch_q};
  assign error_clear   = (register_write && target == REG_ERROR) ?
                         (access_wdata_q[ERROR_BITS-1:0] & strobe_mask[ERROR_BITS-1:0]) : '0;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      error_q   <= '0;
      running_q <= 1'b0;
    end else begin
      error_q   <= (error_q & ~error_clear) | error_set;
      running_q <= running;
    end
  end

  // Read data of cfg side registers
  logic [COUNT_BITS-1:0] threshold_read;
  logic [63:0]           mask_read;

  always_comb begin
    threshold_read = '0;
    mask_read      = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (channel == 2'(n)) begin
        threshold_read = threshold[n];
        mask_read      = mask[n];
      end
    end
  end

  always_comb begin
    local_rdata = '0;
    case (target)
      REG_ID:        local_rdata = {8'h46, 8'h43, 8'h45, 8'(DIES)};
      REG_CTRL:      local_rdata = {31'd0, enable_q};
      REG_STATUS:    local_rdata = {30'd0, running_q, core_ready_q};
      REG_ERROR:     local_rdata = {{(32 - ERROR_BITS){1'b0}}, error_q};
      REG_THRESHOLD: local_rdata = {{(32 - COUNT_BITS){1'b0}}, threshold_read};
      REG_MASK:      local_rdata = access_addr_q[2] ? mask_read[63:32] : mask_read[31:0];
      default:       local_rdata = '0;
    endcase
  end

  // ===========================================================================
  // Engine control, clk_core
  // ===========================================================================

  // CTRL is sampled straight from clk_cfg flops. The two clocks are related,
  // so these are ordinary timed paths of one clk_core period.
  logic engine_run_q;
  logic clear_seen_q;
  logic clear_pulse_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_up_q     <= 1'b0;
      engine_run_q  <= 1'b0;
      clear_seen_q  <= 1'b0;
      clear_pulse_q <= 1'b0;
    end else begin
      core_up_q     <= 1'b1;
      engine_run_q  <= enable_q;
      clear_seen_q  <= clear_q;
      clear_pulse_q <= clear_q & ~clear_seen_q;
    end
  end

  assign engine_run = engine_run_q;
  assign clear      = clear_pulse_q;

  // ===========================================================================
  // Error events, clk_core
  // ===========================================================================

  // Each event is stretched to two clk_core cycles, so exactly one clk_cfg
  // edge samples it into the sticky register.
  logic [17:0] events;
  logic [17:0] event_q;

  assign events = {ev_cmd_reject, ev_fe_reset, ev_burst_length, ev_drop_record,
                   ev_drop_beat, ev_slip};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      event_q         <= '0;
      event_stretch_q <= '0;
    end else begin
      event_q         <= events;
      event_stretch_q <= events | event_q;
    end
  end

  // ===========================================================================
  // Access agent, clk_core
  // ===========================================================================

  // The request fields are clk_cfg flops held for the whole access. A table
  // access reaches the wrapper's input bank in step 0 and its read data is
  // in the wrapper's flops by step 3.
  logic [3:0]  step_q;
  logic        ack_q;
  logic        agent_seed_q;
  logic        agent_scramble_q;
  logic [31:0] agent_rdata_q;
  logic        agent_start;

  assign agent_start = core_req_q & ~ack_q & ~(|step_q);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      step_q <= '0;
      ack_q  <= 1'b0;
    end else begin
      step_q <= {step_q[2:0], agent_start};
      if (step_q[3]) begin
        ack_q <= 1'b1;
      end else if (!core_req_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (agent_start) begin
      agent_seed_q     <= (target == REG_SEED);
      agent_scramble_q <= (target == REG_SCRAMBLE);
    end
  end

  logic agent_rdata_clk;

  fce_clock_gate u_agent_rdata_gate (
    .clk         (clk_core),
    .enable      (step_q[3]),
    .test_enable (scan_en),
    .gated_clk   (agent_rdata_clk)
  );

  always_ff @(posedge agent_rdata_clk) begin
    if (agent_seed_q) begin
      agent_rdata_q <= seed_rdata;
    end else if (agent_scramble_q) begin
      agent_rdata_q <= scramble_rdata;
    end else begin
      agent_rdata_q <= summary_data;
    end
  end

  // A table write is performed once the wrapper's input bank takes it
  // outside a clk_core reset: the macro writes it on the next edge whatever
  // the reset does. The flag has no reset, so the core reset that may end
  // the access cannot clear it before clk_cfg reads it, one clk_cfg cycle or
  // more after the last edge that can set it; it falls between accesses,
  // while the request is low.
  logic written_q;

  always_ff @(posedge clk_core) begin
    if (!core_req_q) begin
      written_q <= 1'b0;
    end else if ((seed_enable || scramble_enable) && table_write && !rst_core) begin
      written_q <= 1'b1;
    end
  end

  assign core_ack     = ack_q;
  assign core_written = written_q;
  assign core_rdata   = agent_rdata_q;

  assign summary_addr    = access_addr_q[9:2];
  assign seed_enable     = step_q[0] & agent_seed_q;
  assign scramble_enable = step_q[0] & agent_scramble_q;
  assign table_write     = access_write_q;
  assign table_wmask     = access_wstrb_q;
  assign table_addr      = access_addr_q[9:2];
  assign table_wdata     = access_wdata_q;

endmodule
