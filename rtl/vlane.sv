// ===========================================================================
// vlane.sv : lane partition of the vector unit
// ===========================================================================

module vlane
  import vu_pkg::*;
#(
  parameter int LANE_MULTS = vu_pkg::LANE_MULTS
) (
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

  // Scan chains are stitched in layout
  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // =========================================================================
  // Command register, C0
  // =========================================================================

  logic       mac_valid;
  logic       mac_exec;
  logic       mac_accumulate;
  logic [1:0] mac_etype;
  logic       mac_masked;
  logic [1:0] mac_mask_register;
  logic [3:0] mac_group;
  logic [4:0] mac_destination;

  logic       alu_valid;
  logic       alu_exec;
  logic [3:0] alu_function;
  logic [1:0] alu_etype;
  logic       alu_masked;
  logic [1:0] alu_mask_register;
  logic [3:0] alu_group;
  logic [4:0] alu_destination;
  logic [1:0] alu_keep;

  logic       load_valid;
  logic [1:0] load_etype;
  logic       load_masked;
  logic [1:0] load_mask_register;
  logic [3:0] load_group;
  logic [4:0] load_destination;
  logic [5:0] load_slot;

  logic       store_valid;
  logic [3:0] store_group;

  // Operands: MAC vs1, vs2, vd, ALU vs1, vs2, store
  localparam int OPERANDS = 6;

  logic [OPERANDS-1:0][1:0] operand_kind;
  logic [OPERANDS-1:0][4:0] operand_register;
  logic [OPERANDS-1:0][3:0] operand_source;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mac_valid   <= 1'b0;
      alu_valid   <= 1'b0;
      load_valid  <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      mac_valid   <= cmd_mac_valid;
      alu_valid   <= cmd_alu_valid;
      load_valid  <= cmd_ld_valid;
      store_valid <= cmd_st_valid;
    end
  end

  always_ff @(posedge clk) begin
    mac_exec           <= cmd_mac_exec;
    mac_accumulate     <= cmd_mac_accum;
    mac_etype          <= cmd_mac_etype;
    mac_masked         <= cmd_mac_masked;
    mac_mask_register  <= cmd_mac_vm;
    mac_group          <= cmd_mac_group;
    mac_destination    <= cmd_mac_vd;

    alu_exec           <= cmd_alu_exec;
    alu_function       <= cmd_alu_func;
    alu_etype          <= cmd_alu_etype;
    alu_masked         <= cmd_alu_masked;
    alu_mask_register  <= cmd_alu_vm;
    alu_group          <= cmd_alu_group;
    alu_destination    <= cmd_alu_vd;
    alu_keep           <= cmd_alu_keep;

    load_etype         <= cmd_ld_etype;
    load_masked        <= cmd_ld_masked;
    load_mask_register <= cmd_ld_vm;
    load_group         <= cmd_ld_group;
    load_destination   <= cmd_ld_vd;
    load_slot          <= cmd_ld_slot;

    store_group        <= cmd_st_group;

    operand_kind       <= {cmd_st_kind, cmd_alu_b_kind, cmd_alu_a_kind, cmd_mac_c_kind, cmd_mac_b_kind, cmd_mac_a_kind};
    operand_register   <= {cmd_st_reg, cmd_alu_b_reg, cmd_alu_a_reg, cmd_mac_c_reg, cmd_mac_b_reg, cmd_mac_a_reg};
    operand_source     <= {cmd_st_byp, cmd_alu_b_byp, cmd_alu_a_byp, cmd_mac_c_byp, cmd_mac_b_byp, cmd_mac_a_byp};
  end

  logic [OPERANDS-1:0]      operand_valid;
  logic [OPERANDS-1:0][3:0] operand_group;
  logic [OPERANDS-1:0]      read_request;

  assign operand_valid = {store_valid, {2{alu_valid}}, {3{mac_valid}}};
  assign operand_group = {store_group, {2{alu_group}}, {3{mac_group}}};

  // Kinds 1 and 3 read the macro
  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      read_request[o] = operand_valid[o] && operand_kind[o][0];
    end
  end

  // =========================================================================
  // Bypass sources and bank writers
  // =========================================================================

  localparam int SOURCES = 12;
  localparam int WRITERS = 3;

  logic [SOURCES-1:0][127:0] bypass_data;
  logic [SOURCES-1:0][7:0]   bypass_slots;

  logic [127:0]      mac_result;
  logic [127:0]      mac_hold;
  logic [3:0][127:0] alu_stage_data;
  logic [2:0][7:0]   alu_stage_slots;
  logic [5:0][127:0] load_stage_data;
  logic [4:0][7:0]   load_stage_slots;

  // MAC results are whole, and no merge reads a hold stage
  assign bypass_data  = {load_stage_data, alu_stage_data, mac_hold, mac_result};
  assign bypass_slots = {8'hff, load_stage_slots, 8'hff, alu_stage_slots, 8'hff, 8'hff};

  // Mask writes for the shadow: MAC and ALU ops give the bank write of the
  // next cycle (C5, the MAC's later below 16 multipliers), loads their
  // result (C2). A load's summaries then return
  // three cycles ahead of its write, so that a consumer masked by a loaded
  // group is not held behind the load's delay stages.
  logic [WRITERS-1:0]        summary_valid;
  logic [WRITERS-1:0][4:0]   summary_register;
  logic [WRITERS-1:0][3:0]   summary_group;
  logic [WRITERS-1:0][7:0]   summary_slots;
  logic [WRITERS-1:0][127:0] summary_data;
  logic [WRITERS-1:0][7:0]   summary_bits;

  // The mask bit of a slot is its lowest bit
  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      for (int slot = 0; slot < 8; slot++) begin
        summary_bits[w][slot] = summary_data[w][16*slot];
      end
    end
  end

  logic [WRITERS-1:0]        write_valid;
  logic [WRITERS-1:0][4:0]   write_register;
  logic [WRITERS-1:0][3:0]   write_group;
  logic [WRITERS-1:0][7:0]   write_slots;
  logic [WRITERS-1:0][127:0] write_data;

  // =========================================================================
  // Banks
  // =========================================================================

  logic [3:0][127:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    vlane_bank #(
      .BANK    (b),
      .READERS (OPERANDS),
      .WRITERS (WRITERS)
    ) u_bank (
      .clk                (clk),
      .read_request       (read_request),
      .read_register      (operand_register),
      .read_group         (operand_group),
      .read_data          (bank_data[b]),
      .write_valid        (write_valid),
      .write_register     (write_register),
      .write_group        (write_group),
      .write_slots        (write_slots),
      .write_data         (write_data)
    );
  end

  // =========================================================================
  // Operand registers, C1
  // =========================================================================

  logic [OPERANDS-1:0][127:0] operand;

  for (genvar o = 0; o < OPERANDS; o++) begin : g_operand
    vlane_operand #(
      .SOURCES (SOURCES)
    ) u_operand (
      .clk          (clk),
      .scan_en      (scan_en),
      .valid        (operand_valid[o]),
      .kind         (operand_kind[o]),
      .bank         (operand_register[o][1:0]),
      .source       (operand_source[o]),
      .bank_data    (bank_data),
      .bypass_data  (bypass_data),
      .bypass_slots (bypass_slots),
      .operand      (operand[o])
    );
  end

  // =========================================================================
  // Mask shadow
  // =========================================================================

  // Lookup ports: MAC, ALU, load
  logic [2:0]      lookup_masked;
  logic [2:0][1:0] lookup_register;
  logic [2:0][3:0] lookup_group;
  logic [2:0][1:0] lookup_etype;
  logic [2:0][7:0] lookup_slots;

  vlane_shadow #(
    .PORTS   (3),
    .WRITERS (WRITERS)
  ) u_shadow (
    .clk             (clk),
    .reset_n         (reset_n),
    .next_valid      (summary_valid),
    .next_register   (summary_register),
    .next_group      (summary_group),
    .next_slots      (summary_slots),
    .next_bits       (summary_bits),
    .lookup_masked   (lookup_masked),
    .lookup_register (lookup_register),
    .lookup_group    (lookup_group),
    .lookup_etype    (lookup_etype),
    .lookup_slots    (lookup_slots),
    .msum_valid      (msum_valid),
    .msum_group      (msum_group),
    .msum_any16      (msum_any16),
    .msum_any32      (msum_any32)
  );

  // =========================================================================
  // MAC
  // =========================================================================

  vlane_mac #(
    .LANE_MULTS (LANE_MULTS)
  ) u_mac (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .start           (mac_valid && mac_exec),
    .accumulate      (mac_accumulate),
    .etype           (mac_etype),
    .masked          (mac_masked),
    .mask_register   (mac_mask_register),
    .group           (mac_group),
    .destination     (mac_destination),
    .lookup_masked   (lookup_masked[0]),
    .lookup_register (lookup_register[0]),
    .lookup_group    (lookup_group[0]),
    .lookup_etype    (lookup_etype[0]),
    .lookup_slots    (lookup_slots[0]),
    .operand_a       (operand[0]),
    .operand_b       (operand[1]),
    .operand_c       (operand[2]),
    .result          (mac_result),
    .result_hold     (mac_hold),
    .next_valid      (summary_valid[0]),
    .next_register   (summary_register[0]),
    .next_group      (summary_group[0]),
    .next_slots      (summary_slots[0]),
    .next_data       (summary_data[0]),
    .write_valid     (write_valid[0]),
    .write_register  (write_register[0]),
    .write_group     (write_group[0]),
    .write_slots     (write_slots[0])
  );

  assign write_data[0] = mac_result;

  // =========================================================================
  // ALU
  // =========================================================================

  vlane_alu u_alu (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .lane_id         (lane_id),
    .start           (alu_valid && alu_exec),
    .function_code   (alu_function),
    .etype           (alu_etype),
    .masked          (alu_masked),
    .mask_register   (alu_mask_register),
    .group           (alu_group),
    .destination     (alu_destination),
    .keep            (alu_keep),
    .lookup_masked   (lookup_masked[1]),
    .lookup_register (lookup_register[1]),
    .lookup_group    (lookup_group[1]),
    .lookup_etype    (lookup_etype[1]),
    .lookup_slots    (lookup_slots[1]),
    .operand_a       (operand[3]),
    .operand_b       (operand[4]),
    .red_valid       (red_valid),
    .red_wide        (red_wide),
    .red_data        (red_data),
    .red_sum         (red_sum),
    .stage_data      (alu_stage_data),
    .stage_slots     (alu_stage_slots),
    .next_valid      (summary_valid[1]),
    .next_register   (summary_register[1]),
    .next_group      (summary_group[1]),
    .next_slots      (summary_slots[1]),
    .next_data       (summary_data[1]),
    .write_valid     (write_valid[1]),
    .write_register  (write_register[1]),
    .write_group     (write_group[1]),
    .write_slots     (write_slots[1]),
    .write_data      (write_data[1])
  );

  // =========================================================================
  // Load
  // =========================================================================

  logic [127:0] head_data;

  vlane_load_buffer u_load_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .ld_valid  (ld_valid),
    .ld_data   (ld_data),
    .pop       (load_valid),
    .slot      (load_slot),
    .head_data (head_data)
  );

  vlane_load u_load (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .start           (load_valid),
    .etype           (load_etype),
    .masked          (load_masked),
    .mask_register   (load_mask_register),
    .group           (load_group),
    .destination     (load_destination),
    .lookup_masked   (lookup_masked[2]),
    .lookup_register (lookup_register[2]),
    .lookup_group    (lookup_group[2]),
    .lookup_etype    (lookup_etype[2]),
    .lookup_slots    (lookup_slots[2]),
    .head_data       (head_data),
    .stage_data      (load_stage_data),
    .stage_slots     (load_stage_slots),
    .result_valid    (summary_valid[2]),
    .result_register (summary_register[2]),
    .result_group    (summary_group[2]),
    .result_slots    (summary_slots[2]),
    .write_valid     (write_valid[2]),
    .write_register  (write_register[2]),
    .write_group     (write_group[2]),
    .write_slots     (write_slots[2]),
    .write_data      (write_data[2])
  );

  assign summary_data[2] = load_stage_data[0];

  // =========================================================================
  // Store
  // =========================================================================

  // The store register is placed at the east edge, so the operand register
  // in the datapath does not drive the east pins.
  logic store_valid_c1;
  logic store_valid_c2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_valid_c1 <= 1'b0;
      store_valid_c2 <= 1'b0;
      st_valid       <= 1'b0;
    end else begin
      store_valid_c1 <= store_valid;
      store_valid_c2 <= store_valid_c1;
      st_valid       <= store_valid_c2;
    end
  end

  vlane_gated_register #(
    .WIDTH (128)
  ) u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (store_valid_c2),
    .d       (operand[5]),
    .q       (st_data)
  );

endmodule
