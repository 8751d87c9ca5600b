// ===========================================================================
// broadcast.sv : formal check of the MAC vd field through the broadcast
// ===========================================================================

module broadcast (
  input  logic       clk,
  input  logic       cmd_mac_valid,
  input  logic [4:0] cmd_mac_c_reg,
  input  logic       lane_mac_valid,
  input  logic [4:0] lane_mac_c_reg
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic       valid_before;
  logic [4:0] vd_before;

  always_ff @(posedge clk) begin
    valid_before <= cmd_mac_valid;
    vd_before    <= cmd_mac_c_reg;
  end

  // A valid lane command carries the field of a valid sequencer command
  always_comb begin
    if (started && lane_mac_valid) begin
      assert (valid_before);
      assert (lane_mac_c_reg == vd_before);
    end
  end

endmodule

bind vu_broadcast broadcast u_broadcast (.*);
