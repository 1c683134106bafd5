// -----------------------------------------------------------------------------
// fce_popcount.sv
// Failing-bit count of one beat, two stages
// -----------------------------------------------------------------------------

module fce_popcount (
  input  logic        clk,
  input  logic        scan_en,

  // Failing bits at C2
  input  logic        advance_c2,
  input  logic [63:0] fail_bits,

  // Count at C4
  input  logic        advance_c3,
  output logic [6:0]  count,
  output logic        any_fail
);

  localparam int GROUPS = 8;

  function automatic logic [3:0] count_group(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + 4'(bits[i]);
    end
    return sum;
  endfunction

  // C2: byte counts and fail flag
  logic                   group_clk;
  logic [GROUPS-1:0][3:0] group_q;
  logic                   any_q;

  fce_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (advance_c2),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_q[g] <= count_group(fail_bits[8*g +: 8]);
    end
    any_q <= |fail_bits;
  end

  // C3: sum of byte counts
  logic       sum_clk;
  logic [6:0] total;
  logic [6:0] count_q;
  logic       any_fail_q;

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + 7'(group_q[g]);
    end
  end

  fce_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance_c3),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    count_q    <= total;
    any_fail_q <= any_q;
  end

  assign count    = count_q;
  assign any_fail = any_fail_q;

endmodule
