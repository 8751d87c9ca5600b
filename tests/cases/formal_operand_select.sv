// ===========================================================================
// formal_operand_select.sv : operand crossbar that merges an unwritten slot
// ===========================================================================

// The lane's operand crossbar, but a merge from source 7 (load C3) always
// takes slot 7 from the bypass, as if the load had written it. An operand
// merged from a masked load then holds loaded data in an inactive slot,
// which the operand select proof must report.

module vlane_operand
  import vu_pkg::*;
#(
  parameter int SOURCES = 12
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // Operand fields in C0
  input  logic                        valid,
  input  logic [1:0]                  kind,
  input  logic [1:0]                  bank,
  input  logic [3:0]                  source,

  // Bank and bypass data in C1
  input  logic [3:0][127:0]           bank_data,
  input  logic [SOURCES-1:0][127:0]   bypass_data,
  input  logic [SOURCES-1:0][7:0]     bypass_slots,

  output logic [127:0]                operand
);

  // -------------------------------------------------------------------------
  // Selects, decoded in C0
  // -------------------------------------------------------------------------

  logic                load_c1;
  logic                whole_c1;
  logic                merge_c1;
  logic [3:0]          bank_select_c1;
  logic [SOURCES-1:0]  source_select_c1;

  always_ff @(posedge clk) begin
    load_c1  <= valid && kind != SRC_HOLD;
    whole_c1 <= kind == SRC_BYP;
    merge_c1 <= kind == SRC_MERGE;
    for (int b = 0; b < 4; b++) begin
      bank_select_c1[b] <= kind[0] && bank == 2'(b);
    end
    for (int s = 0; s < SOURCES; s++) begin
      source_select_c1[s] <= kind[1] && source == 4'(s);
    end
  end

  // -------------------------------------------------------------------------
  // Crossbar in C1
  // -------------------------------------------------------------------------

  logic [127:0] from_bank;
  logic [127:0] from_bypass;
  logic [7:0]   producer_slots;
  logic [7:0]   take_bypass;
  logic [127:0] operand_next;

  always_comb begin
    from_bank = '0;
    for (int b = 0; b < 4; b++) begin
      from_bank = from_bank | ({128{bank_select_c1[b]}} & bank_data[b]);
    end
  end

  always_comb begin
    from_bypass    = '0;
    producer_slots = '0;
    for (int s = 0; s < SOURCES; s++) begin
      from_bypass    = from_bypass | ({128{source_select_c1[s]}} & bypass_data[s]);
      producer_slots = producer_slots | ({8{source_select_c1[s]}} & (bypass_slots[s] | ((s == 7) ? 8'h80 : 8'h00)));
    end
  end

  // Merge takes the producer's written slots from the bypass, the rest from the bank
  assign take_bypass = {8{whole_c1}} | ({8{merge_c1}} & producer_slots);

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      operand_next[16*slot +: 16] = take_bypass[slot] ? from_bypass[16*slot +: 16] : from_bank[16*slot +: 16];
    end
  end

  vlane_gated_register #(
    .WIDTH (128)
  ) u_operand (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_c1),
    .d       (operand_next),
    .q       (operand)
  );

endmodule
