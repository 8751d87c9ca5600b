// ===========================================================================
// vu_counter.sv : 32-bit event counter with byte carry lookahead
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

  logic        clear_pending;
  logic [8:0]  low_sum;
  logic [3:1]  byte_carry;
  logic [31:0] count_next;

  // Only the low byte adds the step. Each upper byte increments on its own,
  // and its carry in is the low byte's carry out and-ed with the all-ones
  // flags of the bytes between, so no carry ripples past a byte.
  assign low_sum       = {1'b0, count[7:0]} + 9'(step);
  assign byte_carry[1] = low_sum[8];

  for (genvar index = 2; index < 4; index++) begin : g_carry
    assign byte_carry[index] = byte_carry[index-1] & (&count[8*(index-1) +: 8]);
  end

  assign count_next[7:0] = low_sum[7:0];

  for (genvar index = 1; index < 4; index++) begin : g_byte
    assign count_next[8*index +: 8] = byte_carry[index] ? count[8*index +: 8] + 8'd1
                                                        : count[8*index +: 8];
  end

  // The clear is registered here so that its fanout to the count stays
  // local to the counter. It takes effect one cycle after it is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_pending) begin
      count <= 32'd0;
    end else begin
      count <= count_next;
    end
  end

endmodule
