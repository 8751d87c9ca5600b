// ===========================================================================
// vseq_pkg.sv : sequencer op record and decode functions
// ===========================================================================

package vseq_pkg;

  import vu_pkg::*;

  // Walker sides
  localparam int SIDES      = 4;
  localparam int SLOTS      = 3;
  localparam int SIDE_MAC   = 0;
  localparam int SIDE_ALU   = 1;
  localparam int SIDE_LOAD  = 2;
  localparam int SIDE_STORE = 3;

  // Completion pipeline depth of the ALU and load writers
  localparam int SHORT_STAGES = 6;

  // Source of the inactive elements of a masked ALU result
  localparam logic [1:0] KEEP_NONE = 2'd0;
  localparam logic [1:0] KEEP_VS1  = 2'd1;
  localparam logic [1:0] KEEP_VS2  = 2'd2;

  // =========================================================================
  // Decoded op
  // =========================================================================

  typedef struct packed {
    logic        retire;
    logic [1:0]  side;
    logic [3:0]  opcode;
    logic [1:0]  etype;
    logic [4:0]  vd;
    logic [4:0]  vs1;
    logic [4:0]  vs2;
    logic        masked;
    logic [1:0]  vm;
    logic [1:0]  keep;
    logic [15:0] groups;
    logic        writes;
    logic        reads_vd;
    logic        reads_vs1;
    logic        reads_vs2;
  } op_t;

  // Pending write in a completion pipeline
  typedef struct packed {
    logic       valid;
    logic       partial;
    logic       reduction;
    logic [4:0] vreg;
    logic [3:0] group;
  } write_entry_t;

  // =========================================================================
  // Decode
  // =========================================================================

  function automatic op_t decode_op(logic [39:0] data);
    logic [3:0] opcode;
    logic [1:0] etype;
    logic       is_mac;
    logic       is_alu;
    logic       is_load;
    logic       is_store;
    logic       known;
    logic       may_keep;
    op_t        op;
    opcode       = data[F_OPCODE_LO +: 4];
    etype        = data[F_ETYPE_LO +: 2];
    is_mac       = (opcode == OP_MAC) || (opcode == OP_MUL);
    is_alu       = (opcode >= OP_ADD) && (opcode <= OP_RSUM);
    is_load      = (opcode == OP_LD);
    is_store     = (opcode == OP_ST);
    known        = ((is_mac || is_alu) && (etype != 2'd3)) || is_load || is_store;
    op.opcode    = opcode;
    op.etype     = etype;
    op.vd        = data[F_VD_LO +: 5];
    op.vs1       = data[F_VS1_LO +: 5];
    op.vs2       = data[F_VS2_LO +: 5];
    op.vm        = data[F_VM_LO +: 2];
    op.groups    = data[F_GROUPS_LO +: 16];
    op.retire    = !known || ((is_load || is_store) && (op.groups == 16'h0000));
    op.side      = is_mac ? 2'(SIDE_MAC) : is_alu ? 2'(SIDE_ALU) : is_load ? 2'(SIDE_LOAD) : 2'(SIDE_STORE);
    op.masked    = !op.retire && data[F_MASKED] && !is_store;
    may_keep     = op.masked && is_alu && (opcode != OP_RSUM);
    op.keep      = !may_keep ? KEEP_NONE : (op.vd == op.vs2) ? KEEP_VS2 : (op.vd == op.vs1) ? KEEP_VS1 : KEEP_NONE;
    op.writes    = !op.retire && (is_mac || is_alu || is_load);
    op.reads_vd  = !op.retire && ((opcode == OP_MAC) || ((opcode == OP_MUL) && data[F_MASKED]));
    op.reads_vs1 = !op.retire && (is_mac || is_alu || is_store);
    op.reads_vs2 = !op.retire && (is_mac || (is_alu && (opcode != OP_RSUM)));
    return op;
  endfunction

  // =========================================================================
  // Register hazards
  // =========================================================================

  function automatic logic names_register(op_t op, logic [4:0] vreg);
    logic by_vd;
    logic by_vs1;
    logic by_vs2;
    logic by_mask;
    by_vd   = (op.writes || op.reads_vd) && (op.vd == vreg);
    by_vs1  = op.reads_vs1 && (op.vs1 == vreg);
    by_vs2  = op.reads_vs2 && (op.vs2 == vreg);
    by_mask = op.masked && ({3'b000, op.vm} == vreg);
    return by_vd || by_vs1 || by_vs2 || by_mask;
  endfunction

  function automatic logic ops_conflict(op_t younger, op_t older);
    logic younger_hits;
    logic older_hits;
    younger_hits = younger.writes && names_register(older, younger.vd);
    older_hits   = older.writes && names_register(younger, older.vd);
    return younger_hits || older_hits;
  endfunction

  // A load carries the buffer slot of its first beat in its unused source
  // fields
  function automatic logic [5:0] load_slot(op_t op);
    return {op.vs2[0], op.vs1};
  endfunction

  function automatic logic writes_mask(op_t op);
    return op.writes && (op.vd[4:2] == 3'b000);
  endfunction

  // =========================================================================
  // Group lists
  // =========================================================================

  function automatic logic [15:0] first_one(logic [15:0] bits);
    logic [15:0] below;
    for (int i = 0; i < 16; i++) begin
      below[i] = |(bits & ((16'h0001 << i) - 16'h0001));
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode_group(logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  function automatic logic [15:0] decode_group(logic [3:0] index);
    return 16'h0001 << index;
  endfunction

  function automatic logic [3:0] bank_onehot(logic [4:0] vreg);
    return 4'b0001 << vreg[1:0];
  endfunction

  function automatic logic [4:0] count_groups(logic [15:0] bits);
    logic [4:0] count;
    count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(bits[i]);
    end
    return count;
  endfunction

endpackage
