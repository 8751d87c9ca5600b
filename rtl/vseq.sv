// ===========================================================================
// vseq.sv : vector sequencer partition
// ===========================================================================

module vseq
  import vseq_pkg::*;
#(
  parameter int LANE_MULTS = vu_pkg::LANE_MULTS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Ops
  input  logic        op_valid,
  input  logic [95:0] op_data,
  output logic        op_ready,

  // Load beats and store credits
  input  logic        ld_valid,
  input  logic        st_credit,

  // Mask summaries from the lanes
  input  logic [3:0]  msum_valid,
  input  logic [15:0] msum_group,
  input  logic [15:0] msum_any16,
  input  logic [15:0] msum_any32,

  // MAC commands
  output logic        cmd_mac_valid,
  output logic        cmd_mac_exec,
  output logic        cmd_mac_accum,
  output logic [1:0]  cmd_mac_etype,
  output logic        cmd_mac_masked,
  output logic [1:0]  cmd_mac_vm,
  output logic [3:0]  cmd_mac_group,
  output logic [4:0]  cmd_mac_vd,
  output logic [1:0]  cmd_mac_a_kind,
  output logic [4:0]  cmd_mac_a_reg,
  output logic [3:0]  cmd_mac_a_byp,
  output logic [1:0]  cmd_mac_b_kind,
  output logic [4:0]  cmd_mac_b_reg,
  output logic [3:0]  cmd_mac_b_byp,
  output logic [1:0]  cmd_mac_c_kind,
  output logic [4:0]  cmd_mac_c_reg,
  output logic [3:0]  cmd_mac_c_byp,

  // ALU commands
  output logic        cmd_alu_valid,
  output logic        cmd_alu_exec,
  output logic [3:0]  cmd_alu_func,
  output logic [1:0]  cmd_alu_etype,
  output logic        cmd_alu_masked,
  output logic [1:0]  cmd_alu_vm,
  output logic [3:0]  cmd_alu_group,
  output logic [4:0]  cmd_alu_vd,
  output logic [1:0]  cmd_alu_keep,
  output logic [1:0]  cmd_alu_a_kind,
  output logic [4:0]  cmd_alu_a_reg,
  output logic [3:0]  cmd_alu_a_byp,
  output logic [1:0]  cmd_alu_b_kind,
  output logic [4:0]  cmd_alu_b_reg,
  output logic [3:0]  cmd_alu_b_byp,

  // Load and store commands
  output logic        cmd_ld_valid,
  output logic [1:0]  cmd_ld_etype,
  output logic        cmd_ld_masked,
  output logic [1:0]  cmd_ld_vm,
  output logic [3:0]  cmd_ld_group,
  output logic [4:0]  cmd_ld_vd,
  output logic [5:0]  cmd_ld_slot,
  output logic        cmd_st_valid,
  output logic [3:0]  cmd_st_group,
  output logic [1:0]  cmd_st_kind,
  output logic [4:0]  cmd_st_reg,
  output logic [3:0]  cmd_st_byp,

  // Status and events
  output logic        stat_idle,
  output logic [2:0]  evt_ops,
  output logic        evt_mac,
  output logic        evt_alu,
  output logic        evt_ld,
  output logic        evt_st,
  output logic        evt_load_error
);

  localparam int MAC_EXTRA  = 16 / LANE_MULTS - 1;
  localparam int MAC_STAGES = SHORT_STAGES + MAC_EXTRA;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // =========================================================================
  // Reset
  // =========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // =========================================================================
  // Op queue and dispatch
  // =========================================================================

  logic        head_valid;
  op_t         head_op;
  logic        early_valid;
  op_t         early_op;
  logic        early_waits;
  logic        head_load_ready;
  logic        slot_release;
  logic        compute_idle;
  logic        early_store_valid;
  op_t         early_store_op;
  logic        take_head;
  logic        take_early;
  logic        take_early_store;
  logic [4:0]  load_groups;
  logic        queue_empty;

  logic [SIDES-1:0] full;
  logic [SIDES-1:0] dispatch;
  op_t              dispatch_op;
  logic [15:0]      dispatch_remaining;
  logic [15:0]      dispatch_undecided;
  logic             retire_now;

  logic [3:0][15:0] summary_held;
  logic [3:0][15:0] summary_held16;
  logic [3:0][15:0] summary_held32;
  logic [3:0][15:0] summary_valid;
  logic [3:0][15:0] summary_any16;
  logic [3:0][15:0] summary_any32;
  logic [3:0][15:0] summary_clear;
  logic [3:0][15:0] mac_skipped;
  logic [3:0][15:0] alu_skipped;
  logic [3:0]       mask_busy;

  logic load_grant;
  logic store_grant;
  logic mac_grant;
  logic alu_grant;

  vseq_op_queue u_queue (
    .clk               (clk),
    .rst_n             (reset_n),
    .op_valid          (op_valid),
    .op_data           (op_data),
    .op_ready          (op_ready),
    .head_valid        (head_valid),
    .head_op           (head_op),
    .early_valid       (early_valid),
    .early_op          (early_op),
    .early_waits       (early_waits),
    .compute_idle      (compute_idle),
    .head_load_ready   (head_load_ready),
    .early_store_valid (early_store_valid),
    .early_store_op    (early_store_op),
    .take_head         (take_head),
    .take_early        (take_early),
    .take_early_store  (take_early_store),
    .load_groups       (load_groups),
    .load_release      (slot_release),
    .empty             (queue_empty)
  );

  vseq_dispatch u_dispatch (
    .head_valid         (head_valid),
    .head_op            (head_op),
    .early_valid        (early_valid),
    .early_op           (early_op),
    .head_load_ready    (head_load_ready),
    .early_store_valid  (early_store_valid),
    .early_store_op     (early_store_op),
    .take_head          (take_head),
    .take_early         (take_early),
    .take_early_store   (take_early_store),
    .full               (full),
    .dispatch           (dispatch),
    .dispatch_op        (dispatch_op),
    .dispatch_remaining (dispatch_remaining),
    .dispatch_undecided (dispatch_undecided),
    .retire_now         (retire_now),
    .summary_valid      (summary_held),
    .summary_any16      (summary_held16),
    .summary_any32      (summary_held32),
    .mask_busy          (mask_busy),
    .summary_clear      (summary_clear)
  );

  // =========================================================================
  // Mask summaries
  // =========================================================================

  vseq_summary u_summary (
    .clk        (clk),
    .rst_n      (reset_n),
    .msum_valid (msum_valid),
    .msum_group (msum_group),
    .msum_any16 (msum_any16),
    .msum_any32 (msum_any32),
    .clear      (summary_clear),
    .skipped    (mac_skipped | alu_skipped),
    .held_valid (summary_held),
    .held_any16 (summary_held16),
    .held_any32 (summary_held32),
    .valid      (summary_valid),
    .any16      (summary_any16),
    .any32      (summary_any32)
  );

  // =========================================================================
  // Scoreboard
  // =========================================================================

  write_entry_t [SHORT_STAGES-1:0] load_pending;
  write_entry_t [SHORT_STAGES-1:0] alu_pending;
  write_entry_t [MAC_STAGES-1:0]   mac_pending;
  logic                            scoreboard_empty;

  logic       mac_exec;
  logic [4:0] mac_write_vd;
  logic [3:0] mac_write_group;
  logic       alu_exec;
  logic [4:0] alu_write_vd;
  logic [3:0] alu_write_group;
  logic       alu_write_partial;
  logic       alu_write_reduction;
  logic [4:0] load_write_vd;
  logic [3:0] load_write_group;
  logic       load_write_partial;

  vseq_scoreboard #(
    .MAC_EXTRA (MAC_EXTRA)
  ) u_scoreboard (
    .clk           (clk),
    .rst_n         (reset_n),
    .load_write    (load_grant),
    .load_vd       (load_write_vd),
    .load_group    (load_write_group),
    .load_partial  (load_write_partial),
    .alu_write     (alu_grant && alu_exec),
    .alu_vd        (alu_write_vd),
    .alu_group     (alu_write_group),
    .alu_partial   (alu_write_partial),
    .alu_reduction (alu_write_reduction),
    .mac_write     (mac_grant && mac_exec),
    .mac_vd        (mac_write_vd),
    .mac_group     (mac_write_group),
    .load_pending  (load_pending),
    .alu_pending   (alu_pending),
    .mac_pending   (mac_pending),
    .empty         (scoreboard_empty)
  );

  // =========================================================================
  // Walkers
  // =========================================================================

  op_t  [SIDES-1:0][SLOTS-1:0]       slot_op;
  logic [SIDES-1:0][SLOTS-1:0]       slot_valid;
  logic [SIDES-1:0][SLOTS-1:0][15:0] slot_remaining;
  logic [SIDES-1:0][15:0]            candidate;
  logic [SIDES-1:0][1:0]             head;
  logic [SIDES-1:0][1:0]             tail;
  logic [SIDES-1:0]                  retire;
  logic [SIDES-1:0]                  blocked;

  logic       mac_request;
  logic [3:0] mac_reads;
  logic [1:0] mac_bank;
  logic       alu_request;
  logic [3:0] alu_reads;
  logic [1:0] alu_bank;
  logic       load_request;
  logic [1:0] load_bank;
  logic       store_request;
  logic [3:0] store_reads;
  logic       beat_available;
  logic       credit_available;
  logic [5:0] beat_slot;

  vseq_compute_walker #(
    .IS_MAC    (1'b1),
    .MAC_EXTRA (MAC_EXTRA)
  ) u_mac (
    .clk                (clk),
    .rst_n              (reset_n),
    .dispatch           (dispatch[SIDE_MAC]),
    .dispatch_op        (dispatch_op),
    .dispatch_remaining (dispatch_remaining),
    .dispatch_undecided (dispatch_undecided),
    .full               (full[SIDE_MAC]),
    .summary_valid      (summary_valid),
    .summary_any16      (summary_any16),
    .summary_any32      (summary_any32),
    .summary_skipped    (mac_skipped),
    .mask_busy          (mask_busy),
    .load_pending       (load_pending),
    .alu_pending        (alu_pending),
    .mac_pending        (mac_pending),
    .blocked            (blocked[SIDE_MAC]),
    .slot_op            (slot_op[SIDE_MAC]),
    .slot_valid         (slot_valid[SIDE_MAC]),
    .slot_remaining     (slot_remaining[SIDE_MAC]),
    .candidate          (candidate[SIDE_MAC]),
    .head               (head[SIDE_MAC]),
    .tail               (tail[SIDE_MAC]),
    .retire             (retire[SIDE_MAC]),
    .request            (mac_request),
    .exec               (mac_exec),
    .read_banks         (mac_reads),
    .write_bank         (mac_bank),
    .grant              (mac_grant),
    .write_vd           (mac_write_vd),
    .write_group        (mac_write_group),
    .write_partial      (),
    .write_reduction    (),
    .cmd_valid          (cmd_mac_valid),
    .cmd_exec           (cmd_mac_exec),
    .cmd_accum          (cmd_mac_accum),
    .cmd_func           (),
    .cmd_etype          (cmd_mac_etype),
    .cmd_masked         (cmd_mac_masked),
    .cmd_vm             (cmd_mac_vm),
    .cmd_group          (cmd_mac_group),
    .cmd_vd             (cmd_mac_vd),
    .cmd_keep           (),
    .cmd_a_kind         (cmd_mac_a_kind),
    .cmd_a_reg          (cmd_mac_a_reg),
    .cmd_a_byp          (cmd_mac_a_byp),
    .cmd_b_kind         (cmd_mac_b_kind),
    .cmd_b_reg          (cmd_mac_b_reg),
    .cmd_b_byp          (cmd_mac_b_byp),
    .cmd_c_kind         (cmd_mac_c_kind),
    .cmd_c_reg          (cmd_mac_c_reg),
    .cmd_c_byp          (cmd_mac_c_byp)
  );

  vseq_compute_walker #(
    .IS_MAC    (1'b0),
    .MAC_EXTRA (MAC_EXTRA)
  ) u_alu (
    .clk                (clk),
    .rst_n              (reset_n),
    .dispatch           (dispatch[SIDE_ALU]),
    .dispatch_op        (dispatch_op),
    .dispatch_remaining (dispatch_remaining),
    .dispatch_undecided (dispatch_undecided),
    .full               (full[SIDE_ALU]),
    .summary_valid      (summary_valid),
    .summary_any16      (summary_any16),
    .summary_any32      (summary_any32),
    .summary_skipped    (alu_skipped),
    .mask_busy          (),
    .load_pending       (load_pending),
    .alu_pending        (alu_pending),
    .mac_pending        (mac_pending),
    .blocked            (blocked[SIDE_ALU]),
    .slot_op            (slot_op[SIDE_ALU]),
    .slot_valid         (slot_valid[SIDE_ALU]),
    .slot_remaining     (slot_remaining[SIDE_ALU]),
    .candidate          (candidate[SIDE_ALU]),
    .head               (head[SIDE_ALU]),
    .tail               (tail[SIDE_ALU]),
    .retire             (retire[SIDE_ALU]),
    .request            (alu_request),
    .exec               (alu_exec),
    .read_banks         (alu_reads),
    .write_bank         (alu_bank),
    .grant              (alu_grant),
    .write_vd           (alu_write_vd),
    .write_group        (alu_write_group),
    .write_partial      (alu_write_partial),
    .write_reduction    (alu_write_reduction),
    .cmd_valid          (cmd_alu_valid),
    .cmd_exec           (cmd_alu_exec),
    .cmd_accum          (),
    .cmd_func           (cmd_alu_func),
    .cmd_etype          (cmd_alu_etype),
    .cmd_masked         (cmd_alu_masked),
    .cmd_vm             (cmd_alu_vm),
    .cmd_group          (cmd_alu_group),
    .cmd_vd             (cmd_alu_vd),
    .cmd_keep           (cmd_alu_keep),
    .cmd_a_kind         (cmd_alu_a_kind),
    .cmd_a_reg          (cmd_alu_a_reg),
    .cmd_a_byp          (cmd_alu_a_byp),
    .cmd_b_kind         (cmd_alu_b_kind),
    .cmd_b_reg          (cmd_alu_b_reg),
    .cmd_b_byp          (cmd_alu_b_byp),
    .cmd_c_kind         (),
    .cmd_c_reg          (),
    .cmd_c_byp          ()
  );

  vseq_memory_walker #(
    .IS_STORE  (1'b0),
    .MAC_EXTRA (MAC_EXTRA)
  ) u_load (
    .clk            (clk),
    .rst_n          (reset_n),
    .dispatch       (dispatch[SIDE_LOAD]),
    .dispatch_op    (dispatch_op),
    .full           (full[SIDE_LOAD]),
    .load_pending   (load_pending),
    .alu_pending    (alu_pending),
    .mac_pending    (mac_pending),
    .available      (beat_available),
    .beat_slot      (beat_slot),
    .blocked        (blocked[SIDE_LOAD]),
    .slot_op        (slot_op[SIDE_LOAD]),
    .slot_valid     (slot_valid[SIDE_LOAD]),
    .slot_remaining (slot_remaining[SIDE_LOAD]),
    .candidate      (candidate[SIDE_LOAD]),
    .head           (head[SIDE_LOAD]),
    .tail           (tail[SIDE_LOAD]),
    .retire         (retire[SIDE_LOAD]),
    .request        (load_request),
    .read_banks     (),
    .write_bank     (load_bank),
    .grant          (load_grant),
    .write_vd       (load_write_vd),
    .write_group    (load_write_group),
    .write_partial  (load_write_partial),
    .cmd_valid      (cmd_ld_valid),
    .cmd_etype      (cmd_ld_etype),
    .cmd_masked     (cmd_ld_masked),
    .cmd_vm         (cmd_ld_vm),
    .cmd_group      (cmd_ld_group),
    .cmd_vd         (cmd_ld_vd),
    .cmd_kind       (),
    .cmd_reg        (),
    .cmd_byp        (),
    .cmd_slot       (cmd_ld_slot)
  );

  vseq_memory_walker #(
    .IS_STORE  (1'b1),
    .MAC_EXTRA (MAC_EXTRA)
  ) u_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .dispatch       (dispatch[SIDE_STORE]),
    .dispatch_op    (dispatch_op),
    .full           (full[SIDE_STORE]),
    .load_pending   (load_pending),
    .alu_pending    (alu_pending),
    .mac_pending    (mac_pending),
    .available      (credit_available),
    .beat_slot      (),
    .blocked        (blocked[SIDE_STORE]),
    .slot_op        (slot_op[SIDE_STORE]),
    .slot_valid     (slot_valid[SIDE_STORE]),
    .slot_remaining (slot_remaining[SIDE_STORE]),
    .candidate      (candidate[SIDE_STORE]),
    .head           (head[SIDE_STORE]),
    .tail           (tail[SIDE_STORE]),
    .retire         (retire[SIDE_STORE]),
    .request        (store_request),
    .read_banks     (store_reads),
    .write_bank     (),
    .grant          (store_grant),
    .write_vd       (),
    .write_group    (),
    .write_partial  (),
    .cmd_valid      (cmd_st_valid),
    .cmd_etype      (),
    .cmd_masked     (),
    .cmd_vm         (),
    .cmd_group      (cmd_st_group),
    .cmd_vd         (),
    .cmd_kind       (cmd_st_kind),
    .cmd_reg        (cmd_st_reg),
    .cmd_byp        (cmd_st_byp),
    .cmd_slot       ()
  );

  vseq_interlock u_interlock (
    .clk            (clk),
    .rst_n          (reset_n),
    .dispatch       (dispatch),
    .dispatch_op    (dispatch_op),
    .slot_op        (slot_op),
    .slot_valid     (slot_valid),
    .slot_remaining (slot_remaining),
    .candidate      (candidate),
    .head           (head),
    .tail           (tail),
    .retire         (retire),
    .blocked        (blocked)
  );

  vseq_bank_check #(
    .MAC_EXTRA (MAC_EXTRA)
  ) u_bank_check (
    .clk           (clk),
    .rst_n         (reset_n),
    .load_request  (load_request),
    .load_bank     (load_bank),
    .store_request (store_request),
    .store_reads   (store_reads),
    .mac_request   (mac_request),
    .mac_reads     (mac_reads),
    .mac_exec      (mac_exec),
    .mac_bank      (mac_bank),
    .alu_request   (alu_request),
    .alu_reads     (alu_reads),
    .alu_exec      (alu_exec),
    .alu_bank      (alu_bank),
    .load_grant    (load_grant),
    .store_grant   (store_grant),
    .mac_grant     (mac_grant),
    .alu_grant     (alu_grant)
  );

  // =========================================================================
  // Loads that would wait in their walker
  // =========================================================================

  // A load whose register or mask an older op in a compute walker still
  // writes would wait in the load walker and hold the beats of every later
  // load there. It stays in the queue instead, and later loads pass it.
  assign compute_idle = !(|slot_valid[SIDE_MAC]) && !(|slot_valid[SIDE_ALU]);

  always_comb begin
    early_waits = 1'b0;
    for (int side = SIDE_MAC; side <= SIDE_ALU; side++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[side][slot] && ((slot_op[side][slot].vd == early_op.vd)
            || (early_op.masked && (slot_op[side][slot].vd == {3'b000, early_op.vm})))) begin
          early_waits = 1'b1;
        end
      end
    end
  end

  // =========================================================================
  // Load beats and store credits
  // =========================================================================

  logic load_error;

  vseq_load_track u_load_track (
    .clk            (clk),
    .rst_n          (reset_n),
    .ld_valid       (ld_valid),
    .load_groups    (load_groups),
    .beat_slot      (beat_slot),
    .load_grant     (load_grant),
    .beat_available (beat_available),
    .slot_release   (slot_release),
    .load_error     (load_error)
  );

  vseq_credit u_credit (
    .clk         (clk),
    .rst_n       (reset_n),
    .st_credit   (st_credit),
    .store_grant (store_grant),
    .available   (credit_available)
  );

  // =========================================================================
  // Status and events
  // =========================================================================

  // The lanes finish a command at most ten cycles after its grant
  localparam int SETTLE = 11;

  logic [3:0] quiet;
  logic [4:0] retired;
  logic       granted;

  assign granted = load_grant || store_grant || mac_grant || alu_grant || (dispatch != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet          <= 4'd0;
      retired        <= 5'd0;
      stat_idle      <= 1'b0;
      evt_ops        <= 3'd0;
      evt_mac        <= 1'b0;
      evt_alu        <= 1'b0;
      evt_ld         <= 1'b0;
      evt_st         <= 1'b0;
      evt_load_error <= 1'b0;
    end else begin
      if (granted) begin
        quiet <= 4'd0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end
      stat_idle      <= queue_empty && (slot_valid == '0) && scoreboard_empty && (quiet >= 4'(SETTLE));
      retired        <= {retire, retire_now};
      evt_ops        <= 3'(retired[0]) + 3'(retired[1]) + 3'(retired[2]) + 3'(retired[3]) + 3'(retired[4]);
      evt_mac        <= mac_grant && mac_exec;
      evt_alu        <= alu_grant && alu_exec;
      evt_ld         <= load_grant;
      evt_st         <= store_grant;
      evt_load_error <= load_error;
    end
  end

endmodule
