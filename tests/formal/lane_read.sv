// ===========================================================================
// lane_read.sv : formal checks of the lane's bank read path
// ===========================================================================

module lane_read (
  input  logic                 clk,
  input  logic                 cmd_mac_valid,
  input  logic [4:0]           cmd_mac_c_reg,
  input  logic                 mac_valid,
  input  logic [5:0]           operand_valid,
  input  logic [5:0]           read_request,
  input  logic [5:0][4:0]      operand_register,
  input  logic [5:0][3:0]      operand_group,
  input  logic [5:0][3:0]      operand_source,
  input  logic [3:0][127:0]    bank_data,
  input  logic [11:0][127:0]   bypass_data
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Command register
  // -------------------------------------------------------------------------

  logic       mac_requested;
  logic [4:0] mac_vd_requested;

  always_ff @(posedge clk) begin
    mac_requested    <= cmd_mac_valid;
    mac_vd_requested <= cmd_mac_c_reg;
  end

  always_comb begin
    if (started && mac_valid) begin
      assert (mac_requested);
      assert (operand_register[2] == mac_vd_requested);
    end
  end

  // -------------------------------------------------------------------------
  // Macro read pins
  // -------------------------------------------------------------------------

  // Each bank's pins are formed from the operands that request it, and from
  // nothing else
  logic [3:0]      bank_read;
  logic [3:0][6:0] bank_address;
  logic [3:0]      read_low;
  logic [3:0]      read_high;

  always_comb begin
    bank_read    = '0;
    bank_address = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int o = 0; o < 6; o++) begin
        if (read_request[o] && (operand_register[o][1:0] == 2'(bank))) begin
          bank_read[bank]    = 1'b1;
          bank_address[bank] = bank_address[bank] | {operand_register[o][4:2], operand_group[o]};
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_pins
    assign read_low[bank]  = g_bank[bank].u_bank.u_low.read_enable;
    assign read_high[bank] = g_bank[bank].u_bank.u_high.read_enable;

    always_comb begin
      assert (read_low[bank] == bank_read[bank]);
      assert (read_high[bank] == bank_read[bank]);
      if (bank_read[bank]) begin
        assert (g_bank[bank].u_bank.u_low.read_address == bank_address[bank]);
        assert (g_bank[bank].u_bank.u_high.read_address == bank_address[bank]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Operand registers
  // -------------------------------------------------------------------------

  logic [3:0]      read_low_before;
  logic [3:0]      read_high_before;
  logic [5:0]      valid_before;
  logic [5:0][1:0] bank_before;
  logic [5:0][3:0] source_before;

  always_ff @(posedge clk) begin
    read_low_before  <= read_low;
    read_high_before <= read_high;
    valid_before     <= operand_valid;
    for (int o = 0; o < 6; o++) begin
      bank_before[o]   <= operand_register[o][1:0];
      source_before[o] <= operand_source[o];
    end
  end

  // A loaded slot holds either the bypass source named in C0 or the data of
  // the bank named in C0, and then only if that bank's macro was read in C0
  for (genvar o = 0; o < 6; o++) begin : g_operand_load
    logic         load;
    logic [7:0]   take_bypass;
    logic [127:0] loaded;

    assign load        = g_operand[o].u_operand.load_c1;
    assign take_bypass = g_operand[o].u_operand.take_bypass;
    assign loaded      = g_operand[o].u_operand.operand_next;

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic macro_read;

      assign macro_read = (slot < 4) ? read_low_before[bank_before[o]] : read_high_before[bank_before[o]];

      always_comb begin
        if (started && load) begin
          assert (valid_before[o]);
          if (take_bypass[slot] && (source_before[o] < 4'd12)) begin
            assert (loaded[16*slot +: 16] == bypass_data[source_before[o]][16*slot +: 16]);
          end else if (take_bypass[slot]) begin
            assert (loaded[16*slot +: 16] == '0);
          end else begin
            assert (macro_read);
            assert (loaded[16*slot +: 16] == bank_data[bank_before[o]][16*slot +: 16]);
          end
        end
      end
    end
  end

endmodule

bind vlane lane_read u_lane_read (.*);
