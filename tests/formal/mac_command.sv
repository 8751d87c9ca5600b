// ===========================================================================
// mac_command.sv : formal check of the MAC command's vd operand field
// ===========================================================================

module mac_command (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [4:0] mac_write_vd,
  input  logic       cmd_mac_valid,
  input  logic [4:0] cmd_mac_c_reg
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The field as it would stand if the walker loaded it in every cycle out
  // of reset, whether it requests or not
  logic [4:0] vd_every_cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_every_cycle <= 5'd0;
    end else begin
      vd_every_cycle <= mac_write_vd;
    end
  end

  // A valid command carries the vd of the cycle before
  always_comb begin
    if (started && cmd_mac_valid) begin
      assert (cmd_mac_c_reg == vd_every_cycle);
    end
  end

endmodule

bind vseq mac_command u_mac_command (.*);
