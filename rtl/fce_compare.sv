// -----------------------------------------------------------------------------
// fce_compare.sv
// Beat compare and mask
// -----------------------------------------------------------------------------

module fce_compare (
  input  logic        clk,
  input  logic        scan_en,

  // Beat at C0
  input  logic        load,
  input  logic [63:0] beat,
  input  logic [63:0] expected,

  // Mask source, clk_cfg, and its load enable
  input  logic [63:0] mask,
  input  logic        shadow_load,

  // Failing bits at C2
  input  logic        advance,
  output logic [63:0] fail_bits
);

  // Mask shadow
  logic        mask_clk;
  logic [63:0] mask_shadow_q;

  fce_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_shadow_q <= mask;
  end

  // C1 registers
  logic        beat_clk;
  logic [63:0] beat_q;
  logic [63:0] expected_q;

  fce_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q     <= beat;
    expected_q <= expected;
  end

  // Compare and mask
  logic        fail_clk;
  logic [63:0] fail_q;

  fce_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    fail_q <= (beat_q ^ expected_q) & mask_shadow_q;
  end

  assign fail_bits = fail_q;

endmodule
