// -----------------------------------------------------------------------------
// fce_scan_tb.sv
// Scan shift flush through every chain
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fce_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 16384;
  localparam int  MARGIN      = 64;
  localparam real PERIOD      = 40.0;
  localparam real INPUT_DELAY = 4.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, functional clocks stopped, resets inactive
  fce dut (
    .clk_core   (1'b0),
    .clk_cfg    (1'b0),
    .clk_fe     (1'b0),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .rst_fe_n   (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // ===========================================================================
  // Chain make-up
  // ===========================================================================

  int length       [CHAINS];
  int falling_head [CHAINS];
  int latency      [CHAINS];
  int cycles;

  initial begin
    int given_length;
    int given_head;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("falling_head%0d=%%d", chain), given_head) ||
          given_length < 1) begin
        $display("FAIL: no make-up given for chain %0d", chain);
        $finish;
      end
      length[chain]       = given_length;
      falling_head[chain] = given_head;

      // scan_in changes just after a rising edge. A rising-edge head takes
      // the bit at the next rising edge, so each flop costs one cycle. A
      // falling-edge head takes it half a cycle after it is driven, and the
      // first rising flop behind the falling ones takes it at the next
      // rising edge, so that chain is one cycle shorter than its length.
      // Lockup latches add no cycle.
      latency[chain] = length[chain] - (falling_head[chain] > 0 ? 1 : 0);
      cycles = (latency[chain] + length[chain] + MARGIN > cycles) ?
               latency[chain] + length[chain] + MARGIN : cycles;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
  end

  // ===========================================================================
  // Pattern
  // ===========================================================================

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] state [CHAINS];
  logic        sent  [CHAINS][MAX_CYCLES];
  int          checked    [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad  [CHAINS];

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  // Bit k of a chain is driven in cycle k and must leave scan_out in cycle
  // k + latency, sampled 1 ns before the rising edge that ends that cycle.
  initial begin
    int failed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]      = 32'h9e37_79b9 * (chain + 1);
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = state[chain][31];
        scan_in[chain]     = state[chain][31];
        state[chain]       = next_state(state[chain]);
      end

      #(PERIOD - INPUT_DELAY - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - latency[chain]]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < length[chain]) begin
        failed++;
      end
      if (first_bad[chain] < 0) begin
        $display("chain %0d  length %0d  falling head %0d  latency %0d  checked %0d  mismatches 0",
                 chain, length[chain], falling_head[chain], latency[chain], checked[chain]);
      end else begin
        $display("chain %0d  length %0d  falling head %0d  latency %0d  checked %0d  mismatches %0d, first in cycle %0d",
                 chain, length[chain], falling_head[chain], latency[chain], checked[chain],
                 mismatches[chain], first_bad[chain]);
      end
    end
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
