// ===========================================================================
// bank_write.sv : formal check of bank writes without a writer
// ===========================================================================

module bank_write (
  input  logic                clk,
  input  logic [5:0]          read_request,
  input  logic [5:0][4:0]     read_register,
  input  logic [5:0][3:0]     read_group,
  input  logic [2:0]          write_valid,
  input  logic [2:0][4:0]     write_register,
  input  logic [2:0][3:0]     write_group,
  input  logic [2:0][7:0]     write_slots,
  input  logic [2:0][127:0]   write_data
);

  // Banks as the lane builds them
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vlane_bank #(
      .BANK    (bank),
      .READERS (6),
      .WRITERS (3)
    ) u_bank (
      .clk            (clk),
      .read_request   (read_request),
      .read_register  (read_register),
      .read_group     (read_group),
      .read_data      (),
      .write_valid    (write_valid),
      .write_register (write_register),
      .write_group    (write_group),
      .write_slots    (write_slots),
      .write_data     (write_data)
    );

    // Macro pins in a cycle without a write
    always_comb begin
      if (!u_bank.u_low.write_enable) begin
        assert (u_bank.u_low.write_mask == '0);
      end
      if (!u_bank.u_high.write_enable) begin
        assert (u_bank.u_high.write_mask == '0);
      end
    end
  end

endmodule
