// ===========================================================================
// command_fields.sv : formal check of MAC and store command fields
// ===========================================================================

module command_fields (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       cmd_mac_valid,
  input  logic [1:0] cmd_mac_b_kind,
  input  logic       cmd_st_valid,
  input  logic [3:0] cmd_st_byp
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The fields as they would stand if each walker loaded them in every
  // cycle out of reset, whether it requests or not
  logic [1:0] b_kind_every_cycle;
  logic [3:0] byp_every_cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_kind_every_cycle <= vu_pkg::SRC_HOLD;
      byp_every_cycle    <= 4'd0;
    end else begin
      b_kind_every_cycle <= u_mac.take_b ? u_mac.kind_b : vu_pkg::SRC_HOLD;
      byp_every_cycle    <= u_store.source_data;
    end
  end

  // A valid command carries the fields of the cycle before
  always_comb begin
    if (started && cmd_mac_valid) begin
      assert (cmd_mac_b_kind == b_kind_every_cycle);
    end
    if (started && cmd_st_valid) begin
      assert (cmd_st_byp == byp_every_cycle);
    end
  end

endmodule

bind vseq command_fields u_command_fields (.*);
