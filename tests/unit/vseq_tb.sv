// ===========================================================================
// vseq_tb.sv : sequencer testbench with a lane model
// ===========================================================================

`timescale 1ns/1ps

module vseq_tb #(
  parameter int LANE_MULTS = 16
);

  import vu_pkg::*;

  localparam int EXTRA      = 16 / LANE_MULTS - 1;
  localparam int RING       = 64;
  localparam int CLASS_MAC  = 0;
  localparam int CLASS_ALU  = 1;
  localparam int CLASS_LD   = 2;
  localparam int CLASS_ST   = 3;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        op_valid;
  logic [95:0] op_data;
  logic        op_ready;
  logic        ld_valid;
  logic        st_credit;
  logic [3:0]  msum_valid;
  logic [15:0] msum_group;
  logic [15:0] msum_any16;
  logic [15:0] msum_any32;

  logic        cmd_mac_valid;
  logic        cmd_mac_exec;
  logic        cmd_mac_accum;
  logic [1:0]  cmd_mac_etype;
  logic        cmd_mac_masked;
  logic [1:0]  cmd_mac_vm;
  logic [3:0]  cmd_mac_group;
  logic [4:0]  cmd_mac_vd;
  logic [1:0]  cmd_mac_a_kind;
  logic [4:0]  cmd_mac_a_reg;
  logic [3:0]  cmd_mac_a_byp;
  logic [1:0]  cmd_mac_b_kind;
  logic [4:0]  cmd_mac_b_reg;
  logic [3:0]  cmd_mac_b_byp;
  logic [1:0]  cmd_mac_c_kind;
  logic [4:0]  cmd_mac_c_reg;
  logic [3:0]  cmd_mac_c_byp;
  logic        cmd_alu_valid;
  logic        cmd_alu_exec;
  logic [3:0]  cmd_alu_func;
  logic [1:0]  cmd_alu_etype;
  logic        cmd_alu_masked;
  logic [1:0]  cmd_alu_vm;
  logic [3:0]  cmd_alu_group;
  logic [4:0]  cmd_alu_vd;
  logic [1:0]  cmd_alu_keep;
  logic [1:0]  cmd_alu_a_kind;
  logic [4:0]  cmd_alu_a_reg;
  logic [3:0]  cmd_alu_a_byp;
  logic [1:0]  cmd_alu_b_kind;
  logic [4:0]  cmd_alu_b_reg;
  logic [3:0]  cmd_alu_b_byp;
  logic        cmd_ld_valid;
  logic [1:0]  cmd_ld_etype;
  logic        cmd_ld_masked;
  logic [1:0]  cmd_ld_vm;
  logic [3:0]  cmd_ld_group;
  logic [4:0]  cmd_ld_vd;
  logic [5:0]  cmd_ld_slot;
  logic        cmd_st_valid;
  logic [3:0]  cmd_st_group;
  logic [1:0]  cmd_st_kind;
  logic [4:0]  cmd_st_reg;
  logic [3:0]  cmd_st_byp;
  logic        stat_idle;
  logic [2:0]  evt_ops;
  logic        evt_mac;
  logic        evt_alu;
  logic        evt_ld;
  logic        evt_st;
  logic        evt_load_error;
  logic [3:0]  scan_out;

  vseq #(
    .LANE_MULTS (LANE_MULTS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_ready       (op_ready),
    .ld_valid       (ld_valid),
    .st_credit      (st_credit),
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

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // =========================================================================
  // Element arithmetic, shared by the lane model and the reference
  // =========================================================================

  function automatic logic [511:0] active_bits(int etype, bit masked, logic [511:0] mask);
    logic [511:0] bits;
    if (!masked) begin
      return '1;
    end
    bits = '0;
    if ((etype == 1) || (etype == 3)) begin
      for (int e = 0; e < 32; e++) begin
        if (mask[16*e]) begin
          bits[16*e +: 16] = 16'hffff;
        end
      end
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (mask[32*e]) begin
          bits[32*e +: 32] = 32'hffffffff;
        end
      end
    end
    return bits;
  endfunction

  function automatic logic [15:0] half_op(int opcode, logic [15:0] a, logic [15:0] b);
    case (opcode)
      3:       return a + b;
      4:       return a - b;
      5:       return a & b;
      6:       return a | b;
      7:       return a ^ b;
      8:       return ($signed(a) < $signed(b)) ? 16'd1 : 16'd0;
      9:       return (a == b) ? 16'd1 : 16'd0;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [31:0] word_op(int opcode, logic [31:0] a, logic [31:0] b);
    case (opcode)
      3:       return a + b;
      4:       return a - b;
      5:       return a & b;
      6:       return a | b;
      7:       return a ^ b;
      8:       return ($signed(a) < $signed(b)) ? 32'd1 : 32'd0;
      9:       return (a == b) ? 32'd1 : 32'd0;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [511:0] alu_value(int opcode, int etype, logic [511:0] a, logic [511:0] b);
    logic [511:0] value;
    for (int e = 0; e < 16; e++) begin
      if (etype == 2) begin
        value[32*e +: 32] = word_op(opcode, a[32*e +: 32], b[32*e +: 32]);
      end else if ((etype == 0) && (opcode >= 8)) begin
        value[32*e +: 32] = 32'(half_op(opcode, a[32*e +: 16], b[32*e +: 16]));
      end else begin
        value[32*e +: 16]      = half_op(opcode, a[32*e +: 16], b[32*e +: 16]);
        value[32*e + 16 +: 16] = half_op(opcode, a[32*e + 16 +: 16], b[32*e + 16 +: 16]);
      end
    end
    return value;
  endfunction

  function automatic logic [15:0] q15(logic [15:0] a, logic [15:0] b);
    longint product;
    product = longint'($signed(a)) * longint'($signed(b));
    return 16'(product >>> 15);
  endfunction

  function automatic logic [511:0] mac_value(bit accum, int etype, logic [511:0] a, logic [511:0] b, logic [511:0] c);
    logic [511:0] value;
    longint       real_part;
    longint       imag_part;
    longint       product;
    for (int e = 0; e < 16; e++) begin
      if (etype == 2) begin
        product = longint'($signed(a[32*e +: 32])) * longint'($signed(b[32*e +: 32]));
        value[32*e +: 32] = 32'(product >>> 31) + (accum ? c[32*e +: 32] : 32'd0);
      end else if (etype == 1) begin
        value[32*e +: 16]      = q15(a[32*e +: 16], b[32*e +: 16]) + (accum ? c[32*e +: 16] : 16'd0);
        value[32*e + 16 +: 16] = q15(a[32*e + 16 +: 16], b[32*e + 16 +: 16]) + (accum ? c[32*e + 16 +: 16] : 16'd0);
      end else begin
        real_part = longint'($signed(a[32*e +: 16])) * longint'($signed(b[32*e +: 16])) - longint'($signed(a[32*e + 16 +: 16])) * longint'($signed(b[32*e + 16 +: 16]));
        imag_part = longint'($signed(a[32*e +: 16])) * longint'($signed(b[32*e + 16 +: 16])) + longint'($signed(a[32*e + 16 +: 16])) * longint'($signed(b[32*e +: 16]));
        value[32*e +: 16]      = 16'(real_part >>> 15) + (accum ? c[32*e +: 16] : 16'd0);
        value[32*e + 16 +: 16] = 16'(imag_part >>> 15) + (accum ? c[32*e + 16 +: 16] : 16'd0);
      end
    end
    return value;
  endfunction

  function automatic logic [511:0] reduction_value(int etype, logic [511:0] a, logic [511:0] active);
    logic [31:0] sum32;
    logic [15:0] sum_real;
    logic [15:0] sum_imag;
    sum32    = '0;
    sum_real = '0;
    sum_imag = '0;
    for (int e = 0; e < 32; e++) begin
      if (active[16*e]) begin
        if ((e % 2) == 0) begin
          sum_real = sum_real + a[16*e +: 16];
        end else begin
          sum_imag = sum_imag + a[16*e +: 16];
        end
      end
    end
    for (int e = 0; e < 16; e++) begin
      if (active[32*e]) begin
        sum32 = sum32 + a[32*e +: 32];
      end
    end
    if (etype == 2) begin
      return 512'(sum32);
    end else if (etype == 0) begin
      return 512'({sum_imag, sum_real});
    end
    return 512'(sum_real + sum_imag);
  endfunction

  function automatic logic [511:0] reduction_bits(int etype);
    return (etype == 1) ? 512'hffff : 512'hffffffff;
  endfunction

  function automatic bit group_active(int etype, bit masked, logic [511:0] mask);
    return active_bits(etype, masked, mask) != '0;
  endfunction

  // Source of the inactive elements of a masked ALU result
  function automatic int expected_keep(bit masked, int opcode, int vd, int vs1, int vs2);
    if (!masked || (opcode == OP_RSUM)) begin
      return 0;
    end else if (vd == vs2) begin
      return 2;
    end else if (vd == vs1) begin
      return 1;
    end
    return 0;
  endfunction

  // =========================================================================
  // Test state
  // =========================================================================

  int errors;
  int errors_at_start;
  int edge_count;
  string test_name;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%s] edge %0d: %s", test_name, edge_count, message);
    end
  endtask

  // Lane registers, the mask shadow of the lanes, and the reference registers
  logic [511:0] lane_reg [32][16];
  logic [511:0] mask_shadow [4][16];
  logic [511:0] ref_beats [$];
  logic [511:0] ref_stores [$];
  logic [511:0] ref_reg [32][16];

  // Loads still to write, in program order, with their first buffer slot
  typedef struct {
    int          vd;
    int          etype;
    bit          masked;
    int          vm;
    int          first_slot;
    int          issued;
    logic [15:0] left;
  } load_record_t;

  // Program, accepted ops and their load and store groups
  logic [95:0]  program_ops [$];
  logic [95:0]  accepted_ops [$];
  logic [511:0] beat_data [$];
  int           beat_ready_edge [$];
  logic [511:0] lane_buffer [LOAD_BUFFER];
  int           lane_buffer_edge [LOAD_BUFFER];
  bit           lane_buffer_held [LOAD_BUFFER];
  load_record_t expected_loads [$];
  int           next_load_slot;
  int           expected_store_reg [$];
  int           expected_store_group [$];
  int           beat_vd [$];
  int           beat_group [$];
  int           mask_groups [4];
  logic [511:0] store_beats [$];
  int           beats_sent;

  // Test controls
  int  credit_hold_until;
  int  credit_rate;
  int  op_gap_rate;
  int  beat_gap_rate;
  int  beat_delay;
  bit  fast_beats;
  bit  mask_beats;
  bit  mask_sparse;

  // Measurements
  int  first_accept_edge;
  int  first_mac_edge;
  int  last_store_edge;
  int  mac_groups;
  int  alu_groups;
  int  load_pin_edge [32][16];
  int  max_load_to_store;
  int  mask_result_edge [4][16];
  int  max_mask_distance;

  function automatic logic [95:0] make_op(int opcode, int etype, int vd, int vs1, int vs2, bit masked, int vm, int groups);
    logic [95:0] op;
    op                          = {$urandom(), $urandom(), $urandom()};
    op[F_OPCODE_LO +: 4]        = 4'(opcode);
    op[F_ETYPE_LO +: 2]         = 2'(etype);
    op[F_VD_LO +: 5]            = 5'(vd);
    op[F_VS1_LO +: 5]           = 5'(vs1);
    op[F_VS2_LO +: 5]           = 5'(vs2);
    op[F_MASKED]                = masked;
    op[F_VM_LO +: 2]            = 2'(vm);
    op[F_GROUPS_LO +: 16]       = 16'(groups);
    return op;
  endfunction

  task automatic push(logic [95:0] op);
    program_ops.push_back(op);
  endtask

  // =========================================================================
  // Lane model
  // =========================================================================

  // Commands by class and grant edge
  bit           cmd_live    [4][RING];
  int           cmd_edge    [4][RING];
  bit           cmd_exec    [4][RING];
  int           cmd_op      [4][RING];
  int           cmd_etype   [4][RING];
  bit           cmd_masked  [4][RING];
  int           cmd_vm      [4][RING];
  int           cmd_group   [4][RING];
  int           cmd_vd      [4][RING];
  int           cmd_keep    [4][RING];
  int           cmd_kind    [4][RING][3];
  int           cmd_reg     [4][RING][3];
  int           cmd_byp     [4][RING][3];
  logic [511:0] cmd_macro   [4][RING][3];
  logic [511:0] cmd_mask    [4][RING];
  logic [511:0] cmd_beat    [RING];
  int           cmd_slot    [RING];
  logic [511:0] result      [4][RING];
  logic [511:0] result_bits [4][RING];
  bit           result_done [4][RING];

  // Operand registers of each pipeline, held between read steps
  logic [511:0] operand [4][3];
  bit           operand_loaded [4][3];
  logic [511:0] exec_operand [4][RING][3];
  int           last_mac_exec;

  // Summaries returned at the next edge
  logic [3:0]   next_msum_valid;
  logic [15:0]  next_msum_group;
  logic [15:0]  next_msum_any16;
  logic [15:0]  next_msum_any32;

  task automatic return_summary(int vd, int group, logic [511:0] row);
    if (next_msum_valid[vd]) begin
      fail($sformatf("two summaries of v%0d returned in one cycle", vd));
    end
    next_msum_valid[vd]        = 1'b1;
    next_msum_group[4*vd +: 4] = 4'(group);
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < 8; e++) begin
        if (row[128*lane + 16*e]) begin
          next_msum_any16[4*lane + vd] = 1'b1;
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (row[128*lane + 32*e]) begin
          next_msum_any32[4*lane + vd] = 1'b1;
        end
      end
    end
  endtask

  function automatic int write_delay(int cls);
    return (cls == CLASS_MAC) ? 8 + EXTRA : 8;
  endfunction

  function automatic int merge_stage(int cls);
    if (cls == CLASS_MAC) begin
      return 5 + EXTRA;
    end else if (cls == CLASS_ALU) begin
      return 3;
    end
    return 1;
  endfunction

  task automatic capture(int cls, bit valid, bit exec, int op, int etype, bit masked, int vm, int group, int vd,
                         int kind0, int reg0, int byp0, int kind1, int reg1, int byp1, int kind2, int reg2, int byp2);
    int slot;
    int grant;
    grant = edge_count - 1;
    slot  = grant % RING;
    cmd_live[cls][slot]    = valid;
    cmd_edge[cls][slot]    = grant;
    result_done[cls][slot] = 1'b0;
    if (!valid) begin
      return;
    end
    cmd_exec[cls][slot]   = exec;
    cmd_op[cls][slot]     = op;
    cmd_etype[cls][slot]  = etype;
    cmd_masked[cls][slot] = masked;
    cmd_vm[cls][slot]     = vm;
    cmd_group[cls][slot]  = group;
    cmd_vd[cls][slot]     = vd;
    cmd_kind[cls][slot][0] = kind0;
    cmd_reg[cls][slot][0]  = reg0;
    cmd_byp[cls][slot][0]  = byp0;
    cmd_kind[cls][slot][1] = kind1;
    cmd_reg[cls][slot][1]  = reg1;
    cmd_byp[cls][slot][1]  = byp1;
    cmd_kind[cls][slot][2] = kind2;
    cmd_reg[cls][slot][2]  = reg2;
    cmd_byp[cls][slot][2]  = byp2;
  endtask

  function automatic bit live_at(int cls, int grant);
    int slot;
    if (grant < 0) begin
      return 1'b0;
    end
    slot = grant % RING;
    return cmd_live[cls][slot] && (cmd_edge[cls][slot] == grant);
  endfunction

  // Bypass source: class and producer stage seen in the consumer's C1
  task automatic bypass_value(int source, int consumer_grant, int vreg, int group, output logic [511:0] value,
                              output logic [511:0] bits);
    int cls;
    int stage;
    int grant;
    int slot;
    if (source <= 1) begin
      cls   = CLASS_MAC;
      stage = 6 + EXTRA + source;
    end else if (source <= 5) begin
      cls   = CLASS_ALU;
      stage = source + 2;
    end else if (source <= 11) begin
      cls   = CLASS_LD;
      stage = source - 4;
    end else begin
      fail($sformatf("bypass source %0d does not exist", source));
      value = 'x;
      bits  = '1;
      return;
    end
    grant = consumer_grant + 1 - stage;
    slot  = grant % RING;
    value = 'x;
    bits  = '1;
    if (!live_at(cls, grant) || !cmd_exec[cls][slot]) begin
      fail($sformatf("bypass source %0d names no producer (grant %0d)", source, grant));
      return;
    end
    if (!result_done[cls][slot]) begin
      fail($sformatf("bypass source %0d names a result not yet computed", source));
      return;
    end
    if ((cls == CLASS_ALU) && (cmd_op[cls][slot] == OP_RSUM)) begin
      fail("a reduction result was bypassed");
    end
    if ((cmd_vd[cls][slot] != vreg) || (cmd_group[cls][slot] != group)) begin
      fail($sformatf("bypass source %0d holds v%0d group %0d, not v%0d group %0d", source, cmd_vd[cls][slot],
                     cmd_group[cls][slot], vreg, group));
    end
    value = result[cls][slot];
    bits  = result_bits[cls][slot];
  endtask

  // One cycle of the lanes, the cycle that started at edge now
  task automatic lane_cycle(int now);
    int           write_class [$];
    int           write_slot [$];
    int           bank_reads [4];
    int           bank_writes [4];
    int           slot;
    int           grant;
    logic [511:0] value;
    logic [511:0] bits;
    logic [511:0] mask;
    logic [511:0] row;
    int           need;
    int           buffer_slot;

    // Writes landing in this cycle
    for (int cls = 0; cls < 3; cls++) begin
      grant = now - write_delay(cls);
      if (live_at(cls, grant) && cmd_exec[cls][grant % RING]) begin
        write_class.push_back(cls);
        write_slot.push_back(grant % RING);
      end
    end

    // C0: macro reads and load buffer
    for (int bank = 0; bank < 4; bank++) begin
      bank_reads[bank] = 0;
    end
    for (int cls = 0; cls < 4; cls++) begin
      grant = now - 2;
      if (!live_at(cls, grant)) begin
        continue;
      end
      slot = grant % RING;
      if (cls == CLASS_LD) begin
        buffer_slot = cmd_slot[slot];
        if ((buffer_slot >= LOAD_BUFFER) || !lane_buffer_held[buffer_slot] || (lane_buffer_edge[buffer_slot] > now)) begin
          fail($sformatf("load command reads slot %0d, which holds no unread beat", buffer_slot));
          cmd_beat[slot] = 'x;
        end else begin
          cmd_beat[slot]                = lane_buffer[buffer_slot];
          lane_buffer_held[buffer_slot] = 1'b0;
        end
        continue;
      end
      for (int k = 0; k < 3; k++) begin
        if ((cmd_kind[cls][slot][k] == 1) || (cmd_kind[cls][slot][k] == 3)) begin
          bank_reads[cmd_reg[cls][slot][k] % 4]++;
          for (int w = 0; w < write_class.size(); w++) begin
            if ((cmd_vd[write_class[w]][write_slot[w]] == cmd_reg[cls][slot][k]) &&
                (cmd_group[write_class[w]][write_slot[w]] == cmd_group[cls][slot])) begin
              fail($sformatf("v%0d group %0d read in the cycle it is written", cmd_reg[cls][slot][k], cmd_group[cls][slot]));
            end
          end
          cmd_macro[cls][slot][k] = lane_reg[cmd_reg[cls][slot][k]][cmd_group[cls][slot]];
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_reads[bank] > 1) begin
        fail($sformatf("bank %0d read %0d times in one cycle", bank, bank_reads[bank]));
      end
    end

    // C1: mask lookup
    // The mask is taken from the shadow in C1, as the lanes take it, because a
    // younger load can update the shadow row before an older masked op
    // reaches its merge stage.
    for (int cls = 0; cls < 3; cls++) begin
      grant = now - 3;
      if (live_at(cls, grant)) begin
        slot = grant % RING;
        cmd_mask[cls][slot] = mask_shadow[cmd_vm[cls][slot]][cmd_group[cls][slot]];
      end
    end

    // C1: operands into the operand registers, stores into the store register
    for (int cls = 0; cls < 4; cls++) begin
      grant = now - 3;
      if (!live_at(cls, grant) || (cls == CLASS_LD)) begin
        continue;
      end
      slot = grant % RING;
      for (int k = 0; k < 3; k++) begin
        case (cmd_kind[cls][slot][k])
          1: begin
            operand[cls][k] = cmd_macro[cls][slot][k];
          end
          2: begin
            bypass_value(cmd_byp[cls][slot][k], grant, cmd_reg[cls][slot][k], cmd_group[cls][slot], value, bits);
            if (bits != '1) begin
              fail("a partial result was bypassed without a macro read");
            end
            operand[cls][k] = value;
          end
          3: begin
            bypass_value(cmd_byp[cls][slot][k], grant, cmd_reg[cls][slot][k], cmd_group[cls][slot], value, bits);
            operand[cls][k] = (value & bits) | (cmd_macro[cls][slot][k] & ~bits);
          end
          default: begin
          end
        endcase
        if (cmd_kind[cls][slot][k] != 0) begin
          operand_loaded[cls][k] = 1'b1;
        end
      end
      if (cls == CLASS_ST) begin
        store_beats.push_back(operand[cls][0]);
        last_store_edge = grant + 6;
        if (load_pin_edge[cmd_reg[cls][slot][0]][cmd_group[cls][slot]] >= 0) begin
          if (grant + 6 - load_pin_edge[cmd_reg[cls][slot][0]][cmd_group[cls][slot]] > max_load_to_store) begin
            max_load_to_store = grant + 6 - load_pin_edge[cmd_reg[cls][slot][0]][cmd_group[cls][slot]];
          end
        end
        continue;
      end
      if (cmd_exec[cls][slot]) begin
        need = (cls == CLASS_MAC) ? 3'b011 : 3'b001;
        if ((cls == CLASS_MAC) && ((cmd_op[cls][slot] == OP_MAC) || cmd_masked[cls][slot])) begin
          need = 3'b111;
        end
        if ((cls == CLASS_ALU) && (cmd_op[cls][slot] != OP_RSUM)) begin
          need = 3'b011;
        end
        for (int k = 0; k < 3; k++) begin
          if (need[k] && !operand_loaded[cls][k]) begin
            fail($sformatf("exec step of class %0d without operand %0d", cls, k));
          end
          exec_operand[cls][slot][k] = operand[cls][k];
          operand_loaded[cls][k]     = 1'b0;
        end
      end
    end

    // Write merge of loads (C1), ALU (C3) and MAC (C5 of the longer pipeline)
    for (int cls = 0; cls < 3; cls++) begin
      grant = now - 2 - merge_stage(cls);
      if (!live_at(cls, grant) || !cmd_exec[cls][grant % RING]) begin
        continue;
      end
      slot = grant % RING;
      mask = cmd_mask[cls][slot];
      bits = active_bits(cmd_etype[cls][slot], cmd_masked[cls][slot], mask);
      if (cls == CLASS_LD) begin
        result[cls][slot]      = cmd_beat[slot];
        result_bits[cls][slot] = bits;
      end else if (cls == CLASS_ALU) begin
        if (cmd_op[cls][slot] == OP_RSUM) begin
          result[cls][slot]      = reduction_value(cmd_etype[cls][slot], exec_operand[cls][slot][0], bits);
          result_bits[cls][slot] = reduction_bits(cmd_etype[cls][slot]);
        end else begin
          result[cls][slot]      = alu_value(cmd_op[cls][slot], cmd_etype[cls][slot], exec_operand[cls][slot][0], exec_operand[cls][slot][1]);
          result_bits[cls][slot] = bits;
          if (cmd_keep[cls][slot] != 0) begin
            value                  = exec_operand[cls][slot][(cmd_keep[cls][slot] == 2) ? 1 : 0];
            result[cls][slot]      = (result[cls][slot] & bits) | (value & ~bits);
            result_bits[cls][slot] = '1;
          end
        end
        if (cmd_vd[cls][slot] < 4) begin
          mask_result_edge[cmd_vd[cls][slot]][cmd_group[cls][slot]] = now + 1;
        end
      end else begin
        value = mac_value(cmd_op[cls][slot] == OP_MAC, cmd_etype[cls][slot], exec_operand[cls][slot][0], exec_operand[cls][slot][1], exec_operand[cls][slot][2]);
        result[cls][slot]      = (value & bits) | (exec_operand[cls][slot][2] & ~bits);
        result_bits[cls][slot] = '1;
      end
      result_done[cls][slot] = 1'b1;
    end

    // C6: writes, and the shadow update of MAC and ALU ops
    for (int bank = 0; bank < 4; bank++) begin
      bank_writes[bank] = 0;
    end
    for (int w = 0; w < write_class.size(); w++) begin
      int cls;
      int vd;
      int group;
      cls   = write_class[w];
      slot  = write_slot[w];
      vd    = cmd_vd[cls][slot];
      group = cmd_group[cls][slot];
      if (!result_done[cls][slot]) begin
        fail("write of a result never computed");
      end
      bank_writes[vd % 4]++;
      lane_reg[vd][group] = (lane_reg[vd][group] & ~result_bits[cls][slot]) | (result[cls][slot] & result_bits[cls][slot]);
      if ((vd < 4) && (cls != CLASS_LD)) begin
        mask_shadow[vd][group] = (mask_shadow[vd][group] & ~result_bits[cls][slot]) | (result[cls][slot] & result_bits[cls][slot]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_writes[bank] > 1) begin
        fail($sformatf("bank %0d written %0d times in one cycle", bank, bank_writes[bank]));
      end
    end

    // C3: a load's mask write reaches the shadow
    grant = now - 5;
    slot  = grant % RING;
    if (live_at(CLASS_LD, grant) && (cmd_vd[CLASS_LD][slot] < 4)) begin
      int vd;
      int group;
      vd    = cmd_vd[CLASS_LD][slot];
      group = cmd_group[CLASS_LD][slot];
      mask_shadow[vd][group] = (mask_shadow[vd][group] & ~result_bits[CLASS_LD][slot]) | (result[CLASS_LD][slot] & result_bits[CLASS_LD][slot]);
    end

    // Mask summaries, driven from the next edge
    // The lanes return a MAC or ALU op's summaries with its write in C6 (C6 +
    // EXTRA for the MAC), so they are computed here in C5 from the write of
    // the next cycle. A load's come from its result in C2 and return in C3.
    // Each row follows the shadow updates of the cycle, because the lane
    // forwards a row that it updates at the end of the cycle.
    next_msum_valid = 4'b0000;
    next_msum_group = 16'h0000;
    next_msum_any16 = 16'h0000;
    next_msum_any32 = 16'h0000;
    for (int cls = 0; cls < 3; cls++) begin
      int vd;
      int group;
      grant = (cls == CLASS_LD) ? now - 4 : now + 1 - write_delay(cls);
      slot  = grant % RING;
      if (!live_at(cls, grant) || !cmd_exec[cls][slot] || (cmd_vd[cls][slot] >= 4)) begin
        continue;
      end
      if (!result_done[cls][slot]) begin
        fail("mask summary of a result never computed");
      end
      vd    = cmd_vd[cls][slot];
      group = cmd_group[cls][slot];
      row   = (mask_shadow[vd][group] & ~result_bits[cls][slot]) | (result[cls][slot] & result_bits[cls][slot]);
      return_summary(vd, group, row);
    end
  endtask

  // =========================================================================
  // Command checks at grant
  // =========================================================================

  bit trace;

  function automatic int lowest_group(logic [15:0] groups);
    for (int g = 0; g < 16; g++) begin
      if (groups[g]) begin
        return g;
      end
    end
    return -1;
  endfunction

  function automatic bit loads_share(load_record_t older, load_record_t younger);
    return (older.vd == younger.vd) || (older.masked && (older.vm == younger.vd))
           || (younger.masked && (younger.vm == older.vd));
  endfunction

  task automatic check_grants();
    int reads [4];
    int masked_group;
    int load_index;
    int load_group;
    int load_slot;
    if (trace && (cmd_mac_valid || cmd_alu_valid || cmd_ld_valid || cmd_st_valid)) begin
      $display("%6d mac %0d%0d v%0d.%0d a%0d/%0d b%0d/%0d c%0d/%0d | alu %0d%0d f%0d v%0d.%0d a%0d/%0d b%0d/%0d | ld %0d v%0d.%0d | st %0d v%0d.%0d k%0d/%0d",
               edge_count - 1, cmd_mac_valid, cmd_mac_exec, cmd_mac_vd, cmd_mac_group, cmd_mac_a_kind, cmd_mac_a_byp,
               cmd_mac_b_kind, cmd_mac_b_byp, cmd_mac_c_kind, cmd_mac_c_byp, cmd_alu_valid, cmd_alu_exec, cmd_alu_func,
               cmd_alu_vd, cmd_alu_group, cmd_alu_a_kind, cmd_alu_a_byp, cmd_alu_b_kind, cmd_alu_b_byp, cmd_ld_valid,
               cmd_ld_vd, cmd_ld_group, cmd_st_valid, cmd_st_reg, cmd_st_group, cmd_st_kind, cmd_st_byp);
    end
    for (int bank = 0; bank < 4; bank++) begin
      reads[bank] = 0;
    end
    if (cmd_mac_valid) begin
      if (cmd_mac_a_kind[0]) reads[cmd_mac_a_reg[1:0]]++;
      if (cmd_mac_b_kind[0]) reads[cmd_mac_b_reg[1:0]]++;
      if (cmd_mac_c_kind[0]) reads[cmd_mac_c_reg[1:0]]++;
      if ((EXTRA > 0) && (edge_count - 1 - last_mac_exec <= EXTRA)) begin
        fail("MAC step inside the multiplier's extra cycles");
      end
      if (cmd_mac_exec) begin
        last_mac_exec = edge_count - 1;
        mac_groups++;
        if (first_mac_edge < 0) begin
          first_mac_edge = edge_count - 1;
        end
      end
      if (cmd_mac_exec && cmd_mac_masked) begin
        masked_group = int'(cmd_mac_group);
        if ((mask_result_edge[cmd_mac_vm][masked_group] >= 0) && (edge_count + 2 - mask_result_edge[cmd_mac_vm][masked_group] > max_mask_distance)) begin
          max_mask_distance = edge_count + 2 - mask_result_edge[cmd_mac_vm][masked_group];
        end
      end
    end
    if (cmd_alu_valid) begin
      if (cmd_alu_a_kind[0]) reads[cmd_alu_a_reg[1:0]]++;
      if (cmd_alu_b_kind[0]) reads[cmd_alu_b_reg[1:0]]++;
      if (cmd_alu_exec) begin
        alu_groups++;
      end
      if ((cmd_alu_func < 3) || (cmd_alu_func > 10)) begin
        fail("ALU command with a non-ALU opcode");
      end
      if (cmd_alu_keep != expected_keep(cmd_alu_masked, int'(cmd_alu_func), int'(cmd_alu_vd), int'(cmd_alu_a_reg), int'(cmd_alu_b_reg))) begin
        fail($sformatf("ALU command v%0d = v%0d, v%0d with keep %0d", cmd_alu_vd, cmd_alu_a_reg, cmd_alu_b_reg, cmd_alu_keep));
      end
    end
    if (cmd_st_valid && cmd_st_kind[0]) begin
      reads[cmd_st_reg[1:0]]++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (reads[bank] > 1) begin
        fail($sformatf("bank %0d claimed by %0d reads in one grant", bank, reads[bank]));
      end
    end

    // Loads may pass each other, but each load writes its groups in
    // ascending order from consecutive slots, and the oldest load of a
    // register goes first. A load that shares a register with an older load
    // still to write must wait for all of it.
    if (cmd_ld_valid) begin
      load_index = -1;
      for (int i = 0; i < expected_loads.size(); i++) begin
        if (expected_loads[i].vd == int'(cmd_ld_vd)) begin
          load_index = i;
          break;
        end
      end
      if (load_index < 0) begin
        fail($sformatf("load command v%0d group %0d that no op asked for", cmd_ld_vd, cmd_ld_group));
      end else begin
        load_group = lowest_group(expected_loads[load_index].left);
        load_slot  = (expected_loads[load_index].first_slot + expected_loads[load_index].issued) % LOAD_BUFFER;
        if ((cmd_ld_group != load_group) || (cmd_ld_masked != expected_loads[load_index].masked) ||
            (cmd_ld_masked && (cmd_ld_vm != expected_loads[load_index].vm))) begin
          fail($sformatf("load command v%0d group %0d, expected v%0d group %0d", cmd_ld_vd, cmd_ld_group,
                         expected_loads[load_index].vd, load_group));
        end
        if (cmd_ld_etype != expected_loads[load_index].etype) begin
          fail($sformatf("load command with element type %0d, expected %0d", cmd_ld_etype,
                         expected_loads[load_index].etype));
        end
        if (cmd_ld_slot != load_slot) begin
          fail($sformatf("load command v%0d group %0d reads slot %0d, expected slot %0d", cmd_ld_vd, cmd_ld_group,
                         cmd_ld_slot, load_slot));
        end
        for (int i = 0; i < load_index; i++) begin
          if (loads_share(expected_loads[i], expected_loads[load_index])) begin
            fail($sformatf("load command v%0d group %0d ahead of an older load of v%0d", cmd_ld_vd, cmd_ld_group,
                           expected_loads[i].vd));
          end
        end
        expected_loads[load_index].left[load_group] = 1'b0;
        expected_loads[load_index].issued++;
        if (expected_loads[load_index].left == 16'h0000) begin
          expected_loads.delete(load_index);
        end
      end
    end

    // Stores read in op order
    if (cmd_st_valid) begin
      if (expected_store_reg.size() == 0) begin
        fail("store command that no op asked for");
      end else begin
        if ((cmd_st_reg != expected_store_reg[0]) || (cmd_st_group != expected_store_group[0])) begin
          fail($sformatf("store command v%0d group %0d, expected v%0d group %0d", cmd_st_reg, cmd_st_group,
                         expected_store_reg[0], expected_store_group[0]));
        end
        void'(expected_store_reg.pop_front());
        void'(expected_store_group.pop_front());
      end
      if (cmd_st_kind == 0) begin
        fail("store command without an operand");
      end
      stores_granted++;
      if (stores_granted > credits_returned) begin
        fail("store beat sent without a credit");
      end
    end
  endtask

  // =========================================================================
  // Ports
  // =========================================================================

  logic        pin_valid;
  logic [95:0] pin_data;
  logic        pin_ready;
  int          credits_returned;
  int          stores_granted;
  int          credit_budget;

  task automatic accept_op(logic [95:0] op, int pin_edge);
    int           opcode;
    int           etype;
    int           groups;
    int           delay;
    load_record_t record;
    opcode = int'(op[F_OPCODE_LO +: 4]);
    etype  = int'(op[F_ETYPE_LO +: 2]);
    groups = int'(op[F_GROUPS_LO +: 16]);
    accepted_ops.push_back(op);
    if (first_accept_edge < 0) begin
      first_accept_edge = pin_edge;
    end
    delay = beat_delay;

    // Slots are counted in the order of the loads, one a group
    if ((opcode == OP_LD) && (groups != 0)) begin
      record.vd         = int'(op[F_VD_LO +: 5]);
      record.etype      = etype;
      record.masked     = op[F_MASKED];
      record.vm         = int'(op[F_VM_LO +: 2]);
      record.first_slot = next_load_slot;
      record.issued     = 0;
      record.left       = 16'(groups);
      expected_loads.push_back(record);
      next_load_slot = (next_load_slot + $countones(16'(groups))) % LOAD_BUFFER;
    end

    for (int g = 0; g < 16; g++) begin
      if (!groups[g]) begin
        continue;
      end
      if (opcode == OP_LD) begin
        logic [511:0] data;
        data = {16{$urandom()}};
        for (int w = 0; w < 16; w++) begin
          data[32*w +: 32] = $urandom();
        end
        if (mask_beats && (op[F_VD_LO +: 5] < 4)) begin
          for (int e = 0; e < 32; e++) begin
            data[16*e] = ($urandom_range(0, 3) == 0);
          end
          if ($urandom_range(0, 2) == 0) begin
            for (int e = 0; e < 32; e++) begin
              data[16*e] = 1'b0;
            end
          end
        end
        if ((op[F_VD_LO +: 5] < 4) && (mask_groups[op[F_VD_LO +: 2]] >= 0)) begin
          for (int e = 0; e < 32; e++) begin
            data[16*e] = mask_groups[op[F_VD_LO +: 2]][g] && (!mask_sparse || (e == 0) || ($urandom_range(0, 1) == 0));
          end
        end
        beat_data.push_back(data);
        beat_ready_edge.push_back(pin_edge + 2 + delay);
        beat_vd.push_back(int'(op[F_VD_LO +: 5]));
        beat_group.push_back(g);
      end else if (opcode == OP_ST) begin
        expected_store_reg.push_back(int'(op[F_VS1_LO +: 5]));
        expected_store_group.push_back(g);
      end
    end
  endtask

  // Everything the testbench does at an edge
  always @(posedge clk) begin
    edge_count++;

    // Commands granted at the edge before
    capture(CLASS_MAC, cmd_mac_valid, cmd_mac_exec, cmd_mac_accum ? OP_MAC : OP_MUL, cmd_mac_etype, cmd_mac_masked,
            cmd_mac_vm, cmd_mac_group, cmd_mac_vd, cmd_mac_a_kind, cmd_mac_a_reg, cmd_mac_a_byp, cmd_mac_b_kind,
            cmd_mac_b_reg, cmd_mac_b_byp, cmd_mac_c_kind, cmd_mac_c_reg, cmd_mac_c_byp);
    capture(CLASS_ALU, cmd_alu_valid, cmd_alu_exec, cmd_alu_func, cmd_alu_etype, cmd_alu_masked, cmd_alu_vm,
            cmd_alu_group, cmd_alu_vd, cmd_alu_a_kind, cmd_alu_a_reg, cmd_alu_a_byp, cmd_alu_b_kind, cmd_alu_b_reg,
            cmd_alu_b_byp, 0, 0, 0);
    cmd_keep[CLASS_ALU][(edge_count - 1) % RING] = cmd_alu_keep;
    cmd_slot[(edge_count - 1) % RING]            = cmd_ld_slot;
    capture(CLASS_LD, cmd_ld_valid, 1'b1, OP_LD, cmd_ld_etype, cmd_ld_masked, cmd_ld_vm, cmd_ld_group, cmd_ld_vd, 0, 0, 0,
            0, 0, 0, 0, 0, 0);
    capture(CLASS_ST, cmd_st_valid, 1'b1, OP_ST, 0, 1'b0, 0, cmd_st_group, 0, cmd_st_kind, cmd_st_reg,
            cmd_st_byp, 0, 0, 0, 0, 0, 0);
    if (rst_n) begin
      check_grants();
      if (evt_load_error) begin
        fail("load error raised");
      end
    end

    lane_cycle(edge_count - 1);
    msum_valid <= next_msum_valid;
    msum_group <= next_msum_group;
    msum_any16 <= next_msum_any16;
    msum_any32 <= next_msum_any32;

    // Op port: the top registers op_ready once more at the pin, and its west
    // register holds an op accepted there
    pin_ready <= rst_n && op_ready;
    op_valid <= 1'b0;
    if (rst_n && pin_valid && pin_ready) begin
      op_valid <= 1'b1;
      op_data  <= pin_data;
      accept_op(pin_data, edge_count - 1);
      void'(program_ops.pop_front());
      pin_valid <= 1'b0;
    end
    if (rst_n && (program_ops.size() > 0) && (!pin_valid || pin_ready) && ($urandom_range(0, 99) >= op_gap_rate)) begin
      pin_valid <= 1'b1;
      pin_data  <= program_ops[0];
    end
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end

    // Load beats, in order, after their ops. The lanes write them into their
    // buffers in arrival order.
    ld_valid <= 1'b0;
    if (rst_n && (beat_data.size() > 0) && (beat_ready_edge[0] <= edge_count) && (fast_beats || ($urandom_range(0, 99) >= beat_gap_rate))) begin
      int buffer_slot;
      buffer_slot = beats_sent % LOAD_BUFFER;
      ld_valid <= 1'b1;
      if (lane_buffer_held[buffer_slot]) begin
        fail($sformatf("load buffer overflow: a beat lands on slot %0d before it is read", buffer_slot));
      end
      ref_beats.push_back(beat_data[0]);
      lane_buffer[buffer_slot]      = beat_data.pop_front();
      lane_buffer_edge[buffer_slot] = edge_count + 1;
      lane_buffer_held[buffer_slot] = 1'b1;
      load_pin_edge[beat_vd.pop_front()][beat_group.pop_front()] = edge_count - 1;
      void'(beat_ready_edge.pop_front());
      beats_sent++;
    end

    // Store credits
    st_credit <= 1'b0;
    if (rst_n && (edge_count >= credit_hold_until) && (credits_returned < credit_budget) && ($urandom_range(0, 99) < credit_rate)) begin
      st_credit <= 1'b1;
      credits_returned++;
    end
  end

  // =========================================================================
  // Reference model
  // =========================================================================


  task automatic reference_run();
    logic [511:0] mask;
    logic [511:0] bits;
    logic [511:0] value;
    logic [95:0]  op;
    int           opcode;
    int           etype;
    int           vd;
    int           vs1;
    int           vs2;
    bit           masked;
    int           vm;
    int           groups;
    ref_stores.delete();
    for (int i = 0; i < accepted_ops.size(); i++) begin
      op     = accepted_ops[i];
      opcode = int'(op[F_OPCODE_LO +: 4]);
      etype  = int'(op[F_ETYPE_LO +: 2]);
      vd     = int'(op[F_VD_LO +: 5]);
      vs1    = int'(op[F_VS1_LO +: 5]);
      vs2    = int'(op[F_VS2_LO +: 5]);
      masked = op[F_MASKED];
      vm     = int'(op[F_VM_LO +: 2]);
      groups = int'(op[F_GROUPS_LO +: 16]);
      if ((etype == 3) && (opcode != OP_LD) && (opcode != OP_ST)) begin
        continue;
      end
      for (int g = 0; g < 16; g++) begin
        mask = ref_reg[vm][g];
        bits = active_bits(etype, masked, mask);
        case (opcode)
          OP_MAC, OP_MUL: begin
            if (bits != '0) begin
              value         = mac_value(opcode == OP_MAC, etype, ref_reg[vs1][g], ref_reg[vs2][g], ref_reg[vd][g]);
              ref_reg[vd][g] = (value & bits) | (ref_reg[vd][g] & ~bits);
            end
          end
          OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SLT, OP_SEQ: begin
            if (bits != '0) begin
              value         = alu_value(opcode, etype, ref_reg[vs1][g], ref_reg[vs2][g]);
              ref_reg[vd][g] = (value & bits) | (ref_reg[vd][g] & ~bits);
            end
          end
          OP_RSUM: begin
            if (bits != '0) begin
              value          = reduction_value(etype, ref_reg[vs1][g], bits);
              bits           = reduction_bits(etype);
              ref_reg[vd][g] = (value & bits) | (ref_reg[vd][g] & ~bits);
            end
          end
          OP_LD: begin
            if (groups[g]) begin
              value          = ref_beats.pop_front();
              ref_reg[vd][g] = (value & bits) | (ref_reg[vd][g] & ~bits);
            end
          end
          OP_ST: begin
            if (groups[g]) begin
              ref_stores.push_back(ref_reg[vs1][g]);
            end
          end
          default: begin
          end
        endcase
      end
    end
  endtask

  // =========================================================================
  // Test runner
  // =========================================================================

  task automatic start_test(string name);
    test_name = name;
    errors_at_start = errors;
    program_ops.delete();
    accepted_ops.delete();
    beat_data.delete();
    beat_ready_edge.delete();
    expected_loads.delete();
    for (int i = 0; i < LOAD_BUFFER; i++) begin
      lane_buffer_held[i] = 1'b0;
    end
    expected_store_reg.delete();
    expected_store_group.delete();
    store_beats.delete();
    ref_beats.delete();
    beat_vd.delete();
    beat_group.delete();
    for (int m = 0; m < 4; m++) begin
      mask_groups[m] = -1;
    end
    beats_sent        = 0;
    next_load_slot    = 0;
    credit_hold_until = 0;
    credit_rate       = 100;
    credit_budget     = 1 << 30;
    credits_returned  = 0;
    stores_granted    = 0;
    op_gap_rate       = 0;
    beat_gap_rate     = 0;
    beat_delay        = 0;
    fast_beats        = 1'b1;
    mask_beats        = 1'b1;
    mask_sparse       = 1'b0;
    first_accept_edge = -1;
    first_mac_edge    = -1;
    last_store_edge   = -1;
    mac_groups        = 0;
    alu_groups        = 0;
    max_load_to_store = 0;
    max_mask_distance = 0;
    last_mac_exec     = -100;
    for (int r = 0; r < 32; r++) begin
      for (int g = 0; g < 16; g++) begin
        load_pin_edge[r][g] = -1;
      end
    end
    for (int m = 0; m < 4; m++) begin
      for (int g = 0; g < 16; g++) begin
        mask_result_edge[m][g] = -1;
      end
    end
    for (int cls = 0; cls < 4; cls++) begin
      for (int k = 0; k < 3; k++) begin
        operand_loaded[cls][k] = 1'b0;
      end
    end

    // The registers start with the same random contents in both models
    for (int r = 0; r < 32; r++) begin
      for (int g = 0; g < 16; g++) begin
        for (int w = 0; w < 16; w++) begin
          lane_reg[r][g][32*w +: 32] = $urandom();
        end
        ref_reg[r][g] = lane_reg[r][g];
      end
    end
    for (int m = 0; m < 4; m++) begin
      for (int g = 0; g < 16; g++) begin
        mask_shadow[m][g] = lane_reg[m][g];
      end
    end

    // Reset, longer than the pipelines
    rst_n <= 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Masks loaded first, so that the summaries describe them
    push(make_op(OP_LD, 0, 0, 0, 0, 0, 0, 16'hffff));
    push(make_op(OP_LD, 0, 1, 0, 0, 0, 0, 16'hffff));
    push(make_op(OP_LD, 0, 2, 0, 0, 0, 0, 16'hffff));
    push(make_op(OP_LD, 0, 3, 0, 0, 0, 0, 16'hffff));
  endtask

  task automatic finish_test(int limit);
    int waited;
    int load_groups_left;
    waited = 0;
    while (((program_ops.size() > 0) || (beat_data.size() > 0) || !stat_idle) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    repeat (16) @(posedge clk);
    if (waited >= limit) begin
      fail($sformatf("not idle after %0d cycles (%0d ops left, %0d beats left)", limit, program_ops.size(), beat_data.size()));
    end

    // Compare with the reference
    reference_run();
    if (store_beats.size() != ref_stores.size()) begin
      fail($sformatf("%0d store beats, expected %0d", store_beats.size(), ref_stores.size()));
    end
    for (int i = 0; (i < store_beats.size()) && (i < ref_stores.size()); i++) begin
      if (store_beats[i] !== ref_stores[i]) begin
        fail($sformatf("store beat %0d differs", i));
      end
    end
    for (int r = 0; r < 32; r++) begin
      for (int g = 0; g < 16; g++) begin
        if (lane_reg[r][g] !== ref_reg[r][g]) begin
          fail($sformatf("v%0d group %0d differs from the reference", r, g));
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      for (int g = 0; g < 16; g++) begin
        if (mask_shadow[m][g] !== lane_reg[m][g]) begin
          fail($sformatf("mask shadow of v%0d group %0d differs from the register", m, g));
        end
      end
    end
    load_groups_left = 0;
    for (int i = 0; i < expected_loads.size(); i++) begin
      load_groups_left += $countones(expected_loads[i].left);
    end
    if ((load_groups_left != 0) || (expected_store_reg.size() != 0)) begin
      fail($sformatf("%0d load and %0d store groups never issued", load_groups_left, expected_store_reg.size()));
    end
    $display("TEST %s %s  ops %0d  MAC groups %0d  ALU groups %0d  stores %0d  cycles %0d", test_name,
             (errors == errors_at_start) ? "pass" : "FAIL", accepted_ops.size(), mac_groups, alu_groups,
             store_beats.size(), (last_store_edge > first_accept_edge) ? last_store_edge - first_accept_edge : 0);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // Chained vmac, vadd and vst over the groups of a mask, with the register
  // rule for full rate: MAC vs1, vs2 and vd and the add's other source in four
  // banks, the add's destination outside the MAC's destination bank.
  task automatic test_chain(int pairs, int pattern, bit masked);
    int vd_mac;
    int vd_add;
    mask_groups[0] = pattern;
    for (int i = 0; i < pairs; i++) begin
      vd_mac = 8 + 4 * (i % 4);
      vd_add = 13 + 4 * (i % 4);
      push(make_op(OP_MAC, 1, vd_mac, 5, 6, masked, 0, 0));
      push(make_op(OP_ADD, 1, vd_add, vd_mac, 7, masked, 0, 0));
      push(make_op(OP_ST, 1, 0, vd_add, 0, 1'b0, 0, pattern));
    end
  endtask

  // Chained vmac, masked vadd that accumulates into its other source, and
  // vst, with mixed element masks in every group. The add's result is whole,
  // so the store reads it from the bypass alone. The add writes bank 0, whose
  // mask register is loaded before the chain starts, so that no load write
  // delays it.
  task automatic test_chain_keep(int pairs, int keep);
    int vd_mac;
    int vd_add;
    mask_groups[0] = 16'hffff;
    mask_sparse    = 1'b1;
    for (int i = 0; i < pairs; i++) begin
      vd_mac = 9 + 4 * (i % 4);
      vd_add = 8 + 4 * (i % 4);
      push(make_op(OP_MAC, 0, vd_mac, 6, 7, 1'b1, 0, 0));
      if (keep == 2) begin
        push(make_op(OP_ADD, 0, vd_add, vd_mac, vd_add, 1'b1, 0, 0));
      end else begin
        push(make_op(OP_ADD, 0, vd_add, vd_add, vd_mac, 1'b1, 0, 0));
      end
      push(make_op(OP_ST, 0, 0, vd_add, 0, 1'b0, 0, 16'hffff));
    end
  endtask

  // Masked loads of every element type, each read back by a chained store
  task automatic test_masked_loads();
    for (int etype = 0; etype < 4; etype++) begin
      push(make_op(OP_LD, etype, 8 + etype, 0, 0, 1'b1, 1 + etype % 2, 16'hffff));
      push(make_op(OP_ST, etype, 0, 8 + etype, 0, 1'b0, 0, 16'hffff));
    end
    for (int etype = 0; etype < 4; etype++) begin
      push(make_op(OP_LD, etype, 12 + etype, 0, 0, 1'b1, 3, 16'h5a5a));
    end
    push(make_op(OP_ST, 0, 0, 12, 0, 1'b0, 0, 16'h5a5a));
    push(make_op(OP_ST, 0, 0, 14, 0, 1'b0, 0, 16'h5a5a));
  endtask

  // Loads chained to stores, at full beat rate and with prompt credits
  task automatic test_load_to_store();
    push(make_op(OP_LD, 2, 9, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_ST, 2, 0, 9, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_LD, 2, 10, 0, 0, 1'b0, 0, 16'h0f0f));
    push(make_op(OP_ST, 2, 0, 10, 0, 1'b0, 0, 16'h0f0f));
    push(make_op(OP_LD, 2, 11, 0, 0, 1'b1, 1, 16'h8001));
    push(make_op(OP_ST, 2, 0, 11, 0, 1'b0, 0, 16'h8001));
  endtask

  // A MAC stream into bank 0 beside two full loads into bank 0
  task automatic test_load_priority();
    push(make_op(OP_MAC, 2, 8, 5, 6, 1'b0, 0, 0));
    push(make_op(OP_LD, 2, 4, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_MAC, 2, 12, 5, 6, 1'b0, 0, 0));
    push(make_op(OP_LD, 2, 16, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_MAC, 2, 20, 5, 6, 1'b0, 0, 0));
    push(make_op(OP_ST, 2, 0, 4, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_ST, 2, 0, 16, 0, 1'b0, 0, 16'hffff));
  endtask

  // Stores wait with no credit, then credits return
  task automatic test_credit_wait();
    credit_hold_until = edge_count + 400;
    credit_rate       = 30;
    push(make_op(OP_ST, 0, 0, 9, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_ADD, 0, 9, 10, 11, 1'b0, 0, 0));
    push(make_op(OP_LD, 0, 9, 0, 0, 1'b0, 0, 16'h00ff));
    push(make_op(OP_ST, 0, 0, 9, 0, 1'b0, 0, 16'h0f0f));
    push(make_op(OP_MAC, 0, 12, 9, 10, 1'b0, 0, 0));
  endtask

  // Operands that share a bank, and walkers that contend for one
  task automatic test_bank_conflict();
    push(make_op(OP_MAC, 2, 8, 4, 12, 1'b0, 0, 0));
    push(make_op(OP_MAC, 1, 9, 5, 13, 1'b1, 1, 0));
    push(make_op(OP_ADD, 0, 10, 6, 14, 1'b0, 0, 0));
    push(make_op(OP_SUB, 2, 11, 8, 16, 1'b0, 0, 0));
    push(make_op(OP_MUL, 1, 20, 20, 20, 1'b1, 2, 0));
    push(make_op(OP_ST, 0, 0, 8, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_MAC, 0, 24, 25, 26, 1'b0, 0, 0));
    push(make_op(OP_XOR, 0, 27, 28, 29, 1'b0, 0, 0));
    push(make_op(OP_ST, 0, 0, 24, 0, 1'b0, 0, 16'hffff));
  endtask

  // Compare writes a mask, masked MAC consumes it group by group
  task automatic test_mask_chain();
    push(make_op(OP_SLT, 2, 0, 5, 6, 1'b0, 0, 0));
    push(make_op(OP_MAC, 2, 8, 9, 10, 1'b1, 0, 0));
    push(make_op(OP_SEQ, 1, 1, 8, 8, 1'b1, 0, 0));
    push(make_op(OP_ADD, 1, 12, 13, 14, 1'b1, 1, 0));
    push(make_op(OP_LD, 1, 15, 0, 0, 1'b1, 1, 16'hffff));
  endtask

  // Write after read between walkers
  task automatic test_war();
    credit_hold_until = edge_count + 200;
    push(make_op(OP_ST, 0, 0, 1, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_ADD, 0, 1, 2, 3, 1'b0, 0, 0));
    push(make_op(OP_ST, 0, 0, 5, 0, 1'b0, 0, 16'h00f0));
    push(make_op(OP_LD, 0, 5, 0, 0, 1'b0, 0, 16'h00ff));
    push(make_op(OP_MAC, 0, 8, 9, 10, 1'b1, 0, 0));
    push(make_op(OP_SLT, 0, 0, 11, 14, 1'b0, 0, 0));
    push(make_op(OP_ADD, 0, 12, 8, 13, 1'b1, 0, 0));
  endtask

  // Loads with empty, sparse and full group fields back to back
  task automatic test_group_fields();
    push(make_op(OP_LD, 0, 20, 0, 0, 1'b1, 0, 16'h0000));
    push(make_op(OP_LD, 0, 21, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_LD, 3, 22, 0, 0, 1'b0, 0, 16'h00ff));
    push(make_op(OP_LD, 0, 23, 0, 0, 1'b0, 0, 16'h1001));
    push(make_op(OP_ST, 0, 0, 20, 0, 1'b0, 0, 16'h0000));
    push(make_op(OP_ST, 0, 0, 21, 0, 1'b0, 0, 16'h8421));
    push(make_op(OP_LD, 0, 24, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_ST, 0, 0, 23, 0, 1'b0, 0, 16'h1001));
  endtask

  // Masked producers read back at every bypass distance
  task automatic test_partial();
    mask_groups[1] = 16'h00ff;
    for (int gap = 0; gap < 6; gap++) begin
      push(make_op(OP_ADD, 1, 12, 13, 14, 1'b1, 1, 0));
      for (int i = 0; i < gap; i++) begin
        push(make_op(OP_NOP, 0, 0, 0, 0, 1'b0, 0, 0));
      end
      push(make_op(OP_ADD, 0, 16, 12, 15, 1'b0, 0, 0));
      push(make_op(OP_MAC, 1, 20, 12, 17, 1'b0, 0, 0));
      push(make_op(OP_ST, 0, 0, 12, 0, 1'b0, 0, 16'h0f0f));
      push(make_op(OP_LD, 0, 24, 0, 0, 1'b1, 1, 16'h0f0f));
      push(make_op(OP_SUB, 1, 25, 24, 26, 1'b0, 0, 0));
      push(make_op(OP_ST, 0, 0, 24, 0, 1'b0, 0, 16'h0f0f));
    end
  endtask

  // A mask writer that waits, and a masked op dispatched behind it
  task automatic test_stale_mask();
    mask_groups[0] = 16'h0000;
    fast_beats     = 1'b0;
    beat_gap_rate  = 95;
    push(make_op(OP_LD, 2, 9, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_SLT, 2, 0, 9, 10, 1'b0, 0, 0));
    push(make_op(OP_MAC, 2, 8, 11, 12, 1'b1, 0, 0));
    push(make_op(OP_ST, 2, 0, 8, 0, 1'b0, 0, 16'hffff));
  endtask

  // Loads queued behind a store that waits for credit
  task automatic test_buffer_full();
    credit_hold_until = edge_count + 300;
    push(make_op(OP_ST, 0, 0, 8, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_LD, 0, 8, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_LD, 0, 9, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_LD, 0, 10, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_LD, 0, 11, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_ADD, 0, 12, 9, 10, 1'b0, 0, 0));
    push(make_op(OP_ST, 0, 0, 12, 0, 1'b0, 0, 16'hffff));
  endtask

  // An extra read step delays a MAC write into a bank that an ALU op writes
  task automatic test_write_port();
    push(make_op(OP_MAC, 0, 1, 4, 8, 1'b0, 0, 0));
    push(make_op(OP_ADD, 0, 5, 2, 3, 1'b0, 0, 0));
    push(make_op(OP_MAC, 2, 9, 12, 16, 1'b0, 0, 0));
    push(make_op(OP_LD, 2, 13, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_SUB, 2, 17, 18, 19, 1'b0, 0, 0));
  endtask

  // Two writes in flight to one group from one walker
  task automatic test_two_writers();
    mask_groups[0] = 16'h0008;
    mask_groups[1] = 16'h0008;
    push(make_op(OP_ADD, 0, 5, 6, 7, 1'b1, 0, 0));
    push(make_op(OP_SUB, 0, 5, 9, 10, 1'b1, 1, 0));
    push(make_op(OP_MAC, 0, 11, 5, 12, 1'b0, 0, 0));
    push(make_op(OP_ST, 0, 0, 5, 0, 1'b0, 0, 16'h0008));
  endtask

  // A masked load behind a mask writer that cannot leave the queue
  task automatic test_load_overtake();
    fast_beats    = 1'b0;
    beat_gap_rate = 90;
    push(make_op(OP_LD, 0, 20, 0, 0, 1'b0, 0, 16'hffff));
    push(make_op(OP_ADD, 0, 21, 20, 22, 1'b0, 0, 0));
    push(make_op(OP_ADD, 0, 23, 20, 22, 1'b0, 0, 0));
    push(make_op(OP_ADD, 0, 24, 20, 22, 1'b0, 0, 0));
    push(make_op(OP_SLT, 0, 0, 25, 26, 1'b0, 0, 0));
    push(make_op(OP_LD, 0, 5, 0, 0, 1'b1, 0, 16'hffff));
    push(make_op(OP_LD, 0, 6, 0, 0, 1'b0, 0, 16'h00ff));
  endtask

  // Reduction into a mask register, then an op masked by it
  task automatic test_reduction_mask();
    push(make_op(OP_RSUM, 1, 2, 9, 0, 1'b0, 0, 0));
    push(make_op(OP_ADD, 1, 12, 13, 14, 1'b1, 2, 0));
    push(make_op(OP_RSUM, 2, 15, 12, 0, 1'b1, 3, 0));
    push(make_op(OP_ADD, 2, 16, 15, 15, 1'b0, 0, 0));
    push(make_op(OP_ST, 0, 0, 15, 0, 1'b0, 0, 16'hffff));
  endtask

  // Random programs
  task automatic test_random();
    int kind;
    int opcode;
    int groups;
    credit_rate   = $urandom_range(20, 100);
    op_gap_rate   = $urandom_range(0, 40);
    beat_gap_rate = $urandom_range(0, 50);
    fast_beats    = ($urandom_range(0, 1) == 0);
    beat_delay    = $urandom_range(0, 6);
    for (int i = 0; i < 300; i++) begin
      kind = $urandom_range(0, 99);
      if (kind < 20) begin
        opcode = ($urandom_range(0, 2) == 0) ? OP_MUL : OP_MAC;
      end else if (kind < 55) begin
        opcode = $urandom_range(OP_ADD, OP_RSUM);
      end else if (kind < 72) begin
        opcode = OP_LD;
      end else if (kind < 92) begin
        opcode = OP_ST;
      end else begin
        opcode = $urandom_range(13, 15) % 16;
        if (kind < 95) begin
          opcode = OP_NOP;
        end
      end
      case ($urandom_range(0, 3))
        0:       groups = 16'hffff;
        1:       groups = 0;
        default: groups = $urandom_range(0, 65535);
      endcase
      push(make_op(opcode, ($urandom_range(0, 30) == 0) ? 3 : $urandom_range(0, 2), $urandom_range(0, 13),
                   $urandom_range(0, 13), $urandom_range(0, 13), $urandom_range(0, 1), $urandom_range(0, 3), groups));
    end
  endtask

  task automatic build_program(string name);
    case (name)
      "chain16":        test_chain(24, 16'hffff, 1'b0);
      "chain16_masked": test_chain(24, 16'hffff, 1'b1);
      "chain_k2":       test_chain(48, 16'h0410, 1'b1);
      "chain_k1":       test_chain(48, 16'h0100, 1'b1);
      "chain_k5":       test_chain(32, 16'h8a91, 1'b1);
      "chain16_keep":   test_chain_keep(24, 2);
      "chain16_keep1":  test_chain_keep(24, 1);
      "masked_loads":   test_masked_loads();
      "load_to_store":  test_load_to_store();
      "credit_wait":    test_credit_wait();
      "load_priority":  test_load_priority();
      "bank_conflict":  test_bank_conflict();
      "mask_chain":     test_mask_chain();
      "war":            test_war();
      "group_fields":   test_group_fields();
      "partial":        test_partial();
      "stale_mask":     test_stale_mask();
      "buffer_full":    test_buffer_full();
      "write_port":     test_write_port();
      "two_writers":    test_two_writers();
      "load_overtake":  test_load_overtake();
      "reduction_mask": test_reduction_mask();
      default:          test_random();
    endcase
  endtask

  // Figures of a test, and the bounds they are held to
  task automatic report_figures(string name);
    real cycles;
    cycles = real'(last_store_edge - first_mac_edge);
    if (name.substr(0, 4) == "chain") begin
      $display("FIGURE %s_cycles_per_mac_group %0.2f", name, cycles / real'(mac_groups));
    end
    if ((name.substr(0, 11) == "chain16_keep") && (cycles / real'(mac_groups) > 1.05 * real'(EXTRA + 1))) begin
      fail($sformatf("masked chain with a whole add ran at %0.2f cycles per MAC group", cycles / real'(mac_groups)));
    end
    if (name == "bank_conflict") begin
      $display("FIGURE %s_cycles_per_mac_group %0.2f", name, cycles / real'(mac_groups));
    end
    if (name == "load_to_store") begin
      $display("FIGURE load_to_store_cycles %0d", max_load_to_store);
      if (max_load_to_store > 12) begin
        fail($sformatf("load to store took %0d cycles", max_load_to_store));
      end
    end
    if (name == "mask_chain") begin
      $display("FIGURE mask_to_consumer_cycles %0d", max_mask_distance);
      if ((EXTRA == 0) && (max_mask_distance > 8)) begin
        fail($sformatf("masked consumer read %0d cycles after the mask result", max_mask_distance));
      end
    end
  endtask

  string test_names [$] = '{"chain16", "chain16_masked", "chain16_keep", "chain16_keep1", "chain_k2", "chain_k1", "chain_k5",
                            "masked_loads", "load_to_store", "credit_wait", "load_priority",
                            "bank_conflict", "mask_chain", "war", "group_fields", "partial", "stale_mask",
                            "buffer_full", "write_port", "two_writers", "load_overtake", "reduction_mask",
                            "random_0", "random_1", "random_2", "random_3", "random_4", "random_5",
                            "random_6", "random_7", "random_8", "random_9", "random_10", "random_11"};

  task automatic run_tests(string selected);
    string name;
    for (int i = 0; i < test_names.size(); i++) begin
      name = test_names[i];
      if ((selected != "all") && (selected != name) && !((selected == "random") && (name.substr(0, 5) == "random"))) begin
        continue;
      end
      start_test(name);
      build_program(name);
      finish_test(40000);
      report_figures(name);
    end
  endtask

  initial begin
    string selected;
    int    seed;
    errors     = 0;
    edge_count = 0;
    rst_n      = 1'b0;
    pin_valid  = 1'b0;
    pin_ready  = 1'b0;
    op_valid   = 1'b0;
    op_data    = '0;
    ld_valid   = 1'b0;
    st_credit  = 1'b0;
    msum_valid = 4'b0000;
    msum_group = '0;
    msum_any16 = '0;
    msum_any32 = '0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    run_tests(selected);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
