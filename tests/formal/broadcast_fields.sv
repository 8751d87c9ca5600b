// ===========================================================================
// broadcast_fields.sv : formal check of command fields through the broadcast
// ===========================================================================

module broadcast_fields (
  input  logic       clk,
  input  logic       cmd_mac_valid,
  input  logic [1:0] cmd_mac_b_kind,
  input  logic       cmd_st_valid,
  input  logic [3:0] cmd_st_byp,
  input  logic       lane_mac_valid,
  input  logic [1:0] lane_mac_b_kind,
  input  logic       lane_st_valid,
  input  logic [3:0] lane_st_byp
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic       mac_valid_before;
  logic [1:0] b_kind_before;
  logic       store_valid_before;
  logic [3:0] byp_before;

  always_ff @(posedge clk) begin
    mac_valid_before   <= cmd_mac_valid;
    b_kind_before      <= cmd_mac_b_kind;
    store_valid_before <= cmd_st_valid;
    byp_before         <= cmd_st_byp;
  end

  // A valid lane command carries the fields of a valid sequencer command
  always_comb begin
    if (started && lane_mac_valid) begin
      assert (mac_valid_before);
      assert (lane_mac_b_kind == b_kind_before);
    end
    if (started && lane_st_valid) begin
      assert (store_valid_before);
      assert (lane_st_byp == byp_before);
    end
  end

endmodule

bind vu_broadcast broadcast_fields u_broadcast_fields (.*);
