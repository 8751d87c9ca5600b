// ===========================================================================
// reduction_width.sv : formal check of the lane's reduction width
// ===========================================================================

module reduction_width (
  input  logic clk,
  input  logic wide,
  input  logic red_valid,
  input  logic red_wide
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The width as it would stand if it were loaded in every cycle
  logic wide_every_cycle;

  always_ff @(posedge clk) begin
    wide_every_cycle <= wide;
  end

  always_comb begin
    if (started && red_valid) begin
      assert (red_wide == wide_every_cycle);
    end
  end

endmodule

bind vlane_alu reduction_width u_reduction_width (.*);
