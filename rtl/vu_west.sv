// ===========================================================================
// vu_west.sv : op and load pin registers
// ===========================================================================

module vu_west (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         synced_rst_n,
  input  logic         scan_en,

  // Pins
  input  logic         op_valid,
  input  logic [95:0]  op_data,
  output logic         op_ready,
  input  logic         ld_valid,
  input  logic [511:0] ld_data,

  // Sequencer
  input  logic         seq_op_ready,
  output logic         seq_op_valid,
  output logic [95:0]  seq_op_data,
  output logic         seq_ld_valid,

  // Lanes
  output logic [3:0]   lane_ld_valid,
  output logic [511:0] lane_ld_data
);

  // =========================================================================
  // Op port
  // =========================================================================

  logic ready_register;
  logic op_accept;
  logic op_clk;

  // Ready register at the west edge
  // The pin is also cut by the synchronized reset, so that the register adds
  // no cycle before the port closes after rst_n falls.
  always_ff @(posedge clk) begin
    if (!synced_rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= seq_op_ready;
    end
  end

  assign op_ready  = ready_register & synced_rst_n;
  assign op_accept = op_valid & op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_op_valid <= 1'b0;
    end else begin
      seq_op_valid <= op_accept;
    end
  end

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_accept),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    seq_op_data <= op_data;
  end

  // =========================================================================
  // Load port
  // =========================================================================

  // Beat valid, one copy for each lane and one for the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_ld_valid  <= 1'b0;
      lane_ld_valid <= 4'b0000;
    end else begin
      seq_ld_valid  <= ld_valid;
      lane_ld_valid <= {4{ld_valid}};
    end
  end

  // Beat data, gated by lane slice
  for (genvar lane = 0; lane < 4; lane++) begin : load_slice
    logic         slice_clk;
    logic [127:0] slice_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ld_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= ld_data[128*lane +: 128];
    end

    assign lane_ld_data[128*lane +: 128] = slice_data;
  end

endmodule
