// ===========================================================================
// vu_reset.sv : core reset synchronizer and distribution
// ===========================================================================

module vu_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       synced_rst_n,
  output logic       top_rst_n,
  output logic       seq_rst_n,
  output logic [3:0] lane_rst_n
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

  // Distribution registers
  // One register for each partition and one for the top's own logic, all
  // loaded in the same cycle, so that each can be placed beside what it
  // drives. They are the reset itself, so they carry none, and the
  // partitions register them once more on entry.
  always_ff @(posedge clk) begin
    top_rst_n  <= synced_rst_n;
    seq_rst_n  <= synced_rst_n;
    lane_rst_n <= {4{synced_rst_n}};
  end

endmodule
