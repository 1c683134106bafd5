// -----------------------------------------------------------------------------
// fce_expgen.sv
// Per-die randomizer and expected beat
// -----------------------------------------------------------------------------

module fce_expgen
  import fce_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // Beat at C0
  input  logic [DIE_BITS-1:0] die,
  input  logic                load,
  input  logic [31:0]         seed,
  input  logic [31:0]         word,
  input  logic                advance,

  output logic [63:0]         expected
);

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 7);
    mixed = mixed ^ (mixed << 17);
    return mixed;
  endfunction

  logic [DIES-1:0][63:0] state;
  logic [63:0]           current;
  logic [63:0]           selected;
  logic [63:0]           next_state;

  // Die select
  always_comb begin
    selected = '0;
    for (int d = 0; d < DIES; d++) begin
      if (die == DIE_BITS'(d)) begin
        selected = state[d];
      end
    end
  end

  // A page start uses the seed as R(0)
  assign current    = load ? {seed, ~seed} : selected;
  assign expected   = current ^ {word, word};
  assign next_state = xorshift(current);

  // Per-die state
  for (genvar d = 0; d < DIES; d++) begin : g_die
    logic        gated_clk;
    logic [63:0] state_q;

    fce_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && die == DIE_BITS'(d)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      state_q <= next_state;
    end

    assign state[d] = state_q;
  end

endmodule
