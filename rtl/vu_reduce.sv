// ===========================================================================
// vu_reduce.sv : cross-lane reduction tree
// ===========================================================================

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
  // Level 1, end of C3
  // =========================================================================

  logic        level_valid;
  logic        level_clk;
  logic        level_wide;
  logic [31:0] pair_sum [2];

  // Pair 0 is lanes 0 and 1, pair 1 is lanes 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= red_valid;
    end
  end

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (red_valid),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_wide  <= red_wide;
    pair_sum[0] <= add_partials(lane_red_data[31:0], lane_red_data[63:32], red_wide);
    pair_sum[1] <= add_partials(lane_red_data[95:64], lane_red_data[127:96], red_wide);
  end

  // =========================================================================
  // Level 2, end of C4
  // =========================================================================

  logic total_clk;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (level_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    red_sum <= add_partials(pair_sum[0], pair_sum[1], level_wide);
  end

endmodule
