// ===========================================================================
// vu_reset.sv : core reset synchronizer and distribution
// ===========================================================================

module vu_reset (
  input  logic clk,
  input  logic rst_n,
  output logic synced_rst_n,
  output logic core_rst_n
);

  // Pin reset into clk
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (synced_rst_n)
  );

  // Distribution register
  // It is the reset itself, so it carries none. The partitions register it
  // once more on entry.
  always_ff @(posedge clk) begin
    core_rst_n <= synced_rst_n;
  end

endmodule
