// ===========================================================================
// vu_pkg.sv : vector unit opcodes and command encodings
// ===========================================================================

package vu_pkg;

  // Opcodes
  localparam logic [3:0] OP_NOP   = 4'd0;
  localparam logic [3:0] OP_MAC   = 4'd1;
  localparam logic [3:0] OP_MUL   = 4'd2;
  localparam logic [3:0] OP_ADD   = 4'd3;
  localparam logic [3:0] OP_SUB   = 4'd4;
  localparam logic [3:0] OP_AND   = 4'd5;
  localparam logic [3:0] OP_OR    = 4'd6;
  localparam logic [3:0] OP_XOR   = 4'd7;
  localparam logic [3:0] OP_SLT   = 4'd8;
  localparam logic [3:0] OP_SEQ   = 4'd9;
  localparam logic [3:0] OP_RSUM  = 4'd10;
  localparam logic [3:0] OP_LD    = 4'd11;
  localparam logic [3:0] OP_ST    = 4'd12;

  // Element types
  localparam logic [1:0] ET_C16   = 2'd0;
  localparam logic [1:0] ET_R16   = 2'd1;
  localparam logic [1:0] ET_R32   = 2'd2;

  // Op fields
  localparam int F_OPCODE_LO = 0;
  localparam int F_ETYPE_LO  = 4;
  localparam int F_VD_LO     = 6;
  localparam int F_VS1_LO    = 11;
  localparam int F_VS2_LO    = 16;
  localparam int F_MASKED    = 21;
  localparam int F_VM_LO     = 22;
  localparam int F_GROUPS_LO = 24;

  // Operand kinds
  localparam logic [1:0] SRC_HOLD  = 2'd0;
  localparam logic [1:0] SRC_MACRO = 2'd1;
  localparam logic [1:0] SRC_BYP   = 2'd2;
  localparam logic [1:0] SRC_MERGE = 2'd3;

  // Bypass sources, by producer stage seen in the consumer's C1. The MAC's
  // stages are named as at 16 multipliers, and come 16 / LANE_MULTS - 1
  // cycles later at fewer.
  localparam logic [3:0] BYP_MAC_C6 = 4'd0;
  localparam logic [3:0] BYP_MAC_C7 = 4'd1;
  localparam logic [3:0] BYP_ALU_C4 = 4'd2;
  localparam logic [3:0] BYP_ALU_C5 = 4'd3;
  localparam logic [3:0] BYP_ALU_C6 = 4'd4;
  localparam logic [3:0] BYP_ALU_C7 = 4'd5;
  localparam logic [3:0] BYP_LD_C2  = 4'd6;
  localparam logic [3:0] BYP_LD_C3  = 4'd7;
  localparam logic [3:0] BYP_LD_C4  = 4'd8;
  localparam logic [3:0] BYP_LD_C5  = 4'd9;
  localparam logic [3:0] BYP_LD_C6  = 4'd10;
  localparam logic [3:0] BYP_LD_C7  = 4'd11;

  // Pipeline depths, counted from C0
  localparam int WRITE_STAGE   = 6;
  localparam int MAC_RESULT_C  = 6;
  localparam int ALU_RESULT_C  = 4;
  localparam int LD_RESULT_C   = 2;

  // Sizes
  localparam int LANE_MULTS    = 16;
  localparam int NUM_GROUPS    = 16;
  localparam int LOAD_BUFFER   = 48;
  localparam int OP_QUEUE      = 16;

endpackage
