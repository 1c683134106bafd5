// -----------------------------------------------------------------------------
// fce_cdc_fifo.sv
// Mesochronous crossing buffer, clk_fe to clk_core
// -----------------------------------------------------------------------------

module fce_cdc_fifo
  import fce_pkg::*;
(
  // Write side, clk_fe
  input  logic        clk_fe,
  input  logic        rst_write,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic        write_last,
  input  logic [63:0] write_data,

  // Read side, clk_core
  input  logic        clk_core,
  input  logic        rst_read,
  output logic        read_valid,
  output logic        read_first,
  output logic        read_last,
  output logic [63:0] read_data,
  output logic        slip
);

  localparam int ADDR_BITS  = $clog2(CDC_DEPTH);
  localparam int PTR_BITS   = ADDR_BITS + 1;
  localparam int ENTRY_BITS = 67;
  localparam int MARGIN     = 2;
  localparam int SYNC_DELAY = 2;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [CDC_DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [PTR_BITS-1:0]                  wr_gray_q;
  logic [PTR_BITS-1:0]                  write_pointer;

  assign write_pointer = from_gray(wr_gray_q);

  // Pointer
  always_ff @(posedge clk_fe) begin
    if (rst_write) begin
      wr_gray_q <= '0;
    end else begin
      wr_gray_q <= to_gray(write_pointer + 1'b1);
    end
  end

  // Storage, written every cycle whether or not it carries a beat
  always_ff @(posedge clk_fe) begin
    for (int i = 0; i < CDC_DEPTH; i++) begin
      if (!rst_write && write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(i)) begin
        entry_q[i] <= {write_valid, write_first, write_last, write_data};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [PTR_BITS-1:0]   wr_gray_sync;
  logic [PTR_BITS-1:0]   rd_gray_q;
  logic [PTR_BITS-1:0]   read_pointer;
  logic [PTR_BITS-1:0]   occupancy;
  logic                  started_q;
  logic                  read_enable;
  logic [ENTRY_BITS-1:0] entry;

  fce_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_sync (
    .clk      (clk_core),
    .async_in (wr_gray_q),
    .sync_out (wr_gray_sync)
  );

  assign read_pointer = from_gray(rd_gray_q);
  assign occupancy    = from_gray(wr_gray_sync) - read_pointer;

  // Preload, then one entry every cycle without looking at the pointers.
  // The synchronized pointer trails the true one by about two entries, and
  // the start is registered, so reading begins when 2 entries are seen,
  // which is a true occupancy of 4.
  assign read_enable = started_q & ~rst_read;

  always_ff @(posedge clk_core) begin
    if (rst_read) begin
      started_q <= 1'b0;
    end else if (occupancy >= PTR_BITS'(CDC_PRELOAD - SYNC_DELAY - 1)) begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_read) begin
      rd_gray_q <= '0;
    end else if (read_enable) begin
      rd_gray_q <= to_gray(read_pointer + 1'b1);
    end
  end

  assign entry      = entry_q[read_pointer[ADDR_BITS-1:0]];
  assign read_valid = read_enable & entry[ENTRY_BITS-1];
  assign read_first = entry[ENTRY_BITS-2];
  assign read_last  = entry[ENTRY_BITS-3];
  assign read_data  = entry[63:0];

  // Slip check
  // An out-of-range occupancy must be seen in two successive cycles. A reset
  // of clk_fe clears the write pointer up to a cycle before this side sees
  // its own copy of that reset, and that single cycle is not a slip.
  logic [PTR_BITS-1:0] fill;
  logic                out_of_range;
  logic                outside_q;
  logic                slipped_q;
  logic                slip_q;

  // The synchronizer delay is added back, so fill estimates the true
  // occupancy. A seen occupancy below zero wraps to a large value.
  assign fill         = occupancy + PTR_BITS'(SYNC_DELAY);
  assign out_of_range = fill < PTR_BITS'(CDC_PRELOAD - MARGIN)
                     || fill > PTR_BITS'(CDC_PRELOAD + MARGIN);

  always_ff @(posedge clk_core) begin
    if (rst_read) begin
      outside_q <= 1'b0;
      slipped_q <= 1'b0;
      slip_q    <= 1'b0;
    end else begin
      outside_q <= started_q & out_of_range;
      slipped_q <= started_q & out_of_range & outside_q;
      slip_q    <= started_q & out_of_range & outside_q & ~slipped_q;
    end
  end

  assign slip = slip_q;

endmodule
