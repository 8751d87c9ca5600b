// ===========================================================================
// operand_select.sv : formal check of the operand crossbar's selection
// ===========================================================================

module operand_select #(
  parameter int SOURCES = 12
) (
  input  logic                       clk,
  input  logic                       valid,
  input  logic [1:0]                 kind,
  input  logic [1:0]                 bank,
  input  logic [3:0]                 source,
  input  logic [3:0][127:0]          bank_data,
  input  logic [SOURCES-1:0][127:0]  bypass_data,
  input  logic [SOURCES-1:0][7:0]    bypass_slots,
  input  logic                       load_c1,
  input  logic [127:0]               operand_next
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic       valid_before;
  logic [1:0] kind_before;
  logic [1:0] bank_before;
  logic [3:0] source_before;

  always_ff @(posedge clk) begin
    valid_before  <= valid;
    kind_before   <= kind;
    bank_before   <= bank;
    source_before <= source;
  end

  // Selection named by the fields of C0
  logic [127:0] expected;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic named;
      logic from_bypass;
      named       = source_before < 4'(SOURCES);
      from_bypass = (kind_before == vu_pkg::SRC_BYP)
                 || ((kind_before == vu_pkg::SRC_MERGE) && named && bypass_slots[source_before][slot]);
      if (from_bypass && named) begin
        expected[16*slot +: 16] = bypass_data[source_before][16*slot +: 16];
      end else if (from_bypass) begin
        expected[16*slot +: 16] = '0;
      end else begin
        expected[16*slot +: 16] = bank_data[bank_before][16*slot +: 16];
      end
    end
  end

  // The register loads only after a valid C0, and then takes what that C0 named
  always_comb begin
    if (started && load_c1) begin
      assert (valid_before);
      assert (kind_before != vu_pkg::SRC_HOLD);
      assert (operand_next == expected);
    end
  end

endmodule

bind vlane_operand operand_select #(.SOURCES (SOURCES)) u_operand_select (.*);
