// ===========================================================================
// vu_east.sv : store gather and credit registers
// ===========================================================================

module vu_east (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Pins
  input  logic         op_ready,
  output logic         st_valid,
  output logic [511:0] st_data,
  input  logic         st_credit,

  // Sequencer
  output logic         seq_st_credit,

  // Lanes
  input  logic [3:0]   lane_st_valid,
  input  logic [511:0] lane_st_data
);

  // =========================================================================
  // Credit and beat valid
  // =========================================================================

  logic credit_open;
  logic credit_counts;

  // Credits count from the first cycle with op_ready high at the pin after
  // a core reset, and a pulse in that same cycle counts.
  assign credit_counts = credit_open | op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_open <= 1'b0;
    end else begin
      credit_open <= credit_counts;
    end
  end

  // The lanes run in lockstep, so lane 0 alone gives the beat valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_st_credit <= 1'b0;
      st_valid      <= 1'b0;
    end else begin
      seq_st_credit <= st_credit & credit_counts;
      st_valid      <= lane_st_valid[0];
    end
  end

  // =========================================================================
  // Beat data
  // =========================================================================

  // Each slice is gated by its own lane's valid, which sits beside it at the
  // lane's east end.
  for (genvar lane = 0; lane < 4; lane++) begin : store_slice
    logic         slice_clk;
    logic [127:0] slice_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_st_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= lane_st_data[128*lane +: 128];
    end

    assign st_data[128*lane +: 128] = slice_data;
  end

endmodule
