// ===========================================================================
// vlane_tb.sv : directed unit testbench of the lane
// ===========================================================================

module vlane_tb;
  import vu_pkg::*;

  parameter int LANE_MULTS = 16;

  localparam int EXTRA  = 16 / LANE_MULTS - 1;
  localparam int CYCLES = 4000;
  localparam int START  = 30;

  // =========================================================================
  // Clock and DUT
  // =========================================================================

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst_n;
  logic [1:0]   lane_id;
  logic         ld_valid;
  logic [127:0] ld_data;
  logic         st_valid;
  logic [127:0] st_data;
  logic [3:0]   msum_valid;
  logic [15:0]  msum_group;
  logic [3:0]   msum_any16;
  logic [3:0]   msum_any32;
  logic         red_valid;
  logic         red_wide;
  logic [31:0]  red_data;
  logic [31:0]  red_sum;
  logic [7:0]   scan_out;

  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] register;
    logic [3:0] source;
  } operand_t;

  typedef struct packed {
    logic       valid;
    logic       exec;
    logic       accum;
    logic [1:0] etype;
    logic       masked;
    logic [1:0] vm;
    logic [3:0] group;
    logic [4:0] vd;
    operand_t   a;
    operand_t   b;
    operand_t   c;
  } mac_t;

  typedef struct packed {
    logic       valid;
    logic       exec;
    logic [3:0] func;
    logic [1:0] etype;
    logic       masked;
    logic [1:0] vm;
    logic [3:0] group;
    logic [4:0] vd;
    logic [1:0] keep;
    operand_t   a;
    operand_t   b;
  } alu_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] etype;
    logic       masked;
    logic [1:0] vm;
    logic [3:0] group;
    logic [4:0] vd;
    logic [5:0] slot;
  } load_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] group;
    operand_t   x;
  } store_t;

  mac_t   mac_command;
  alu_t   alu_command;
  load_t  load_command;
  store_t store_command;

  vlane #(
    .LANE_MULTS (LANE_MULTS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .lane_id        (lane_id),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .st_valid       (st_valid),
    .st_data        (st_data),
    .cmd_mac_valid  (mac_command.valid),
    .cmd_mac_exec   (mac_command.exec),
    .cmd_mac_accum  (mac_command.accum),
    .cmd_mac_etype  (mac_command.etype),
    .cmd_mac_masked (mac_command.masked),
    .cmd_mac_vm     (mac_command.vm),
    .cmd_mac_group  (mac_command.group),
    .cmd_mac_vd     (mac_command.vd),
    .cmd_mac_a_kind (mac_command.a.kind),
    .cmd_mac_a_reg  (mac_command.a.register),
    .cmd_mac_a_byp  (mac_command.a.source),
    .cmd_mac_b_kind (mac_command.b.kind),
    .cmd_mac_b_reg  (mac_command.b.register),
    .cmd_mac_b_byp  (mac_command.b.source),
    .cmd_mac_c_kind (mac_command.c.kind),
    .cmd_mac_c_reg  (mac_command.c.register),
    .cmd_mac_c_byp  (mac_command.c.source),
    .cmd_alu_valid  (alu_command.valid),
    .cmd_alu_exec   (alu_command.exec),
    .cmd_alu_func   (alu_command.func),
    .cmd_alu_etype  (alu_command.etype),
    .cmd_alu_masked (alu_command.masked),
    .cmd_alu_vm     (alu_command.vm),
    .cmd_alu_group  (alu_command.group),
    .cmd_alu_vd     (alu_command.vd),
    .cmd_alu_keep   (alu_command.keep),
    .cmd_alu_a_kind (alu_command.a.kind),
    .cmd_alu_a_reg  (alu_command.a.register),
    .cmd_alu_a_byp  (alu_command.a.source),
    .cmd_alu_b_kind (alu_command.b.kind),
    .cmd_alu_b_reg  (alu_command.b.register),
    .cmd_alu_b_byp  (alu_command.b.source),
    .cmd_ld_valid   (load_command.valid),
    .cmd_ld_etype   (load_command.etype),
    .cmd_ld_masked  (load_command.masked),
    .cmd_ld_vm      (load_command.vm),
    .cmd_ld_group   (load_command.group),
    .cmd_ld_vd      (load_command.vd),
    .cmd_ld_slot    (load_command.slot),
    .cmd_st_valid   (store_command.valid),
    .cmd_st_group   (store_command.group),
    .cmd_st_kind    (store_command.x.kind),
    .cmd_st_reg     (store_command.x.register),
    .cmd_st_byp     (store_command.x.source),
    .msum_valid     (msum_valid),
    .msum_group     (msum_group),
    .msum_any16     (msum_any16),
    .msum_any32     (msum_any32),
    .red_valid      (red_valid),
    .red_wide       (red_wide),
    .red_data       (red_data),
    .red_sum        (red_sum)
  );

  // =========================================================================
  // Schedule and expected outputs, by cycle
  // =========================================================================

  // Inputs of slot n are applied before clock edge n, so a command of slot n
  // is in the lane's command register (C0) in cycle n
  mac_t         mac_at [CYCLES];
  alu_t         alu_at [CYCLES];
  load_t        load_at [CYCLES];
  store_t       store_at [CYCLES];
  logic         beat_valid_at [CYCLES];
  logic [127:0] beat_data_at [CYCLES];
  logic [31:0]  red_sum_at [CYCLES];
  logic [1:0]   lane_at [CYCLES];

  logic         st_expect [CYCLES];
  logic [127:0] st_expect_data [CYCLES];
  logic         red_expect [CYCLES];
  logic         red_expect_wide [CYCLES];
  logic [31:0]  red_expect_data [CYCLES];
  logic [3:0]   msum_expect [CYCLES];
  logic [15:0]  msum_expect_group [CYCLES];
  logic [3:0]   msum_expect_any16 [CYCLES];
  logic [3:0]   msum_expect_any32 [CYCLES];

  // Bank ports claimed by the schedule
  logic [3:0]   read_used [CYCLES];
  logic [3:0]   write_used [CYCLES];
  logic [6:0]   read_address [CYCLES][4];
  logic [6:0]   write_address [CYCLES][4];

  // =========================================================================
  // Reference state
  // =========================================================================

  typedef enum int {
    PRODUCER_NONE,
    PRODUCER_MAC,
    PRODUCER_ALU,
    PRODUCER_LOAD,
    PRODUCER_REDUCTION
  } producer_t;

  logic [127:0] model [32][16];
  int           written_at [32][16];
  int           producer_c0 [32][16];
  producer_t    producer [32][16];
  logic         producer_partial [32][16];

  int           beat_cycle [$];
  logic [127:0] beat_value [$];
  int           beat_slot [$];
  int           beats_written;
  int           last_beat_cycle;
  int           last_mac_exec;
  logic [1:0]   lane_number;
  int           errors;
  int           schedule_errors;
  int           checked_stores;
  int           checked_reductions;
  int           checked_summaries;

  // Coverage of bypass sources: whole and merged
  int           source_whole [16];
  int           source_merge [16];

  // =========================================================================
  // Arithmetic of the reference
  // =========================================================================

  function automatic logic [127:0] merge_slots(logic [127:0] old_value, logic [127:0] new_value, logic [7:0] slots);
    logic [127:0] merged;
    for (int s = 0; s < 8; s++) begin
      merged[16*s +: 16] = slots[s] ? new_value[16*s +: 16] : old_value[16*s +: 16];
    end
    return merged;
  endfunction

  function automatic logic [7:0] mask_slots(logic masked, logic [1:0] vm, int group, logic [1:0] etype);
    logic [7:0] slots;
    if (!masked) begin
      return 8'hff;
    end
    for (int s = 0; s < 8; s++) begin
      slots[s] = model[vm][group][16*s];
    end
    if (etype == ET_C16 || etype == ET_R32) begin
      for (int e = 0; e < 4; e++) begin
        slots[2*e + 1] = slots[2*e];
      end
    end
    return slots;
  endfunction

  function automatic logic [15:0] q16(logic [15:0] x, logic [15:0] y);
    longint product;
    product = longint'($signed(x)) * longint'($signed(y));
    return 16'(product >>> 15);
  endfunction

  function automatic logic [127:0] mac_compute(logic accum, logic [1:0] etype, logic [127:0] a, logic [127:0] b, logic [127:0] c);
    logic [127:0] result;
    for (int e = 0; e < 4; e++) begin
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      logic [31:0] d;
      longint      real_part;
      longint      imaginary;
      longint      wide;
      x = a[32*e +: 32];
      y = b[32*e +: 32];
      d = accum ? c[32*e +: 32] : 32'd0;
      case (etype)
        ET_C16: begin
          real_part = longint'($signed(x[15:0])) * longint'($signed(y[15:0])) - longint'($signed(x[31:16])) * longint'($signed(y[31:16]));
          imaginary = longint'($signed(x[15:0])) * longint'($signed(y[31:16])) + longint'($signed(x[31:16])) * longint'($signed(y[15:0]));
          z = {16'(imaginary >>> 15) + d[31:16], 16'(real_part >>> 15) + d[15:0]};
        end
        ET_R16: begin
          z = {q16(x[31:16], y[31:16]) + d[31:16], q16(x[15:0], y[15:0]) + d[15:0]};
        end
        default: begin
          wide = longint'($signed(x)) * longint'($signed(y));
          z = 32'(wide >>> 31) + d;
        end
      endcase
      result[32*e +: 32] = z;
    end
    return result;
  endfunction

  function automatic logic [127:0] alu_compute(logic [3:0] func, logic [1:0] etype, logic [127:0] a, logic [127:0] b);
    logic [127:0] result;
    for (int e = 0; e < 4; e++) begin
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      x = a[32*e +: 32];
      y = b[32*e +: 32];
      case (func)
        OP_AND: z = x & y;
        OP_OR:  z = x | y;
        OP_XOR: z = x ^ y;
        OP_ADD: z = etype == ET_R32 ? x + y : {x[31:16] + y[31:16], x[15:0] + y[15:0]};
        OP_SUB: z = etype == ET_R32 ? x - y : {x[31:16] - y[31:16], x[15:0] - y[15:0]};
        OP_SLT: begin
          case (etype)
            ET_R32: z = 32'($signed(x) < $signed(y));
            ET_C16: z = 32'($signed(x[15:0]) < $signed(y[15:0]));
            default: z = {16'($signed(x[31:16]) < $signed(y[31:16])), 16'($signed(x[15:0]) < $signed(y[15:0]))};
          endcase
        end
        OP_SEQ: begin
          case (etype)
            ET_R32: z = 32'(x == y);
            ET_C16: z = 32'(x[15:0] == y[15:0]);
            default: z = {16'(x[31:16] == y[31:16]), 16'(x[15:0] == y[15:0])};
          endcase
        end
        default: z = 32'd0;
      endcase
      result[32*e +: 32] = z;
    end
    return result;
  endfunction

  function automatic logic [31:0] reduction_partial(logic [1:0] etype, logic [127:0] a, logic [7:0] slots);
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] total;
    logic [15:0] all16;
    low   = '0;
    high  = '0;
    total = '0;
    all16 = '0;
    for (int e = 0; e < 4; e++) begin
      if (slots[2*e]) begin
        low   = low + a[32*e +: 16];
        total = total + a[32*e +: 32];
        all16 = all16 + a[32*e +: 16];
      end
      if (slots[2*e + 1]) begin
        high  = high + a[32*e + 16 +: 16];
        all16 = all16 + a[32*e + 16 +: 16];
      end
    end
    case (etype)
      ET_R16:  return {16'd0, all16};
      ET_R32:  return total;
      default: return {high, low};
    endcase
  endfunction

  // =========================================================================
  // Schedule building
  // =========================================================================

  function automatic void schedule_error(string text);
    $display("SCHEDULE ERROR: %s", text);
    schedule_errors++;
  endfunction

  function automatic void claim_read(int at, operand_t x, int group);
    int bank;
    if (!x.kind[0]) begin
      return;
    end
    bank = x.register[1:0];
    if (read_used[at][bank]) begin
      schedule_error($sformatf("bank %0d read twice in cycle %0d", bank, at));
    end
    read_used[at][bank]    = 1'b1;
    read_address[at][bank] = {x.register[4:2], 4'(group)};
    if (write_used[at][bank] && write_address[at][bank] == read_address[at][bank]) begin
      schedule_error($sformatf("bank %0d read and written at one address in cycle %0d", bank, at));
    end
  endfunction

  // Records a write that reaches the macro in cycle at
  function automatic void claim_write(int at, int register, int group);
    int bank;
    bank = register % 4;
    if (write_used[at][bank]) begin
      schedule_error($sformatf("bank %0d written twice in cycle %0d", bank, at));
    end
    write_used[at][bank]    = 1'b1;
    write_address[at][bank] = 7'({register / 4, group[3:0]});
    if (read_used[at][bank] && write_address[at][bank] == read_address[at][bank]) begin
      schedule_error($sformatf("bank %0d read and written at one address in cycle %0d", bank, at));
    end
  endfunction

  // A load returns its summaries from its result in C2, MAC and ALU ops with
  // their write
  function automatic void record_write(int write_cycle, int c0, producer_t kind, int register, int group,
                                       logic [127:0] value, logic [7:0] slots);
    logic [7:0] bits;
    int         summary_cycle;
    claim_write(write_cycle, register, group);
    model[register][group]            = merge_slots(model[register][group], value, slots);
    written_at[register][group]       = write_cycle;
    producer_c0[register][group]      = c0;
    producer[register][group]         = kind;
    producer_partial[register][group] = kind != PRODUCER_MAC && slots != 8'hff;
    if (register < 4) begin
      for (int s = 0; s < 8; s++) begin
        bits[s] = model[register][group][16*s];
      end
      summary_cycle = kind == PRODUCER_LOAD ? c0 + 3 : write_cycle;
      msum_expect[summary_cycle][register]              = 1'b1;
      msum_expect_group[summary_cycle][4*register +: 4] = 4'(group);
      msum_expect_any16[summary_cycle][register]        = |bits;
      msum_expect_any32[summary_cycle][register]        = |(bits & 8'h55);
    end
  endfunction

  // Kind and bypass source of an operand read by a step whose C0 is cycle at
  function automatic operand_t read_operand(int register, int group, int at);
    operand_t x;
    int       stage;
    x.register = 5'(register);
    x.source   = '0;
    if ($isunknown(model[register][group])) begin
      schedule_error($sformatf("v%0d group %0d read before any write", register, group));
    end
    if (at > written_at[register][group]) begin
      x.kind = SRC_MACRO;
      return x;
    end
    stage = at + 1 - producer_c0[register][group];
    case (producer[register][group])
      PRODUCER_MAC: begin
        if (stage == 6 + EXTRA || stage == 7 + EXTRA) begin
          x.source = 4'(stage - 6 - EXTRA);
        end else begin
          schedule_error($sformatf("v%0d group %0d read in MAC stage %0d at %0d", register, group, stage, at));
        end
      end
      PRODUCER_ALU: begin
        if (stage >= 4 && stage <= 7) begin
          x.source = 4'(stage - 2);
        end else begin
          schedule_error($sformatf("v%0d group %0d read in ALU stage %0d at %0d", register, group, stage, at));
        end
      end
      PRODUCER_LOAD: begin
        if (stage >= 2 && stage <= 7) begin
          x.source = 4'(stage + 4);
        end else begin
          schedule_error($sformatf("v%0d group %0d read in load stage %0d at %0d", register, group, stage, at));
        end
      end
      default: begin
        schedule_error($sformatf("v%0d group %0d has no bypass at %0d", register, group, at));
      end
    endcase
    if (producer_partial[register][group]) begin
      x.kind = SRC_MERGE;
      if (stage == 7) begin
        schedule_error($sformatf("merge of v%0d group %0d in the producer's write cycle", register, group));
      end
      source_merge[x.source]++;
    end else begin
      x.kind = SRC_BYP;
      source_whole[x.source]++;
    end
    return x;
  endfunction

  function automatic void check_mask(logic masked, logic [1:0] vm, int group, int exec_at);
    if (masked && exec_at < written_at[vm][group]) begin
      schedule_error($sformatf("mask v%0d group %0d read before its write at %0d", vm, group, exec_at));
    end
  endfunction

  // Operands that share a bank are read in successive steps
  function automatic int plan_steps(int at, int registers[], int group, ref int step_of[]);
    int used [4];
    int steps;
    steps   = 1;
    step_of = new[registers.size()];
    for (int b = 0; b < 4; b++) begin
      used[b] = 0;
    end
    for (int i = 0; i < registers.size(); i++) begin
      operand_t x;
      x = read_operand(registers[i], group, at);
      if (x.kind[0]) begin
        step_of[i] = used[registers[i] % 4];
        used[registers[i] % 4]++;
        if (used[registers[i] % 4] > steps) begin
          steps = used[registers[i] % 4];
        end
      end else begin
        step_of[i] = -1;
      end
    end
    for (int i = 0; i < registers.size(); i++) begin
      if (step_of[i] < 0) begin
        step_of[i] = steps - 1;
      end
    end
    return steps;
  endfunction

  // The lane writes the beats that it keeps into its buffer in arrival
  // order, so the slot of a beat is its count modulo the buffer depth.
  function automatic void beat(int at, logic [127:0] data, bit dropped = 0);
    if (at <= last_beat_cycle) begin
      schedule_error($sformatf("beat at %0d scheduled after one at %0d", at, last_beat_cycle));
    end
    last_beat_cycle   = at;
    beat_valid_at[at] = 1'b1;
    beat_data_at[at]  = data;
    if (!dropped) begin
      beat_cycle.push_back(at);
      beat_value.push_back(data);
      beat_slot.push_back(beats_written % LOAD_BUFFER);
      beats_written++;
    end
  endfunction

  function automatic void load(int at, int vd, int group, logic masked = 0, logic [1:0] vm = 0,
                                logic [1:0] etype = ET_R16);
    logic [7:0]   slots;
    logic [127:0] data;
    int           slot;
    if (load_at[at].valid) begin
      schedule_error($sformatf("two loads in cycle %0d", at));
    end
    if (beat_cycle.size() == 0 || beat_cycle[0] + 1 > at) begin
      schedule_error($sformatf("load at %0d finds no beat", at));
    end
    void'(beat_cycle.pop_front());
    data = beat_value.pop_front();
    slot = beat_slot.pop_front();
    check_mask(masked, vm, group, at);
    slots       = mask_slots(masked, vm, group, etype);
    load_at[at] = '{valid: 1'b1, etype: etype, masked: masked, vm: vm, group: 4'(group), vd: 5'(vd), slot: 6'(slot)};
    record_write(at + 6, at, PRODUCER_LOAD, vd, group, data, slots);
  endfunction

  function automatic void store(int at, int register, int group);
    operand_t x;
    if (store_at[at].valid) begin
      schedule_error($sformatf("two stores in cycle %0d", at));
    end
    x = read_operand(register, group, at);
    claim_read(at, x, group);
    store_at[at]          = '{valid: 1'b1, group: 4'(group), x: x};
    st_expect[at + 3]      = 1'b1;
    st_expect_data[at + 3] = model[register][group];
  endfunction

  // Returns the cycle of the exec step
  function automatic int mac(int at, logic accum, logic [1:0] etype, int vd, int group, int ra, int rb,
                             logic masked = 0, logic [1:0] vm = 0);
    int           registers [];
    int           step_of [];
    int           steps;
    int           exec_at;
    operand_t     x [3];
    logic [7:0]   slots;
    logic [127:0] value;
    registers = '{ra, rb, vd};
    steps     = plan_steps(at, registers, group, step_of);
    exec_at   = at + steps - 1;
    if (exec_at < last_mac_exec + EXTRA + 1) begin
      schedule_error($sformatf("MAC exec at %0d too close to %0d", exec_at, last_mac_exec));
    end
    last_mac_exec = exec_at;
    for (int k = 0; k < steps; k++) begin
      if (mac_at[at + k].valid) begin
        schedule_error($sformatf("two MAC steps in cycle %0d", at + k));
      end
      for (int i = 0; i < 3; i++) begin
        if (step_of[i] == k) begin
          x[i] = read_operand(registers[i], group, at + k);
          claim_read(at + k, x[i], group);
        end else begin
          x[i] = '{kind: SRC_HOLD, register: 5'(registers[i]), source: 4'd0};
        end
      end
      mac_at[at + k] = '{valid: 1'b1, exec: k == steps - 1, accum: accum, etype: etype, masked: masked, vm: vm,
                         group: 4'(group), vd: 5'(vd), a: x[0], b: x[1], c: x[2]};
    end
    check_mask(masked, vm, group, exec_at);
    slots = mask_slots(masked, vm, group, etype);
    value = mac_compute(accum, etype, model[ra][group], model[rb][group], model[vd][group]);
    record_write(exec_at + 6 + EXTRA, exec_at, PRODUCER_MAC, vd, group, merge_slots(model[vd][group], value, slots), slots);
    return exec_at;
  endfunction

  function automatic int alu(int at, logic [3:0] func, logic [1:0] etype, int vd, int group, int ra, int rb,
                             logic masked = 0, logic [1:0] vm = 0, logic [1:0] keep = 0);
    int           registers [];
    int           step_of [];
    int           steps;
    int           exec_at;
    operand_t     x [2];
    logic [7:0]   slots;
    logic [127:0] value;
    logic [31:0]  partial;
    logic [31:0]  total;
    registers = '{ra, rb};
    steps     = plan_steps(at, registers, group, step_of);
    exec_at   = at + steps - 1;
    for (int k = 0; k < steps; k++) begin
      if (alu_at[at + k].valid) begin
        schedule_error($sformatf("two ALU steps in cycle %0d", at + k));
      end
      for (int i = 0; i < 2; i++) begin
        if (step_of[i] == k) begin
          x[i] = read_operand(registers[i], group, at + k);
          claim_read(at + k, x[i], group);
        end else begin
          x[i] = '{kind: SRC_HOLD, register: 5'(registers[i]), source: 4'd0};
        end
      end
      alu_at[at + k] = '{valid: 1'b1, exec: k == steps - 1, func: func, etype: etype, masked: masked, vm: vm,
                         group: 4'(group), vd: 5'(vd), keep: keep, a: x[0], b: x[1]};
    end
    check_mask(masked, vm, group, exec_at);
    slots = mask_slots(masked, vm, group, etype);
    if (func == OP_RSUM) begin
      partial = reduction_partial(etype, model[ra][group], slots);
      total   = $urandom;
      red_expect[exec_at + 3]      = 1'b1;
      red_expect_wide[exec_at + 3] = etype == ET_R32;
      red_expect_data[exec_at + 3] = partial;
      red_sum_at[exec_at + 6]      = total;
      if (lane_number != 2'd0) begin
        slots = 8'h00;
      end else begin
        slots = etype == ET_R16 ? 8'h01 : 8'h03;
      end
      record_write(exec_at + 6, exec_at, PRODUCER_REDUCTION, vd, group, {96'd0, total}, slots);
    end else begin
      value = alu_compute(func, etype, model[ra][group], model[rb][group]);
      if (keep != 2'd0) begin
        value = merge_slots(keep[1] ? model[rb][group] : model[ra][group], value, slots);
        slots = 8'hff;
      end
      record_write(exec_at + 6, exec_at, PRODUCER_ALU, vd, group, value, slots);
    end
    return exec_at;
  endfunction

  function automatic void set_lane(int at, logic [1:0] number);
    lane_number = number;
    for (int n = at; n < CYCLES; n++) begin
      lane_at[n] = number;
    end
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] mask_data(logic [7:0] slots);
    logic [127:0] data;
    data = random_data();
    for (int s = 0; s < 8; s++) begin
      data[16*s] = slots[s];
    end
    return data;
  endfunction

  // =========================================================================
  // Tests
  // =========================================================================

  localparam logic [3:0] FUNCTIONS [7] = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SLT, OP_SEQ};
  localparam logic [1:0] ETYPES [3]    = '{ET_C16, ET_R16, ET_R32};

  function automatic void build();
    int t;
    int gap;
    int e;
    int n;
    int ra;
    int rb;
    gap = EXTRA + 1;
    t   = START;

    // Fill groups 0 to 7 of every register through the load buffer
    for (int r = 0; r < 32; r++) begin
      for (int g = 0; g < 8; g++) begin
        beat(t, random_data());
        load(t + 2, r, g);
        t++;
      end
    end
    t += 10;

    // Read every group back
    for (int r = 0; r < 32; r++) begin
      for (int g = 0; g < 8; g++) begin
        store(t, r, g);
        t++;
      end
    end
    t += 10;

    // Load results from every bypass stage, whole and merged
    beat(t, random_data());
    load(t + 1, 20, 5);
    for (int d = 1; d <= 7; d++) begin
      store(t + 1 + d, 20, 5);
    end
    t += 12;
    beat(t, random_data());
    load(t + 1, 21, 5, 1, 1);
    for (int d = 1; d <= 5; d++) begin
      store(t + 1 + d, 21, 5);
    end
    store(t + 8, 21, 5);
    t += 12;

    // ALU: every function and element type, unmasked and masked
    n = 0;
    for (int f = 0; f < 7; f++) begin
      for (int k = 0; k < 3; k++) begin
        for (int masked = 0; masked < 2; masked++) begin
          void'(alu(t, FUNCTIONS[f], ETYPES[k], 4*(n % 7) + 7, n % 8, 4*(n % 5) + 5, 4*((n + 2) % 6) + 6,
                    1'(masked), 2'(n % 4)));
          n++;
          t++;
        end
      end
    end
    t += 8;
    for (int r = 7; r < 32; r += 4) begin
      for (int g = 0; g < 8; g++) begin
        store(t, r, g);
        t++;
      end
    end
    t += 10;

    // ALU results from every bypass stage, whole and merged
    void'(alu(t, OP_ADD, ET_R16, 13, 6, 5, 6));
    for (int d = 3; d <= 7; d++) begin
      store(t + d, 13, 6);
    end
    t += 10;
    void'(alu(t, OP_XOR, ET_R32, 17, 6, 9, 10, 1, 2));
    for (int d = 3; d <= 5; d++) begin
      store(t + d, 17, 6);
    end
    store(t + 7, 17, 6);
    t += 10;

    // MAC: every element type, with and without accumulation, unmasked and masked
    n = 0;
    for (int k = 0; k < 3; k++) begin
      for (int accum = 0; accum < 2; accum++) begin
        for (int masked = 0; masked < 2; masked++) begin
          void'(mac(t, 1'(accum), ETYPES[k], 4*(n % 7) + 7, n % 8, 4*(n % 5) + 5, 4*((n + 3) % 6) + 6,
                    1'(masked), 2'((n + 1) % 4)));
          n++;
          t += gap;
        end
      end
    end
    t += 8 + EXTRA;
    for (int r = 7; r < 32; r += 4) begin
      for (int g = 0; g < 8; g++) begin
        store(t, r, g);
        t++;
      end
    end
    t += 10;

    // Corner values of the fractional products
    beat(t, {8{16'h8000}});
    beat(t + 1, {8{16'h8000}});
    beat(t + 2, {4{32'h8000_0000}});
    beat(t + 3, {4{32'h7fff_ffff}});
    load(t + 2, 22, 8);
    load(t + 3, 26, 8);
    load(t + 4, 22, 9);
    load(t + 5, 26, 9);
    beat(t + 4, random_data());
    beat(t + 5, random_data());
    beat(t + 6, random_data());
    beat(t + 7, random_data());
    load(t + 6, 31, 8);
    load(t + 7, 31, 9);
    load(t + 8, 27, 8);
    load(t + 9, 27, 9);
    t += 18;
    e = mac(t, 1'b0, ET_C16, 27, 8, 22, 26);
    e = mac(e + gap, 1'b1, ET_R16, 31, 8, 22, 26);
    e = mac(e + gap, 1'b0, ET_R32, 27, 9, 22, 22);
    e = mac(e + gap, 1'b1, ET_R32, 31, 9, 22, 26);
    t = e + 8 + EXTRA;
    store(t, 27, 8);
    store(t + 1, 31, 8);
    store(t + 2, 27, 9);
    store(t + 3, 31, 9);
    t += 10;

    // MAC results from both bypass stages, and chains through every unit
    e = mac(t, 1'b1, ET_C16, 19, 7, 5, 6);
    store(e + 5 + EXTRA, 19, 7);
    store(e + 6 + EXTRA, 19, 7);
    store(e + 7 + EXTRA, 19, 7);
    t = e + 10 + EXTRA;
    e = mac(t, 1'b0, ET_R16, 23, 5, 9, 10);
    n = mac(e + gap, 1'b1, ET_C16, 19, 5, 13, 14);
    store(e + 6 + EXTRA, 23, 5);
    store(n + 6 + EXTRA, 19, 5);
    t = n + 10 + EXTRA;
    e = mac(t, 1'b1, ET_R32, 23, 7, 9, 10);
    e = alu(e + 5 + EXTRA, OP_ADD, ET_R32, 15, 7, 23, 14);
    store(e + 3, 15, 7);
    e = mac(e + 4, 1'b0, ET_R32, 27, 7, 13, 15);
    e = mac(e + 5 + EXTRA, 1'b1, ET_R32, 27, 7, 5, 6);
    store(e + 5 + EXTRA, 27, 7);
    t = e + 10 + EXTRA;
    beat(t, random_data());
    load(t + 1, 30, 7);
    e = alu(t + 2, OP_SUB, ET_R16, 11, 7, 30, 9);
    e = mac(t + 4, 1'b1, ET_R16, 31, 7, 30, 29);
    store(e + 6 + EXTRA, 31, 7);
    t = e + 12 + EXTRA;

    // Masked producers read by ALU and MAC operands with merge
    beat(t, random_data());
    load(t + 1, 28, 7, 1, 3);
    e = alu(t + 3, OP_OR, ET_C16, 7, 7, 28, 10);
    e = mac(t + 5, 1'b0, ET_R16, 11, 7, 28, 21);
    t = e + 8 + EXTRA;
    e = alu(t, OP_AND, ET_R16, 9, 7, 5, 6, 1, 0);
    e = alu(t + 4, OP_ADD, ET_R16, 12, 7, 9, 10);
    e = mac(t + 5, 1'b1, ET_R32, 15, 7, 9, 14);
    store(t + 8, 9, 7);
    t = e + 8 + EXTRA;
    for (int r = 7; r < 16; r++) begin
      store(t, r, 7);
      store(t + 1, r, 6);
      t += 2;
    end
    t += 10;

    // Operands sharing a bank take several read steps
    e = mac(t, 1'b1, ET_C16, 17, 3, 5, 9);
    t = e + gap;
    e = mac(t, 1'b1, ET_R16, 13, 4, 9, 21);
    t = e + gap;
    e = alu(t, OP_SUB, ET_R32, 19, 3, 6, 10);
    t = e + 8 + EXTRA;
    store(t, 17, 3);
    store(t + 1, 13, 4);
    store(t + 2, 19, 3);
    t += 10;

    // Reductions in lane 0 and in lane 1
    for (int k = 0; k < 3; k++) begin
      for (int masked = 0; masked < 2; masked++) begin
        void'(alu(t, OP_RSUM, ETYPES[k], 4*k + 7, k + 1, 4*k + 5, 0, 1'(masked), 2'(k)));
        t++;
      end
    end
    t += 8;
    for (int k = 0; k < 3; k++) begin
      store(t, 4*k + 7, k + 1);
      t++;
    end
    t += 4;
    set_lane(t, 2'd1);
    t += 2;
    void'(alu(t, OP_RSUM, ET_R32, 2, 4, 5, 0));
    void'(alu(t + 1, OP_RSUM, ET_R16, 11, 4, 9, 0, 1, 3));
    t += 10;
    store(t, 2, 4);
    store(t + 1, 11, 4);
    set_lane(t + 4, 2'd0);
    t += 6;
    void'(alu(t, OP_RSUM, ET_C16, 1, 4, 9, 0));
    t += 10;

    // Compares write masks, and masked ops follow them
    void'(alu(t, OP_SLT, ET_R16, 0, 2, 5, 6));
    void'(alu(t + 1, OP_SEQ, ET_R32, 1, 2, 9, 9));
    void'(alu(t + 3, OP_SLT, ET_C16, 2, 2, 10, 14));
    beat(t, '0);
    load(t + 3, 3, 2);
    beat(t + 1, {8{16'h0002}});
    load(t + 4, 3, 3);
    beat(t + 2, {4{32'h0001_0000}});
    load(t + 5, 2, 3);
    t += 10;
    e = mac(t, 1'b1, ET_R32, 7, 2, 9, 10, 1, 1);
    void'(alu(t + 1, OP_ADD, ET_R16, 12, 2, 5, 6, 1, 0));
    beat(t, random_data());
    load(t + 2, 15, 2, 1, 2);
    t = e + 10 + EXTRA;
    store(t, 7, 2);
    store(t + 1, 12, 2);
    store(t + 2, 15, 2);
    t += 6;

    // A full buffer drops the next beat
    for (int i = 0; i < LOAD_BUFFER; i++) begin
      beat(t + i, random_data());
    end
    beat(t + LOAD_BUFFER, random_data(), 1);
    t += LOAD_BUFFER + 4;
    for (int i = 0; i < LOAD_BUFFER; i++) begin
      load(t + i, 4 + 4*(i % 7) + (i / 7) % 4, 10 + i % 6);
    end
    t += LOAD_BUFFER;
    beat(t, random_data());
    load(t + 2, 24, 11);
    t += 10;
    for (int i = 0; i < LOAD_BUFFER; i++) begin
      store(t + i, 4 + 4*(i % 7) + (i / 7) % 4, 10 + i % 6);
    end
    t += LOAD_BUFFER;
    store(t, 24, 11);
    t += 10;

    // Masked loads at every element type. The lower and upper slot bits of
    // the mask differ in two elements, so a 32-bit type and r16 disagree.
    beat(t, mask_data(8'b0011_1001));
    load(t + 2, 1, 0);
    t += 10;
    for (int k = 0; k < 4; k++) begin
      beat(t + k, random_data());
      load(t + k + 2, 20 + k, 0, 1, 1, 2'(k));
    end
    t += 12;
    for (int k = 0; k < 4; k++) begin
      store(t + k, 20 + k, 0);
    end
    t += 10;

    // Masked ALU ops that fill their inactive elements from vs1 or vs2
    n = 0;
    for (int f = 0; f < 7; f++) begin
      for (int k = 0; k < 3; k++) begin
        for (int keep = 1; keep <= 2; keep++) begin
          ra = 4*(n % 5) + 5;
          rb = 4*((n + 2) % 6) + 6;
          void'(alu(t, FUNCTIONS[f], ETYPES[k], keep == 1 ? ra : rb, n % 8, ra, rb, 1'b1, 2'(n % 4), 2'(keep)));
          n++;
          t++;
        end
      end
    end
    t += 8;
    for (int r = 5; r < 32; r += 4) begin
      for (int g = 0; g < 8; g++) begin
        store(t, r, g);
        store(t + 1, r + 1, g);
        t += 2;
      end
    end
    t += 10;

    // Whole results of those ops from every ALU bypass stage, without a macro read
    void'(alu(t, OP_SUB, ET_C16, 14, 6, 13, 14, 1, 2, 2'd2));
    for (int d = 3; d <= 7; d++) begin
      store(t + d, 14, 6);
    end
    t += 10;
    void'(alu(t, OP_ADD, ET_R32, 13, 6, 13, 14, 1, 3, 2'd1));
    e = mac(t + 3, 1'b1, ET_R32, 27, 6, 13, 21);
    e = alu(t + 4, OP_XOR, ET_R16, 18, 6, 13, 14);
    store(t + 5, 13, 6);
    t = e + 10 + EXTRA;
    store(t, 27, 6);
    store(t + 1, 18, 6);
    t += 10;

    // Chained MAC, masked add into its other source, and store, one group a
    // cycle: the store takes the add's whole result from the bypass, and no
    // bank is read twice in a cycle.
    n = 0;
    for (int g = 8; g < 16; g++) begin
      for (int r = 0; r < 9; r++) begin
        if (r == 0 || r >= 5) begin
          beat(t + n, random_data());
          load(t + n + 2, r, g);
          n++;
        end
      end
    end
    t += n + 10;
    for (int g = 0; g < 16; g++) begin
      e = mac(t + g*gap, 1'b1, ET_C16, 8, g, 5, 6, 1, 0);
      e = alu(e + 5 + EXTRA, OP_ADD, ET_C16, 7, g, 8, 7, 1, 0, 2'd2);
      store(e + 3, 7, g);
    end
    t = e + 10;
    for (int g = 0; g < 16; g++) begin
      store(t + g, 8, g);
    end
    t += 26;

    if (t + 20 > CYCLES) begin
      schedule_error("schedule longer than the run");
    end
  endfunction

  // =========================================================================
  // Run
  // =========================================================================

  function automatic void drive(int n);
    rst_n         = n >= 20;
    lane_id       = lane_at[n];
    mac_command   = mac_at[n];
    alu_command   = alu_at[n];
    load_command  = load_at[n];
    store_command = store_at[n];
    ld_valid      = beat_valid_at[n];
    ld_data       = beat_data_at[n];
    red_sum       = red_sum_at[n];
  endfunction

  function automatic void check(int n);
    if (st_valid !== st_expect[n]) begin
      $error("cycle %0d: st_valid %b, expected %b", n, st_valid, st_expect[n]);
      errors++;
    end else if (st_valid && st_data !== st_expect_data[n]) begin
      $error("cycle %0d: st_data %h, expected %h", n, st_data, st_expect_data[n]);
      errors++;
    end else if (st_valid) begin
      checked_stores++;
    end
    if (red_valid !== red_expect[n]) begin
      $error("cycle %0d: red_valid %b, expected %b", n, red_valid, red_expect[n]);
      errors++;
    end else if (red_valid && (red_data !== red_expect_data[n] || red_wide !== red_expect_wide[n])) begin
      $error("cycle %0d: red_data %h wide %b, expected %h wide %b", n, red_data, red_wide,
             red_expect_data[n], red_expect_wide[n]);
      errors++;
    end else if (red_valid) begin
      checked_reductions++;
    end
    if (msum_valid !== msum_expect[n]) begin
      $error("cycle %0d: msum_valid %b, expected %b", n, msum_valid, msum_expect[n]);
      errors++;
    end
    for (int m = 0; m < 4; m++) begin
      if (msum_valid[m] && (msum_group[4*m +: 4] !== msum_expect_group[n][4*m +: 4]
                            || msum_any16[m] !== msum_expect_any16[n][m]
                            || msum_any32[m] !== msum_expect_any32[n][m])) begin
        $error("cycle %0d: msum %0d group %0d any16 %b any32 %b, expected group %0d any16 %b any32 %b", n, m,
               msum_group[4*m +: 4], msum_any16[m], msum_any32[m], msum_expect_group[n][4*m +: 4],
               msum_expect_any16[n][m], msum_expect_any32[n][m]);
        errors++;
      end else if (msum_valid[m]) begin
        checked_summaries++;
      end
    end
    if (scan_out !== 8'd0) begin
      $error("cycle %0d: scan_out %h", n, scan_out);
      errors++;
    end
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int n = 0; n < CYCLES; n++) begin
      mac_at[n]            = '0;
      alu_at[n]            = '0;
      load_at[n]           = '0;
      store_at[n]          = '0;
      beat_valid_at[n]     = 1'b0;
      beat_data_at[n]      = '0;
      red_sum_at[n]        = '0;
      lane_at[n]           = '0;
      st_expect[n]         = 1'b0;
      st_expect_data[n]    = '0;
      red_expect[n]        = 1'b0;
      red_expect_wide[n]   = 1'b0;
      red_expect_data[n]   = '0;
      msum_expect[n]       = '0;
      msum_expect_group[n] = '0;
      msum_expect_any16[n] = '0;
      msum_expect_any32[n] = '0;
      read_used[n]         = '0;
      write_used[n]        = '0;
    end
    for (int r = 0; r < 32; r++) begin
      for (int g = 0; g < 16; g++) begin
        model[r][g]            = 'x;
        written_at[r][g]       = -100;
        producer_c0[r][g]      = -100;
        producer[r][g]         = PRODUCER_NONE;
        producer_partial[r][g] = 1'b0;
      end
    end
    for (int s = 0; s < 16; s++) begin
      source_whole[s] = 0;
      source_merge[s] = 0;
    end
    last_mac_exec   = -100;
    beats_written   = 0;
    last_beat_cycle = -1;
    lane_number     = 2'd0;
    errors             = 0;
    schedule_errors    = 0;
    checked_stores     = 0;
    checked_reductions = 0;
    checked_summaries  = 0;

    $display("LANE_MULTS %0d", LANE_MULTS);
    build();
    for (int s = 0; s < 12; s++) begin
      $display("bypass source %2d: %0d whole, %0d merged", s, source_whole[s], source_merge[s]);
    end
    if (schedule_errors != 0) begin
      $display("BENCH FAIL: %0d schedule errors", schedule_errors);
      $finish;
    end

    drive(0);
    for (int n = 0; n < CYCLES - 1; n++) begin
      @(negedge clk);
      if (n >= 22) begin
        check(n);
      end
      drive(n + 1);
    end

    $display("checked %0d stores, %0d reductions, %0d summaries", checked_stores, checked_reductions,
             checked_summaries);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
