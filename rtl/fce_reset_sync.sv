// -----------------------------------------------------------------------------
// fce_reset_sync.sv
// Reset synchronizer, both edges synchronous
// -----------------------------------------------------------------------------

module fce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  // Both edges of the pin pass two plain flops, so the synchronous reset that
  // follows never changes close to an edge of this clock.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Test bypass: the pin drives the reset directly in scan mode
  assign rst = scan_mode ? ~rst_n : ~stage2;

endmodule
