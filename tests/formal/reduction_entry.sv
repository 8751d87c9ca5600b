// ===========================================================================
// reduction_entry.sv : formal check of the reduction tree's width entry
// ===========================================================================

module reduction_entry (
  input  logic clk,
  input  logic scan_en,
  input  logic red_valid,
  input  logic red_wide,
  input  logic entry_wide
);

  // Functional operation
  always_comb begin
    assume (!scan_en);
  end

  // The width at the last edge with a valid partial
  logic loaded = 1'b0;
  logic wide_at_valid;

  always_ff @(posedge clk) begin
    if (red_valid) begin
      loaded        <= 1'b1;
      wide_at_valid <= red_wide;
    end
  end

  always_comb begin
    if (loaded) begin
      assert (entry_wide == wide_at_valid);
    end
  end

endmodule

bind vu_reduce reduction_entry u_reduction_entry (.*);
