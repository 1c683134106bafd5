// -----------------------------------------------------------------------------
// fce_reset_sync.sv
// Reset synchronizer, both edges synchronous
// -----------------------------------------------------------------------------

module fce_reset_sync #(
  parameter int COPIES  = 1,
  parameter bit RETIMED = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst
);

  // Both edges of the pin pass two plain flops, so the synchronous reset that
  // follows never changes close to an edge of this clock.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Regional copies
  // A retimed synchronizer gives each region a register of its own, placed
  // beside its loads, so that no path crosses the block in the cycle that
  // releases the reset. Synthesis must not merge the copies.
  logic [COPIES-1:0] released;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    if (RETIMED) begin : g_retimed
      logic stage3;

      always_ff @(posedge clk) begin
        stage3 <= stage2;
      end

      assign released[copy] = stage3;
    end else begin : g_direct
      assign released[copy] = stage2;
    end
  end

  // Test bypass: the pin drives the reset directly in scan mode
  assign rst = scan_mode ? {COPIES{~rst_n}} : ~released;

endmodule
