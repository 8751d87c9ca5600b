// ===========================================================================
// reset_bad_vlane.sv : lane stand-in with reset faults
// ===========================================================================

// The ports are the lane's. st_valid comes from a count of pending stores
// that has no reset, and red_valid from a register loaded with
// cmd_mac_exec, a payload bit, without its valid. msum_valid is reset
// properly and must pass.

module vlane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   lane_id,

  input  logic         ld_valid,
  input  logic [127:0] ld_data,
  output logic         st_valid,
  output logic [127:0] st_data,

  input  logic         cmd_mac_valid,
  input  logic         cmd_mac_exec,
  input  logic         cmd_mac_accum,
  input  logic [1:0]   cmd_mac_etype,
  input  logic         cmd_mac_masked,
  input  logic [1:0]   cmd_mac_vm,
  input  logic [3:0]   cmd_mac_group,
  input  logic [4:0]   cmd_mac_vd,
  input  logic [1:0]   cmd_mac_a_kind,
  input  logic [4:0]   cmd_mac_a_reg,
  input  logic [3:0]   cmd_mac_a_byp,
  input  logic [1:0]   cmd_mac_b_kind,
  input  logic [4:0]   cmd_mac_b_reg,
  input  logic [3:0]   cmd_mac_b_byp,
  input  logic [1:0]   cmd_mac_c_kind,
  input  logic [4:0]   cmd_mac_c_reg,
  input  logic [3:0]   cmd_mac_c_byp,

  input  logic         cmd_alu_valid,
  input  logic         cmd_alu_exec,
  input  logic [3:0]   cmd_alu_func,
  input  logic [1:0]   cmd_alu_etype,
  input  logic         cmd_alu_masked,
  input  logic [1:0]   cmd_alu_vm,
  input  logic [3:0]   cmd_alu_group,
  input  logic [4:0]   cmd_alu_vd,
  input  logic [1:0]   cmd_alu_keep,
  input  logic [1:0]   cmd_alu_a_kind,
  input  logic [4:0]   cmd_alu_a_reg,
  input  logic [3:0]   cmd_alu_a_byp,
  input  logic [1:0]   cmd_alu_b_kind,
  input  logic [4:0]   cmd_alu_b_reg,
  input  logic [3:0]   cmd_alu_b_byp,

  input  logic         cmd_ld_valid,
  input  logic [1:0]   cmd_ld_etype,
  input  logic         cmd_ld_masked,
  input  logic [1:0]   cmd_ld_vm,
  input  logic [3:0]   cmd_ld_group,
  input  logic [4:0]   cmd_ld_vd,
  input  logic [5:0]   cmd_ld_slot,

  input  logic         cmd_st_valid,
  input  logic [3:0]   cmd_st_group,
  input  logic [1:0]   cmd_st_kind,
  input  logic [4:0]   cmd_st_reg,
  input  logic [3:0]   cmd_st_byp,

  output logic [3:0]   msum_valid,
  output logic [15:0]  msum_group,
  output logic [3:0]   msum_any16,
  output logic [3:0]   msum_any32,

  output logic         red_valid,
  output logic         red_wide,
  output logic [31:0]  red_data,
  input  logic [31:0]  red_sum
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic [1:0] stores_pending;

  // Pending stores without reset
  always_ff @(posedge clk) begin
    stores_pending <= stores_pending + {1'b0, cmd_st_valid};
    st_valid       <= stores_pending != 2'd0;
  end

  // Reduction valid from a payload bit
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      red_valid <= 1'b0;
    end else begin
      red_valid <= cmd_mac_exec;
    end
  end

  // Summary valid, reset
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      msum_valid <= '0;
    end else begin
      msum_valid <= {4{cmd_ld_valid}};
    end
  end

  assign scan_out   = '0;
  assign st_data    = '0;
  assign msum_group = '0;
  assign msum_any16 = '0;
  assign msum_any32 = '0;
  assign red_wide   = 1'b0;
  assign red_data   = '0;

endmodule
