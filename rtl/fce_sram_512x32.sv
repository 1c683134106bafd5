// -----------------------------------------------------------------------------
// fce_sram_512x32.sv
// Record buffer macro with port 0 input bank and read flops
// -----------------------------------------------------------------------------

module fce_sram_512x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Port 0, read and write
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  // Port 1, read
  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // ---------------------------------------------------------------------------
  // Port 0 input bank
  // ---------------------------------------------------------------------------

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        bank0_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      csb0_q <= 1'b1;
    end else begin
      csb0_q <= ~p0_enable;
    end
  end

  fce_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (p0_enable),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  always_ff @(posedge bank0_clk) begin
    web0_q   <= ~p0_write;
    wmask0_q <= p0_wmask;
    addr0_q  <= p0_addr;
    din0_q   <= p0_wdata;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_q),
    .web0   (web0_q),
    .wmask0 (wmask0_q),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_enable),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // ---------------------------------------------------------------------------
  // Read data flops
  // ---------------------------------------------------------------------------

  // Read data changes after the falling edge, so each port's data is taken at
  // the rising edge after the one at which the macro latched the read.
  logic read0_q;
  logic read1_q;
  logic rdata0_clk;
  logic rdata1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      read0_q <= ~csb0_q & web0_q;
      read1_q <= p1_enable;
    end
  end

  fce_clock_gate u_rdata0_gate (
    .clk         (clk),
    .enable      (read0_q),
    .test_enable (scan_en),
    .gated_clk   (rdata0_clk)
  );

  fce_clock_gate u_rdata1_gate (
    .clk         (clk),
    .enable      (read1_q),
    .test_enable (scan_en),
    .gated_clk   (rdata1_clk)
  );

  always_ff @(posedge rdata0_clk) begin
    p0_rdata <= dout0;
  end

  always_ff @(posedge rdata1_clk) begin
    p1_rdata <= dout1;
  end

endmodule
