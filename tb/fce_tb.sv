// -----------------------------------------------------------------------------
// fce_tb.sv
// Self-checking top-level testbench of fce
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module fce_tb;

  import fce_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_cfg;
  logic        clk_fe;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_fe_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [63:0] fe_data  [CHANNELS];
  logic        fe_valid [CHANNELS];
  logic        fe_last  [CHANNELS];

  logic [63:0] sq_cmd_data;
  logic        sq_cmd_valid;
  logic        sq_cmd_ready;
  logic [3:0]  sq_flag_valid;
  logic [11:0] sq_flag_die;
  logic [11:0] sq_flag_codeword;

  logic [31:0] dma_rec_data;
  logic        dma_rec_valid;
  logic        dma_rec_last;
  logic        dma_rec_ready;

  logic [15:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [15:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;

  fce dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .clk_fe           (clk_fe),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_fe_n         (rst_fe_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fe_ch0_data      (fe_data[0]),
    .fe_ch0_valid     (fe_valid[0]),
    .fe_ch0_last      (fe_last[0]),
    .fe_ch1_data      (fe_data[1]),
    .fe_ch1_valid     (fe_valid[1]),
    .fe_ch1_last      (fe_last[1]),
    .fe_ch2_data      (fe_data[2]),
    .fe_ch2_valid     (fe_valid[2]),
    .fe_ch2_last      (fe_last[2]),
    .fe_ch3_data      (fe_data[3]),
    .fe_ch3_valid     (fe_valid[3]),
    .fe_ch3_last      (fe_last[3]),
    .sq_cmd_data      (sq_cmd_data),
    .sq_cmd_valid     (sq_cmd_valid),
    .sq_cmd_ready     (sq_cmd_ready),
    .sq_flag_valid    (sq_flag_valid),
    .sq_flag_die      (sq_flag_die),
    .sq_flag_codeword (sq_flag_codeword),
    .dma_rec_data     (dma_rec_data),
    .dma_rec_valid    (dma_rec_valid),
    .dma_rec_last     (dma_rec_last),
    .dma_rec_ready    (dma_rec_ready),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready)
  );

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // Inputs change this long after the rising edge of their clock (ns); outputs
  // are sampled on the falling edge of clk_core
  localparam realtime CORE_DRIVE   = 2.0;
  localparam realtime CFG_DRIVE    = 2.0;
  localparam realtime FE_DRIVE     = 3.0;

  localparam int      MIN_LEAD     = 32;
  localparam int      FLAG_LATENCY = 16;
  localparam int      AXI_TIMEOUT  = 16;

  string   test_name;
  event    test_start;
  int      error_print_limit = 40;
  bit      debug;
  bit      unchecked;
  realtime period;
  realtime half;
  int      seed;
  int      dies;
  int      errors;
  realtime watchdog_ns;

  fce_reference model;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= error_print_limit)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  int      core_edges;
  int      cfg_edges;
  int      fe_edges;
  realtime core_rise;
  realtime cfg_rise;
  realtime fe_rise;

  // clk_fe control: phase of its rising edge after clk_core's, jitter, stop
  realtime fe_phase;
  realtime fe_jitter;
  bit      fe_stop;

  initial begin
    clk_core   = 1'b0;
    clk_cfg    = 1'b0;
    clk_fe     = 1'b0;
    scan_clk   = 1'b0;
    core_edges = 0;
    cfg_edges  = 0;
    fe_edges   = 0;
    core_rise  = 0.0;
    cfg_rise   = 0.0;
    fe_rise    = 0.0;
    fe_phase   = 0.0;
    fe_jitter  = 0.0;
    fe_stop    = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 13.333;
    half = period / 2.0;
  end

  // clk_core and clk_cfg from one process, so their rising edges align. Each
  // edge is placed on an absolute grid, because a rounded half period would
  // let clk_core drift against clk_fe.
  initial begin
    longint cycle;
    cycle = 1;
    #(0.001);
    forever begin
      #(cycle * period - $realtime);
      clk_core  = 1'b1;
      core_rise = $realtime;
      core_edges++;
      if (core_edges % 2 == 1) begin
        clk_cfg  = 1'b1;
        cfg_rise = $realtime;
        cfg_edges++;
      end
      else begin
        clk_cfg = 1'b0;
      end
      #(cycle * period + half - $realtime);
      clk_core = 1'b0;
      cycle++;
    end
  end

  // clk_fe: each rising edge on clk_core's grid plus the phase, moved by up
  // to fe_jitter either way. A phase change or a stop skips grid points.
  initial begin
    longint  cycle;
    realtime edge_at;
    realtime offset;
    cycle = 1;
    #(0.001);
    forever begin
      offset = 0.0;
      if (fe_jitter > 0.0)
        offset = fe_jitter * (real'($urandom_range(2000)) / 1000.0 - 1.0);
      edge_at = cycle * period + fe_phase + offset;
      while (edge_at < $realtime + 1.0) begin
        cycle++;
        edge_at = cycle * period + fe_phase + offset;
      end
      #(edge_at - $realtime);
      cycle++;
      if (!fe_stop) begin
        clk_fe  = 1'b1;
        fe_rise = $realtime;
        fe_edges++;
        #(half);
        clk_fe = 1'b0;
      end
    end
  end

  // Time of the next clk_core rising edge, seen from a sample point
  function automatic realtime next_core_edge();
    return core_rise + period;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Edge counts of each clock at the last change of each reset pin
  int core_fall_core;
  int core_fall_cfg;
  int core_rise_core;
  int core_rise_cfg;
  int cfg_fall_cfg;
  int cfg_rise_cfg;
  int cfg_fall_core;
  int cfg_rise_core;
  int fe_fall_core;
  int fe_rise_core;
  int fe_fall_fe;
  int fe_rise_fe;

  initial begin
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    rst_fe_n       = 1'b0;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    core_fall_core = 0;
    core_fall_cfg  = 0;
    core_rise_core = 1 << 30;
    core_rise_cfg  = 1 << 30;
    cfg_fall_cfg   = 0;
    cfg_rise_cfg   = 1 << 30;
    cfg_fall_core  = 0;
    cfg_rise_core  = 1 << 30;
    fe_fall_core   = 0;
    fe_rise_core   = 1 << 30;
    fe_fall_fe     = 0;
    fe_rise_fe     = 1 << 30;
  end

  task automatic set_rst_core(bit level);
    rst_core_n = level;
    if (level) begin
      core_rise_core = core_edges;
      core_rise_cfg  = cfg_edges;
    end
    else begin
      core_fall_core = core_edges;
      core_fall_cfg  = cfg_edges;
    end
  endtask

  task automatic set_rst_cfg(bit level);
    rst_cfg_n = level;
    if (level) begin
      cfg_rise_cfg  = cfg_edges;
      cfg_rise_core = core_edges;
    end
    else begin
      cfg_fall_cfg  = cfg_edges;
      cfg_fall_core = core_edges;
    end
  endtask

  task automatic set_rst_fe(bit level);
    rst_fe_n = level;
    if (level) begin
      fe_rise_fe   = fe_edges;
      fe_rise_core = core_edges;
    end
    else begin
      fe_fall_fe   = fe_edges;
      fe_fall_core = core_edges;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge clk_cfg);
  endtask


  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Accesses accepted and responses seen, counted by the monitor
  int  axi_writes_accepted;
  int  axi_reads_accepted;
  int  axi_writes_answered;
  int  axi_reads_answered;
  bit  axi_abort;

  // Response channel stalls: bready and rready low in this share of cycles
  int          axi_stall_percent;
  bit          b_held;
  bit          r_held;
  logic [1:0]  b_held_resp;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;

  initial begin
    axi_awaddr          = '0;
    axi_awvalid         = 1'b0;
    axi_wdata           = '0;
    axi_wstrb           = '0;
    axi_wvalid          = 1'b0;
    axi_bready          = 1'b1;
    axi_araddr          = '0;
    axi_arvalid         = 1'b0;
    axi_rready          = 1'b1;
    axi_writes_accepted = 0;
    axi_reads_accepted  = 0;
    axi_writes_answered = 0;
    axi_reads_answered  = 0;
    axi_abort           = 1'b0;
    axi_stall_percent   = 0;
    b_held              = 1'b0;
    r_held              = 1'b0;
    b_held_resp         = '0;
    r_held_resp         = '0;
    r_held_data         = '0;
  end

  function automatic void axi_response_drive();
    axi_bready = ($urandom_range(99) >= axi_stall_percent);
    axi_rready = ($urandom_range(99) >= axi_stall_percent);
  endfunction

  function automatic bit core_address(logic [15:0] addr);
    return addr >= REG_DROPPED_BEATS && addr < 16'h1800;
  endfunction

  // Every handshake on the port, checked against the accesses in flight
  function automatic void check_axi_handshakes();
    if (!rst_cfg_n) begin
      b_held = 1'b0;
      r_held = 1'b0;
    end
    else begin
      // A response waits unchanged for its ready
      if (b_held && (axi_bvalid !== 1'b1 || axi_bresp !== b_held_resp))
        fail($sformatf("write response %b/%b changed before bready", axi_bvalid, axi_bresp));
      if (r_held && (axi_rvalid !== 1'b1 || axi_rresp !== r_held_resp || axi_rdata !== r_held_data))
        fail($sformatf("read response %b/%b/%08h changed before rready", axi_rvalid, axi_rresp, axi_rdata));
      b_held      = axi_bvalid === 1'b1 && !axi_bready;
      r_held      = axi_rvalid === 1'b1 && !axi_rready;
      b_held_resp = axi_bresp;
      r_held_resp = axi_rresp;
      r_held_data = axi_rdata;

      if (axi_awvalid && axi_wvalid && (axi_awready !== axi_wready))
        fail($sformatf("awready %b and wready %b differ with both valid", axi_awready, axi_wready));
      if (axi_awvalid && axi_awready && axi_wvalid && axi_wready)
        axi_writes_accepted++;
      if (axi_arvalid && axi_arready)
        axi_reads_accepted++;
      if (axi_bvalid && axi_bready) begin
        axi_writes_answered++;
        if (axi_writes_answered > axi_writes_accepted)
          fail("write response without an accepted write");
      end
      if (axi_rvalid && axi_rready) begin
        axi_reads_answered++;
        if (axi_reads_answered > axi_reads_accepted)
          fail("read response without an accepted read");
      end
    end
  endfunction

  // clk_core edge at which axi_bvalid last rose
  realtime bvalid_rise_at;

  initial begin
    bit high;
    high           = 1'b0;
    bvalid_rise_at = -1.0;
    #(0.001);
    forever begin
      @(negedge clk_core);
      if (axi_bvalid === 1'b1 && !high)
        bvalid_rise_at = core_rise;
      high = (axi_bvalid === 1'b1);
    end
  end

  // Sample point of a clk_cfg cycle: the second falling edge of clk_core after
  // its rising edge, after every edge of the cycle
  task automatic cfg_sample_point();
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  // One write on the pins; resp is 'x when the access was abandoned by a
  // reset of clk_cfg or never accepted within accept_limit cycles
  task automatic write_on_port(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output logic [1:0] resp, input int accept_limit);
    int  waited;
    bit  accepted;
    bit  offered;
    bit  answered;
    resp     = 'x;
    accepted = 1'b0;
    offered  = 1'b0;
    answered = 1'b0;
    waited   = 0;
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    axi_awaddr  = addr;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strb;
    axi_wvalid  = 1'b1;
    while (!answered) begin
      cfg_sample_point();
      if (!rst_cfg_n || axi_abort)
        break;
      if (!accepted && axi_awready && axi_wready) begin
        accepted = 1'b1;
        waited   = 0;
      end
      else if (accepted && axi_bvalid) begin
        offered = 1'b1;
        if (axi_bready) begin
          resp     = axi_bresp;
          answered = 1'b1;
        end
      end
      waited++;
      if (!accepted && waited > accept_limit) begin
        fail($sformatf("write to %04h not accepted in %0d clk_cfg cycles", addr, accept_limit));
        break;
      end
      if (accepted && !offered && waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %04h without response in %0d clk_cfg cycles", addr, AXI_TIMEOUT));
        break;
      end
      @(posedge clk_cfg);
      #(CFG_DRIVE);
      if (accepted) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_awaddr  = 16'($urandom);
        axi_wdata   = $urandom;
        axi_wstrb   = 4'($urandom);
      end
    end
    if (!answered) begin
      @(posedge clk_cfg);
      #(CFG_DRIVE);
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
  endtask

  task automatic read_on_port(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              input int accept_limit);
    int  waited;
    bit  accepted;
    bit  offered;
    bit  answered;
    resp     = 'x;
    data     = 'x;
    accepted = 1'b0;
    offered  = 1'b0;
    answered = 1'b0;
    waited   = 0;
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    axi_araddr  = addr;
    axi_arvalid = 1'b1;
    while (!answered) begin
      cfg_sample_point();
      if (!rst_cfg_n || axi_abort)
        break;
      if (!accepted && axi_arready) begin
        accepted = 1'b1;
        waited   = 0;
      end
      else if (accepted && axi_rvalid) begin
        offered = 1'b1;
        if (axi_rready) begin
          resp     = axi_rresp;
          data     = axi_rdata;
          answered = 1'b1;
        end
      end
      waited++;
      if (!accepted && waited > accept_limit) begin
        fail($sformatf("read of %04h not accepted in %0d clk_cfg cycles", addr, accept_limit));
        break;
      end
      if (accepted && !offered && waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %04h without response in %0d clk_cfg cycles", addr, AXI_TIMEOUT));
        break;
      end
      @(posedge clk_cfg);
      #(CFG_DRIVE);
      if (accepted) begin
        axi_arvalid = 1'b0;
        axi_araddr  = 16'($urandom);
      end
    end
    if (!answered) begin
      @(posedge clk_cfg);
      #(CFG_DRIVE);
    end
    axi_arvalid = 1'b0;
  endtask

  // Writes and reads are served by one process each, so the port tasks are
  // compiled once. A test calls axi_write and axi_read, which post a request
  // and wait for its result.
  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          accept_limit;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests  [$];
  logic [1:0]   write_results  [int];
  logic [1:0]   read_results   [int];
  logic [31:0]  read_values    [int];
  int           writes_posted;
  int           writes_served;
  int           reads_posted;
  int           reads_served;
  event         write_posted_event;
  event         write_served_event;
  event         read_posted_event;
  event         read_served_event;

  initial begin
    writes_posted = 0;
    writes_served = 0;
    reads_posted  = 0;
    reads_served  = 0;
  end

  initial begin
    axi_request_t request;
    logic [1:0]   resp;
    forever begin
      while (write_requests.size() == 0)
        @(write_posted_event);
      request = write_requests.pop_front();
      write_on_port(request.addr, request.data, request.strb, resp, request.accept_limit);
      write_results[writes_served] = resp;
      writes_served++;
      -> write_served_event;
    end
  end

  initial begin
    axi_request_t request;
    logic [1:0]   resp;
    logic [31:0]  data;
    forever begin
      while (read_requests.size() == 0)
        @(read_posted_event);
      request = read_requests.pop_front();
      read_on_port(request.addr, data, resp, request.accept_limit);
      read_results[reads_served] = resp;
      read_values[reads_served]  = data;
      reads_served++;
      -> read_served_event;
    end
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int accept_limit = 64);
    axi_request_t request;
    int           id;
    request.addr         = addr;
    request.data         = data;
    request.strb         = strb;
    request.accept_limit = accept_limit;
    id = writes_posted++;
    write_requests.push_back(request);
    -> write_posted_event;
    while (writes_served <= id)
      @(write_served_event);
    resp = write_results[id];
    write_results.delete(id);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int accept_limit = 64);
    axi_request_t request;
    int           id;
    request.addr         = addr;
    request.data         = '0;
    request.strb         = '0;
    request.accept_limit = accept_limit;
    id = reads_posted++;
    read_requests.push_back(request);
    -> read_posted_event;
    while (reads_served <= id)
      @(read_served_event);
    resp = read_results[id];
    data = read_values[id];
    read_results.delete(id);
    read_values.delete(id);
  endtask

  // Write that must get the given response
  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] expect_resp = RESP_OKAY,
                           logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expect_resp)
      fail($sformatf("write %08h to %04h: response %b, expected %b", data, addr, resp, expect_resp));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expect_resp)
      fail($sformatf("read of %04h: response %b, expected %b", addr, resp, expect_resp));
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] value, string what,
                             logic [31:0] care = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & care) !== (value & care))
      fail($sformatf("%s (%04h) reads %08h, expected %08h under %08h", what, addr, data, value, care));
  endtask

  // An access in the background runs as its own process and leaves its result
  // in module variables, because task locals shared with a fork branch are not
  // reliable in Verilator 5.046
  logic [1:0]  background_resp;
  logic [31:0] background_data;
  bit          background_done;

  task automatic background_write(logic [15:0] addr, logic [31:0] data, int accept_limit);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp, accept_limit);
    background_resp = resp;
    background_done = 1'b1;
  endtask

  task automatic background_read(logic [15:0] addr, int accept_limit);
    logic [1:0]  resp;
    logic [31:0] data;
    axi_read(addr, data, resp, accept_limit);
    background_resp = resp;
    background_data = data;
    background_done = 1'b1;
  endtask

  task automatic start_write(logic [15:0] addr, logic [31:0] data, int accept_limit = 64);
    background_done = 1'b0;
    fork
      background_write(addr, data, accept_limit);
    join_none
  endtask

  task automatic start_read(logic [15:0] addr, int accept_limit = 64);
    background_done = 1'b0;
    fork
      background_read(addr, accept_limit);
    join_none
  endtask

  task automatic wait_background();
    for (int waited = 0; waited < 400 && !background_done; waited++)
      cfg_cycles(1);
    if (!background_done)
      fail("background AXI access never finished");
  endtask

  function automatic logic [15:0] summary_address(int channel, int die, int kind);
    return 16'(REG_SUMMARY + 16'h80 * channel + 16'h10 * die + 4 * kind);
  endfunction

  // ---------------------------------------------------------------------------
  // Command port
  // ---------------------------------------------------------------------------

  burst_job jobs    [CHANNELS][$];
  burst_job running [CHANNELS];
  burst_job offer;
  bit       offer_active;
  bit       cmd_enable;
  bit       hold_page_starts;
  int       cmd_runahead;
  int       cmd_rr;
  int       commands_accepted;

  initial begin
    sq_cmd_valid      = 1'b0;
    sq_cmd_data       = '0;
    offer             = null;
    offer_active      = 1'b0;
    cmd_enable        = 1'b0;
    hold_page_starts  = 1'b0;
    cmd_runahead      = 6;
    cmd_rr            = 0;
    commands_accepted = 0;
    foreach (running[channel])
      running[channel] = null;
  end

  // A class handle compared with null inside a larger condition is
  // mis-evaluated by Verilator 5.046, so every such test goes through here
  function automatic bit present(burst_job job);
    if (job == null)
      return 1'b0;
    return 1'b1;
  endfunction

  // A function call given straight to new() arrives as 0 in Verilator 5.046,
  // so jobs are built here from a plain argument
  function automatic burst_job make_burst(int channel, logic [63:0] word, bit has_command = 1'b1);
    burst_job job;
    job = new(channel, word, has_command);
    return job;
  endfunction

  function automatic int remaining_beats(int channel);
    int total;
    total = 0;
    foreach (jobs[channel][index])
      if (jobs[channel][index].issued && !jobs[channel][index].done)
        total += jobs[channel][index].beats;
    return total;
  endfunction

  function automatic int outstanding(int channel);
    int total;
    total = present(running[channel]) ? 1 : 0;
    foreach (jobs[channel][index])
      if (jobs[channel][index].issued && !jobs[channel][index].done)
        total++;
    return total;
  endfunction

  // Next command: the channel with the least work queued at the pins
  function automatic burst_job pick_job();
    burst_job best;
    burst_job candidate;
    int       best_work;
    int       work;
    int       channel;
    best      = null;
    best_work = 0;
    for (int step = 0; step < CHANNELS; step++) begin
      channel   = (cmd_rr + step) % CHANNELS;
      candidate = null;
      foreach (jobs[channel][index]) begin
        if (!jobs[channel][index].issued && jobs[channel][index].has_command) begin
          candidate = jobs[channel][index];
          if ((candidate.defer || candidate.wait_idle) && (index != 0 || present(running[channel])))
            candidate = null;

          break;
        end
      end
      if (!present(candidate) || outstanding(channel) >= cmd_runahead)
        continue;
      work = remaining_beats(channel);
      if (present(running[channel]))
        work += running[channel].beats;
      if (!present(best) || work < best_work) begin
        best      = candidate;
        best_work = work;
      end
    end
    if (present(best))
      cmd_rr = (best.channel + 1) % CHANNELS;
    return best;
  endfunction

  function automatic void command_drive();
    burst_job picked;
    if (!offer_active && cmd_enable) begin
      picked = pick_job();
      if (present(picked)) begin
        offer        = picked;
        offer_active = 1'b1;
      end
    end
    if (offer_active) begin
      sq_cmd_valid = 1'b1;
      sq_cmd_data  = offer.word;
      offer.issued = 1'b1;
    end
    else begin
      sq_cmd_valid = 1'b0;
      sq_cmd_data  = {$urandom, $urandom};
    end
  endfunction

  function automatic void command_sample();
    if (offer_active && sq_cmd_ready === 1'b1 && outputs_judged) begin
      offer.accepted    = 1'b1;
      offer.accepted_at = next_core_edge();
      commands_accepted++;
      if (debug)
        note($sformatf("command %016h accepted", offer.word));
      if (!offer.defer && !model.command(offer.word)) begin
        offer.rejected = 1'b1;
        offer.done     = 1'b1;
        if (debug)
          note($sformatf("command %016h rejected", offer.word));
      end
      offer_active = 1'b0;
    end
  endfunction

  // clk_core edges at which sq_cmd_ready fell and rose
  realtime ready_falls [$];
  realtime ready_rises [$];
  bit      ready_high;

  initial
    ready_high = 1'b0;

  function automatic void ready_sample();
    if (sq_cmd_ready === 1'b1 && !ready_high)
      ready_rises.push_back(core_rise);
    if (sq_cmd_ready !== 1'b1 && ready_high)
      ready_falls.push_back(core_rise);
    ready_high = (sq_cmd_ready === 1'b1);
  endfunction


  // ---------------------------------------------------------------------------
  // Read data at the fe_ pins
  // ---------------------------------------------------------------------------

  bit       fe_hold  [CHANNELS];
  bit       fe_cut   [CHANNELS];
  bit       fe_noise [CHANNELS];
  realtime  fe_not_before;
  bit       quiet;
  int       beats_compared;
  realtime  first_beat_at;
  realtime  last_beat_at;
  int       driven_in_job [CHANNELS];

  initial begin
    fe_not_before  = 0.0;
    quiet          = 1'b0;
    beats_compared = 0;
    first_beat_at  = -1.0;
    last_beat_at   = 0.0;
    foreach (fe_hold[channel]) begin
      fe_hold[channel]       = 1'b0;
      fe_cut[channel]        = 1'b0;
      fe_noise[channel]      = 1'b0;
      fe_data[channel]       = '0;
      fe_valid[channel]      = 1'b0;
      fe_last[channel]       = 1'b0;
      driven_in_job[channel] = 0;
    end
  end

  function automatic logic [63:0] random_flip(int rate);
    logic [63:0] flip;
    flip = '0;
    if (rate <= 0 || quiet || $urandom_range(rate - 1) != 0)
      return flip;
    if ($urandom_range(9) == 0)
      return {$urandom, $urandom};
    repeat ($urandom_range(3, 1))
      flip[$urandom_range(63)] = 1'b1;
    return flip;
  endfunction

  // Expected word of a deferred job, which starts a page
  function automatic logic [63:0] deferred_word(burst_job job, int index);
    logic [63:0] state;
    state = seed_state(model.seeds[int'(job.word[13:6])]);
    for (int step = 0; step < index; step++)
      state = xorshift(state);
    return expected_word(state, model.scrambles[(index / BEATS_PER_SEGMENT) % TABLE_WORDS]);
  endfunction

  function automatic bit job_can_start(burst_job job, realtime rise);
    if (rise < fe_not_before)
      return 1'b0;
    if (!job.has_command)
      return 1'b1;
    return job.accepted && rise >= job.accepted_at + job.lead * period - 0.001;
  endfunction

  burst_job fe_job   [CHANNELS];
  int       fe_index [CHANNELS];

  initial
    foreach (fe_job[channel]) begin
      fe_job[channel]   = null;
      fe_index[channel] = 0;
    end

  // One clk_fe cycle of a channel
  function automatic void fe_step(int channel, realtime rise);
    burst_job    job;
    int          index;
    logic [63:0] flip;
    logic [63:0] data;
    bit          last;
    job   = fe_job[channel];
    index = fe_index[channel];

    // Burst cut by the test
    if (fe_cut[channel]) begin
      fe_cut[channel] = 1'b0;
      if (present(job)) begin
        job.cut  = 1'b1;
        job.done = 1'b1;
        if (!job.defer)
          model.cut_burst(channel);
        running[channel] = null;
        job              = null;
      end
    end

    // Next burst
    while (!present(job) && !fe_hold[channel] && !fe_noise[channel] && jobs[channel].size() > 0) begin
      if (jobs[channel][0].rejected || (jobs[channel][0].no_burst && jobs[channel][0].accepted)) begin
        jobs[channel][0].done = 1'b1;
        void'(jobs[channel].pop_front());
        continue;
      end
      if (!job_can_start(jobs[channel][0], rise))
        break;
      job              = jobs[channel].pop_front();
      if (debug)
        note($sformatf("channel %0d starts %016h, %0d beats, command %0d", channel, job.word, job.beats,
                       job.has_command));
      job.started      = 1'b1;
      job.first_at     = rise;
      running[channel] = job;
      index            = 0;
      driven_in_job[channel] = 0;
    end
    fe_job[channel]   = job;
    fe_index[channel] = index;

    // Idle cycle: data and last are random and must be ignored
    fe_data[channel]  = {$urandom, $urandom};
    fe_last[channel]  = 1'($urandom);
    fe_valid[channel] = 1'b0;
    if (fe_noise[channel]) begin
      fe_valid[channel] = 1'($urandom);
      return;
    end
    if (!present(job))
      return;
    if (index > 0 && job.gap_percent > 0 && $urandom_range(99) < job.gap_percent)
      return;

    // Beat
    last = (index == job.last_at);
    if (!job.has_command)
      flip = {$urandom, $urandom};
    else if (job.flips.exists(index))
      flip = job.flips[index];
    else
      flip = random_flip(job.error_rate);
    if (job.defer) begin
      data = deferred_word(job, index) ^ flip;
      job.sent_data.push_back(data);
      job.sent_last.push_back(last);
      job.sent_time.push_back(rise);
    end
    else begin
      data = model.beat(channel, flip, last, rise, job.raw);
    end
    fe_data[channel]  = data;
    fe_last[channel]  = last;
    fe_valid[channel] = 1'b1;
    if (job.has_command && !job.rejected) begin
      beats_compared++;
      if (first_beat_at < 0.0)
        first_beat_at = rise;
      last_beat_at = rise;
    end
    index++;
    driven_in_job[channel] = index;
    if (index == job.beats) begin
      job.done         = 1'b1;
      job.last_at_time = rise;
      job_finished(job);
      running[channel] = null;
      job              = null;
    end
    fe_job[channel]   = job;
    fe_index[channel] = index;
  endfunction

  // ---------------------------------------------------------------------------
  // Result DMA
  // ---------------------------------------------------------------------------

  // Ready pattern: 0 always ready, 1 random, 2 stalled
  int           dma_mode;
  int           dma_ready_percent;
  logic [127:0] got_records  [CHANNELS][$];
  logic [127:0] file_records [CHANNELS][$];
  bit           file_check   [CHANNELS];
  int           records_seen [CHANNELS];
  int           last_sequence[CHANNELS];
  logic [127:0] dma_words;
  int           dma_index;
  bit           dma_held;
  logic [31:0]  dma_held_data;
  logic         dma_held_last;

  initial begin
    dma_rec_ready     = 1'b0;
    dma_mode          = 0;
    dma_ready_percent = 70;
    foreach (file_check[channel])
      file_check[channel] = 1'b0;
    dma_words         = '0;
    dma_index         = 0;
    dma_held          = 1'b0;
    dma_held_data     = '0;
    dma_held_last     = 1'b0;
    foreach (records_seen[channel]) begin
      records_seen[channel]  = 0;
      last_sequence[channel] = -1;
    end
  end

  function automatic string describe(logic [127:0] words);
    return $sformatf("ch %0d die %0d cw %0d block %03h page %02h over %0d abort %0d count %0d seq %0d segfail %09h seen %0d",
                     words[27:26], words[25:23], words[22:20], words[11:0], words[19:12], words[30], words[31],
                     words[46:32], words[63:48], {words[99:96], words[95:64]}, words[105:100]);
  endfunction

  // Pairs the records received with those the scoreboard and the vectors
  // expect. After a mismatch, a record that matches one of the next expected
  // ones marks those before it as missing, so one lost record is reported once.
  function automatic void match_records(int channel);
    record_t      wanted;
    logic [127:0] words;
    string        problem;
    int           skip;
    if (unchecked) begin
      got_records[channel].delete();
      model.records[channel].delete();
      return;
    end
    while (got_records[channel].size() > 0 && model.records[channel].size() > 0) begin
      words   = got_records[channel].pop_front();
      problem = record_mismatch(model.records[channel][0], words);
      skip    = 0;
      if (problem != "") begin
        for (int ahead = 1; ahead < 5 && ahead < model.records[channel].size(); ahead++) begin
          wanted = model.records[channel][ahead];
          wanted.sequence_number = int'(words[63:48]);
          if (record_mismatch(wanted, words) == "") begin
            skip = ahead;
            break;
          end
        end
      end

      // The DUT's SEQUENCE does not count a record it never produced, so the
      // rest of the expected records move down by the records skipped
      if (skip > 0) begin
        for (int index = 0; index < skip; index++) begin
          wanted = model.records[channel].pop_front();
          fail($sformatf("channel %0d: record missing before record %0d\n        expected %s", channel,
                         records_seen[channel], describe(record_words(wanted))));
        end
        foreach (model.records[channel][index])
          model.records[channel][index].sequence_number = (model.records[channel][index].sequence_number - skip) & 16'hFFFF;
        model.next_sequence[channel] = (model.next_sequence[channel] - skip) & 16'hFFFF;
        problem = "";
      end
      wanted = model.records[channel].pop_front();
      if (problem != "")
        fail($sformatf("channel %0d record %0d: %s\n        got      %s\n        expected %s", channel,
                       records_seen[channel], problem, describe(words), describe(record_words(wanted))));
      if (file_check[channel]) begin
        if (file_records[channel].size() == 0)
          fail($sformatf("channel %0d record %0d beyond the vectors", channel, records_seen[channel]));
        else if (file_records[channel][0] !== words)
          fail($sformatf("channel %0d record %0d differs from the vectors\n        got     %s\n        vectors %s",
                         channel, records_seen[channel], describe(words), describe(file_records[channel][0])));
        if (file_records[channel].size() > 0)
          void'(file_records[channel].pop_front());
      end
      records_seen[channel]++;
    end
  endfunction

  function automatic void dma_drive();
    case (dma_mode)
      0:       dma_rec_ready = 1'b1;
      1:       dma_rec_ready = ($urandom_range(99) < dma_ready_percent);
      default: dma_rec_ready = 1'b0;
    endcase
  endfunction

  function automatic void dma_sample();
    int channel;
    if (!outputs_judged)
      return;

    // Held word, unless clk_core is reset
    if (dma_held && rst_core_n) begin
      if (dma_rec_valid !== 1'b1)
        fail("dma_rec_valid fell before the word was taken");
      else if (dma_rec_data !== dma_held_data || dma_rec_last !== dma_held_last)
        fail($sformatf("dma word changed while held: %08h/%b, then %08h/%b", dma_held_data, dma_held_last,
                       dma_rec_data, dma_rec_last));
    end
    dma_held      = dma_rec_valid === 1'b1 && !dma_rec_ready;
    dma_held_data = dma_rec_data;
    dma_held_last = dma_rec_last;

    // Word taken
    if (dma_rec_valid === 1'b1 && dma_rec_ready) begin
      dma_words[32 * dma_index +: 32] = dma_rec_data;
      if (dma_rec_last !== (dma_index == 3))
        fail($sformatf("dma_rec_last is %b on word %0d of a record", dma_rec_last, dma_index));
      dma_index++;
      if (dma_index == 4 || dma_rec_last === 1'b1) begin
        channel = int'(dma_words[27:26]);
        drain_order.push_back(channel);
        got_records[channel].push_back(dma_words);
        model.buffered[channel]--;
        match_records(channel);
        dma_index = 0;
        dma_words = '0;
      end
    end
  endfunction

  // A reset of clk_core discards the record being read
  function automatic void dma_restart();
    dma_index = 0;
    dma_words = '0;
    dma_held  = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------

  int      flags_seen   [CHANNELS];
  realtime flag_rise_at [CHANNELS];
  real     worst_flag_latency;

  initial begin
    worst_flag_latency = 0.0;
    foreach (flags_seen[channel]) begin
      flags_seen[channel]   = 0;
      flag_rise_at[channel] = -1.0;
    end
  end

  function automatic void flag_sample();
    flag_t   wanted;
    int      die;
    int      codeword;
    realtime flag_edge;
    realtime latency;
    if (unchecked || !outputs_judged) begin
      foreach (model.flags[channel])
        model.flags[channel].delete();
      return;
    end
    flag_edge = core_rise;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sq_flag_valid[channel] === 1'b1) begin
        die      = int'(sq_flag_die[3 * channel +: 3]);
        codeword = int'(sq_flag_codeword[3 * channel +: 3]);
        if (model.flags[channel].size() == 0) begin
          fail($sformatf("unexpected flag on channel %0d: die %0d codeword %0d", channel, die, codeword));
        end
        else begin
          wanted  = model.flags[channel].pop_front();
          latency = (flag_edge - wanted.launched) / period;
          if (die != wanted.die || codeword != wanted.codeword)
            fail($sformatf("flag on channel %0d: die %0d codeword %0d, expected die %0d codeword %0d",
                           channel, die, codeword, wanted.die, wanted.codeword));
          if (flag_edge - wanted.launched > FLAG_LATENCY * period + 0.001)
            fail($sformatf("flag on channel %0d die %0d codeword %0d after %0.2f clk_core cycles",
                           channel, die, codeword, latency));
          if (latency > worst_flag_latency)
            worst_flag_latency = latency;
        end
        flags_seen[channel]++;
        flag_rise_at[channel] = flag_edge;
      end
      else if (sq_flag_valid[channel] !== 1'b0 && rst_core_n && core_edges - core_rise_core > 3) begin
        fail($sformatf("sq_flag_valid[%0d] is %b", channel, sq_flag_valid[channel]));
      end

      // Flag that is overdue
      if (model.flags[channel].size() > 0 &&
          flag_edge > model.flags[channel][0].launched + FLAG_LATENCY * period + 0.001) begin
        wanted = model.flags[channel].pop_front();
        fail($sformatf("no flag on channel %0d for die %0d codeword %0d within %0d clk_core cycles",
                       channel, wanted.die, wanted.codeword, FLAG_LATENCY));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ports while a domain is in reset
  // ---------------------------------------------------------------------------

  // A port may still complete a transfer in the first cycles after its reset
  // pin falls, so the checks start at the third edge after it
  function automatic bit core_held();
    return (!rst_core_n && core_edges - core_fall_core >= 3) ||
           (rst_core_n && core_edges - core_rise_core <= 1);
  endfunction

  function automatic bit any_held_for_commands();
    return core_held() ||
           (!rst_cfg_n && core_edges - cfg_fall_core >= 6) ||
           (rst_cfg_n && core_edges - cfg_rise_core <= 2) ||
           (!rst_fe_n && core_edges - fe_fall_core >= 6) ||
           (rst_fe_n && core_edges - fe_rise_core <= 1);
  endfunction

  function automatic void core_reset_sample();
    if (any_held_for_commands() && sq_cmd_ready !== 1'b0)
      fail("sq_cmd_ready is not low while a domain is in reset");
    if (core_held() && dma_rec_valid !== 1'b0)
      fail("dma_rec_valid is not low while clk_core is in reset");
    if (core_held() && sq_flag_valid !== 4'b0)
      fail("sq_flag_valid is not low while clk_core is in reset");
  endfunction

  function automatic void cfg_reset_sample();
    bit cfg_in_reset;
    bit core_in_reset;
    cfg_in_reset  = (!rst_cfg_n && cfg_edges - cfg_fall_cfg >= 3) ||
                    (rst_cfg_n && cfg_edges - cfg_rise_cfg <= 1);
    core_in_reset = (!rst_core_n && cfg_edges - core_fall_cfg >= 3) ||
                    (rst_core_n && cfg_edges - core_rise_cfg <= 1);
    if (cfg_in_reset && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ready or valid high while clk_cfg is in reset: aw %b w %b ar %b b %b r %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (core_in_reset && axi_awvalid && core_address(axi_awaddr) && axi_awready !== 1'b0)
      fail($sformatf("awready high for clk_core address %04h while clk_core is in reset", axi_awaddr));
    if (core_in_reset && axi_arvalid && core_address(axi_araddr) && axi_arready !== 1'b0)
      fail($sformatf("arready high for clk_core address %04h while clk_core is in reset", axi_araddr));
  endfunction

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  bit  traffic_on       [CHANNELS];
  int  pages_left       [CHANNELS][MAX_DIES];
  int  plan_page        [CHANNELS][MAX_DIES];
  int  plan_block       [CHANNELS][MAX_DIES];
  int  plan_planned     [CHANNELS][MAX_DIES];
  int  plan_finished    [CHANNELS][MAX_DIES];
  int  plan_id          [CHANNELS][MAX_DIES];
  int  pages_finished   [CHANNELS][MAX_DIES];
  int  traffic_min_segments;
  int  traffic_max_segments;
  int  traffic_error_rate;
  int  traffic_gap_percent;
  int  traffic_page_limit;
  int  next_page_id;

  // Failing bits per codeword, cycled, for channels that aim at exact counts.
  // In dense mode the bits fill whole beats from the end of the codeword.
  bit          count_mode [CHANNELS];
  bit          dense_mode [CHANNELS];
  int          count_plan [CHANNELS][$];
  int          count_next [CHANNELS];
  logic [63:0] page_flips [CHANNELS][MAX_DIES][int];

  initial begin
    foreach (traffic_paused[channel])
      traffic_paused[channel] = 1'b0;
    traffic_min_segments = 2;
    traffic_max_segments = 72;
    traffic_error_rate   = 400;
    traffic_gap_percent  = 0;
    traffic_page_limit   = 256;
    next_page_id         = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic_on[channel] = 1'b0;
      count_mode[channel] = 1'b0;
      dense_mode[channel] = 1'b0;
      count_next[channel] = 0;
      for (int die = 0; die < MAX_DIES; die++) begin
        pages_left[channel][die]     = 0;
        plan_page[channel][die]      = 0;
        plan_block[channel][die]     = 0;
        plan_planned[channel][die]   = SEGMENTS_PER_PAGE;
        plan_finished[channel][die]  = 0;
        plan_id[channel][die]        = -1;
        pages_finished[channel][die] = 0;
      end
    end
  end

  function automatic void job_finished(burst_job job);
    int channel;
    int die;
    channel = job.channel;
    die     = job.die;
    if (job.page_id < 0 || job.page_id != plan_id[channel][die] || job.cut || job.rejected)
      return;
    plan_finished[channel][die] += job.segments;
    if (plan_finished[channel][die] == SEGMENTS_PER_PAGE)
      pages_finished[channel][die]++;
  endfunction

  // Every masked bit of the codeword's last beats fails, and the remainder
  // goes into the beat before them, so the last beat adds a full count
  function automatic void place_dense(int channel, int die, int codeword, int target, logic [63:0] mask);
    logic [63:0] flip;
    int          left;
    int          beat;
    left = target;
    beat = (codeword + 1) * BEATS_PER_CODEWORD - 1;
    while (left > 0 && beat >= codeword * BEATS_PER_CODEWORD) begin
      flip = '0;
      for (int bit_index = 0; bit_index < 64 && left > 0; bit_index++) begin
        if (mask[bit_index]) begin
          flip[bit_index] = 1'b1;
          left--;
        end
      end
      page_flips[channel][die][beat] = flip;
      beat--;
    end
  endfunction

  // Failing bits of a page: each codeword gets the next count of the plan,
  // inside the channel's mask, and a few bits outside it
  function automatic void plan_page_flips(int channel, int die);
    logic [63:0] mask;
    int          target;
    int          beat;
    int          bit_index;
    int          inside_bits;
    mask   = model.mask[channel];
    inside_bits = $countones(mask);
    page_flips[channel][die].delete();
    for (int codeword = 0; codeword < CODEWORDS_PER_PAGE; codeword++) begin
      target = count_plan[channel][count_next[channel] % count_plan[channel].size()];
      count_next[channel]++;
      if (dense_mode[channel] && inside_bits > 0) begin
        place_dense(channel, die, codeword, target, mask);
        continue;
      end
      if (inside_bits == 0 || target >= inside_bits * BEATS_PER_CODEWORD) begin
        for (int offset = 0; offset < BEATS_PER_CODEWORD; offset++)
          page_flips[channel][die][codeword * BEATS_PER_CODEWORD + offset] = (inside_bits == 0) ? ~64'h0 : mask;
        if (inside_bits == 0 || target == inside_bits * BEATS_PER_CODEWORD)
          continue;
      end
      for (int placed = 0; placed < target; ) begin
        beat      = codeword * BEATS_PER_CODEWORD + $urandom_range(BEATS_PER_CODEWORD - 1);
        bit_index = $urandom_range(63);
        if (!mask[bit_index])
          continue;
        if (!page_flips[channel][die].exists(beat))
          page_flips[channel][die][beat] = '0;
        if (page_flips[channel][die][beat][bit_index])
          continue;
        page_flips[channel][die][beat][bit_index] = 1'b1;
        placed++;
      end
      if (inside_bits < 64) begin
        repeat (3) begin
          beat      = codeword * BEATS_PER_CODEWORD + $urandom_range(BEATS_PER_CODEWORD - 1);
          bit_index = $urandom_range(63);
          if (mask[bit_index])
            continue;
          if (!page_flips[channel][die].exists(beat))
            page_flips[channel][die][beat] = '0;
          page_flips[channel][die][beat][bit_index] = 1'b1;
        end
      end
    end
  endfunction

  function automatic burst_job make_job(int channel);
    int       candidates [$];
    int       die;
    int       left;
    int       length;
    burst_job job;
    // Before a reset only bursts inside a page are planned, so that no page
    // start and no last burst of a page is in flight at the reset
    for (int index = 0; index < dies; index++) begin
      if (hold_page_starts) begin
        if (plan_planned[channel][index] > 0 &&
            plan_planned[channel][index] < SEGMENTS_PER_PAGE - 2 * traffic_min_segments)
          candidates.push_back(index);
      end
      else if (plan_planned[channel][index] < SEGMENTS_PER_PAGE || pages_left[channel][index] > 0) begin
        candidates.push_back(index);
      end
    end
    if (candidates.size() == 0)
      return null;
    die = candidates[$urandom_range(candidates.size() - 1)];

    // New page
    if (plan_planned[channel][die] == SEGMENTS_PER_PAGE) begin
      pages_left[channel][die]--;
      plan_page[channel][die]     = $urandom_range(traffic_page_limit - 1);
      plan_block[channel][die]    = $urandom_range(4095);
      plan_planned[channel][die]  = 0;
      plan_finished[channel][die] = 0;
      plan_id[channel][die]       = next_page_id++;
      if (count_mode[channel])
        plan_page_flips(channel, die);
    end

    left   = SEGMENTS_PER_PAGE - plan_planned[channel][die];
    length = $urandom_range(traffic_max_segments, traffic_min_segments);
    if (length > left)
      length = left;
    if (left - length < traffic_min_segments && left - length > 0)
      length = left;
    if (hold_page_starts && length > left - traffic_min_segments)
      length = left - traffic_min_segments;
    job = make_burst(channel, command_word(channel, die, plan_planned[channel][die] == 0, plan_page[channel][die],
                                     plan_block[channel][die], length, 29'($urandom)));
    job.error_rate  = count_mode[channel] ? 0 : traffic_error_rate;
    job.gap_percent = traffic_gap_percent;
    job.page_id     = plan_id[channel][die];
    if (count_mode[channel])
      for (int offset = 0; offset < job.beats; offset++)
        if (page_flips[channel][die].exists(plan_planned[channel][die] * BEATS_PER_SEGMENT + offset))
          job.flips[offset] = page_flips[channel][die][plan_planned[channel][die] * BEATS_PER_SEGMENT + offset];
    plan_planned[channel][die] += length;
    return job;
  endfunction

  function automatic int unissued(int channel);
    int total;
    total = 0;
    foreach (jobs[channel][index])
      if (!jobs[channel][index].issued)
        total++;
    return total;
  endfunction

  function automatic void traffic_fill();
    burst_job job;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      while (traffic_on[channel] && unissued(channel) < 2) begin
        job = make_job(channel);
        if (!present(job))
          break;
        jobs[channel].push_back(job);
      end
    end
  endfunction

  function automatic void start_traffic(int pages);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic_on[channel] = 1'b1;
      for (int die = 0; die < dies; die++)
        pages_left[channel][die] += pages;
    end
  endfunction

  function automatic bit traffic_busy();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (jobs[channel].size() > 0 || present(running[channel]))
        return 1'b1;
      if (!traffic_on[channel])
        continue;
      for (int die = 0; die < dies; die++)
        if (pages_left[channel][die] > 0 || plan_planned[channel][die] < SEGMENTS_PER_PAGE)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // After a flush: jobs not at the pins are dropped, and every page that did
  // not deliver all its records is planned again from segment 0
  function automatic void replan(int channel);
    jobs[channel].delete();
    for (int die = 0; die < dies; die++) begin
      if (plan_finished[channel][die] < SEGMENTS_PER_PAGE &&
          (plan_planned[channel][die] > 0 || plan_finished[channel][die] > 0)) begin
        plan_planned[channel][die]  = 0;
        plan_finished[channel][die] = 0;
        plan_id[channel][die]       = next_page_id++;
      end
    end
  endfunction

  // Discards the work of every channel, as after a reset of clk_core
  function automatic void forget_pages();
    for (int channel = 0; channel < CHANNELS; channel++)
      replan(channel);
  endfunction

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic [31:0] table_words [2 * TABLE_WORDS];
  logic [63:0] reference_beats [BEATS_PER_PAGE + 1];
  bit          engine_enabled;
  int          enable_changed_cfg;

  initial begin
    engine_enabled     = 1'b0;
    enable_changed_cfg = 0;
  end

  // sq_cmd_ready stays low while the engine is stopped
  function automatic void enable_sample();
    if (!engine_enabled && cfg_edges - enable_changed_cfg > 8 && sq_cmd_ready !== 1'b0)
      fail("sq_cmd_ready is high while the engine is stopped");
  endfunction

  // Outputs are judged from the end of the power-up reset on, since before it
  // they may hold anything
  bit outputs_judged;

  initial
    outputs_judged = 1'b0;

  task automatic power_up();
    set_rst_core(1'b0);
    set_rst_cfg(1'b0);
    set_rst_fe(1'b0);
    core_cycles(12);
    #(1.1);
    set_rst_core(1'b1);
    set_rst_cfg(1'b1);
    set_rst_fe(1'b1);
    core_cycles(2);
    outputs_judged = 1'b1;
  endtask

  task automatic wait_core_ready_body();
    logic [31:0] data;
    logic [1:0]  resp;
    for (int attempt = 0; attempt < 64; attempt++) begin
      axi_read(REG_STATUS, data, resp);
      if (resp === RESP_OKAY && data[0] === 1'b1)
        return;
    end
    fail("STATUS.CORE_READY never set");
  endtask

  task automatic wait_running_body(bit level);
    logic [31:0] data;
    logic [1:0]  resp;
    for (int attempt = 0; attempt < 16; attempt++) begin
      axi_read(REG_STATUS, data, resp);
      if (resp === RESP_OKAY && data[1] === level)
        return;
    end
    fail($sformatf("STATUS.RUNNING never became %0d", level));
  endtask

  task automatic write_seed(int index, logic [31:0] value);
    reg_write(16'(REG_SEED + 4 * index), value);
    model.seeds[index] = value;
  endtask

  task automatic write_scramble(int index, logic [31:0] value);
    reg_write(16'(REG_SCRAMBLE + 4 * index), value);
    model.scrambles[index] = value;
  endtask

  // Tables from the vectors; seeds only for the pages that random traffic uses
  int seeds_loaded;

  task automatic load_tables_body(int seeds_used);
    seeds_loaded = seeds_used;
    for (int index = 0; index < TABLE_WORDS; index++)
      write_scramble(index, table_words[TABLE_WORDS + index]);
    for (int index = 0; index < seeds_used; index++)
      write_seed(index, table_words[index]);
  endtask

  task automatic set_threshold(int channel, int value);
    reg_write(16'(REG_THRESHOLD + 4 * channel), 32'(value));
    model.threshold[channel] = value & 16'h7FFF;
  endtask

  task automatic set_mask(int channel, logic [63:0] value);
    reg_write(16'(REG_MASK + 8 * channel), value[31:0]);
    reg_write(16'(REG_MASK + 8 * channel + 4), value[63:32]);
    model.mask[channel] = value;
  endtask

  // The engine may start before the write's response is taken, so the bench
  // counts it as enabled from the start of the write
  task automatic enable_body();
    engine_enabled     = 1'b1;
    enable_changed_cfg = cfg_edges;
    reg_write(REG_CTRL, 32'h1);
    model.start();
    wait_running_body(1'b1);
  endtask

  // Stops the engine with the lanes idle: every open page is aborted
  task automatic disable_engine_body();
    reg_write(REG_CTRL, 32'h0);
    engine_enabled     = 1'b0;
    enable_changed_cfg = cfg_edges;
    model.stop();
    for (int channel = 0; channel < CHANNELS; channel++)
      replan(channel);
    wait_running_body(1'b0);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    model.error       = '0;
    model.error_maybe = '0;
  endtask

  task automatic check_error_register_body(string when);
    logic [31:0] data;
    logic [31:0] care;
    reg_read(REG_ERROR, data);
    care = ~model.error_maybe;
    if ((data & care) !== (model.error & care))
      fail($sformatf("%s: ERROR reads %08h, expected %08h (bits %08h open)", when, data, model.error,
                     model.error_maybe));
  endtask

  // Counters of the register map against the scoreboard
  task automatic check_counters_body(string when);
    logic [31:0] data;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_read(16'(REG_DROPPED_BEATS + 4 * channel), data);
      if (data < model.dropped_beats[channel] ||
          data > model.dropped_beats[channel] + model.dropped_slack[channel])
        fail($sformatf("%s: DROPPED_BEATS[%0d] is %0d, expected %0d to %0d", when, channel, data,
                       model.dropped_beats[channel], model.dropped_beats[channel] + model.dropped_slack[channel]));
      expect_read(16'(REG_DROPPED_RECORDS + 4 * channel), model.dropped_records[channel],
                  $sformatf("%s: DROPPED_RECORDS[%0d]", when, channel));
      for (int die = 0; die < MAX_DIES; die++) begin
        if (die >= dies && die != MAX_DIES - 1 && die != dies)
          continue;
        for (int kind = 0; kind < 4; kind++)
          expect_read(summary_address(channel, die, kind), model.summary[channel][die][kind],
                      $sformatf("%s: SUMMARY[%0d][%0d]+%0d", when, channel, die, 4 * kind));
      end
    end
    expect_read(REG_REJECTED, model.rejected, $sformatf("%s: REJECTED_COMMANDS", when));
  endtask

  // Waits for the pins to go idle and every expected record and flag to arrive
  task automatic wait_results_body(string when, int limit_cycles);
    int waited;
    bit pending;
    waited = 0;
    while (traffic_busy() && waited < 100000) begin
      core_cycles(16);
      waited += 16;
    end
    if (traffic_busy())
      fail($sformatf("%s: traffic did not finish", when));
    waited = 0;
    pending = 1'b1;
    while (pending && waited < limit_cycles) begin
      core_cycles(8);
      waited += 8;
      pending = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        match_records(channel);
        if (model.records[channel].size() > 0 || model.flags[channel].size() > 0)
          pending = 1'b1;
      end
    end
    core_cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      match_records(channel);
      if (model.records[channel].size() > 0)
        fail($sformatf("%s: channel %0d, %0d records missing, first %s", when, channel,
                       model.records[channel].size(), describe(record_words(model.records[channel][0]))));
      if (got_records[channel].size() > 0)
        fail($sformatf("%s: channel %0d, %0d records not expected, first %s", when, channel,
                       got_records[channel].size(), describe(got_records[channel][0])));
      if (model.flags[channel].size() > 0)
        fail($sformatf("%s: channel %0d, %0d flags missing", when, channel, model.flags[channel].size()));
      model.records[channel].delete();
      got_records[channel].delete();
      model.flags[channel].delete();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Common start
  // ---------------------------------------------------------------------------

  // The expected-data rules of the scoreboard against the model's vectors
  task automatic check_expected_data();
    logic [63:0] state;
    logic [63:0] word;
    int          page;
    page  = int'(reference_beats[0][7:0]);
    state = seed_state(table_words[page]);
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++) begin
      word  = expected_word(state, table_words[TABLE_WORDS + (beat / BEATS_PER_SEGMENT) % TABLE_WORDS]);
      state = xorshift(state);
      if (word !== reference_beats[beat + 1]) begin
        fail($sformatf("scoreboard expected data of page %0d beat %0d is %016h, vectors give %016h",
                       page, beat, word, reference_beats[beat + 1]));
        break;
      end
    end
  endtask

  task automatic start_up_body(int seeds_used);
    logic [31:0] id;
    power_up();
    note("reset released");
    wait_core_ready_body();
    note("core ready");
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h464345 || id[7:0] < 1 || id[7:0] > MAX_DIES)
      fail($sformatf("ID reads %08h", id));
    dies       = (id[7:0] >= 1 && id[7:0] <= MAX_DIES) ? int'(id[7:0]) : 4;
    model.dies = dies;
    clear_errors();
    load_tables_body(seeds_used);
    note("tables loaded");
  endtask

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  localparam int VECTOR_WORDS = 16384;

  logic [63:0] vectors [VECTOR_WORDS];
  logic [63:0] expects [VECTOR_WORDS];
  int          vector_at;

  function automatic logic [63:0] next_vector();
    return vectors[vector_at++];
  endfunction

  // One command with its failing bits from the vectors
  function automatic burst_job vector_job();
    logic [63:0] word;
    int          count;
    int          offset;
    burst_job    job;
    word  = next_vector();
    count = int'(next_vector());
    job   = new(int'(word[1:0]), word);
    for (int index = 0; index < count; index++) begin
      offset             = int'(next_vector());
      job.flips[offset]  = next_vector();
    end
    return job;
  endfunction

  // Expected records of the vectors, as W3..W0
  function automatic void expect_vector_records(ref int at, input int channel, input int count);
    logic [63:0] low;
    logic [63:0] high;
    for (int index = 0; index < count; index++) begin
      low  = expects[at++];
      high = expects[at++];
      file_records[channel].push_back({high, low});
    end
  endfunction

  // Starts every channel's first burst on the same clk_fe edge, at the
  // minimum lead after the last of the first commands
  task automatic common_start();
    bit all_accepted;
    realtime latest;
    foreach (fe_hold[channel])
      fe_hold[channel] = 1'b1;
    cmd_enable = 1'b1;
    all_accepted = 1'b0;
    while (!all_accepted) begin
      core_cycles(1);
      all_accepted = 1'b1;
      latest       = 0.0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (jobs[channel].size() == 0 || !jobs[channel][0].accepted)
          all_accepted = 1'b0;
        else if (jobs[channel][0].accepted_at > latest)
          latest = jobs[channel][0].accepted_at;
      end
    end
    fe_not_before = latest + MIN_LEAD * period;
    foreach (fe_hold[channel])
      fe_hold[channel] = 1'b0;
    note($sformatf("first bursts at %0.3f ns", fe_not_before));
  endtask

  task automatic report_throughput();
    realtime cycles;
    real     rate;
    cycles = (last_beat_at - first_beat_at) / period;
    rate   = (cycles > 0.0) ? (beats_compared * 8.0) / cycles : 0.0;
    $display("FIGURE compare_bytes_per_cycle %0.3f", rate);
    note($sformatf("%0d beats compared over %0.1f clk_core cycles, flags at most %0.2f clk_core cycles after the last beat",
                   beats_compared, cycles, worst_flag_latency));
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    logic [63:0] header;
    int          commands;
    int          at;
    int          count;
    burst_job    job;

    start_up();
    $readmemh("tests/cases/workload.hex", vectors);
    $readmemh("tests/cases/workload_expect.hex", expects);
    vector_at = 0;
    header    = next_vector();
    if (header[63:48] !== 16'hFCE1 || int'(header[47:40]) != dies || expects[0][63:48] !== 16'hFCE2)
      fail($sformatf("workload vectors %016h do not fit DIES %0d", header, dies));
    commands = int'(header[31:0]);
    header   = next_vector();
    for (int channel = 0; channel < CHANNELS; channel++)
      set_threshold(channel, int'(header[16 * channel +: 16]));
    for (int channel = 0; channel < CHANNELS; channel++)
      set_mask(channel, next_vector());
    for (int index = 0; index < commands; index++) begin
      job = vector_job();
      jobs[job.channel].push_back(job);
    end
    at = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      count = int'(expects[at++]);
      expect_vector_records(at, channel, count);
    end
    foreach (file_check[channel])
      file_check[channel] = 1'b1;
    dma_mode = 0;
    enable();

    common_start();
    wait_results("workload", 20000);
    report_throughput();
    check_counters("workload");

    // Summary counters against the vectors as well
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < dies; die++) begin
        if ({model.summary[channel][die][1], model.summary[channel][die][0]} !== expects[at] ||
            {model.summary[channel][die][3], model.summary[channel][die][2]} !== expects[at + 1])
          fail($sformatf("scoreboard summary of channel %0d die %0d differs from the vectors", channel, die));
        at += 2;
      end
      if (file_records[channel].size() > 0)
        fail($sformatf("channel %0d: %0d records of the vectors not received", channel,
                       file_records[channel].size()));
    end
    check_error_register("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Test: phase
  // ---------------------------------------------------------------------------

  // The workload with clk_fe's edge 0.1 ns ahead of clk_core's and jittered by
  // 0.3 ns either way, so that its edges cross clk_core's in both directions
  // throughout the gapless traffic. Then the same with clk_fe's falling edge,
  // on which the fe_ pins are captured, near clk_core's rising edge, and at two
  // more phases. Each new phase is set with the lanes idle and followed by a
  // reset of clk_fe. No beat may be lost and no slip raised.
  task automatic test_phase();
    realtime phases [3];
    #(1.0);
    fe_phase  = period - 0.1;
    fe_jitter = 0.3;
    note($sformatf("clk_fe phase %0.3f ns, jitter %0.3f ns", fe_phase, fe_jitter));
    test_workload();
    file_check = '{default: 1'b0};

    phases = '{half - 0.1, half + 0.2, 0.2};
    foreach (phases[index]) begin
      disable_engine();
      fe_phase = phases[index];
      note($sformatf("clk_fe phase %0.3f ns, jitter %0.3f ns", fe_phase, fe_jitter));
      core_cycles(4);
      set_rst_fe(1'b0);
      core_cycles(9);
      model.reset_fe();
      set_rst_fe(1'b1);
      core_cycles(3);
      clear_errors();
      enable();
      traffic_min_segments = 8;
      traffic_max_segments = 72;
      traffic_error_rate   = 200;
      start_traffic(1);
      common_start();
      wait_results($sformatf("phase %0.3f ns", fe_phase));
      check_counters($sformatf("phase %0.3f ns", fe_phase));
      check_error_register($sformatf("phase %0.3f ns", fe_phase));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: slip
  // ---------------------------------------------------------------------------

  // clk_fe stops for three periods with the lanes idle, which drains three
  // entries from every crossing buffer. Each lane must raise ERROR.SLIP. A
  // reset of clk_fe then restarts the buffers, and traffic is exact again.
  task automatic test_slip();
    logic [31:0] error;
    #(1.0);
    fe_phase = 6.0;
    start_up(64);
    program_lanes();
    enable();
    core_cycles(200);

    fe_stop = 1'b1;
    repeat (3) @(posedge clk_core);
    fe_stop = 1'b0;
    core_cycles(20);
    reg_read(REG_ERROR, error);
    if (error[ERR_SLIP +: CHANNELS] !== {CHANNELS{1'b1}})
      fail($sformatf("ERROR reads %08h after clk_fe stopped for three periods, expected SLIP on every lane", error));
    else
      note($sformatf("ERROR reads %08h after clk_fe stopped for three periods", error));

    // Recovery
    set_rst_fe(1'b0);
    core_cycles(9);
    model.reset_fe();
    set_rst_fe(1'b1);
    core_cycles(3);
    clear_errors();
    short_traffic(120);
    check_counters("slip, after the reset of clk_fe");
    check_error_register("slip, after the reset of clk_fe");

    // The same in mid-burst. Results are not guaranteed after a slip, so they
    // go unchecked until the lanes are flushed, clk_fe is reset and the
    // counters are cleared.
    disable_engine();
    enable();
    traffic_min_segments = 20;
    traffic_max_segments = 80;
    start_traffic(1);
    cmd_enable = 1'b1;
    core_cycles(800);
    unchecked = 1'b1;
    fe_stop   = 1'b1;
    repeat (3) @(posedge clk_core);
    fe_stop = 1'b0;
    for (int waited = 0; waited < 4000 && traffic_busy(); waited++)
      core_cycles(16);
    reg_read(REG_ERROR, error);
    if (error[ERR_SLIP +: CHANNELS] !== {CHANNELS{1'b1}})
      fail($sformatf("ERROR reads %08h after clk_fe stopped in mid-burst, expected SLIP on every lane", error));
    traffic_on = '{default: 1'b0};
    disable_engine();
    set_rst_fe(1'b0);
    core_cycles(9);
    model.reset_fe();
    set_rst_fe(1'b1);
    reg_write(REG_CTRL, 32'h2);
    model.clear_counters();
    core_cycles(400);
    foreach (model.buffered[channel])
      model.buffered[channel] = 0;
    unchecked = 1'b0;
    clear_errors();
    enable();
    short_traffic(120);
    check_counters("slip in mid-burst, after the reset of clk_fe");
    check_error_register("slip in mid-burst, after the reset of clk_fe");
  endtask

  task automatic wait_done(burst_job job);
    while (!job.done)
      core_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Test: wrap_gaps
  // ---------------------------------------------------------------------------

  // A page whose segments 256 to 287 reuse scramble entries 0 to 31, from the
  // vectors, with idle cycles inside its bursts, beside random traffic with
  // idle cycles and single-segment bursts on the other channels
  task automatic test_wrap_gaps();
    logic [63:0] header;
    logic [63:0] words [$];
    int          bursts;
    int          channel;
    int          die;
    int          first;
    int          at;
    burst_job    job;

    start_up();
    $readmemh("tests/cases/wrap.hex", vectors);
    vector_at = 0;
    header    = next_vector();
    if (header[63:48] !== 16'hFCE3 || int'(header[47:40]) != dies)
      fail($sformatf("wrap vectors %016h do not fit DIES %0d", header, dies));
    bursts  = int'(header[31:0]);
    header  = next_vector();
    channel = int'(header[15:8]);
    die     = int'(header[7:0]);
    set_threshold(channel, int'(next_vector()));
    set_mask(channel, next_vector());
    for (int index = 0; index < bursts; index++)
      words.push_back(next_vector());

    // Beats of the page, given whole
    first = vector_at;
    foreach (words[index]) begin
      job             = new(channel, words[index]);
      job.raw         = 1'b1;
      job.gap_percent = 20;
      for (int offset = 0; offset < job.beats; offset++)
        job.flips[offset] = vectors[first + offset];
      first += job.beats;
      jobs[channel].push_back(job);
    end
    vector_at += BEATS_PER_PAGE;
    for (int index = 0; index < CODEWORDS_PER_PAGE; index++) begin
      file_records[channel].push_back({vectors[vector_at + 1], vectors[vector_at]});
      vector_at += 2;
    end
    file_check[channel] = 1'b1;

    // Other channels
    traffic_min_segments = 1;
    traffic_max_segments = 40;
    traffic_gap_percent  = 15;
    traffic_error_rate   = 300;
    for (int other = 0; other < CHANNELS; other++) begin
      if (other == channel)
        continue;
      set_threshold(other, 2 * other);
      traffic_on[other] = 1'b1;
      for (int index = 0; index < 2 && index < dies; index++)
        pages_left[other][(index + other) % dies] = 1;
    end

    dma_mode   = 1;
    enable();
    cmd_enable = 1'b1;
    wait_results("wrap_gaps");

    at = vector_at;
    if ({model.summary[channel][die][1], model.summary[channel][die][0]} !== vectors[at] ||
        {model.summary[channel][die][3], model.summary[channel][die][2]} !== vectors[at + 1])
      fail("scoreboard summary of the wrap page differs from the vectors");
    if (file_records[channel].size() > 0)
      fail($sformatf("%0d records of the wrap page not received", file_records[channel].size()));
    check_counters("wrap_gaps");
    check_error_register("wrap_gaps");
  endtask

  // ---------------------------------------------------------------------------
  // Test: errors
  // ---------------------------------------------------------------------------

  // Channel 2: bursts and a burst without context from the vectors
  task automatic flush_vectors(output int channel);
    logic [63:0] header;
    int          steps;
    int          kind;
    int          count;
    int          at;
    bit          after_orphan;
    burst_job    job;

    $readmemh("tests/cases/flush.hex", vectors);
    vector_at = 0;
    header    = next_vector();
    if (header[63:48] !== 16'hFCE5 || int'(header[47:40]) != dies)
      fail($sformatf("flush vectors %016h do not fit DIES %0d", header, dies));
    steps   = int'(header[31:0]);
    channel = int'(next_vector());
    set_threshold(channel, int'(next_vector()));
    set_mask(channel, next_vector());
    after_orphan = 1'b0;
    for (int step = 0; step < steps; step++) begin
      kind = int'(next_vector());
      if (kind == 0) begin
        job           = vector_job();
        job.wait_idle = after_orphan;
        after_orphan  = 1'b0;
        jobs[channel].push_back(job);
      end
      else if (kind == 1) begin
        count        = int'(next_vector());
        job          = new(channel, '0, 1'b0);
        job.beats    = count;
        job.last_at  = count - 1;
        after_orphan = 1'b1;
        jobs[channel].push_back(job);
      end
    end

    // Expected records, dropped beats and summary after the final stop
    count = int'(next_vector());
    for (int index = 0; index < count; index++) begin
      file_records[channel].push_back({vectors[vector_at + 1], vectors[vector_at]});
      vector_at += 2;
    end
    file_check[channel] = 1'b1;
  endtask

  task automatic check_flush_vectors(int channel);
    int at;
    at = vector_at;
    if (model.dropped_beats[channel] !== vectors[at][31:0])
      fail($sformatf("scoreboard dropped %0d beats on channel %0d, the vectors %0d", model.dropped_beats[channel],
                     channel, vectors[at]));
    at++;
    for (int die = 0; die < dies; die++) begin
      if ({model.summary[channel][die][1], model.summary[channel][die][0]} !== vectors[at] ||
          {model.summary[channel][die][3], model.summary[channel][die][2]} !== vectors[at + 1])
        fail($sformatf("scoreboard summary of channel %0d die %0d differs from the flush vectors", channel, die));
      at += 2;
    end
    if (file_records[channel].size() > 0)
      fail($sformatf("%0d records of the flush vectors not received", file_records[channel].size()));
  endtask

  // Channel 0: one command for each rejection rule, between accepted ones
  task automatic rejections(int channel, output int intended);
    burst_job job;
    logic [63:0] words [$];
    intended = 0;
    if (dies < MAX_DIES) begin
      words.push_back(command_word(channel, dies, 1'b1, 3, 77, 10, 29'($urandom)));
      words.push_back(command_word(channel, MAX_DIES - 1, 1'b1, 3, 77, 10));
      intended += 2;
    end
    words.push_back(command_word(channel, 0, 1'b1, 4, 78, 0));
    words.push_back(command_word(channel, 0, 1'b1, 4, 78, 289));
    words.push_back(command_word(channel, 0, 1'b1, 4, 78, 511, 29'($urandom)));
    words.push_back(command_word(channel, 0, 1'b0, 4, 78, 10));
    words.push_back(command_word(channel, 1, 1'b1, 5, 79, 10, 29'($urandom)));
    words.push_back(command_word(channel, 1, 1'b0, 5, 79, 279));
    words.push_back(command_word(channel, 1, 1'b1, 6, 80, 5));
    words.push_back(command_word(channel, 1, 1'b0, 0, 0, 2, 29'($urandom)));
    words.push_back(command_word(channel, 1, 1'b0, 5, 79, 24));
    words.push_back(command_word(channel, 2, 1'b0, 5, 79, 24));
    intended += 7;
    foreach (words[index]) begin
      job            = new(channel, words[index]);
      job.error_rate = 200;
      jobs[channel].push_back(job);
    end
  endtask

  // Channel 1: a page start below the minimum lead, right after the other
  // die's burst, either compared normally or dropped whole. Each try ends
  // with a stop of the engine, so every try starts with both dies closed.
  task automatic short_leads(int channel);
    int          leads [3];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] error;
    burst_job    previous;
    burst_job    short_job;
    burst_job    follow;
    leads = '{2, 12, 24};
    foreach (leads[index]) begin
      enable();
      cmd_enable = 1'b1;
      previous  = make_burst(channel, command_word(channel, 1, 1'b1, 9, 300 + index, 36));
      short_job = make_burst(channel, command_word(channel, 0, 1'b1, 10 + index, 400 + index, 4));
      short_job.defer = 1'b1;
      short_job.lead  = leads[index];
      reg_read(16'(REG_DROPPED_BEATS + 4 * channel), dropped_before);
      jobs[channel].push_back(previous);
      jobs[channel].push_back(short_job);
      wait_done(short_job);
      core_cycles(80);
      reg_read(16'(REG_DROPPED_BEATS + 4 * channel), dropped_after);
      reg_read(REG_ERROR, error);
      if (dropped_after == dropped_before && !error[ERR_NO_CONTEXT + channel]) begin
        note($sformatf("lead of %0d cycles: burst compared", leads[index]));
        void'(model.command(short_job.word));
        foreach (short_job.sent_data[beat])
          void'(model.beat(channel, short_job.sent_data[beat], short_job.sent_last[beat], short_job.sent_time[beat],
                           1'b1));
        follow = make_burst(channel, command_word(channel, 0, 1'b0, 0, 0, 32));
        follow.wait_idle = 1'b1;
        jobs[channel].push_back(follow);
        wait_done(follow);
      end
      else if (dropped_after == dropped_before + short_job.beats && error[ERR_NO_CONTEXT + channel]) begin
        note($sformatf("lead of %0d cycles (command accepted %0.3f ns, burst from %0.3f ns): burst dropped whole",
                       leads[index], short_job.accepted_at, short_job.first_at));
        void'(model.command(short_job.word));
        model.drop_burst(channel, short_job.beats);
      end
      else begin
        fail($sformatf("lead of %0d cycles: DROPPED_BEATS went from %0d to %0d, ERROR %08h", leads[index],
                       dropped_before, dropped_after, error));
      end
      reg_write(REG_ERROR, 32'h1 << (ERR_NO_CONTEXT + channel));
      model.error[ERR_NO_CONTEXT + channel] = 1'b0;
      disable_engine();
      wait_results($sformatf("errors, lead of %0d cycles", leads[index]));
    end
  endtask

  // Channel 3: an early last, a missing last, then a normal burst
  task automatic length_errors(int channel);
    burst_job    early;
    burst_job    late;
    burst_job    normal;
    burst_job    queued;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] error;
    early             = make_burst(channel, command_word(channel, 0, 1'b1, 20, 500, 10));
    early.beats       = 48;
    early.last_at     = 47;
    late              = make_burst(channel, command_word(channel, 1, 1'b1, 21, 501, 4));
    late.beats        = 40;
    late.last_at      = 39;
    late.wait_idle    = 1'b1;
    normal            = make_burst(channel, command_word(channel, 0, 1'b1, 22, 502, 36));
    normal.wait_idle  = 1'b1;
    normal.error_rate = 100;

    // Early last, with the other die's page start queued behind it: the
    // flush discards that command and aborts its page
    queued          = make_burst(channel, command_word(channel, 1, 1'b1, 23, 503, 10));
    queued.no_burst = 1'b1;
    reg_read(16'(REG_DROPPED_BEATS + 4 * channel), dropped_before);
    jobs[channel].push_back(early);
    jobs[channel].push_back(queued);
    wait_done(early);
    if (!queued.accepted || queued.accepted_at > early.last_at_time)
      fail($sformatf("page start of die 1 on channel %0d not accepted during the burst", channel));
    core_cycles(40);
    reg_read(REG_ERROR, error);
    reg_read(16'(REG_DROPPED_BEATS + 4 * channel), dropped_after);
    if (!error[ERR_BURST_LENGTH + channel] || dropped_after != dropped_before)
      fail($sformatf("early last on channel %0d: ERROR %08h, DROPPED_BEATS from %0d to %0d", channel, error,
                     dropped_before, dropped_after));
    reg_write(REG_ERROR, 32'h1 << (ERR_BURST_LENGTH + channel));

    // Missing last, with 8 more beats before the last
    dropped_before = dropped_after;
    jobs[channel].push_back(late);
    wait_done(late);
    core_cycles(40);
    reg_read(REG_ERROR, error);
    reg_read(16'(REG_DROPPED_BEATS + 4 * channel), dropped_after);
    if (!error[ERR_BURST_LENGTH + channel] || dropped_after > dropped_before + 8)
      fail($sformatf("missing last on channel %0d: ERROR %08h, DROPPED_BEATS from %0d to %0d", channel, error,
                     dropped_before, dropped_after));

    jobs[channel].push_back(normal);
    wait_done(normal);
  endtask

  // Page starts still queued on every channel and die when the engine stops.
  // Each abort record carries its command's BLOCK and PAGE, alternated
  // between two patterns so that every bit of both fields takes each value.
  task automatic queued_page_aborts();
    burst_job queued [$];
    bit       pattern;
    file_check = '{default: 1'b0};
    for (int round = 0; round < 2; round++) begin
      enable();
      queued.delete();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int die = 0; die < dies; die++) begin
          pattern = 1'((round + die + channel) % 2);
          queued.push_back(make_burst(channel, command_word(channel, die, 1'b1, pattern ? 8'hAA : 8'h55,
                                                          pattern ? 12'hAAA : 12'h555, 36)));
          queued[$].no_burst = 1'b1;
          jobs[channel].push_back(queued[$]);
        end
      end
      cmd_enable = 1'b1;
      foreach (queued[index])
        while (!queued[index].done)
          core_cycles(4);
      core_cycles(8);
      disable_engine();
      wait_results($sformatf("errors, queued page starts aborted, round %0d", round));
    end
  endtask

  // clk_core edges after a clk_fe edge, up to and including the one at edge_at
  function automatic int cycles_after(realtime fe_edge_at, realtime edge_at);
    return int'($ceil((edge_at - fe_edge_at) / period - 0.01));
  endfunction

  function automatic void replay_beats(int channel, burst_job job);
    foreach (job.sent_data[beat])
      void'(model.beat(channel, job.sent_data[beat], job.sent_last[beat], job.sent_time[beat], 1'b1));
  endfunction

  // A page start for die 1, handshaken offset clk_core cycles after the clk_fe
  // edge of the beat that flushes the lane, which is the early last of die 0's
  // burst (trigger 0) or the first beat of a burst without context (trigger
  // 1). Its own burst follows 40 cycles after the handshake, and a stop ends
  // the try. The scoreboard takes the commands and beats only once the ready
  // window of the flush is known. A page start accepted before sq_cmd_ready
  // falls is aborted by the flush and its burst finds no context, and one
  // accepted after the rise is served and then aborted by the stop.
  task automatic command_at_flush(input int channel, input int trigger, input int offset,
                                  output int fall_cycle, output int rise_cycle, output int accept_cycle,
                                  output realtime fall_after, output bit aborted);
    burst_job cause_job;
    burst_job start_job;
    realtime  start_at;
    realtime  cause_at;
    realtime  handshake_at;
    realtime  fall_at;
    realtime  rise_at;
    fall_cycle   = -1;
    rise_cycle   = -1;
    accept_cycle = -1;
    fall_after   = -1.0;
    aborted      = 1'b1;
    enable();
    fe_hold[channel] = 1'b1;

    // Flushing burst
    if (trigger == 0) begin
      cause_job         = make_burst(channel, command_word(channel, 0, 1'b1, 60 + offset, 900 + offset, 3));
      cause_job.beats   = 10;
      cause_job.last_at = 9;
      cause_job.defer   = 1'b1;
      jobs[channel].push_back(cause_job);
      cmd_enable = 1'b1;
      for (int waited = 0; waited < 64 && !cause_job.accepted; waited++)
        core_cycles(1);
      cmd_enable = 1'b0;
      if (!cause_job.accepted)
        fail($sformatf("page start of die 0 on channel %0d not accepted", channel));
      start_at = fe_rise + period * $ceil((cause_job.accepted_at + (MIN_LEAD + 1) * period - fe_rise) / period);
      cause_at = start_at + (cause_job.beats - 1) * period;
    end
    else begin
      cause_job         = make_burst(channel, '0, 1'b0);
      cause_job.beats   = BEATS_PER_SEGMENT;
      cause_job.last_at = BEATS_PER_SEGMENT - 1;
      cause_job.defer   = 1'b1;
      jobs[channel].push_back(cause_job);
      start_at = fe_rise + 8 * period;
      cause_at = start_at;
    end
    ready_falls.delete();
    ready_rises.delete();
    fe_not_before    = start_at - 0.01;
    fe_hold[channel] = 1'b0;

    // Page start of die 1, offered in the cycle before the chosen handshake
    start_job          = make_burst(channel, command_word(channel, 1, 1'b1, 100 + offset,
                                                         1000 + 32 * trigger + offset, 2));
    start_job.defer    = 1'b1;
    start_job.lead     = 40;
    start_job.flips[5] = 64'h0000_0000_0000_0300;
    jobs[channel].push_back(start_job);
    handshake_at = period * $ceil((cause_at + (offset - 1) * period + 0.01) / period);
    after_core_edge(handshake_at - period);
    if (core_rise > handshake_at - period + 0.01)
      fail($sformatf("page start of die 1 at %0d cycles after the flushing beat offered late", offset));
    offer        = start_job;
    offer_active = 1'b1;
    for (int waited = 0; waited < 100 && !start_job.accepted; waited++)
      core_cycles(1);
    if (!start_job.accepted) begin
      fail($sformatf("page start of die 1 on channel %0d, offered %0d cycles after the flushing beat, not accepted",
                     channel, offset));
      offer_active = 1'b0;
      jobs[channel].delete();
      disable_engine();
      return;
    end
    wait_done(start_job);
    core_cycles(40);
    if (cause_job.first_at < start_at - 0.01 || cause_job.first_at > start_at + 0.01)
      fail($sformatf("flushing burst on channel %0d started at %0.3f ns, meant %0.3f ns", channel,
                     cause_job.first_at, start_at));

    // The ready window of the flush is the first low stretch after the
    // flushing beat other than the three cycles from the handshake edge alone.
    // A flush that starts within those cycles extends them, and its own fall
    // is then hidden.
    fall_at = -1.0;
    rise_at = -1.0;
    foreach (ready_falls[index]) begin
      if (fall_at >= 0.0 || ready_falls[index] < cause_at)
        continue;
      rise_at = -1.0;
      foreach (ready_rises[later])
        if (rise_at < 0.0 && ready_rises[later] > ready_falls[index])
          rise_at = ready_rises[later];
      if (!same_edge(ready_falls[index], start_job.accepted_at) ||
          !same_edge(rise_at, start_job.accepted_at + 3 * period))
        fall_at = ready_falls[index];
    end
    accept_cycle = cycles_after(cause_at, start_job.accepted_at);
    if (fall_at < 0.0 || rise_at < 0.0) begin
      fail($sformatf("sq_cmd_ready did not fall and rise after the flushing beat on channel %0d", channel));
    end
    else begin
      aborted    = start_job.accepted_at < fall_at + 0.01;
      rise_cycle = cycles_after(cause_at, rise_at);
      if (!same_edge(fall_at, start_job.accepted_at)) begin
        fall_cycle = cycles_after(cause_at, fall_at);
        fall_after = fall_at - cause_at;
      end
    end

    // Scoreboard in the order that the lane saw the events
    if (trigger == 0)
      void'(model.command(cause_job.word));
    if (aborted)
      void'(model.command(start_job.word));
    if (trigger == 0)
      replay_beats(channel, cause_job);
    else
      model.drop_burst(channel, cause_job.beats);
    if (!aborted)
      void'(model.command(start_job.word));
    replay_beats(channel, start_job);

    disable_engine();
    wait_results($sformatf("errors, page start %0d cycles after the flushing beat of trigger %0d", accept_cycle,
                           trigger));
  endtask

  // Page starts swept across the fall and rise of sq_cmd_ready at a flush,
  // for both triggers and at three phases of clk_fe, each set with the
  // engine stopped and followed by a reset of clk_fe
  task automatic commands_at_flushes();
    realtime phases [3];
    string   triggers [2];
    string   outcomes;
    int      fall_cycle;
    int      rise_cycle;
    int      accept_cycle;
    bit      aborted;
    realtime fall_after;
    int      fall_min;
    int      fall_max;
    realtime after_min;
    realtime after_max;
    int      group_fall [2];
    int      group_rise [2];
    int      window_hits [2];
    int      served [2];
    phases      = '{0.0, 6.6, 13.0};
    triggers    = '{"early last", "burst without context"};
    fall_min    = 1 << 30;
    fall_max    = -1;
    after_min   = 1.0e9;
    after_max   = -1.0;
    window_hits = '{default: 0};
    served      = '{default: 0};
    cmd_enable  = 1'b0;
    dma_mode    = 0;
    file_check  = '{default: 1'b0};
    foreach (phases[index]) begin
      if (phases[index] != fe_phase) begin
        fe_phase = phases[index];
        core_cycles(4);
        set_rst_fe(1'b0);
        core_cycles(9);
        model.reset_fe();
        set_rst_fe(1'b1);
        core_cycles(3);
      end
      for (int trigger = 0; trigger < 2; trigger++) begin
        outcomes   = "";
        group_fall = '{1 << 30, -1};
        group_rise = '{1 << 30, -1};
        for (int offset = 2; offset <= 16; offset++) begin
          command_at_flush(offset % CHANNELS, trigger, offset, fall_cycle, rise_cycle, accept_cycle, fall_after,
                           aborted);
          if (rise_cycle < 0)
            continue;
          if (fall_cycle >= 0) begin
            fall_min      = (fall_cycle < fall_min) ? fall_cycle : fall_min;
            fall_max      = (fall_cycle > fall_max) ? fall_cycle : fall_max;
            after_min     = (fall_after < after_min) ? fall_after : after_min;
            after_max     = (fall_after > after_max) ? fall_after : after_max;
            group_fall[0] = (fall_cycle < group_fall[0]) ? fall_cycle : group_fall[0];
            group_fall[1] = (fall_cycle > group_fall[1]) ? fall_cycle : group_fall[1];
          end
          group_rise[0] = (rise_cycle < group_rise[0]) ? rise_cycle : group_rise[0];
          group_rise[1] = (rise_cycle > group_rise[1]) ? rise_cycle : group_rise[1];
          if (aborted && (fall_cycle < 0 || accept_cycle >= fall_cycle - 2))
            window_hits[trigger]++;
          if (!aborted)
            served[trigger]++;
          outcomes = {outcomes, $sformatf(" %0d%0s", accept_cycle, aborted ? "a" : "s")};
        end
        note($sformatf("%s, clk_fe phase %0.1f ns: sq_cmd_ready fell at cycle %0d to %0d and rose at %0d to %0d after the flushing beat's clk_fe edge, page starts accepted at cycles%s (a aborted, s served)",
                       triggers[trigger], fe_phase, group_fall[0], group_fall[1], group_rise[0], group_rise[1],
                       outcomes));
      end
    end
    note($sformatf("sq_cmd_ready fell at the clk_core edge %0d to %0d cycles after the rising clk_fe edge of the beat that started the flush (%0.2f to %0.2f periods)",
                   fall_min, fall_max, after_min / period, after_max / period));
    for (int trigger = 0; trigger < 2; trigger++)
      if (window_hits[trigger] == 0 || served[trigger] == 0)
        fail($sformatf("%s: no page start accepted in the 3 cycles before sq_cmd_ready fell (%0d) or after it rose (%0d)",
                       triggers[trigger], window_hits[trigger], served[trigger]));
  endtask

  task automatic test_errors();
    int flush_channel;
    int intended;
    start_up();
    flush_vectors(flush_channel);
    set_threshold(0, 5);
    set_threshold(1, 0);
    set_threshold(3, 0);
    set_mask(0, 64'hFFFF_FFFF_0000_FFFF);
    dma_mode = 1;
    enable();
    cmd_enable = 1'b1;
    rejections(0, intended);
    length_errors(3);
    wait_results("errors");
    if (model.rejected != intended)
      fail($sformatf("scoreboard rejected %0d commands, the test meant %0d", model.rejected, intended));
    check_counters("errors");
    check_error_register("errors");

    // The stop aborts every open page
    disable_engine();
    wait_results("errors, after the stop");
    check_flush_vectors(flush_channel);
    check_counters("errors, after the stop");

    short_leads(1);
    queued_page_aborts();
    check_counters("errors, end");
    check_error_register("errors, end");

    commands_at_flushes();
    check_counters("errors, commands at flushes");
    check_error_register("errors, commands at flushes");
  endtask

  // ---------------------------------------------------------------------------
  // Test: thresholds
  // ---------------------------------------------------------------------------

  // Counts at, below and above each threshold, under full, partial and empty
  // masks, with the thresholds 0 and 32,767
  task automatic threshold_round(int round, int thresholds [CHANNELS], logic [63:0] masks [CHANNELS],
                                 int plans [CHANNELS][$], int die_count);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_threshold(channel, thresholds[channel]);
      set_mask(channel, masks[channel]);
      count_mode[channel] = 1'b1;
      count_plan[channel] = plans[channel];
      count_next[channel] = 0;
      traffic_on[channel] = 1'b1;
      for (int index = 0; index < die_count; index++)
        pages_left[channel][(index + round) % dies] = 1;
    end
    enable();
    cmd_enable = 1'b1;
    wait_results($sformatf("thresholds, round %0d", round));
    check_counters($sformatf("thresholds, round %0d", round));
    check_error_register($sformatf("thresholds, round %0d", round));
    disable_engine();
  endtask

  task automatic test_thresholds();
    int          thresholds [CHANNELS];
    logic [63:0] masks [CHANNELS];
    int          plans [CHANNELS][$];
    int          middle;
    int          high;
    logic [31:0] data;

    start_up();
    traffic_min_segments = 8;
    traffic_max_segments = 100;
    dma_mode             = 1;
    dma_ready_percent    = 50;

    // Round 0
    middle     = $urandom_range(200, 20);
    thresholds = '{0, MAX_THRESHOLD, middle, 9};
    masks      = '{~64'h0, ~64'h0, {$urandom, $urandom} | 64'h0000_0001_0000_0001, 64'h0};
    plans[0]   = '{0, 1, 0, 1, 2, 0, 1, 1};
    plans[1]   = '{18432, 1, 0, 18432};
    plans[2]   = '{middle, middle + 1, middle - 1, middle, middle + 1, 0, 2 * middle};
    plans[3]   = '{50, 9, 10, 0};
    threshold_round(0, thresholds, masks, plans, 2);

    // Round 1
    middle     = $urandom_range(4000, 300);
    thresholds = '{MAX_THRESHOLD, 0, 0, middle};
    masks      = '{~64'h0, 64'hFFFF_0000_00FF_FF00, 64'h0, ~64'h0};
    plans[0]   = '{18432, 0, 40};
    plans[1]   = '{0, 1, 1, 0, 3};
    plans[2]   = '{5, 0};
    plans[3]   = '{middle, middle + 1, middle - 1};
    threshold_round(1, thresholds, masks, plans, 1);

    // Round 2: whole failing beats at the end of each codeword, so that the
    // last beat carries into bits 14:7 of the count, around thresholds whose
    // bits 6:0 are below a beat's count
    thresholds = '{389, 788, 296, 1281};
    masks      = '{default: ~64'h0};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      high            = thresholds[channel] / 128;
      plans[channel]  = '{(high - 1) * 128 + 63, high * 128 + 63, thresholds[channel], thresholds[channel] + 1,
                          thresholds[channel] - 1, high * 128 + 100, 40, (high + 1) * 128 + 10};
    end
    dense_mode = '{default: 1'b1};
    threshold_round(2, thresholds, masks, plans, 1);
    dense_mode = '{default: 1'b0};

    // Registers keep 15 bits
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    expect_read(REG_THRESHOLD, 32'h0000_7FFF, "THRESHOLD[0] after writing all ones");
  endtask

  // ---------------------------------------------------------------------------
  // Test: record_full
  // ---------------------------------------------------------------------------

  int drain_order [$];

  task automatic test_record_full();
    int pages [CHANNELS];
    int last_channel;
    int broken;
    start_up();
    pages = '{17, 17, 16, 17};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_threshold(channel, 2 + channel);
      traffic_on[channel] = 1'b1;
      for (int page = 0; page < pages[channel]; page++)
        pages_left[channel][page % dies]++;
    end
    traffic_min_segments = 36;
    traffic_max_segments = 144;
    traffic_error_rate   = 160;
    dma_mode = 2;
    enable();
    cmd_enable = 1'b1;

    // Every record is produced while the DMA is stalled
    while (traffic_busy())
      core_cycles(64);
    core_cycles(64);
    if (records_seen[0] + records_seen[1] + records_seen[2] + records_seen[3] != 0)
      fail("records left while dma_rec_ready was low");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (model.flags[channel].size() > 0)
        fail($sformatf("channel %0d: %0d flags missing while the buffer was full", channel,
                       model.flags[channel].size()));
    check_counters("record_full, buffers full");
    check_error_register("record_full, buffers full");

    // Drain: whole records, round robin while every buffer holds some. The
    // drain may have taken its first records while some buffers were still
    // empty, so the order is checked from the fifth record on.
    drain_order.delete();
    dma_mode = 0;
    wait_results("record_full, drained");
    broken = 0;
    for (int index = 5; index < 4 * (RECORDS_PER_BUFFER - 8); index++) begin
      if (drain_order[index] != (drain_order[index - 1] + 1) % CHANNELS) begin
        broken++;
        if (broken == 1)
          note($sformatf("drain order at record %0d: %0d %0d %0d %0d %0d", index, drain_order[index - 2],
                         drain_order[index - 1], drain_order[index], drain_order[index + 1], drain_order[index + 2]));
      end
    end
    if (broken > 0)
      fail($sformatf("drain left round-robin order %0d times with every buffer full", broken));
    if (drain_order[0] != 0)
      note($sformatf("first record drained is from channel %0d", drain_order[0]));

    // A page after the drain shows the SEQUENCE gap
    for (int channel = 0; channel < CHANNELS; channel++)
      pages_left[channel][0] = 1;
    wait_results("record_full, after the drain");
    check_counters("record_full, end");
  endtask

  // ---------------------------------------------------------------------------
  // Test: dies
  // ---------------------------------------------------------------------------

  // Every die of every channel, as many as the ID register reports: open
  // pages that a second page start must not disturb and a stop aborts, full
  // pages in interleaved bursts, then page starts still queued at a stop.
  // The sign-off runs leave it out, and make bench-dies runs it on a copy of
  // the RTL built with another DIES.
  task automatic test_dies();
    burst_job job;
    int       over;
    start_up();
    program_lanes();
    dma_mode = 1;
    enable();

    // Open pages, each with a second page start that is rejected
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < dies; die++) begin
        job = make_burst(channel, command_word(channel, die, 1'b1, 40 + die, 700 + 8 * channel + die, 20));
        job.error_rate = 100;
        jobs[channel].push_back(job);
        jobs[channel].push_back(make_burst(channel, command_word(channel, die, 1'b1, 50 + die, 800 + die, 4)));
      end
    end
    cmd_enable = 1'b1;
    wait_results("dies, open pages");
    disable_engine();
    wait_results("dies, open pages aborted");
    if (model.rejected != CHANNELS * dies)
      fail($sformatf("scoreboard rejected %0d commands, the test meant %0d", model.rejected, CHANNELS * dies));
    check_counters("dies, open pages aborted");

    // Full pages on every die
    traffic_min_segments = 4;
    traffic_max_segments = 72;
    traffic_error_rate   = 150;
    enable();
    start_traffic(1);
    wait_results("dies, full pages", 8000);
    check_counters("dies, full pages");
    check_error_register("dies, full pages");
    traffic_on = '{default: 1'b0};
    for (int die = 0; die < dies; die++) begin
      over = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (model.summary[channel][die][0] == 0)
          fail($sformatf("channel %0d die %0d: no page completed", channel, die));
        over += model.summary[channel][die][2];
      end
      if (over == 0)
        fail($sformatf("die %0d: no codeword over threshold on any channel", die));
    end
    disable_engine();

    queued_page_aborts();
    check_counters("dies, end");
    check_error_register("dies, end");
  endtask

  // ---------------------------------------------------------------------------
  // Test: axi
  // ---------------------------------------------------------------------------

  task automatic expect_response(logic [15:0] addr, logic [1:0] wanted, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== wanted)
      fail($sformatf("%s: read of %04h answered %b, expected %b", what, addr, resp, wanted));
    axi_write(addr, 32'hFFFF_FFFF, 4'hF, resp);
    if (resp !== wanted)
      fail($sformatf("%s: write to %04h answered %b, expected %b", what, addr, resp, wanted));
  endtask

  // Waits until no codeword of any channel ends near now, so that a counter
  // clear meets no counter event
  task automatic wait_counter_calm();
    bit calm;
    int die;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      @(posedge clk_fe);
      #(FE_DRIVE + 0.5);
      calm = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (fe_rise - model.codeword_time[channel] < 48 * period)
          calm = 1'b0;
        if (present(running[channel])) begin
          die = running[channel].die;
          if (BEATS_PER_CODEWORD - model.position[channel][die] % BEATS_PER_CODEWORD < 64 ||
              running[channel].beats - driven_in_job[channel] < 64)
            calm = 1'b0;
        end
      end
      if (calm)
        return;
    end
    fail("no moment without counter events found");
  endtask

  // ---------------------------------------------------------------------------
  // Counter clear edge
  // ---------------------------------------------------------------------------

  // Waits for the clk_core edge at the given time, or returns at once when it
  // has passed
  task automatic after_core_edge(realtime at);
    while (core_rise < at - 0.001) begin
      @(posedge clk_core);
      #(1.0);
    end
  endtask

  // Posts a write of CTRL.ENABLE and CTRL.CLEAR so that its response rises at
  // the clk_cfg edge `at`, given the latency from the clk_cfg edge before the
  // post to the response
  task automatic post_clear(realtime at, realtime write_latency);
    @(posedge clk_cfg);
    #(1.0);
    while (cfg_rise < at - write_latency - 0.001) begin
      @(posedge clk_cfg);
      #(1.0);
    end
    start_write(REG_CTRL, 32'h3);
  endtask

  function automatic bit same_edge(realtime first, realtime second);
    return first > second - 0.01 && first < second + 0.01;
  endfunction

  // Rejected commands at -4 to +3 clk_core cycles from the clear's response
  task automatic clear_against_commands(realtime write_latency);
    burst_job    job;
    realtime     response_at;
    realtime     handshake_at;
    bit          counted;
    logic [31:0] data;
    for (int offset = -4; offset <= 3; offset++) begin
      job = make_burst(0, command_word(0, 0, 1'b0, 0, 0, 4));
      @(posedge clk_cfg);
      #(1.0);
      response_at  = cfg_rise + write_latency + 8.0 * period;
      handshake_at = response_at + offset * period;
      post_clear(response_at, write_latency);
      after_core_edge(handshake_at - period);
      offer        = job;
      offer_active = 1'b1;
      for (int waited = 0; waited < 32 && !job.accepted; waited++)
        core_cycles(1);
      offer_active = 1'b0;
      wait_background();
      core_cycles(8);
      if (!job.accepted || !job.rejected || !same_edge(job.accepted_at, handshake_at) ||
          !same_edge(bvalid_rise_at, response_at)) begin
        fail($sformatf("clear against a command at %0d cycles: accepted %0d rejected %0d at %0.3f ns, response at %0.3f ns, meant %0.3f and %0.3f ns",
                       offset, job.accepted, job.rejected, job.accepted_at, bvalid_rise_at, handshake_at,
                       response_at));
        continue;
      end
      counted = job.accepted_at > bvalid_rise_at - 1.5 * period;
      reg_read(REG_REJECTED, data);
      note($sformatf("rejected command at %0d cycles from the clear's response: REJECTED_COMMANDS %0d", offset,
                     data));
      if (data !== 32'(counted))
        fail($sformatf("REJECTED_COMMANDS reads %0d after a clear, handshake at %0d cycles from the response, expected %0d",
                       data, offset, counted));
      model.clear_counters();
      model.rejected = 32'(counted);
    end
  endtask

  // One page on channel 0 die 0, a burst and one failing bit per codeword.
  // The first codeword measures the latency from its last beat to its flag,
  // and each later one places its flag at one offset from a clear's response.
  task automatic clear_against_codewords(realtime write_latency);
    int          offsets [CODEWORDS_PER_PAGE - 1];
    burst_job    job;
    realtime     flag_latency;
    realtime     start_at;
    realtime     flag_at;
    realtime     response_at;
    longint      cfg_steps;
    int          flags_before;
    int          offset;
    bit          counted;
    bit          commands_on;
    logic [31:0] expected [4];
    offsets      = '{3, 2, 1, 0, -1, -2, -3};
    flag_latency = 0.0;
    commands_on  = cmd_enable;
    for (int codeword = 0; codeword < CODEWORDS_PER_PAGE; codeword++) begin
      job = make_burst(0, command_word(0, 0, codeword == 0, 9, 42, SEGMENTS_PER_CODEWORD));
      job.flips[37 * codeword + 5] = 64'h1 << (7 * codeword);
      fe_hold[0] = 1'b1;
      jobs[0].push_back(job);
      cmd_enable = 1'b1;
      for (int waited = 0; waited < 64 && !job.accepted; waited++)
        core_cycles(1);
      cmd_enable = 1'b0;
      if (!job.accepted) begin
        fail($sformatf("clear against codeword %0d: command not accepted", codeword));
        fe_hold[0] = 1'b0;
        break;
      end
      flags_before = flags_seen[0];

      // First beat on the clk_fe grid, past the minimum lead
      start_at = fe_rise + period * $ceil((job.accepted_at + (MIN_LEAD + 1) * period - fe_rise) / period);
      offset   = 0;
      flag_at  = 0.0;
      if (codeword > 0) begin
        offset      = offsets[codeword - 1];
        flag_at     = start_at + (BEATS_PER_CODEWORD - 1) * period + flag_latency;
        response_at = flag_at - offset * period;
        cfg_steps   = longint'($floor((response_at - cfg_rise) / period + 0.5));
        if (cfg_steps % 2 != 0) begin
          start_at    += period;
          flag_at     += period;
          response_at += period;
        end
      end
      fe_not_before = start_at - 0.01;
      fe_hold[0]    = 1'b0;
      if (codeword > 0)
        post_clear(response_at, write_latency);
      wait_done(job);
      for (int waited = 0; waited < 2 * FLAG_LATENCY && flags_seen[0] == flags_before; waited++)
        core_cycles(1);
      if (flags_seen[0] == flags_before) begin
        fail($sformatf("clear against codeword %0d: no flag", codeword));
        break;
      end
      if (codeword == 0) begin
        flag_latency = flag_rise_at[0] - job.last_at_time;
        continue;
      end

      wait_background();
      core_cycles(8);
      if (!same_edge(flag_rise_at[0], flag_at) || !same_edge(bvalid_rise_at, response_at)) begin
        fail($sformatf("clear against codeword %0d: flag at %0.3f ns and response at %0.3f ns, meant %0.3f and %0.3f ns",
                       codeword, flag_rise_at[0], bvalid_rise_at, flag_at, response_at));
        continue;
      end
      counted  = flag_rise_at[0] > bvalid_rise_at + 0.5 * period;
      note($sformatf("codeword %0d, flag at %0d cycles from the clear's response: %0s", codeword, offset,
                     counted ? "counted" : "not counted"));
      expected = '{32'(counted && codeword == CODEWORDS_PER_PAGE - 1), 32'(counted), 32'(counted), 32'(counted)};
      for (int kind = 0; kind < 4; kind++)
        expect_read(summary_address(0, 0, kind), expected[kind],
                    $sformatf("SUMMARY[0][0]+%0d after a clear, flag at %0d cycles from the response",
                              4 * kind, offset));
      model.clear_counters();
      for (int kind = 0; kind < 4; kind++)
        model.summary[0][0][kind] = expected[kind];
    end
    cmd_enable = commands_on;
  endtask

  task automatic clear_edge();
    realtime posted_at;
    realtime write_latency;
    disable_engine();
    enable();

    // Latency from the clk_cfg edge before a post to the response
    @(posedge clk_cfg);
    #(1.0);
    posted_at = cfg_rise;
    start_write(REG_CTRL, 32'h3);
    wait_background();
    model.clear_counters();
    write_latency = bvalid_rise_at - posted_at;
    note($sformatf("clear edges, response %0.1f clk_core cycles after the post", write_latency / period));
    clear_against_commands(write_latency);
    clear_against_codewords(write_latency);
    check_counters("axi, clear edge");
    note("clear edges done");
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] previous_value;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    logic [15:0] holes [$];
    logic [15:0] read_only [$];
    burst_job    job;

    // bready and rready are low in 40% of the cycles of this run
    axi_stall_percent = 40;

    // Reset values
    power_up();
    wait_core_ready();
    reg_read(REG_ID, data);
    dies       = (data[7:0] >= 1 && data[7:0] <= MAX_DIES) ? int'(data[7:0]) : 4;
    model.dies = dies;
    expect_read(REG_ID, {24'h464345, 8'(dies)}, "ID");
    expect_read(REG_CTRL, 32'h0, "CTRL after reset");
    expect_read(REG_STATUS, 32'h1, "STATUS after reset");
    expect_read(REG_ERROR, 32'h0, "ERROR after reset, CORE_RESET and FE_RESET aside",
                ~((32'h1 << ERR_CORE_RESET) | (32'h1 << ERR_FE_RESET)));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_read(16'(REG_THRESHOLD + 4 * channel), 32'h0, "THRESHOLD after reset");
      expect_read(16'(REG_MASK + 8 * channel), 32'hFFFF_FFFF, "MASK_LO after reset");
      expect_read(16'(REG_MASK + 8 * channel + 4), 32'hFFFF_FFFF, "MASK_HI after reset");
    end
    clear_errors();
    check_counters("axi, after reset");
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 0; die < MAX_DIES; die++)
        for (int kind = 0; kind < 4; kind++)
          expect_read(summary_address(channel, die, kind), 32'h0, "SUMMARY after reset");

    // Offsets outside the map
    holes = '{16'h0064, 16'h0068, 16'h006C, 16'h0070, 16'h00FC, 16'h0300, 16'h0400, 16'h0FFC,
              16'h1800, 16'h1FFC, 16'h8000, 16'hFFFC};
    foreach (holes[index])
      expect_response(holes[index], RESP_DECERR, "outside the map");

    // Read-only registers refuse writes and keep their value
    read_only = '{REG_ID, REG_STATUS, 16'(REG_DROPPED_BEATS + 4), 16'(REG_DROPPED_RECORDS + 8), REG_REJECTED,
                  summary_address(0, 0, 0), summary_address(3, 7, 3), summary_address(2, 1, 2)};
    foreach (read_only[index]) begin
      reg_read(read_only[index], previous_value);
      reg_write(read_only[index], ~previous_value, RESP_SLVERR);
      expect_read(read_only[index], previous_value, "read-only register after a refused write");
    end
    expect_read(REG_CTRL, 32'h0, "CTRL after writes outside the map");
    expect_read(REG_THRESHOLD, 32'h0, "THRESHOLD[0] after writes outside the map");
    expect_read(16'(REG_MASK + 4), 32'hFFFF_FFFF, "MASK_HI[0] after writes outside the map");

    // Address bits 1:0 are ignored
    reg_write(16'(REG_THRESHOLD + 4 + 1), 32'h0000_1234);
    expect_read(16'(REG_THRESHOLD + 4), 32'h0000_1234, "THRESHOLD[1] written at offset 0x15");
    expect_read(16'(REG_THRESHOLD + 4 + 3), 32'h0000_1234, "THRESHOLD[1] read at offset 0x17");
    model.threshold[1] = 32'h1234;

    // Byte strobes
    reg_write(16'(REG_THRESHOLD + 8), 32'hFFFF_ABCD, RESP_OKAY, 4'b0001);
    expect_read(16'(REG_THRESHOLD + 8), 32'h0000_00CD, "THRESHOLD[2] after a byte 0 write");
    reg_write(16'(REG_THRESHOLD + 8), 32'h0000_5600, RESP_OKAY, 4'b0010);
    expect_read(16'(REG_THRESHOLD + 8), 32'h0000_56CD, "THRESHOLD[2] after a byte 1 write");
    reg_write(16'(REG_THRESHOLD + 8), 32'h0000_0000, RESP_OKAY, 4'b1100);
    expect_read(16'(REG_THRESHOLD + 8), 32'h0000_56CD, "THRESHOLD[2] after a byte 2 and 3 write");
    model.threshold[2] = 32'h56CD;
    reg_write(16'(REG_MASK + 24 + 4), 32'h1122_3344, RESP_OKAY, 4'b1010);
    expect_read(16'(REG_MASK + 24 + 4), 32'h11FF_33FF, "MASK_HI[3] after a strobed write");
    model.mask[3] = 64'h11FF_33FF_FFFF_FFFF;
    reg_write(REG_CTRL, 32'h0000_0001, RESP_OKAY, 4'b0000);
    expect_read(REG_CTRL, 32'h0, "CTRL after a write without strobes");

    // Tables, with strobes, while stopped
    load_tables();
    write_seed(255, 32'hAABB_CCDD);
    reg_write(16'(REG_SEED + 4 * 255), 32'h1122_3344, RESP_OKAY, 4'b0101);
    expect_read(16'(REG_SEED + 4 * 255), 32'hAA22_CC44, "SEED[255] after a strobed write");
    write_scramble(255, 32'h0102_0304);
    reg_write(16'(REG_SCRAMBLE + 4 * 255), 32'hF0F0_F0F0, RESP_OKAY, 4'b1000);
    expect_read(16'(REG_SCRAMBLE + 4 * 255), 32'hF002_0304, "SCRAMBLE[255] after a strobed write");
    model.seeds[255]     = 32'hAA22_CC44;
    model.scrambles[255] = 32'hF002_0304;
    expect_read(16'(REG_SEED + 4 * 17), table_words[17], "SEED[17]");
    expect_read(16'(REG_SCRAMBLE + 4 * 200), table_words[TABLE_WORDS + 200], "SCRAMBLE[200]");

    // A read and a write presented together, in either order
    start_write(16'(REG_THRESHOLD + 12), 32'h0000_0777);
    axi_read(16'(REG_THRESHOLD + 12), data, read_resp);
    wait_background();
    if (background_resp !== RESP_OKAY || read_resp !== RESP_OKAY || (data !== 32'h0 && data !== 32'h777))
      fail($sformatf("THRESHOLD[3] written and read together: responses %b and %b, read %08h", background_resp,
                     read_resp, data));
    model.threshold[3] = 32'h777;
    start_write(16'(REG_SCRAMBLE + 4 * 9), table_words[TABLE_WORDS + 9]);
    axi_read(16'(REG_SEED + 4 * 9), data, read_resp);
    wait_background();
    if (background_resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== table_words[9])
      fail($sformatf("SCRAMBLE[9] written with SEED[9] read: responses %b and %b, read %08h", background_resp,
                     read_resp, data));

    // Rejected command and the W1C error bits under strobes
    enable();
    expect_read(REG_STATUS, 32'h3, "STATUS while running");
    expect_read(REG_CTRL, 32'h1, "CTRL while running");
    job = make_burst(0, command_word(0, 0, 1'b1, 1, 1, 0));
    jobs[0].push_back(job);
    cmd_enable = 1'b1;
    wait_done(job);
    expect_read(REG_ERROR, 32'h1 << ERR_CMD_REJECT, "ERROR after a rejected command");
    reg_write(REG_ERROR, 32'h0);
    reg_write(REG_ERROR, 32'hFFFF_FFFF, RESP_OKAY, 4'b1011);
    expect_read(REG_ERROR, 32'h1 << ERR_CMD_REJECT, "ERROR after writes that miss bit 17");
    reg_write(REG_ERROR, 32'h1 << ERR_CMD_REJECT, RESP_OKAY, 4'b0100);
    expect_read(REG_ERROR, 32'h0, "ERROR after clearing bit 17");
    model.error = '0;

    // Writes refused while running
    reg_write(16'(REG_THRESHOLD + 4), 32'h55, RESP_SLVERR);
    reg_write(16'(REG_MASK + 8), 32'h0, RESP_SLVERR);
    reg_write(16'(REG_MASK + 8 + 4), 32'h0, RESP_SLVERR, 4'b0001);
    reg_write(16'(REG_SEED + 4 * 3), 32'h0, RESP_SLVERR);
    reg_write(16'(REG_SCRAMBLE + 4 * 7), 32'h0, RESP_SLVERR);
    reg_read(16'(REG_SEED + 4 * 3), data, RESP_SLVERR);
    reg_read(16'(REG_SCRAMBLE + 4 * 7), data, RESP_SLVERR);
    expect_read(16'(REG_THRESHOLD + 4), 32'h1234, "THRESHOLD[1] after a refused write");
    expect_read(16'(REG_MASK + 8), 32'hFFFF_FFFF, "MASK_LO[1] after a refused write");
    expect_read(16'(REG_MASK + 8 + 4), 32'hFFFF_FFFF, "MASK_HI[1] after a refused write");

    // Counter clear in mid-traffic, away from counter events
    traffic_min_segments = 20;
    traffic_max_segments = 120;
    start_traffic(0);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 0; die < 2; die++)
        pages_left[channel][die] = 1;
    jobs[1].push_back(make_burst(1, command_word(1, 0, 1'b0, 0, 0, 12)));
    core_cycles(1500);
    wait_counter_calm();
    reg_write(REG_CTRL, 32'h3);
    model.clear_counters();
    expect_read(REG_CTRL, 32'h1, "CTRL after a clear");
    wait_results("axi, counters cleared in mid-traffic");
    check_counters("axi, counters cleared in mid-traffic");
    traffic_on = '{default: 1'b0};

    // Counter clear against events at each side of its edge
    clear_edge();

    // The engine uses table entries written while stopped
    disable_engine();
    write_seed(200, $urandom);
    write_scramble(100, $urandom);
    write_scramble(3, $urandom);
    enable();
    jobs[2].push_back(make_burst(2, command_word(2, 1, 1'b1, 200, 42, 140)));
    jobs[2].push_back(make_burst(2, command_word(2, 1, 1'b0, 200, 42, 148)));
    foreach (jobs[2][index])
      jobs[2][index].error_rate = 300;
    wait_results("axi, new table entries");
    check_counters("axi, end");
    check_error_register("axi, end");
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------

  localparam int TAIL_BEATS = 16;

  // Waits for a moment at which a reset or a stop leaves a state that the
  // scoreboard can predict: every channel in mid-burst, no codeword ending
  // near it, no command in flight or page start queued, and no page whose
  // last command is in but whose beats are not all compared. With drained
  // set, every record and flag produced so far has also left.
  task automatic wait_reset_point(bit drained);
    bit ok;
    int die;
    int position;
    quiet            = 1'b1;
    hold_page_starts = 1'b1;
    core_cycles(2 * TAIL_BEATS);
    for (int attempt = 0; attempt < 20000; attempt++) begin
      @(posedge clk_fe);
      #(FE_DRIVE - 1.0);
      ok = !offer_active;
      for (int channel = 0; channel < CHANNELS && ok; channel++) begin
        if (!present(running[channel])) begin
          ok = 1'b0;
          break;
        end
        die      = running[channel].die;
        position = model.position[channel][die] % BEATS_PER_CODEWORD;
        if (position < TAIL_BEATS + 8 || BEATS_PER_CODEWORD - position < 2 * TAIL_BEATS + 8 ||
            driven_in_job[channel] < TAIL_BEATS + 4 ||
            running[channel].beats - driven_in_job[channel] < 2 * TAIL_BEATS + 8 ||
            model.closing(channel) || fe_rise - model.codeword_time[channel] < 64 * period)
          ok = 1'b0;
        foreach (model.queue[channel][index])
          if (model.queue[channel][index].page_start)
            ok = 1'b0;
        if (drained && (model.records[channel].size() > 0 || model.flags[channel].size() > 0 ||
                        got_records[channel].size() > 0))
          ok = 1'b0;
      end
      if (ok) begin
        cmd_enable = 1'b0;
        return;
      end
    end
    fail("no moment found for a reset in mid-traffic");
  endtask

  // Stops every burst at the pins before the next beat; framing_lost is 0
  // when a reset of clk_fe or clk_core restarts the capture logic
  function automatic void cut_bursts(bit framing_lost);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fe_hold[channel] = 1'b1;
      if (present(fe_job[channel])) begin
        fe_job[channel].cut  = 1'b1;
        fe_job[channel].done = 1'b1;
        if (!fe_job[channel].defer)
          model.cut_burst(channel, framing_lost);
        running[channel] = null;
        fe_job[channel]  = null;
      end
    end
  endfunction

  function automatic void release_bursts(realtime not_before);
    fe_not_before = not_before;
    quiet         = 1'b0;
    foreach (fe_hold[channel])
      fe_hold[channel] = 1'b0;
  endfunction

  bit traffic_paused [CHANNELS];

  // Stops planning new bursts and drops those not at the pins
  function automatic void pause_traffic();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic_paused[channel] = traffic_on[channel];
      traffic_on[channel]     = 1'b0;
    end
    forget_pages();
  endfunction

  // Resumes traffic after a flush or reset, every open page planned again
  function automatic void resume_traffic();
    forget_pages();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic_on[channel]     = traffic_on[channel] | traffic_paused[channel];
      traffic_paused[channel] = 1'b0;
    end
    hold_page_starts = 1'b0;
    quiet            = 1'b0;
    cmd_enable       = 1'b1;
  endfunction

  // Thresholds and masks that differ from the reset values
  task automatic program_lanes_body();
    set_threshold(0, 1);
    set_threshold(1, 6);
    set_threshold(2, 0);
    set_threshold(3, 3);
    set_mask(0, 64'hFFFF_FFFF_FFFF_FFF0);
    set_mask(1, 64'h0FFF_FFFF_FFFF_FFFF);
    set_mask(2, 64'hFFFF_0000_FFFF_FFFF);
    set_mask(3, 64'hF0F0_F0F0_F0F0_F0F0);
  endtask

  task automatic check_lane_registers_body(string when);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_read(16'(REG_THRESHOLD + 4 * channel), model.threshold[channel], {when, ": THRESHOLD"});
      expect_read(16'(REG_MASK + 8 * channel), model.mask[channel][31:0], {when, ": MASK_LO"});
      expect_read(16'(REG_MASK + 8 * channel + 4), model.mask[channel][63:32], {when, ": MASK_HI"});
    end
  endtask

  // Table entries, read back while the engine is stopped; every step-th one
  task automatic check_tables_body(string when, int step);
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    for (int index = 0; index < TABLE_WORDS; index += step) begin
      reg_read(16'(REG_SEED + 4 * index), data);
      if (data !== model.seeds[index] && index < seeds_loaded) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: SEED[%0d] reads %08h, expected %08h", when, index, data, model.seeds[index]));
      end
      reg_read(16'(REG_SCRAMBLE + 4 * index), data);
      if (data !== model.scrambles[index]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: SCRAMBLE[%0d] reads %08h, expected %08h", when, index, data, model.scrambles[index]));
      end
    end
    if (wrong > 4)
      fail($sformatf("%s: %0d table entries wrong", when, wrong));
  endtask

  // A few bursts on every channel that end one codeword on dies 0 and 1;
  // their pages stay open
  task automatic short_traffic_body(int error_rate);
    burst_job job;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < 2; die++) begin
        job = make_burst(channel, command_word(channel, die, 1'b1, 30 + die, 600 + channel, 20));
        job.error_rate = error_rate;
        jobs[channel].push_back(job);
        job = make_burst(channel, command_word(channel, die, 1'b0, 30 + die, 600 + channel, 16));
        job.error_rate = error_rate;
        jobs[channel].push_back(job);
      end
    end
    cmd_enable = 1'b1;
    wait_results_body("short traffic", 4000);
  endtask

  task automatic reset_traffic_start();
    start_up(64);
    program_lanes();
    traffic_page_limit   = 64;
    traffic_min_segments = 12;
    traffic_max_segments = 60;
    traffic_error_rate   = 150;
    cmd_runahead         = 3;
    enable();
    start_traffic(2);
    cmd_enable = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset_fe
  // ---------------------------------------------------------------------------

  task automatic test_reset_fe();
    realtime release_at;
    fe_phase = 4.1;
    reset_traffic_start();
    core_cycles(1200);

    // Reset in mid-burst: beats within the tail may or may not be compared,
    // beats at the pins during the reset are ignored
    wait_reset_point(1'b0);
    set_rst_fe(1'b0);
    repeat (3) @(posedge clk_fe);
    #(FE_DRIVE - 1.0);
    for (int channel = 0; channel < CHANNELS; channel++)
      model.uncertain_tail(channel, TAIL_BEATS);
    model.reset_fe();
    cut_bursts(1'b0);
    foreach (fe_noise[channel])
      fe_noise[channel] = 1'b1;
    core_cycles(10);
    foreach (fe_noise[channel])
      fe_noise[channel] = 1'b0;
    core_cycles(6);
    expect_read(REG_STATUS, 32'h1, "STATUS while clk_fe is in reset");
    resume_traffic();
    #(0.7);
    set_rst_fe(1'b1);
    release_at = $realtime;

    // Commands are offered from the first cycle after the release, and the
    // first bursts follow at the minimum lead
    release_bursts(release_at + 4 * period);
    wait_results("reset_fe, mid-traffic");
    check_counters("reset_fe, mid-traffic");
    check_error_register("reset_fe, mid-traffic");
    wait_running(1'b1);

    // Reset with the lanes idle, then bursts at once
    clear_errors();
    set_rst_fe(1'b0);
    core_cycles(9);
    model.reset_fe();
    set_rst_fe(1'b1);
    release_at = $realtime;
    core_cycles(3);
    short_traffic(120);
    check_counters("reset_fe, idle");
    check_error_register("reset_fe, idle");
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset_core
  // ---------------------------------------------------------------------------

  // A read of a clk_core register in flight when rst_core_n falls is answered,
  // with SLVERR unless it completed in the first cycles of the reset
  task automatic read_across_core_reset();
    int          waited;
    bit          accepted;
    bit          answered;
    realtime     fall_at;
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    axi_araddr  = summary_address(1, 0, 1);
    axi_arvalid = 1'b1;
    accepted    = 1'b0;
    answered    = 1'b0;
    fall_at     = 0.0;
    for (waited = 0; waited < 40 && !answered; waited++) begin
      cfg_sample_point();
      if (accepted && axi_rvalid === 1'b1 && axi_rready) begin
        answered = 1'b1;
        if (axi_rresp !== RESP_SLVERR && $realtime - fall_at > 2 * 2 * period + 1.0)
          fail($sformatf("read in flight at the reset of clk_core answered %b", axi_rresp));
        note($sformatf("read in flight at the reset of clk_core answered %b", axi_rresp));
      end
      if (!accepted && axi_arready === 1'b1) begin
        accepted = 1'b1;
        @(posedge clk_cfg);
        #(0.3);
        set_rst_core(1'b0);
        fall_at = $realtime;
        axi_arvalid = 1'b0;
        dma_restart();
        #(CFG_DRIVE - 0.3);
        continue;
      end
      @(posedge clk_cfg);
      #(CFG_DRIVE);
    end
    axi_arvalid = 1'b0;
    if (!answered)
      fail("read in flight at the reset of clk_core never answered");
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    fe_phase = 7.9;
    reset_traffic_start();
    core_cycles(1500);

    // Reset in mid-traffic, with a read of a clk_core register in flight
    wait_reset_point(1'b1);
    cut_bursts(1'b0);
    read_across_core_reset();
    model.reset_core();
    forget_pages();
    core_cycles(4);
    expect_read(REG_STATUS, 32'h0, "STATUS while clk_core is in reset");
    core_cycles(6);

    // A command and a read of a clk_core register held from the first cycle
    // after the release
    resume_traffic();
    @(posedge clk_core);
    #(1.1);
    start_read(summary_address(0, 0, 1));
    set_rst_core(1'b1);
    dma_restart();
    wait_background();
    if (background_resp !== RESP_OKAY || background_data !== 32'h0)
      fail($sformatf("read of SUMMARY held across the release of clk_core: %b, %08h", background_resp,
                     background_data));
    release_bursts(0.0);
    wait_results("reset_core, mid-traffic");
    check_counters("reset_core, mid-traffic");
    check_error_register("reset_core, mid-traffic");
    expect_read(REG_STATUS, 32'h3, "STATUS after the reset of clk_core");

    // Resets at other phases against clk_cfg, with the engine stopped: a
    // table write held across the reset is applied once CORE_READY is set
    clear_errors();
    disable_engine();
    for (int phase = 0; phase < 3; phase++) begin
      @(posedge clk_cfg);
      #(phase * 0.5 * period + 0.2);
      set_rst_core(1'b0);
      model.reset_core();
      cfg_cycles(3);
      start_write(16'(REG_SCRAMBLE + 4 * (40 + phase)), 32'hC0DE_0000 + phase);
      core_cycles(6);
      #(phase * 3.1);
      set_rst_core(1'b1);
      wait_background();
      if (background_resp !== RESP_OKAY)
        fail($sformatf("SCRAMBLE write held across a reset of clk_core answered %b", background_resp));
      model.scrambles[40 + phase] = 32'hC0DE_0000 + phase;
      expect_read(16'(REG_SCRAMBLE + 4 * (40 + phase)), 32'hC0DE_0000 + phase, "SCRAMBLE written across a reset");
    end

    // Table reads offered in each of the first clk_cfg cycles after the fall,
    // at both phases of clk_cfg. Only a read offered in the first cycle may
    // be taken before the reset and answered with SLVERR; the others wait for
    // CORE_READY and return the word.
    for (int step = 0; step < 6; step++) begin
      @(posedge clk_cfg);
      #((step % 2) * period + 0.2);
      set_rst_core(1'b0);
      model.reset_core();
      cfg_cycles(step / 2);
      start_read(16'(REG_SEED + 4 * (50 + step)));
      core_cycles(10);
      set_rst_core(1'b1);
      wait_background();
      if (background_resp === RESP_OKAY) begin
        if (background_data !== model.seeds[50 + step])
          fail($sformatf("SEED[%0d] read across a reset of clk_core returned %08h, expected %08h", 50 + step,
                         background_data, model.seeds[50 + step]));
      end
      else if (background_resp !== RESP_SLVERR || step >= 2) begin
        fail($sformatf("SEED read offered in clk_cfg cycle %0d after rst_core_n fell at phase %0d answered %b",
                       step / 2 + 1, step % 2, background_resp));
      end
    end
    check_lane_registers("reset_core, after resets at three phases");
    check_error_register("reset_core, after resets at three phases");
    enable();
    short_traffic(100);
    check_counters("reset_core, after resets at three phases");
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset_core_axi
  // ---------------------------------------------------------------------------

  realtime core_reset_fell_at;
  realtime core_reset_rose_at;

  task automatic core_reset_fall();
    set_rst_core(1'b0);
    core_reset_fell_at = $realtime;
    model.reset_core();
    dma_restart();
  endtask

  // One access to a clk_core address, driven on the pins cycle by cycle. The
  // loop counts clk_cfg cycles from 0: the access is offered in offer_cycle,
  // rst_core_n falls fall_at ns (below two clk_core periods) after the edge
  // of fall_cycle and rises in release_cycle. accepted_at is the clk_cfg edge
  // of the handshake.
  task automatic access_across_core_reset(input bit write, input logic [15:0] addr, input logic [31:0] value,
                                          input int offer_cycle, input int fall_cycle, input realtime fall_at,
                                          input int release_cycle, output realtime accepted_at,
                                          output logic [1:0] resp, output logic [31:0] rdata);
    realtime edge_at;
    bit      offered;
    bit      accepted;
    bit      answered;
    int      waited;
    accepted_at = -1.0;
    resp        = 'x;
    rdata       = 'x;
    offered     = 1'b0;
    accepted    = 1'b0;
    answered    = 1'b0;
    waited      = 0;
    for (int cycle = 0; cycle <= release_cycle || !answered; cycle++) begin
      @(posedge clk_cfg);
      edge_at = $realtime;

      // Reset pin ahead of the inputs
      if (cycle == fall_cycle && fall_at < CFG_DRIVE) begin
        #(fall_at);
        core_reset_fall();
      end
      #(edge_at + CFG_DRIVE - $realtime);

      // Inputs
      if (cycle == release_cycle) begin
        set_rst_core(1'b1);
        core_reset_rose_at = $realtime;
      end
      if (accepted) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        axi_awaddr  = 16'($urandom);
        axi_araddr  = 16'($urandom);
        axi_wdata   = $urandom;
      end
      else if (cycle == offer_cycle) begin
        offered = 1'b1;
        if (write) begin
          axi_awaddr  = addr;
          axi_wdata   = value;
          axi_wstrb   = 4'hF;
          axi_awvalid = 1'b1;
          axi_wvalid  = 1'b1;
        end
        else begin
          axi_araddr  = addr;
          axi_arvalid = 1'b1;
        end
      end

      // Reset pin behind the inputs
      if (cycle == fall_cycle && fall_at >= CFG_DRIVE && fall_at < 1.5 * period) begin
        #(edge_at + fall_at - $realtime);
        core_reset_fall();
      end

      // Outputs, at the falling edge of clk_core late in the clk_cfg cycle
      #(edge_at + 1.5 * period - $realtime);
      if (offered && !accepted) begin
        if (write ? (axi_awready === 1'b1 && axi_wready === 1'b1) : (axi_arready === 1'b1)) begin
          accepted    = 1'b1;
          accepted_at = edge_at + 2.0 * period;
          waited      = 0;
        end
      end
      else if (accepted && write && axi_bvalid === 1'b1 && axi_bready) begin
        resp     = axi_bresp;
        answered = 1'b1;
      end
      else if (accepted && !write && axi_rvalid === 1'b1 && axi_rready) begin
        resp     = axi_rresp;
        rdata    = axi_rdata;
        answered = 1'b1;
      end
      if (offered)
        waited++;
      if (offered && !accepted && waited > 64) begin
        fail($sformatf("access to %04h not accepted in 64 clk_cfg cycles", addr));
        break;
      end
      if (accepted && !answered && waited > AXI_TIMEOUT) begin
        fail($sformatf("access to %04h without response in %0d clk_cfg cycles", addr, AXI_TIMEOUT));
        break;
      end

      // Reset pin after the outputs
      if (cycle == fall_cycle && fall_at >= 1.5 * period) begin
        #(edge_at + fall_at - $realtime);
        core_reset_fall();
      end
    end
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    if (!rst_core_n) begin
      set_rst_core(1'b1);
      core_reset_rose_at = $realtime;
    end
  endtask

  // Reads of clk_core registers around a reset of clk_core, with the engine
  // stopped so that the tables are open to the port. A read taken between the
  // fall of rst_core_n and its release must end with SLVERR. One offered while
  // the reset is held waits until clk_core is out of reset and is then served.
  task automatic reads_across_core_reset();
    logic [15:0] addr;
    logic [31:0] expected;
    logic [31:0] rdata;
    logic [1:0]  resp;
    realtime     accepted_at;
    realtime     fall_at;
    string       what;
    int          index;
    int          offer_cycle;
    int          fall_cycle;
    int          landed;
    int          served;
    landed = 0;
    served = 0;

    // Timing 0 to 2: offered in the cycle in which rst_core_n falls, at three
    // phases; 3: offered one cycle before the fall; 4: offered while held
    for (int timing = 0; timing < 5; timing++) begin
      for (int kind = 0; kind < 2; kind++) begin
        index = 2 * timing + kind;
        if (kind == 0)
          addr = summary_address(index % CHANNELS, index % 2, 1);
        else
          addr = 16'(REG_SEED + 4 * (index % 16));
        case (timing)
          0:       fall_at = 0.2;
          1:       fall_at = CFG_DRIVE + 1.0;
          2:       fall_at = period + 0.2;
          default: fall_at = 0.2;
        endcase
        offer_cycle = (timing == 4) ? 5 : 1;
        fall_cycle  = (timing == 3) ? 2 : 1;
        what = $sformatf("read of %04h at timing %0d", addr, timing);

        access_across_core_reset(1'b0, addr, '0, offer_cycle, fall_cycle, fall_at, fall_cycle + 12,
                                 accepted_at, resp, rdata);
        wait_core_ready();
        if (accepted_at < 0.0)
          continue;

        // Taken while clk_core was in reset or entering it
        if (accepted_at > core_reset_fell_at && accepted_at < core_reset_rose_at) begin
          landed++;
          if (resp !== RESP_SLVERR)
            fail($sformatf("%s, accepted %0.1f ns after rst_core_n fell, answered %b, expected SLVERR", what,
                           accepted_at - core_reset_fell_at, resp));
        end

        // Taken after the release
        else if (accepted_at > core_reset_rose_at) begin
          served++;
          if (accepted_at < core_reset_rose_at + 3.0 * period)
            fail($sformatf("%s accepted %0.1f ns after rst_core_n rose, before clk_core left reset", what,
                           accepted_at - core_reset_rose_at));
          if (resp !== RESP_OKAY)
            fail($sformatf("%s, accepted after the release, answered %b", what, resp));
          if (resp === RESP_OKAY) begin
            expected = (kind == 0) ? model.summary[index % CHANNELS][index % 2][1] : model.seeds[index % 16];
            if (rdata !== expected)
              fail($sformatf("%s, accepted after the release, returned %08h, expected %08h", what, rdata,
                             expected));
          end
        end
        else begin
          fail($sformatf("%s accepted before rst_core_n fell", what));
        end

        if (timing < 4 && !(accepted_at > core_reset_fell_at && accepted_at < core_reset_rose_at))
          fail($sformatf("%s was not accepted while rst_core_n was low, so the case was not reached", what));
        if (timing == 4 && accepted_at < core_reset_rose_at)
          fail($sformatf("%s, offered while rst_core_n was held low, was accepted before the release", what));
      end
    end
    note($sformatf("%0d reads taken during a reset of clk_core, %0d served after the release", landed, served));
  endtask

  // Table writes presented from 6 clk_core cycles after the fall of
  // rst_core_n to 20 cycles before it, at four phases of the fall, with the
  // reset held for 8 to 14 cycles. Whenever it is accepted, a write answered
  // SLVERR leaves the word as it was and one answered OKAY stores it.
  task automatic table_writes_across_core_reset();
    realtime     phases [4];
    logic [15:0] addr;
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [1:0]  resp;
    realtime     accepted_at;
    realtime     fall_at;
    string       what;
    bit          seed;
    int          step;
    int          index;
    int          fall_cycle;
    int          refused;
    int          finished;
    int          across;
    int          served;
    phases   = '{0.2, 3.7, 7.1, 11.9};
    step     = 0;
    refused  = 0;
    finished = 0;
    across   = 0;
    served   = 0;
    for (int offset = -6; offset <= 20; offset++) begin
      foreach (phases[phase]) begin
        seed     = (step % 2 == 0);
        index    = 16 + step / 2;
        addr     = 16'((seed ? REG_SEED : REG_SCRAMBLE) + 4 * index);
        original = $urandom;
        value    = ~original;
        what     = seed ? "SEED" : "SCRAMBLE";
        what     = $sformatf("%0s[%0d] write, rst_core_n falling %0d clk_core cycles and %0.1f ns after the write's edge",
                             what, index, offset, phases[phase]);
        if (seed)
          write_seed(index, original);
        else
          write_scramble(index, original);

        // Presented at the edge of clk_cfg cycle 3
        fall_cycle = (offset + 6) / 2;
        fall_at    = ((offset + 6) % 2) * period + phases[phase];
        access_across_core_reset(1'b1, addr, value, 3, fall_cycle, fall_at, fall_cycle + 5 + step % 3,
                                 accepted_at, resp, rdata);
        wait_core_ready();
        step++;
        if (accepted_at < 0.0)
          continue;

        if (resp === RESP_OKAY) begin
          if (seed)
            model.seeds[index] = value;
          else
            model.scrambles[index] = value;
          if (accepted_at > core_reset_rose_at)
            served++;
          else if (bvalid_rise_at < core_reset_fell_at)
            finished++;
          else
            across++;
        end
        else if (resp === RESP_SLVERR) begin
          refused++;
        end
        else begin
          fail($sformatf("%s answered %b", what, resp));
        end
        if (accepted_at > core_reset_rose_at && resp !== RESP_OKAY)
          fail($sformatf("%s, accepted after the release, answered %b", what, resp));

        expected = seed ? model.seeds[index] : model.scrambles[index];
        expect_read(addr, expected, $sformatf("%s, answered %b", what, resp));
      end
    end
    note($sformatf("table writes around a reset of clk_core: %0d answered SLVERR, %0d OKAY before the fall, %0d OKAY after it, %0d served after the release",
                   refused, finished, across, served));
    if (refused == 0 || finished == 0 || served == 0)
      fail("the table writes did not reach each of a refused write, one finished before the fall and one served after the release");
  endtask

  task automatic test_reset_core_axi();
    start_up(16);
    clear_errors();
    reads_across_core_reset();
    table_writes_across_core_reset();
    check_tables("reset_core_axi", 1);
    check_error_register("reset_core_axi");
    expect_read(REG_STATUS, 32'h1, "STATUS after the resets of clk_core");
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset_cfg
  // ---------------------------------------------------------------------------

  task automatic test_reset_cfg();
    logic [1:0] resp;
    burst_job   job;
    fe_phase = 1.3;
    reset_traffic_start();
    core_cycles(1200);

    // Reset in mid-traffic: the engine stops and every open page is aborted.
    // The bursts go on to their last beat and are dropped and counted, and a
    // few beats on either side of the stop may or may not be compared.
    wait_reset_point(1'b0);
    note("rst_cfg_n falls in mid-traffic");
    axi_abort = 1'b1;
    set_rst_cfg(1'b0);
    for (int channel = 0; channel < CHANNELS; channel++)
      model.uncertain_tail(channel, TAIL_BEATS);
    model.reset_cfg(2 * TAIL_BEATS);
    engine_enabled     = 1'b0;
    enable_changed_cfg = cfg_edges;
    pause_traffic();
    core_cycles(12);
    axi_abort = 1'b0;

    // A write held from the first cycle after the release
    start_write(16'(REG_THRESHOLD + 8), 32'h0000_0021, 16);
    #(0.9);
    set_rst_cfg(1'b1);
    wait_background();
    if (background_resp !== RESP_OKAY)
      fail($sformatf("write held across the release of clk_cfg answered %b", background_resp));
    expect_read(16'(REG_THRESHOLD + 8), 32'h21, "THRESHOLD[2] written at the release of clk_cfg");
    model.threshold[2] = 32'h21;
    wait_results("reset_cfg, aborts");
    check_tables("reset_cfg, after the reset", 1);
    check_lane_registers("reset_cfg, after the reset");
    check_counters("reset_cfg, after the reset");
    check_error_register("reset_cfg, after the reset");
    expect_read(REG_STATUS, 32'h1, "STATUS after the reset of clk_cfg");

    // Beats while the engine is stopped are dropped and counted
    job = make_burst(0, '0, 1'b0);
    job.beats   = 16;
    job.last_at = 15;
    jobs[0].push_back(job);
    wait_done(job);
    core_cycles(40);
    check_counters("reset_cfg, beats while stopped");

    // The pages are reissued after software restarts the engine
    note("engine restarted");
    clear_errors();
    program_lanes();
    enable();
    resume_traffic();
    wait_results("reset_cfg, reissued pages");
    check_counters("reset_cfg, reissued pages");
    check_error_register("reset_cfg, reissued pages");

    // Resets at other phases against clk_core: the lanes use the reset
    // values of THRESHOLD and MASK, and the counters survive
    traffic_on = '{default: 1'b0};
    disable_engine();
    for (int phase = 0; phase < 3; phase++) begin
      note($sformatf("rst_cfg_n at phase %0d", phase));
      program_lanes();
      enable();
      @(posedge clk_core);
      #(phase * 4.7 + 0.1);
      set_rst_cfg(1'b0);
      model.reset_cfg();
      engine_enabled     = 1'b0;
      enable_changed_cfg = cfg_edges;
      core_cycles(10);
      #(phase * 2.3);
      set_rst_cfg(1'b1);
      core_cycles(4);
      check_lane_registers($sformatf("reset_cfg, phase %0d", phase));
      enable();
      short_traffic(60);
      check_counters($sformatf("reset_cfg, phase %0d", phase));
      disable_engine();
    end
    check_error_register("reset_cfg, phases");

    // A burst cut off at the pins without last, then a stop: the lane drops
    // beats until a last, and a reset of clk_fe restarts it at once
    note("burst cut off without last, then a stop");
    for (int recovery = 0; recovery < 2; recovery++) begin
      enable();
      job = make_burst(0, command_word(0, 0, 1'b1, 40 + recovery, 700, 36));
      jobs[0].push_back(job);
      cmd_enable = 1'b1;
      for (int waited = 0; waited < 2000 && (!job.started || driven_in_job[0] < 100); waited++)
        core_cycles(1);
      if (!job.started)
        fail($sformatf("burst %016h on channel 0 never started", job.word));
      @(posedge clk_fe);
      #(FE_DRIVE - 1.0);
      cut_bursts(1'b1);
      core_cycles(40);
      disable_engine();
      wait_results("reset_cfg, burst cut off");
      foreach (fe_hold[channel])
        fe_hold[channel] = 1'b0;
      if (recovery == 0) begin
        enable();
        job = make_burst(0, '0, 1'b0);
        job.beats   = 16;
        job.last_at = 15;
        jobs[0].push_back(job);
        wait_done(job);
        core_cycles(40);
      end
      else begin
        set_rst_fe(1'b0);
        core_cycles(9);
        model.reset_fe();
        set_rst_fe(1'b1);
        core_cycles(3);
        enable();
      end
      job = make_burst(0, command_word(0, 1, 1'b1, 42 + recovery, 701, 36));
      job.error_rate = 100;
      jobs[0].push_back(job);
      wait_results("reset_cfg, burst after a burst cut off");
      check_counters("reset_cfg, after a burst cut off");
      check_error_register("reset_cfg, after a burst cut off");
      disable_engine();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Served steps
  // ---------------------------------------------------------------------------

  // The longer steps run in one server process and tests call them through
  // short stubs. Verilator compiles each process with every task it calls
  // written out in place, so without this a run takes minutes to compile.
  typedef enum int {
    CALL_WAIT_CORE_READY        = 0,
    CALL_WAIT_RUNNING           = 1,
    CALL_LOAD_TABLES            = 2,
    CALL_ENABLE                 = 3,
    CALL_DISABLE_ENGINE         = 4,
    CALL_CHECK_ERROR_REGISTER   = 5,
    CALL_CHECK_COUNTERS         = 6,
    CALL_WAIT_RESULTS           = 7,
    CALL_START_UP               = 8,
    CALL_PROGRAM_LANES          = 9,
    CALL_CHECK_LANE_REGISTERS   = 10,
    CALL_CHECK_TABLES           = 11,
    CALL_SHORT_TRAFFIC          = 12
  } call_op_t;

  typedef struct {
    call_op_t op;
    string    text;
    int       first;
  } call_t;

  call_t calls [$];
  int    calls_posted;
  int    calls_served;
  event  call_posted_event;
  event  call_served_event;

  initial begin
    calls_posted = 0;
    calls_served = 0;
  end

  initial begin
    call_t call;
    forever begin
      while (calls.size() == 0)
        @(call_posted_event);
      call = calls.pop_front();
      case (call.op)
        CALL_WAIT_CORE_READY       : wait_core_ready_body();
        CALL_WAIT_RUNNING          : wait_running_body(bit'(call.first));
        CALL_LOAD_TABLES           : load_tables_body(call.first);
        CALL_ENABLE                : enable_body();
        CALL_DISABLE_ENGINE        : disable_engine_body();
        CALL_CHECK_ERROR_REGISTER  : check_error_register_body(call.text);
        CALL_CHECK_COUNTERS        : check_counters_body(call.text);
        CALL_WAIT_RESULTS          : wait_results_body(call.text, call.first);
        CALL_START_UP              : start_up_body(call.first);
        CALL_PROGRAM_LANES         : program_lanes_body();
        CALL_CHECK_LANE_REGISTERS  : check_lane_registers_body(call.text);
        CALL_CHECK_TABLES          : check_tables_body(call.text, call.first);
        CALL_SHORT_TRAFFIC         : short_traffic_body(call.first);
        default: fail("unknown served step");
      endcase
      calls_served++;
      -> call_served_event;
    end
  end

  task automatic run_call(call_t call);
    int id;
    id = calls_posted++;
    calls.push_back(call);
    -> call_posted_event;
    while (calls_served <= id)
      @(call_served_event);
  endtask

  task automatic wait_core_ready();
    call_t call;
    call.op     = CALL_WAIT_CORE_READY;
    call.text   = "";
    call.first  = 0;

    run_call(call);
  endtask

  task automatic wait_running(bit level);
    call_t call;
    call.op     = CALL_WAIT_RUNNING;
    call.text   = "";
    call.first  = 0;
    call.first = level;
    run_call(call);
  endtask

  task automatic load_tables(int seeds_used = TABLE_WORDS);
    call_t call;
    call.op     = CALL_LOAD_TABLES;
    call.text   = "";
    call.first  = 0;
    call.first = seeds_used;
    run_call(call);
  endtask

  task automatic enable();
    call_t call;
    call.op     = CALL_ENABLE;
    call.text   = "";
    call.first  = 0;

    run_call(call);
  endtask

  task automatic disable_engine();
    call_t call;
    call.op     = CALL_DISABLE_ENGINE;
    call.text   = "";
    call.first  = 0;

    run_call(call);
  endtask

  task automatic check_error_register(string when);
    call_t call;
    call.op     = CALL_CHECK_ERROR_REGISTER;
    call.text   = "";
    call.first  = 0;
    call.text = when;
    run_call(call);
  endtask

  task automatic check_counters(string when);
    call_t call;
    call.op     = CALL_CHECK_COUNTERS;
    call.text   = "";
    call.first  = 0;
    call.text = when;
    run_call(call);
  endtask

  task automatic wait_results(string when, int limit_cycles = 4000);
    call_t call;
    call.op     = CALL_WAIT_RESULTS;
    call.text   = "";
    call.first  = 0;
    call.text = when;
    call.first = limit_cycles;
    run_call(call);
  endtask

  task automatic start_up(int seeds_used = TABLE_WORDS);
    call_t call;
    call.op     = CALL_START_UP;
    call.text   = "";
    call.first  = 0;
    call.first = seeds_used;
    run_call(call);
  endtask

  task automatic program_lanes();
    call_t call;
    call.op     = CALL_PROGRAM_LANES;
    call.text   = "";
    call.first  = 0;

    run_call(call);
  endtask

  task automatic check_lane_registers(string when);
    call_t call;
    call.op     = CALL_CHECK_LANE_REGISTERS;
    call.text   = "";
    call.first  = 0;
    call.text = when;
    run_call(call);
  endtask

  task automatic check_tables(string when, int step);
    call_t call;
    call.op     = CALL_CHECK_TABLES;
    call.text   = "";
    call.first  = 0;
    call.text = when;
    call.first = step;
    run_call(call);
  endtask

  task automatic short_traffic(int error_rate);
    call_t call;
    call.op     = CALL_SHORT_TRAFFIC;
    call.text   = "";
    call.first  = 0;
    call.first = error_rate;
    run_call(call);
  endtask

  // ---------------------------------------------------------------------------
  // Bench processes, one for each clock
  // ---------------------------------------------------------------------------

  initial begin
    #(0.001);
    forever begin
      @(posedge clk_core);
      #(CORE_DRIVE);
      traffic_fill();
      command_drive();
      dma_drive();
      @(negedge clk_core);
      command_sample();
      ready_sample();
      dma_sample();
      flag_sample();
      core_reset_sample();
    end
  end

  initial begin
    #(0.001);
    forever begin
      @(posedge clk_cfg);
      #(CFG_DRIVE);
      axi_response_drive();
      cfg_sample_point();
      check_axi_handshakes();
      cfg_reset_sample();
      enable_sample();
    end
  end

  initial begin
    realtime rise;
    #(0.001);
    forever begin
      @(posedge clk_fe);
      rise = fe_rise;
      #(FE_DRIVE);
      for (int channel = 0; channel < CHANNELS; channel++)
        fe_step(channel, rise);
    end
  end

  // ---------------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------------

  initial begin
    errors      = 0;
    unchecked   = 1'b0;
    dies        = 4;
    model       = new(4);
    watchdog_ns = 2_000_000.0;
    debug = $test$plusargs("debug");
    if (debug)
      error_print_limit = 1000;
    if ($value$plusargs("watchdog_us=%f", watchdog_ns))
      watchdog_ns = watchdog_ns * 1000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (vectors[index]) begin
      vectors[index] = '0;
      expects[index] = '0;
    end
    $readmemh("tests/cases/tables.hex", table_words);
    $readmemh("tests/cases/expected_beats.hex", reference_beats);
    check_expected_data();
    note($sformatf("test %s, clk_core period %0.3f ns", test_name, period));
    if (!(test_name inside {"workload", "wrap_gaps", "errors", "thresholds", "record_full", "axi", "reset_fe",
                            "reset_core", "reset_core_axi", "reset_cfg", "phase", "slip", "dies"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_test();
    end
    #(0.5);
    -> test_start;
  end

  function automatic void finish_test();
    note($sformatf("%0d commands, %0d beats compared, records %0d %0d %0d %0d, flags %0d %0d %0d %0d",
                   commands_accepted, beats_compared, records_seen[0], records_seen[1], records_seen[2],
                   records_seen[3], flags_seen[0], flags_seen[1], flags_seen[2], flags_seen[3]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // One process for each run, because Verilator compiles a process and every
  // task that it calls into one C++ function, and one for all runs compiles
  // for tens of minutes
  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "wrap_gaps") begin
      test_wrap_gaps();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "errors") begin
      test_errors();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "thresholds") begin
      test_thresholds();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "record_full") begin
      test_record_full();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "axi") begin
      test_axi();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_fe") begin
      test_reset_fe();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_core_axi") begin
      test_reset_core_axi();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "phase") begin
      test_phase();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "slip") begin
      test_slip();
      finish_test();
    end
  end

  initial begin
    @(test_start);
    if (test_name == "dies") begin
      test_dies();
      finish_test();
    end
  end

  // Progress, with +verbose
  initial begin
    if ($test$plusargs("verbose")) begin
      forever begin
        #(50_000.0);
        note($sformatf("commands %0d, beats %0d, records %0d %0d %0d %0d, flags %0d %0d %0d %0d, jobs %0d %0d %0d %0d",
                       commands_accepted, beats_compared, records_seen[0], records_seen[1], records_seen[2],
                       records_seen[3], flags_seen[0], flags_seen[1], flags_seen[2], flags_seen[3],
                       jobs[0].size(), jobs[1].size(), jobs[2].size(), jobs[3].size()));
        for (int channel = 0; channel < CHANNELS; channel++)
          if (jobs[channel].size() > 0)
            note($sformatf("  channel %0d: head issued %0d accepted %0d, outstanding %0d, offer %0d, ready %b",
                           channel, jobs[channel][0].issued, jobs[channel][0].accepted, outstanding(channel),
                           offer_active, sq_cmd_ready));
      end
    end
  end

  // Watchdog
  initial begin
    #2;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
