// ===========================================================================
// vseq_memory_walker.sv : load side or store side walker
// ===========================================================================

module vseq_memory_walker
  import vu_pkg::*;
  import vseq_pkg::*;
#(
  parameter  bit IS_STORE   = 1'b0,
  parameter  int MAC_EXTRA  = 0,
  localparam int MAC_STAGES = SHORT_STAGES + MAC_EXTRA
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Dispatch
  input  logic                             dispatch,
  input  op_t                              dispatch_op,
  output logic                             full,

  // Pending writes
  input  write_entry_t [SHORT_STAGES-1:0]  load_pending,
  input  write_entry_t [SHORT_STAGES-1:0]  alu_pending,
  input  write_entry_t [MAC_STAGES-1:0]    mac_pending,

  // A load beat or a store credit is available, and the slot of the next
  // load beat
  input  logic                             available,
  output logic [5:0]                       beat_slot,

  // Interlock between walkers
  input  logic                             blocked,
  output op_t  [SLOTS-1:0]                 slot_op,
  output logic [SLOTS-1:0]                 slot_valid,
  output logic [SLOTS-1:0][15:0]           slot_remaining,
  output logic [15:0]                      candidate,
  output logic [1:0]                       head,
  output logic [1:0]                       tail,
  output logic                             retire,

  // Arbitration
  output logic                             request,
  output logic [3:0]                       read_banks,
  output logic [1:0]                       write_bank,
  input  logic                             grant,

  // Write of a load, for the scoreboard
  output logic [4:0]                       write_vd,
  output logic [3:0]                       write_group,
  output logic                             write_partial,

  // Command
  output logic                             cmd_valid,
  output logic [1:0]                       cmd_etype,
  output logic                             cmd_masked,
  output logic [1:0]                       cmd_vm,
  output logic [3:0]                       cmd_group,
  output logic [4:0]                       cmd_vd,
  output logic [1:0]                       cmd_kind,
  output logic [4:0]                       cmd_reg,
  output logic [3:0]                       cmd_byp,
  output logic [5:0]                       cmd_slot
);

  // =========================================================================
  // Slots
  // =========================================================================

  // Ops stay in their slots, taken in turn from the head
  logic [1:0] count;
  logic [1:0] next_head;

  function automatic logic [1:0] following(logic [1:0] index);
    return (index == 2'(SLOTS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign next_head = following(head);
  assign tail      = (count == 2'd0) ? head : ((count == 2'd1) ? next_head : following(next_head));
  assign full      = (count == 2'(SLOTS));

  // Current op and its lowest remaining group
  op_t         current;
  logic [15:0] candidate_group;
  logic [3:0]  group;
  logic        has_candidate;

  assign candidate = candidate_group;

  logic [SLOTS-1:0][15:0] remaining_next;
  logic [SLOTS-1:0][15:0] first_next;
  logic [SLOTS-1:0][3:0]  first_index_next;

  // Memory ops walk their group field, without summaries
  for (genvar slot = 0; slot < SLOTS; slot++) begin : list
    vseq_group_list u_list (
      .remaining      (slot_remaining[slot]),
      .first          (candidate_group),
      .undecided      (16'h0000),
      .summary_valid  (16'h0000),
      .summary_active (16'h0000),
      .advance        ((head == 2'(slot)) && grant),
      .dropped        (),
      .remaining_next (remaining_next[slot]),
      .undecided_next (),
      .first_next       (first_next[slot]),
      .first_index_next (first_index_next[slot])
    );
  end

  // Current op leaves with its last group
  logic [15:0] current_remaining;
  logic        last_group;

  assign current_remaining = slot_remaining[head];
  assign last_group        = ((current_remaining & (current_remaining - 16'h0001)) == 16'h0000);
  assign retire            = (count != 2'd0) && ((current_remaining == 16'h0000) || (grant && last_group));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid     <= '0;
      slot_remaining <= '0;
      head           <= 2'd0;
      count          <= 2'd0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (dispatch && (tail == 2'(slot))) begin
          slot_valid[slot]     <= 1'b1;
          slot_remaining[slot] <= dispatch_op.groups;
        end else if (retire && (head == 2'(slot))) begin
          slot_valid[slot]     <= 1'b0;
          slot_remaining[slot] <= '0;
        end else begin
          slot_remaining[slot] <= remaining_next[slot];
        end
      end
      if (retire) begin
        head <= next_head;
      end
      count <= count + 2'(dispatch) - 2'(retire);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (dispatch && (tail == 2'(slot))) begin
        slot_op[slot] <= dispatch_op;
      end
    end
  end

  // The next op waits in the slot after the head or is dispatched into it now
  logic        next_waiting;
  logic        next_arriving;
  logic [15:0] dispatch_first;

  assign next_waiting   = (count >= 2'd2);
  assign next_arriving  = dispatch && (tail == next_head);
  assign dispatch_first = first_one(dispatch_op.groups);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_group <= '0;
      group           <= 4'd0;
    end else if (retire && next_waiting) begin
      candidate_group <= first_next[next_head];
      group           <= first_index_next[next_head];
    end else if (retire && next_arriving) begin
      candidate_group <= dispatch_first;
      group           <= encode_group(dispatch_first);
    end else if (retire || (count == 2'd0)) begin
      candidate_group <= (dispatch && (count == 2'd0)) ? dispatch_first : 16'h0000;
      group           <= (dispatch && (count == 2'd0)) ? encode_group(dispatch_first) : 4'd0;
    end else begin
      candidate_group <= first_next[head];
      group           <= first_index_next[head];
    end
  end

  always_ff @(posedge clk) begin
    if (retire && next_waiting) begin
      current <= slot_op[next_head];
    end else if ((retire && next_arriving) || ((count == 2'd0) && dispatch)) begin
      current <= dispatch_op;
    end
  end

  assign has_candidate = (count != 2'd0) && (candidate_group != 16'h0000);

  // =========================================================================
  // Beat slots
  // =========================================================================

  // A load reads its beats from the slot given to it on entry to the queue,
  // one slot a group.
  function automatic logic [5:0] next_slot(logic [5:0] slot);
    return (slot == 6'(LOAD_BUFFER - 1)) ? 6'd0 : slot + 6'd1;
  endfunction

  if (IS_STORE) begin : store_slots
    assign beat_slot = 6'd0;
  end else begin : load_slots
    always_ff @(posedge clk) begin
      if (retire && next_waiting) begin
        beat_slot <= load_slot(slot_op[next_head]);
      end else if ((retire && next_arriving) || ((count == 2'd0) && dispatch)) begin
        beat_slot <= load_slot(dispatch_op);
      end else if (grant) begin
        beat_slot <= next_slot(beat_slot);
      end
    end
  end

  // =========================================================================
  // Hazards
  // =========================================================================

  logic       hold_data;
  logic [1:0] kind_data;
  logic [3:0] source_data;
  logic       late_whole;
  logic       late_partial;
  logic       hazard;

  // The stored register for a store, the destination for a load
  vseq_operand_lookup #(
    .MAC_EXTRA (MAC_EXTRA)
  ) u_lookup_data (
    .vreg             (IS_STORE ? current.vs1 : current.vd),
    .group            (group),
    .load_pending     (load_pending),
    .alu_pending      (alu_pending),
    .mac_pending      (mac_pending),
    .hold             (hold_data),
    .kind             (kind_data),
    .source           (source_data),
    .late_for_whole   (late_whole),
    .late_for_partial (late_partial)
  );

  assign write_vd      = current.vd;
  assign write_group   = group;
  assign write_partial = current.masked;
  assign write_bank    = current.vd[1:0];

  if (IS_STORE) begin : store_side
    assign hazard     = hold_data;
    assign read_banks = (kind_data != SRC_BYP) ? bank_onehot(current.vs1) : 4'b0000;
  end else begin : load_side
    logic late_mask;

    // The load merges under its mask in C1, so the mask write must have
    // reached the lane's mask shadow by then.
    vseq_operand_lookup #(
      .MAC_EXTRA (MAC_EXTRA)
    ) u_lookup_mask (
      .vreg             ({3'b000, current.vm}),
      .group            (group),
      .load_pending     (load_pending),
      .alu_pending      (alu_pending),
      .mac_pending      (mac_pending),
      .hold             (),
      .kind             (),
      .source           (),
      .late_for_whole   (),
      .late_for_partial (late_mask)
    );

    assign hazard     = (current.masked ? late_partial : late_whole) || (current.masked && late_mask);
    assign read_banks = 4'b0000;
  end

  assign request = has_candidate && available && !hazard && !blocked;

  // =========================================================================
  // Command
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_etype  <= 2'd0;
      cmd_masked <= 1'b0;
      cmd_vm     <= 2'd0;
      cmd_group  <= 4'd0;
      cmd_vd     <= 5'd0;
      cmd_kind   <= SRC_HOLD;
      cmd_reg    <= 5'd0;
      cmd_byp    <= 4'd0;
      cmd_slot   <= 6'd0;
    end else if (request) begin
      cmd_etype  <= current.etype;
      cmd_masked <= current.masked;
      cmd_vm     <= current.vm;
      cmd_group  <= group;
      cmd_vd     <= current.vd;
      cmd_kind   <= kind_data;
      cmd_reg    <= current.vs1;
      cmd_byp    <= source_data;
      cmd_slot   <= beat_slot;
    end
  end

endmodule
