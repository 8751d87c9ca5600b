// ===========================================================================
// vector_unit.sv : vector unit top level
// ===========================================================================

module vector_unit (
  // West edge
  input  logic         op_valid,
  input  logic [95:0]  op_data,
  output logic         op_ready,
  input  logic         ld_valid,
  input  logic [511:0] ld_data,

  // East edge
  output logic         st_valid,
  output logic [511:0] st_data,
  input  logic         st_credit,

  // North edge
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // South edge
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // =========================================================================
  // Reset
  // =========================================================================

  logic       synced_rst_n;
  logic       top_rst_n;
  logic       seq_rst_n;
  logic [3:0] lane_rst_n;

  vu_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .synced_rst_n (synced_rst_n),
    .top_rst_n    (top_rst_n),
    .seq_rst_n    (seq_rst_n),
    .lane_rst_n   (lane_rst_n)
  );

  // =========================================================================
  // West and east pin registers
  // =========================================================================

  logic         seq_op_valid;
  logic [95:0]  seq_op_data;
  logic         seq_op_ready;
  logic         seq_ld_valid;
  logic         seq_st_credit;
  logic [3:0]   lane_ld_valid;
  logic [511:0] lane_ld_data;
  logic [3:0]   lane_st_valid;
  logic [511:0] lane_st_data;

  vu_west u_west (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .synced_rst_n  (synced_rst_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_ready      (op_ready),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .seq_op_ready  (seq_op_ready),
    .seq_op_valid  (seq_op_valid),
    .seq_op_data   (seq_op_data),
    .seq_ld_valid  (seq_ld_valid),
    .lane_ld_valid (lane_ld_valid),
    .lane_ld_data  (lane_ld_data)
  );

  vu_east u_east (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .op_ready      (op_ready),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_credit     (st_credit),
    .seq_st_credit (seq_st_credit),
    .lane_st_valid (lane_st_valid),
    .lane_st_data  (lane_st_data)
  );

  // =========================================================================
  // Sequencer
  // =========================================================================

  logic         cmd_mac_valid;
  logic         cmd_mac_exec;
  logic         cmd_mac_accum;
  logic [1:0]   cmd_mac_etype;
  logic         cmd_mac_masked;
  logic [1:0]   cmd_mac_vm;
  logic [3:0]   cmd_mac_group;
  logic [4:0]   cmd_mac_vd;
  logic [1:0]   cmd_mac_a_kind;
  logic [4:0]   cmd_mac_a_reg;
  logic [3:0]   cmd_mac_a_byp;
  logic [1:0]   cmd_mac_b_kind;
  logic [4:0]   cmd_mac_b_reg;
  logic [3:0]   cmd_mac_b_byp;
  logic [1:0]   cmd_mac_c_kind;
  logic [4:0]   cmd_mac_c_reg;
  logic [3:0]   cmd_mac_c_byp;
  logic         cmd_alu_valid;
  logic         cmd_alu_exec;
  logic [3:0]   cmd_alu_func;
  logic [1:0]   cmd_alu_etype;
  logic         cmd_alu_masked;
  logic [1:0]   cmd_alu_vm;
  logic [3:0]   cmd_alu_group;
  logic [4:0]   cmd_alu_vd;
  logic [1:0]   cmd_alu_keep;
  logic [1:0]   cmd_alu_a_kind;
  logic [4:0]   cmd_alu_a_reg;
  logic [3:0]   cmd_alu_a_byp;
  logic [1:0]   cmd_alu_b_kind;
  logic [4:0]   cmd_alu_b_reg;
  logic [3:0]   cmd_alu_b_byp;
  logic         cmd_ld_valid;
  logic [1:0]   cmd_ld_etype;
  logic         cmd_ld_masked;
  logic [1:0]   cmd_ld_vm;
  logic [3:0]   cmd_ld_group;
  logic [4:0]   cmd_ld_vd;
  logic [5:0]   cmd_ld_slot;
  logic         cmd_st_valid;
  logic [3:0]   cmd_st_group;
  logic [1:0]   cmd_st_kind;
  logic [4:0]   cmd_st_reg;
  logic [3:0]   cmd_st_byp;
  logic [3:0]   msum_valid;
  logic [15:0]  msum_group;
  logic [15:0]  msum_any16;
  logic [15:0]  msum_any32;
  logic         stat_idle;
  logic [2:0]   evt_ops;
  logic         evt_mac;
  logic         evt_alu;
  logic         evt_ld;
  logic         evt_st;
  logic         evt_load_error;

  vseq u_seq (
    .clk            (clk),
    .rst_n          (seq_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32]),
    .op_valid       (seq_op_valid),
    .op_data        (seq_op_data),
    .op_ready       (seq_op_ready),
    .ld_valid       (seq_ld_valid),
    .st_credit      (seq_st_credit),
    .msum_valid     (msum_valid),
    .msum_group     (msum_group),
    .msum_any16     (msum_any16),
    .msum_any32     (msum_any32),
    .cmd_mac_valid  (cmd_mac_valid),
    .cmd_mac_exec   (cmd_mac_exec),
    .cmd_mac_accum  (cmd_mac_accum),
    .cmd_mac_etype  (cmd_mac_etype),
    .cmd_mac_masked (cmd_mac_masked),
    .cmd_mac_vm     (cmd_mac_vm),
    .cmd_mac_group  (cmd_mac_group),
    .cmd_mac_vd     (cmd_mac_vd),
    .cmd_mac_a_kind (cmd_mac_a_kind),
    .cmd_mac_a_reg  (cmd_mac_a_reg),
    .cmd_mac_a_byp  (cmd_mac_a_byp),
    .cmd_mac_b_kind (cmd_mac_b_kind),
    .cmd_mac_b_reg  (cmd_mac_b_reg),
    .cmd_mac_b_byp  (cmd_mac_b_byp),
    .cmd_mac_c_kind (cmd_mac_c_kind),
    .cmd_mac_c_reg  (cmd_mac_c_reg),
    .cmd_mac_c_byp  (cmd_mac_c_byp),
    .cmd_alu_valid  (cmd_alu_valid),
    .cmd_alu_exec   (cmd_alu_exec),
    .cmd_alu_func   (cmd_alu_func),
    .cmd_alu_etype  (cmd_alu_etype),
    .cmd_alu_masked (cmd_alu_masked),
    .cmd_alu_vm     (cmd_alu_vm),
    .cmd_alu_group  (cmd_alu_group),
    .cmd_alu_vd     (cmd_alu_vd),
    .cmd_alu_keep   (cmd_alu_keep),
    .cmd_alu_a_kind (cmd_alu_a_kind),
    .cmd_alu_a_reg  (cmd_alu_a_reg),
    .cmd_alu_a_byp  (cmd_alu_a_byp),
    .cmd_alu_b_kind (cmd_alu_b_kind),
    .cmd_alu_b_reg  (cmd_alu_b_reg),
    .cmd_alu_b_byp  (cmd_alu_b_byp),
    .cmd_ld_valid   (cmd_ld_valid),
    .cmd_ld_etype   (cmd_ld_etype),
    .cmd_ld_masked  (cmd_ld_masked),
    .cmd_ld_vm      (cmd_ld_vm),
    .cmd_ld_group   (cmd_ld_group),
    .cmd_ld_vd      (cmd_ld_vd),
    .cmd_ld_slot    (cmd_ld_slot),
    .cmd_st_valid   (cmd_st_valid),
    .cmd_st_group   (cmd_st_group),
    .cmd_st_kind    (cmd_st_kind),
    .cmd_st_reg     (cmd_st_reg),
    .cmd_st_byp     (cmd_st_byp),
    .stat_idle      (stat_idle),
    .evt_ops        (evt_ops),
    .evt_mac        (evt_mac),
    .evt_alu        (evt_alu),
    .evt_ld         (evt_ld),
    .evt_st         (evt_st),
    .evt_load_error (evt_load_error)
  );

  // =========================================================================
  // Command broadcast
  // =========================================================================

  // Lanes 0 and 1 take the north copy, lanes 2 and 3 the south copy
  logic         north_mac_valid;
  logic         north_mac_exec;
  logic         north_mac_accum;
  logic [1:0]   north_mac_etype;
  logic         north_mac_masked;
  logic [1:0]   north_mac_vm;
  logic [3:0]   north_mac_group;
  logic [4:0]   north_mac_vd;
  logic [1:0]   north_mac_a_kind;
  logic [4:0]   north_mac_a_reg;
  logic [3:0]   north_mac_a_byp;
  logic [1:0]   north_mac_b_kind;
  logic [4:0]   north_mac_b_reg;
  logic [3:0]   north_mac_b_byp;
  logic [1:0]   north_mac_c_kind;
  logic [4:0]   north_mac_c_reg;
  logic [3:0]   north_mac_c_byp;
  logic         north_alu_valid;
  logic         north_alu_exec;
  logic [3:0]   north_alu_func;
  logic [1:0]   north_alu_etype;
  logic         north_alu_masked;
  logic [1:0]   north_alu_vm;
  logic [3:0]   north_alu_group;
  logic [4:0]   north_alu_vd;
  logic [1:0]   north_alu_keep;
  logic [1:0]   north_alu_a_kind;
  logic [4:0]   north_alu_a_reg;
  logic [3:0]   north_alu_a_byp;
  logic [1:0]   north_alu_b_kind;
  logic [4:0]   north_alu_b_reg;
  logic [3:0]   north_alu_b_byp;
  logic         north_ld_valid;
  logic [1:0]   north_ld_etype;
  logic         north_ld_masked;
  logic [1:0]   north_ld_vm;
  logic [3:0]   north_ld_group;
  logic [4:0]   north_ld_vd;
  logic [5:0]   north_ld_slot;
  logic         north_st_valid;
  logic [3:0]   north_st_group;
  logic [1:0]   north_st_kind;
  logic [4:0]   north_st_reg;
  logic [3:0]   north_st_byp;

  logic         south_mac_valid;
  logic         south_mac_exec;
  logic         south_mac_accum;
  logic [1:0]   south_mac_etype;
  logic         south_mac_masked;
  logic [1:0]   south_mac_vm;
  logic [3:0]   south_mac_group;
  logic [4:0]   south_mac_vd;
  logic [1:0]   south_mac_a_kind;
  logic [4:0]   south_mac_a_reg;
  logic [3:0]   south_mac_a_byp;
  logic [1:0]   south_mac_b_kind;
  logic [4:0]   south_mac_b_reg;
  logic [3:0]   south_mac_b_byp;
  logic [1:0]   south_mac_c_kind;
  logic [4:0]   south_mac_c_reg;
  logic [3:0]   south_mac_c_byp;
  logic         south_alu_valid;
  logic         south_alu_exec;
  logic [3:0]   south_alu_func;
  logic [1:0]   south_alu_etype;
  logic         south_alu_masked;
  logic [1:0]   south_alu_vm;
  logic [3:0]   south_alu_group;
  logic [4:0]   south_alu_vd;
  logic [1:0]   south_alu_keep;
  logic [1:0]   south_alu_a_kind;
  logic [4:0]   south_alu_a_reg;
  logic [3:0]   south_alu_a_byp;
  logic [1:0]   south_alu_b_kind;
  logic [4:0]   south_alu_b_reg;
  logic [3:0]   south_alu_b_byp;
  logic         south_ld_valid;
  logic [1:0]   south_ld_etype;
  logic         south_ld_masked;
  logic [1:0]   south_ld_vm;
  logic [3:0]   south_ld_group;
  logic [4:0]   south_ld_vd;
  logic [5:0]   south_ld_slot;
  logic         south_st_valid;
  logic [3:0]   south_st_group;
  logic [1:0]   south_st_kind;
  logic [4:0]   south_st_reg;
  logic [3:0]   south_st_byp;

  vu_broadcast u_broadcast_north (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .cmd_mac_valid   (cmd_mac_valid),
    .cmd_mac_exec    (cmd_mac_exec),
    .cmd_mac_accum   (cmd_mac_accum),
    .cmd_mac_etype   (cmd_mac_etype),
    .cmd_mac_masked  (cmd_mac_masked),
    .cmd_mac_vm      (cmd_mac_vm),
    .cmd_mac_group   (cmd_mac_group),
    .cmd_mac_vd      (cmd_mac_vd),
    .cmd_mac_a_kind  (cmd_mac_a_kind),
    .cmd_mac_a_reg   (cmd_mac_a_reg),
    .cmd_mac_a_byp   (cmd_mac_a_byp),
    .cmd_mac_b_kind  (cmd_mac_b_kind),
    .cmd_mac_b_reg   (cmd_mac_b_reg),
    .cmd_mac_b_byp   (cmd_mac_b_byp),
    .cmd_mac_c_kind  (cmd_mac_c_kind),
    .cmd_mac_c_reg   (cmd_mac_c_reg),
    .cmd_mac_c_byp   (cmd_mac_c_byp),
    .cmd_alu_valid   (cmd_alu_valid),
    .cmd_alu_exec    (cmd_alu_exec),
    .cmd_alu_func    (cmd_alu_func),
    .cmd_alu_etype   (cmd_alu_etype),
    .cmd_alu_masked  (cmd_alu_masked),
    .cmd_alu_vm      (cmd_alu_vm),
    .cmd_alu_group   (cmd_alu_group),
    .cmd_alu_vd      (cmd_alu_vd),
    .cmd_alu_keep    (cmd_alu_keep),
    .cmd_alu_a_kind  (cmd_alu_a_kind),
    .cmd_alu_a_reg   (cmd_alu_a_reg),
    .cmd_alu_a_byp   (cmd_alu_a_byp),
    .cmd_alu_b_kind  (cmd_alu_b_kind),
    .cmd_alu_b_reg   (cmd_alu_b_reg),
    .cmd_alu_b_byp   (cmd_alu_b_byp),
    .cmd_ld_valid    (cmd_ld_valid),
    .cmd_ld_etype    (cmd_ld_etype),
    .cmd_ld_masked   (cmd_ld_masked),
    .cmd_ld_vm       (cmd_ld_vm),
    .cmd_ld_group    (cmd_ld_group),
    .cmd_ld_vd       (cmd_ld_vd),
    .cmd_ld_slot     (cmd_ld_slot),
    .cmd_st_valid    (cmd_st_valid),
    .cmd_st_group    (cmd_st_group),
    .cmd_st_kind     (cmd_st_kind),
    .cmd_st_reg      (cmd_st_reg),
    .cmd_st_byp      (cmd_st_byp),
    .lane_mac_valid  (north_mac_valid),
    .lane_mac_exec   (north_mac_exec),
    .lane_mac_accum  (north_mac_accum),
    .lane_mac_etype  (north_mac_etype),
    .lane_mac_masked (north_mac_masked),
    .lane_mac_vm     (north_mac_vm),
    .lane_mac_group  (north_mac_group),
    .lane_mac_vd     (north_mac_vd),
    .lane_mac_a_kind (north_mac_a_kind),
    .lane_mac_a_reg  (north_mac_a_reg),
    .lane_mac_a_byp  (north_mac_a_byp),
    .lane_mac_b_kind (north_mac_b_kind),
    .lane_mac_b_reg  (north_mac_b_reg),
    .lane_mac_b_byp  (north_mac_b_byp),
    .lane_mac_c_kind (north_mac_c_kind),
    .lane_mac_c_reg  (north_mac_c_reg),
    .lane_mac_c_byp  (north_mac_c_byp),
    .lane_alu_valid  (north_alu_valid),
    .lane_alu_exec   (north_alu_exec),
    .lane_alu_func   (north_alu_func),
    .lane_alu_etype  (north_alu_etype),
    .lane_alu_masked (north_alu_masked),
    .lane_alu_vm     (north_alu_vm),
    .lane_alu_group  (north_alu_group),
    .lane_alu_vd     (north_alu_vd),
    .lane_alu_keep   (north_alu_keep),
    .lane_alu_a_kind (north_alu_a_kind),
    .lane_alu_a_reg  (north_alu_a_reg),
    .lane_alu_a_byp  (north_alu_a_byp),
    .lane_alu_b_kind (north_alu_b_kind),
    .lane_alu_b_reg  (north_alu_b_reg),
    .lane_alu_b_byp  (north_alu_b_byp),
    .lane_ld_valid   (north_ld_valid),
    .lane_ld_etype   (north_ld_etype),
    .lane_ld_masked  (north_ld_masked),
    .lane_ld_vm      (north_ld_vm),
    .lane_ld_group   (north_ld_group),
    .lane_ld_vd      (north_ld_vd),
    .lane_ld_slot    (north_ld_slot),
    .lane_st_valid   (north_st_valid),
    .lane_st_group   (north_st_group),
    .lane_st_kind    (north_st_kind),
    .lane_st_reg     (north_st_reg),
    .lane_st_byp     (north_st_byp)
  );

  vu_broadcast u_broadcast_south (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .cmd_mac_valid   (cmd_mac_valid),
    .cmd_mac_exec    (cmd_mac_exec),
    .cmd_mac_accum   (cmd_mac_accum),
    .cmd_mac_etype   (cmd_mac_etype),
    .cmd_mac_masked  (cmd_mac_masked),
    .cmd_mac_vm      (cmd_mac_vm),
    .cmd_mac_group   (cmd_mac_group),
    .cmd_mac_vd      (cmd_mac_vd),
    .cmd_mac_a_kind  (cmd_mac_a_kind),
    .cmd_mac_a_reg   (cmd_mac_a_reg),
    .cmd_mac_a_byp   (cmd_mac_a_byp),
    .cmd_mac_b_kind  (cmd_mac_b_kind),
    .cmd_mac_b_reg   (cmd_mac_b_reg),
    .cmd_mac_b_byp   (cmd_mac_b_byp),
    .cmd_mac_c_kind  (cmd_mac_c_kind),
    .cmd_mac_c_reg   (cmd_mac_c_reg),
    .cmd_mac_c_byp   (cmd_mac_c_byp),
    .cmd_alu_valid   (cmd_alu_valid),
    .cmd_alu_exec    (cmd_alu_exec),
    .cmd_alu_func    (cmd_alu_func),
    .cmd_alu_etype   (cmd_alu_etype),
    .cmd_alu_masked  (cmd_alu_masked),
    .cmd_alu_vm      (cmd_alu_vm),
    .cmd_alu_group   (cmd_alu_group),
    .cmd_alu_vd      (cmd_alu_vd),
    .cmd_alu_keep    (cmd_alu_keep),
    .cmd_alu_a_kind  (cmd_alu_a_kind),
    .cmd_alu_a_reg   (cmd_alu_a_reg),
    .cmd_alu_a_byp   (cmd_alu_a_byp),
    .cmd_alu_b_kind  (cmd_alu_b_kind),
    .cmd_alu_b_reg   (cmd_alu_b_reg),
    .cmd_alu_b_byp   (cmd_alu_b_byp),
    .cmd_ld_valid    (cmd_ld_valid),
    .cmd_ld_etype    (cmd_ld_etype),
    .cmd_ld_masked   (cmd_ld_masked),
    .cmd_ld_vm       (cmd_ld_vm),
    .cmd_ld_group    (cmd_ld_group),
    .cmd_ld_vd       (cmd_ld_vd),
    .cmd_ld_slot     (cmd_ld_slot),
    .cmd_st_valid    (cmd_st_valid),
    .cmd_st_group    (cmd_st_group),
    .cmd_st_kind     (cmd_st_kind),
    .cmd_st_reg      (cmd_st_reg),
    .cmd_st_byp      (cmd_st_byp),
    .lane_mac_valid  (south_mac_valid),
    .lane_mac_exec   (south_mac_exec),
    .lane_mac_accum  (south_mac_accum),
    .lane_mac_etype  (south_mac_etype),
    .lane_mac_masked (south_mac_masked),
    .lane_mac_vm     (south_mac_vm),
    .lane_mac_group  (south_mac_group),
    .lane_mac_vd     (south_mac_vd),
    .lane_mac_a_kind (south_mac_a_kind),
    .lane_mac_a_reg  (south_mac_a_reg),
    .lane_mac_a_byp  (south_mac_a_byp),
    .lane_mac_b_kind (south_mac_b_kind),
    .lane_mac_b_reg  (south_mac_b_reg),
    .lane_mac_b_byp  (south_mac_b_byp),
    .lane_mac_c_kind (south_mac_c_kind),
    .lane_mac_c_reg  (south_mac_c_reg),
    .lane_mac_c_byp  (south_mac_c_byp),
    .lane_alu_valid  (south_alu_valid),
    .lane_alu_exec   (south_alu_exec),
    .lane_alu_func   (south_alu_func),
    .lane_alu_etype  (south_alu_etype),
    .lane_alu_masked (south_alu_masked),
    .lane_alu_vm     (south_alu_vm),
    .lane_alu_group  (south_alu_group),
    .lane_alu_vd     (south_alu_vd),
    .lane_alu_keep   (south_alu_keep),
    .lane_alu_a_kind (south_alu_a_kind),
    .lane_alu_a_reg  (south_alu_a_reg),
    .lane_alu_a_byp  (south_alu_a_byp),
    .lane_alu_b_kind (south_alu_b_kind),
    .lane_alu_b_reg  (south_alu_b_reg),
    .lane_alu_b_byp  (south_alu_b_byp),
    .lane_ld_valid   (south_ld_valid),
    .lane_ld_etype   (south_ld_etype),
    .lane_ld_masked  (south_ld_masked),
    .lane_ld_vm      (south_ld_vm),
    .lane_ld_group   (south_ld_group),
    .lane_ld_vd      (south_ld_vd),
    .lane_ld_slot    (south_ld_slot),
    .lane_st_valid   (south_st_valid),
    .lane_st_group   (south_st_group),
    .lane_st_kind    (south_st_kind),
    .lane_st_reg     (south_st_reg),
    .lane_st_byp     (south_st_byp)
  );

  // =========================================================================
  // Lanes
  // =========================================================================

  logic         red_valid;
  logic         red_wide;
  logic [127:0] lane_red_data;
  logic [31:0]  red_sum;

  // Lane 0 alone writes the reduction result and gives the reduction's
  // valid and width, and lane 0 alone returns the summary group. The other
  // lanes run in lockstep with it.
  vlane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .lane_id        (2'd0),
    .ld_valid       (lane_ld_valid[0]),
    .ld_data        (lane_ld_data[127:0]),
    .st_valid       (lane_st_valid[0]),
    .st_data        (lane_st_data[127:0]),
    .cmd_mac_valid  (north_mac_valid),
    .cmd_mac_exec   (north_mac_exec),
    .cmd_mac_accum  (north_mac_accum),
    .cmd_mac_etype  (north_mac_etype),
    .cmd_mac_masked (north_mac_masked),
    .cmd_mac_vm     (north_mac_vm),
    .cmd_mac_group  (north_mac_group),
    .cmd_mac_vd     (north_mac_vd),
    .cmd_mac_a_kind (north_mac_a_kind),
    .cmd_mac_a_reg  (north_mac_a_reg),
    .cmd_mac_a_byp  (north_mac_a_byp),
    .cmd_mac_b_kind (north_mac_b_kind),
    .cmd_mac_b_reg  (north_mac_b_reg),
    .cmd_mac_b_byp  (north_mac_b_byp),
    .cmd_mac_c_kind (north_mac_c_kind),
    .cmd_mac_c_reg  (north_mac_c_reg),
    .cmd_mac_c_byp  (north_mac_c_byp),
    .cmd_alu_valid  (north_alu_valid),
    .cmd_alu_exec   (north_alu_exec),
    .cmd_alu_func   (north_alu_func),
    .cmd_alu_etype  (north_alu_etype),
    .cmd_alu_masked (north_alu_masked),
    .cmd_alu_vm     (north_alu_vm),
    .cmd_alu_group  (north_alu_group),
    .cmd_alu_vd     (north_alu_vd),
    .cmd_alu_keep   (north_alu_keep),
    .cmd_alu_a_kind (north_alu_a_kind),
    .cmd_alu_a_reg  (north_alu_a_reg),
    .cmd_alu_a_byp  (north_alu_a_byp),
    .cmd_alu_b_kind (north_alu_b_kind),
    .cmd_alu_b_reg  (north_alu_b_reg),
    .cmd_alu_b_byp  (north_alu_b_byp),
    .cmd_ld_valid   (north_ld_valid),
    .cmd_ld_etype   (north_ld_etype),
    .cmd_ld_masked  (north_ld_masked),
    .cmd_ld_vm      (north_ld_vm),
    .cmd_ld_group   (north_ld_group),
    .cmd_ld_vd      (north_ld_vd),
    .cmd_ld_slot    (north_ld_slot),
    .cmd_st_valid   (north_st_valid),
    .cmd_st_group   (north_st_group),
    .cmd_st_kind    (north_st_kind),
    .cmd_st_reg     (north_st_reg),
    .cmd_st_byp     (north_st_byp),
    .msum_valid     (msum_valid),
    .msum_group     (msum_group),
    .msum_any16     (msum_any16[3:0]),
    .msum_any32     (msum_any32[3:0]),
    .red_valid      (red_valid),
    .red_wide       (red_wide),
    .red_data       (lane_red_data[31:0]),
    .red_sum        (red_sum)
  );

  vlane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .lane_id        (2'd1),
    .ld_valid       (lane_ld_valid[1]),
    .ld_data        (lane_ld_data[255:128]),
    .st_valid       (lane_st_valid[1]),
    .st_data        (lane_st_data[255:128]),
    .cmd_mac_valid  (north_mac_valid),
    .cmd_mac_exec   (north_mac_exec),
    .cmd_mac_accum  (north_mac_accum),
    .cmd_mac_etype  (north_mac_etype),
    .cmd_mac_masked (north_mac_masked),
    .cmd_mac_vm     (north_mac_vm),
    .cmd_mac_group  (north_mac_group),
    .cmd_mac_vd     (north_mac_vd),
    .cmd_mac_a_kind (north_mac_a_kind),
    .cmd_mac_a_reg  (north_mac_a_reg),
    .cmd_mac_a_byp  (north_mac_a_byp),
    .cmd_mac_b_kind (north_mac_b_kind),
    .cmd_mac_b_reg  (north_mac_b_reg),
    .cmd_mac_b_byp  (north_mac_b_byp),
    .cmd_mac_c_kind (north_mac_c_kind),
    .cmd_mac_c_reg  (north_mac_c_reg),
    .cmd_mac_c_byp  (north_mac_c_byp),
    .cmd_alu_valid  (north_alu_valid),
    .cmd_alu_exec   (north_alu_exec),
    .cmd_alu_func   (north_alu_func),
    .cmd_alu_etype  (north_alu_etype),
    .cmd_alu_masked (north_alu_masked),
    .cmd_alu_vm     (north_alu_vm),
    .cmd_alu_group  (north_alu_group),
    .cmd_alu_vd     (north_alu_vd),
    .cmd_alu_keep   (north_alu_keep),
    .cmd_alu_a_kind (north_alu_a_kind),
    .cmd_alu_a_reg  (north_alu_a_reg),
    .cmd_alu_a_byp  (north_alu_a_byp),
    .cmd_alu_b_kind (north_alu_b_kind),
    .cmd_alu_b_reg  (north_alu_b_reg),
    .cmd_alu_b_byp  (north_alu_b_byp),
    .cmd_ld_valid   (north_ld_valid),
    .cmd_ld_etype   (north_ld_etype),
    .cmd_ld_masked  (north_ld_masked),
    .cmd_ld_vm      (north_ld_vm),
    .cmd_ld_group   (north_ld_group),
    .cmd_ld_vd      (north_ld_vd),
    .cmd_ld_slot    (north_ld_slot),
    .cmd_st_valid   (north_st_valid),
    .cmd_st_group   (north_st_group),
    .cmd_st_kind    (north_st_kind),
    .cmd_st_reg     (north_st_reg),
    .cmd_st_byp     (north_st_byp),
    .msum_valid     (),
    .msum_group     (),
    .msum_any16     (msum_any16[7:4]),
    .msum_any32     (msum_any32[7:4]),
    .red_valid      (),
    .red_wide       (),
    .red_data       (lane_red_data[63:32]),
    .red_sum        (32'd0)
  );

  vlane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .lane_id        (2'd2),
    .ld_valid       (lane_ld_valid[2]),
    .ld_data        (lane_ld_data[383:256]),
    .st_valid       (lane_st_valid[2]),
    .st_data        (lane_st_data[383:256]),
    .cmd_mac_valid  (south_mac_valid),
    .cmd_mac_exec   (south_mac_exec),
    .cmd_mac_accum  (south_mac_accum),
    .cmd_mac_etype  (south_mac_etype),
    .cmd_mac_masked (south_mac_masked),
    .cmd_mac_vm     (south_mac_vm),
    .cmd_mac_group  (south_mac_group),
    .cmd_mac_vd     (south_mac_vd),
    .cmd_mac_a_kind (south_mac_a_kind),
    .cmd_mac_a_reg  (south_mac_a_reg),
    .cmd_mac_a_byp  (south_mac_a_byp),
    .cmd_mac_b_kind (south_mac_b_kind),
    .cmd_mac_b_reg  (south_mac_b_reg),
    .cmd_mac_b_byp  (south_mac_b_byp),
    .cmd_mac_c_kind (south_mac_c_kind),
    .cmd_mac_c_reg  (south_mac_c_reg),
    .cmd_mac_c_byp  (south_mac_c_byp),
    .cmd_alu_valid  (south_alu_valid),
    .cmd_alu_exec   (south_alu_exec),
    .cmd_alu_func   (south_alu_func),
    .cmd_alu_etype  (south_alu_etype),
    .cmd_alu_masked (south_alu_masked),
    .cmd_alu_vm     (south_alu_vm),
    .cmd_alu_group  (south_alu_group),
    .cmd_alu_vd     (south_alu_vd),
    .cmd_alu_keep   (south_alu_keep),
    .cmd_alu_a_kind (south_alu_a_kind),
    .cmd_alu_a_reg  (south_alu_a_reg),
    .cmd_alu_a_byp  (south_alu_a_byp),
    .cmd_alu_b_kind (south_alu_b_kind),
    .cmd_alu_b_reg  (south_alu_b_reg),
    .cmd_alu_b_byp  (south_alu_b_byp),
    .cmd_ld_valid   (south_ld_valid),
    .cmd_ld_etype   (south_ld_etype),
    .cmd_ld_masked  (south_ld_masked),
    .cmd_ld_vm      (south_ld_vm),
    .cmd_ld_group   (south_ld_group),
    .cmd_ld_vd      (south_ld_vd),
    .cmd_ld_slot    (south_ld_slot),
    .cmd_st_valid   (south_st_valid),
    .cmd_st_group   (south_st_group),
    .cmd_st_kind    (south_st_kind),
    .cmd_st_reg     (south_st_reg),
    .cmd_st_byp     (south_st_byp),
    .msum_valid     (),
    .msum_group     (),
    .msum_any16     (msum_any16[11:8]),
    .msum_any32     (msum_any32[11:8]),
    .red_valid      (),
    .red_wide       (),
    .red_data       (lane_red_data[95:64]),
    .red_sum        (32'd0)
  );

  vlane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .lane_id        (2'd3),
    .ld_valid       (lane_ld_valid[3]),
    .ld_data        (lane_ld_data[511:384]),
    .st_valid       (lane_st_valid[3]),
    .st_data        (lane_st_data[511:384]),
    .cmd_mac_valid  (south_mac_valid),
    .cmd_mac_exec   (south_mac_exec),
    .cmd_mac_accum  (south_mac_accum),
    .cmd_mac_etype  (south_mac_etype),
    .cmd_mac_masked (south_mac_masked),
    .cmd_mac_vm     (south_mac_vm),
    .cmd_mac_group  (south_mac_group),
    .cmd_mac_vd     (south_mac_vd),
    .cmd_mac_a_kind (south_mac_a_kind),
    .cmd_mac_a_reg  (south_mac_a_reg),
    .cmd_mac_a_byp  (south_mac_a_byp),
    .cmd_mac_b_kind (south_mac_b_kind),
    .cmd_mac_b_reg  (south_mac_b_reg),
    .cmd_mac_b_byp  (south_mac_b_byp),
    .cmd_mac_c_kind (south_mac_c_kind),
    .cmd_mac_c_reg  (south_mac_c_reg),
    .cmd_mac_c_byp  (south_mac_c_byp),
    .cmd_alu_valid  (south_alu_valid),
    .cmd_alu_exec   (south_alu_exec),
    .cmd_alu_func   (south_alu_func),
    .cmd_alu_etype  (south_alu_etype),
    .cmd_alu_masked (south_alu_masked),
    .cmd_alu_vm     (south_alu_vm),
    .cmd_alu_group  (south_alu_group),
    .cmd_alu_vd     (south_alu_vd),
    .cmd_alu_keep   (south_alu_keep),
    .cmd_alu_a_kind (south_alu_a_kind),
    .cmd_alu_a_reg  (south_alu_a_reg),
    .cmd_alu_a_byp  (south_alu_a_byp),
    .cmd_alu_b_kind (south_alu_b_kind),
    .cmd_alu_b_reg  (south_alu_b_reg),
    .cmd_alu_b_byp  (south_alu_b_byp),
    .cmd_ld_valid   (south_ld_valid),
    .cmd_ld_etype   (south_ld_etype),
    .cmd_ld_masked  (south_ld_masked),
    .cmd_ld_vm      (south_ld_vm),
    .cmd_ld_group   (south_ld_group),
    .cmd_ld_vd      (south_ld_vd),
    .cmd_ld_slot    (south_ld_slot),
    .cmd_st_valid   (south_st_valid),
    .cmd_st_group   (south_st_group),
    .cmd_st_kind    (south_st_kind),
    .cmd_st_reg     (south_st_reg),
    .cmd_st_byp     (south_st_byp),
    .msum_valid     (),
    .msum_group     (),
    .msum_any16     (msum_any16[15:12]),
    .msum_any32     (msum_any32[15:12]),
    .red_valid      (),
    .red_wide       (),
    .red_data       (lane_red_data[127:96]),
    .red_sum        (32'd0)
  );

  // =========================================================================
  // Reduction
  // =========================================================================

  vu_reduce u_reduce (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .red_valid     (red_valid),
    .red_wide      (red_wide),
    .lane_red_data (lane_red_data),
    .red_sum       (red_sum)
  );

  // =========================================================================
  // Register port
  // =========================================================================

  logic        port_request;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_acknowledge;
  logic [31:0] port_rdata;

  vu_reg_front u_reg_front (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .port_request     (port_request),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_acknowledge (port_acknowledge),
    .port_rdata       (port_rdata)
  );

  vu_csr #(
    .LANE_MULTS (vu_pkg::LANE_MULTS)
  ) u_csr (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .port_request     (port_request),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_acknowledge (port_acknowledge),
    .port_rdata       (port_rdata),
    .stat_idle        (stat_idle),
    .evt_ops          (evt_ops),
    .evt_mac          (evt_mac),
    .evt_alu          (evt_alu),
    .evt_ld           (evt_ld),
    .evt_st           (evt_st),
    .evt_load_error   (evt_load_error)
  );

  // =========================================================================
  // Scan
  // =========================================================================

  // The top's own chains are stitched in layout, chain 39 on reg_clk
  assign scan_out[39:36] = 4'b0000;

endmodule
