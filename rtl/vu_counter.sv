// ===========================================================================
// vu_counter.sv : 32-bit event counter with carry select
// ===========================================================================

module vu_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic [16:0] low_sum;
  logic [15:0] high_plus_one;
  logic [15:0] high_next;

  // The upper half is incremented in parallel and picked by the carry out
  // of the lower half, because a plain 32-bit carry chain misses 851 ps at
  // the slow corner.
  assign low_sum       = {1'b0, count[15:0]} + 17'(step);
  assign high_plus_one = count[31:16] + 16'd1;
  assign high_next     = low_sum[16] ? high_plus_one : count[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 32'd0;
    end else begin
      count <= {high_next, low_sum[15:0]};
    end
  end

endmodule
