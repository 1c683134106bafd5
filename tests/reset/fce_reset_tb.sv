// -----------------------------------------------------------------------------
// fce_reset_tb.sv
// Control outputs after reset, from an all-X start
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fce_reset_tb;

  localparam real CORE_PERIOD  = 13.333;
  localparam real FE_PHASE     = 4.1;
  localparam real SCAN_PERIOD  = 40.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  AFTER        = 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  reg         clk_core   = 1'b0;
  reg         clk_cfg    = 1'b0;
  reg         clk_fe     = 1'b0;
  reg         scan_clk   = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_cfg_n  = 1'b0;
  reg         rst_fe_n   = 1'b0;

  wire [7:0]  scan_out;
  wire        sq_cmd_ready;
  wire [3:0]  sq_flag_valid;
  wire [11:0] sq_flag_die;
  wire [11:0] sq_flag_codeword;
  wire [31:0] dma_rec_data;
  wire        dma_rec_valid;
  wire        dma_rec_last;
  wire        axi_awready;
  wire        axi_wready;
  wire [1:0]  axi_bresp;
  wire        axi_bvalid;
  wire        axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rvalid;

  // Functional mode, every request input idle, every response input ready
  fce dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .clk_fe           (clk_fe),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_fe_n         (rst_fe_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .fe_ch0_data      (64'h0),
    .fe_ch0_valid     (1'b0),
    .fe_ch0_last      (1'b0),
    .fe_ch1_data      (64'h0),
    .fe_ch1_valid     (1'b0),
    .fe_ch1_last      (1'b0),
    .fe_ch2_data      (64'h0),
    .fe_ch2_valid     (1'b0),
    .fe_ch2_last      (1'b0),
    .fe_ch3_data      (64'h0),
    .fe_ch3_valid     (1'b0),
    .fe_ch3_last      (1'b0),
    .sq_cmd_data      (64'h0),
    .sq_cmd_valid     (1'b0),
    .sq_cmd_ready     (sq_cmd_ready),
    .sq_flag_valid    (sq_flag_valid),
    .sq_flag_die      (sq_flag_die),
    .sq_flag_codeword (sq_flag_codeword),
    .dma_rec_data     (dma_rec_data),
    .dma_rec_valid    (dma_rec_valid),
    .dma_rec_last     (dma_rec_last),
    .dma_rec_ready    (1'b1),
    .axi_awaddr       (16'h0),
    .axi_awvalid      (1'b0),
    .axi_awready      (axi_awready),
    .axi_wdata        (32'h0),
    .axi_wstrb        (4'h0),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_araddr       (16'h0),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // clk_cfg toggles on every rising edge of clk_core, so their rising edges align
  always begin
    #(CORE_PERIOD / 2.0) clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    #(CORE_PERIOD / 2.0) clk_core = 1'b0;
  end

  initial begin
    #(FE_PHASE);
    forever begin
      clk_fe = 1'b1;
      #(CORE_PERIOD / 2.0) clk_fe = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // Groups of control outputs
  // ---------------------------------------------------------------------------

  localparam int GROUPS = 6;

  function automatic [8*16-1:0] group_name(input integer group);
    case (group)
      0:       group_name = "command";
      1:       group_name = "flags";
      2:       group_name = "records";
      3:       group_name = "axi_write";
      4:       group_name = "axi_read";
      default: group_name = "scan";
    endcase
  endfunction

  function automatic [8*64-1:0] group_pins(input integer group);
    case (group)
      0:       group_pins = "sq_cmd_ready";
      1:       group_pins = "sq_flag_valid[3:0]";
      2:       group_pins = "dma_rec_valid dma_rec_last";
      3:       group_pins = "axi_awready axi_wready axi_bvalid axi_bresp[1:0]";
      4:       group_pins = "axi_arready axi_rvalid axi_rresp[1:0]";
      default: group_pins = "scan_out[7:0]";
    endcase
  endfunction

  function automatic [15:0] group_value(input integer group);
    case (group)
      0:       group_value = {15'd0, sq_cmd_ready};
      1:       group_value = {12'd0, sq_flag_valid};
      2:       group_value = {14'd0, dma_rec_valid, dma_rec_last};
      3:       group_value = {11'd0, axi_awready, axi_wready, axi_bvalid, axi_bresp};
      4:       group_value = {12'd0, axi_arready, axi_rvalid, axi_rresp};
      default: group_value = {8'd0, scan_out};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and sampling
  // ---------------------------------------------------------------------------

  integer    samples;
  reg        unknown_at_start [0:GROUPS-1];
  integer    unknown [0:GROUPS-1];
  realtime   first_at [0:GROUPS-1];
  reg [15:0] first_value [0:GROUPS-1];
  realtime   released_at;

  task automatic sample();
    reg [15:0] value;
    integer    group;
    for (group = 0; group < GROUPS; group = group + 1) begin
      value = group_value(group);
      if (^value === 1'bx) begin
        if (unknown[group] == 0) begin
          first_at[group]    = $realtime;
          first_value[group] = value;
        end
        unknown[group] = unknown[group] + 1;
      end
    end
    samples = samples + 1;
  endtask

  initial begin
    integer group;
    integer cycle;
    samples = 0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      unknown[group]     = 0;
      first_at[group]    = 0.0;
      first_value[group] = 16'h0;
    end

    // Every reset asserted from time 0 for RESET_CYCLES clk_core cycles. The
    // first falling edge comes before any synchronizer has passed the reset
    // on, so the outputs still show the unknown start.
    @(negedge clk_core);
    for (group = 0; group < GROUPS; group = group + 1)
      unknown_at_start[group] = (^group_value(group) === 1'bx);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(1.1);
    rst_core_n  = 1'b1;
    rst_cfg_n   = 1'b1;
    rst_fe_n    = 1'b1;
    released_at = $realtime;

    // Sampled on every falling edge of clk_core from the release on
    for (cycle = 0; cycle < AFTER; cycle = cycle + 1) begin
      @(negedge clk_core);
      sample();
    end

    $display("released %0.3f ns, sampled %0d clk_core cycles from then on", released_at, samples);
    for (group = 0; group < GROUPS; group = group + 1)
      if (unknown_at_start[group])
        $display("start %0s unknown", group_name(group));
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (unknown[group] == 0)
        $display("group %0s known %0s", group_name(group), group_pins(group));
      else
        $display("group %0s unknown %0s: X or Z in %0d of %0d samples, first at %0.3f ns as %b",
                 group_name(group), group_pins(group), unknown[group], samples, first_at[group],
                 first_value[group]);
    end
    $display("done");
    $finish;
  end

endmodule
