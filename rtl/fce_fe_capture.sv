// -----------------------------------------------------------------------------
// fce_fe_capture.sv
// Read-data capture and first-beat mark
// -----------------------------------------------------------------------------

module fce_fe_capture (
  input  logic        clk_fe,
  input  logic        rst,

  // Pins
  input  logic [63:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_last,

  // Toward the crossing buffer, written on the next rising edge
  output logic [63:0] beat_data,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last
);

  // Falling-edge capture
  // The pins settle up to 5.3 ns after the rising edge, which leaves no
  // rising-edge window, so they are sampled half a period later.
  logic [63:0] data_q;
  logic        valid_q;
  logic        last_q;

  always_ff @(negedge clk_fe) begin
    data_q  <= fe_data;
    valid_q <= fe_valid;
    last_q  <= fe_last;
  end

  // First-beat mark
  logic expect_first_q;

  always_ff @(posedge clk_fe) begin
    if (rst) begin
      expect_first_q <= 1'b1;
    end else if (valid_q) begin
      expect_first_q <= last_q;
    end
  end

  assign beat_data  = data_q;
  assign beat_valid = valid_q;
  assign beat_first = valid_q & expect_first_q;
  assign beat_last  = valid_q & last_q;

endmodule
