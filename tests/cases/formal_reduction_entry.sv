// ===========================================================================
// formal_reduction_entry.sv : reduction tree with an ungated width
// ===========================================================================

// The top's reduction tree, but the width entry is clocked in every cycle,
// not only with a valid partial. The sum then takes the width of whatever
// the lane drives between reductions, which the reduction entry proof must
// report.

module vu_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lane partials, loaded at the end of C2, valid and width from lane 0
  input  logic         red_valid,
  input  logic         red_wide,
  input  logic [127:0] lane_red_data,

  // Total to lane 0, held through its C5
  output logic [31:0]  red_sum
);

  // An r32 sum is one 32-bit add. r16 and c16 sums are two 16-bit adds, so
  // the carry out of bit 15 is dropped.
  function automatic logic [31:0] add_partials(
    input logic [31:0] left,
    input logic [31:0] right,
    input logic        wide
  );
    logic [16:0] low;
    logic [15:0] high;
    low  = {1'b0, left[15:0]} + {1'b0, right[15:0]};
    high = left[31:16] + right[31:16] + {15'd0, wide & low[16]};
    return {high, low[15:0]};
  endfunction

  // =========================================================================
  // Entry registers, end of C3
  // =========================================================================

  // The partial sums take a cycle of their own to cross the lanes
  logic         entry_valid;
  logic         entry_clk;
  logic         entry_wide;
  logic [127:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= red_valid;
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (red_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge clk) begin
    entry_wide <= red_wide;
  end

  always_ff @(posedge entry_clk) begin
    entry_data <= lane_red_data;
  end

  // =========================================================================
  // Adder tree, end of C4
  // =========================================================================

  // Pair 0 is lanes 0 and 1, pair 1 is lanes 2 and 3
  logic [31:0] pair_sum [2];
  logic        total_clk;

  assign pair_sum[0] = add_partials(entry_data[31:0], entry_data[63:32], entry_wide);
  assign pair_sum[1] = add_partials(entry_data[95:64], entry_data[127:96], entry_wide);

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    red_sum <= add_partials(pair_sum[0], pair_sum[1], entry_wide);
  end

endmodule
