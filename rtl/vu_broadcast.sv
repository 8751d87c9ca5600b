// ===========================================================================
// vu_broadcast.sv : group command register for one lane pair
// ===========================================================================

module vu_broadcast (
  input  logic       clk,
  input  logic       rst_n,

  // MAC side from the sequencer
  input  logic       cmd_mac_valid,
  input  logic       cmd_mac_exec,
  input  logic       cmd_mac_accum,
  input  logic [1:0] cmd_mac_etype,
  input  logic       cmd_mac_masked,
  input  logic [1:0] cmd_mac_vm,
  input  logic [3:0] cmd_mac_group,
  input  logic [4:0] cmd_mac_vd,
  input  logic [1:0] cmd_mac_a_kind,
  input  logic [4:0] cmd_mac_a_reg,
  input  logic [3:0] cmd_mac_a_byp,
  input  logic [1:0] cmd_mac_b_kind,
  input  logic [4:0] cmd_mac_b_reg,
  input  logic [3:0] cmd_mac_b_byp,
  input  logic [1:0] cmd_mac_c_kind,
  input  logic [4:0] cmd_mac_c_reg,
  input  logic [3:0] cmd_mac_c_byp,

  // ALU side from the sequencer
  input  logic       cmd_alu_valid,
  input  logic       cmd_alu_exec,
  input  logic [3:0] cmd_alu_func,
  input  logic [1:0] cmd_alu_etype,
  input  logic       cmd_alu_masked,
  input  logic [1:0] cmd_alu_vm,
  input  logic [3:0] cmd_alu_group,
  input  logic [4:0] cmd_alu_vd,
  input  logic [1:0] cmd_alu_keep,
  input  logic [1:0] cmd_alu_a_kind,
  input  logic [4:0] cmd_alu_a_reg,
  input  logic [3:0] cmd_alu_a_byp,
  input  logic [1:0] cmd_alu_b_kind,
  input  logic [4:0] cmd_alu_b_reg,
  input  logic [3:0] cmd_alu_b_byp,

  // Load and store sides from the sequencer
  input  logic       cmd_ld_valid,
  input  logic [1:0] cmd_ld_etype,
  input  logic       cmd_ld_masked,
  input  logic [1:0] cmd_ld_vm,
  input  logic [3:0] cmd_ld_group,
  input  logic [4:0] cmd_ld_vd,
  input  logic [5:0] cmd_ld_slot,
  input  logic       cmd_st_valid,
  input  logic [3:0] cmd_st_group,
  input  logic [1:0] cmd_st_kind,
  input  logic [4:0] cmd_st_reg,
  input  logic [3:0] cmd_st_byp,

  // MAC side to the lanes
  output logic       lane_mac_valid,
  output logic       lane_mac_exec,
  output logic       lane_mac_accum,
  output logic [1:0] lane_mac_etype,
  output logic       lane_mac_masked,
  output logic [1:0] lane_mac_vm,
  output logic [3:0] lane_mac_group,
  output logic [4:0] lane_mac_vd,
  output logic [1:0] lane_mac_a_kind,
  output logic [4:0] lane_mac_a_reg,
  output logic [3:0] lane_mac_a_byp,
  output logic [1:0] lane_mac_b_kind,
  output logic [4:0] lane_mac_b_reg,
  output logic [3:0] lane_mac_b_byp,
  output logic [1:0] lane_mac_c_kind,
  output logic [4:0] lane_mac_c_reg,
  output logic [3:0] lane_mac_c_byp,

  // ALU side to the lanes
  output logic       lane_alu_valid,
  output logic       lane_alu_exec,
  output logic [3:0] lane_alu_func,
  output logic [1:0] lane_alu_etype,
  output logic       lane_alu_masked,
  output logic [1:0] lane_alu_vm,
  output logic [3:0] lane_alu_group,
  output logic [4:0] lane_alu_vd,
  output logic [1:0] lane_alu_keep,
  output logic [1:0] lane_alu_a_kind,
  output logic [4:0] lane_alu_a_reg,
  output logic [3:0] lane_alu_a_byp,
  output logic [1:0] lane_alu_b_kind,
  output logic [4:0] lane_alu_b_reg,
  output logic [3:0] lane_alu_b_byp,

  // Load and store sides to the lanes
  output logic       lane_ld_valid,
  output logic [1:0] lane_ld_etype,
  output logic       lane_ld_masked,
  output logic [1:0] lane_ld_vm,
  output logic [3:0] lane_ld_group,
  output logic [4:0] lane_ld_vd,
  output logic [5:0] lane_ld_slot,
  output logic       lane_st_valid,
  output logic [3:0] lane_st_group,
  output logic [1:0] lane_st_kind,
  output logic [4:0] lane_st_reg,
  output logic [3:0] lane_st_byp
);

  // =========================================================================
  // Step valids
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_mac_valid <= 1'b0;
      lane_alu_valid <= 1'b0;
      lane_ld_valid  <= 1'b0;
      lane_st_valid  <= 1'b0;
    end else begin
      lane_mac_valid <= cmd_mac_valid;
      lane_alu_valid <= cmd_alu_valid;
      lane_ld_valid  <= cmd_ld_valid;
      lane_st_valid  <= cmd_st_valid;
    end
  end

  // =========================================================================
  // Command fields
  // =========================================================================

  always_ff @(posedge clk) begin
    lane_mac_exec   <= cmd_mac_exec;
    lane_mac_accum  <= cmd_mac_accum;
    lane_mac_etype  <= cmd_mac_etype;
    lane_mac_masked <= cmd_mac_masked;
    lane_mac_vm     <= cmd_mac_vm;
    lane_mac_group  <= cmd_mac_group;
    lane_mac_vd     <= cmd_mac_vd;
    lane_mac_a_kind <= cmd_mac_a_kind;
    lane_mac_a_reg  <= cmd_mac_a_reg;
    lane_mac_a_byp  <= cmd_mac_a_byp;
    lane_mac_b_kind <= cmd_mac_b_kind;
    lane_mac_b_reg  <= cmd_mac_b_reg;
    lane_mac_b_byp  <= cmd_mac_b_byp;
    lane_mac_c_kind <= cmd_mac_c_kind;
    lane_mac_c_reg  <= cmd_mac_c_reg;
    lane_mac_c_byp  <= cmd_mac_c_byp;

    lane_alu_exec   <= cmd_alu_exec;
    lane_alu_func   <= cmd_alu_func;
    lane_alu_etype  <= cmd_alu_etype;
    lane_alu_masked <= cmd_alu_masked;
    lane_alu_vm     <= cmd_alu_vm;
    lane_alu_group  <= cmd_alu_group;
    lane_alu_vd     <= cmd_alu_vd;
    lane_alu_keep   <= cmd_alu_keep;
    lane_alu_a_kind <= cmd_alu_a_kind;
    lane_alu_a_reg  <= cmd_alu_a_reg;
    lane_alu_a_byp  <= cmd_alu_a_byp;
    lane_alu_b_kind <= cmd_alu_b_kind;
    lane_alu_b_reg  <= cmd_alu_b_reg;
    lane_alu_b_byp  <= cmd_alu_b_byp;

    lane_ld_etype   <= cmd_ld_etype;
    lane_ld_masked  <= cmd_ld_masked;
    lane_ld_vm      <= cmd_ld_vm;
    lane_ld_group   <= cmd_ld_group;
    lane_ld_vd      <= cmd_ld_vd;
    lane_ld_slot    <= cmd_ld_slot;

    lane_st_group   <= cmd_st_group;
    lane_st_kind    <= cmd_st_kind;
    lane_st_reg     <= cmd_st_reg;
    lane_st_byp     <= cmd_st_byp;
  end

endmodule
