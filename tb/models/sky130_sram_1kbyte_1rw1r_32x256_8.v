// -----------------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.v
// Behavioural model of the 256x32 two-port SRAM macro
// -----------------------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  reg    [31:0] mem [0:255];

  // Input registers
  reg           csb0_q;
  reg           web0_q;
  reg    [3:0]  wmask0_q;
  reg    [7:0]  addr0_q;
  reg    [31:0] din0_q;
  reg           csb1_q;
  reg    [7:0]  addr1_q;

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Port 0 write or read at the falling edge
  reg    [31:0] dout0_q;

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      dout0_q <= mem[addr0_q];
    end
  end

  // Port 1 read at the falling edge
  reg    [31:0] dout1_q;

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1_q <= mem[addr1_q];
    end
  end

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

endmodule
