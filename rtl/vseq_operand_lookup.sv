// ===========================================================================
// vseq_operand_lookup.sv : operand source from pending writes
// ===========================================================================

module vseq_operand_lookup
  import vu_pkg::*;
  import vseq_pkg::*;
#(
  parameter  int MAC_EXTRA  = 0,
  localparam int MAC_STAGES = SHORT_STAGES + MAC_EXTRA
) (
  input  logic [4:0]                       vreg,
  input  logic [3:0]                       group,
  input  write_entry_t [SHORT_STAGES-1:0]  load_pending,
  input  write_entry_t [SHORT_STAGES-1:0]  alu_pending,
  input  write_entry_t [MAC_STAGES-1:0]    mac_pending,

  // Read of this register group by a step granted at the coming edge
  output logic                             hold,
  output logic [1:0]                       kind,
  output logic [3:0]                       source,

  // Order of a new write to this register group
  output logic                             late_for_whole,
  output logic                             late_for_partial
);

  function automatic logic hit(write_entry_t entry);
    return entry.valid && (entry.vreg == vreg) && (entry.group == group);
  endfunction

  logic bypass;
  logic merge;

  // At most one entry matches, so the contributions are ORed.
  always_comb begin
    hold             = 1'b0;
    bypass           = 1'b0;
    merge            = 1'b0;
    source           = 4'd0;
    late_for_whole   = 1'b0;
    late_for_partial = 1'b0;

    // Load results, bypassable from C2 to C7
    for (int i = 0; i < SHORT_STAGES; i++) begin
      if (hit(load_pending[i])) begin
        late_for_partial = late_for_partial || (i < 5);
        source           = source | (BYP_LD_C2 + 4'(i));
        if (!load_pending[i].partial) begin
          bypass = 1'b1;
        end else if (i < 5) begin
          merge = 1'b1;
        end else begin
          hold = 1'b1;
        end
      end
    end

    // ALU results, bypassable from C4 to C7, except reductions
    for (int i = 0; i < SHORT_STAGES; i++) begin
      if (hit(alu_pending[i])) begin
        late_for_partial = late_for_partial || (i < 5);
        if (i >= 2) begin
          source = source | (BYP_ALU_C4 + 4'(i - 2));
        end
        if (alu_pending[i].reduction || (i < 2)) begin
          hold = 1'b1;
        end else if (!alu_pending[i].partial) begin
          bypass = 1'b1;
        end else if (i < 5) begin
          merge = 1'b1;
        end else begin
          hold = 1'b1;
        end
      end
    end

    // MAC results, bypassable in C6 and C7 of the longer pipeline
    for (int i = 0; i < MAC_STAGES; i++) begin
      if (hit(mac_pending[i])) begin
        late_for_whole   = late_for_whole || (i < MAC_EXTRA);
        late_for_partial = late_for_partial || (i < 5 + MAC_EXTRA);
        if (i == 4 + MAC_EXTRA) begin
          bypass = 1'b1;
          source = source | BYP_MAC_C6;
        end else if (i == 5 + MAC_EXTRA) begin
          bypass = 1'b1;
          source = source | BYP_MAC_C7;
        end else begin
          hold = 1'b1;
        end
      end
    end

    if (bypass) begin
      kind = SRC_BYP;
    end else if (merge) begin
      kind = SRC_MERGE;
    end else begin
      kind = SRC_MACRO;
    end
  end

endmodule
