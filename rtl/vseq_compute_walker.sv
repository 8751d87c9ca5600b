// ===========================================================================
// vseq_compute_walker.sv : MAC or ALU group walker
// ===========================================================================

module vseq_compute_walker
  import vu_pkg::*;
  import vseq_pkg::*;
#(
  parameter  bit IS_MAC     = 1'b1,
  parameter  int MAC_EXTRA  = 0,
  localparam int MAC_STAGES = SHORT_STAGES + MAC_EXTRA
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Dispatch
  input  logic                             dispatch,
  input  op_t                              dispatch_op,
  input  logic [15:0]                      dispatch_remaining,
  input  logic [15:0]                      dispatch_undecided,
  output logic                             full,

  // Mask summaries, merged with this cycle's returns
  input  logic [3:0][15:0]                 summary_valid,
  input  logic [3:0][15:0]                 summary_any16,
  input  logic [3:0][15:0]                 summary_any32,
  output logic [3:0][15:0]                 summary_skipped,
  output logic [3:0]                       mask_busy,

  // Pending writes
  input  write_entry_t [SHORT_STAGES-1:0]  load_pending,
  input  write_entry_t [SHORT_STAGES-1:0]  alu_pending,
  input  write_entry_t [MAC_STAGES-1:0]    mac_pending,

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
  output logic                             exec,
  output logic [3:0]                       read_banks,
  output logic [1:0]                       write_bank,
  input  logic                             grant,

  // Write of an exec step
  output logic [4:0]                       write_vd,
  output logic [3:0]                       write_group,
  output logic                             write_partial,
  output logic                             write_reduction,

  // Command
  output logic                             cmd_valid,
  output logic                             cmd_exec,
  output logic                             cmd_accum,
  output logic [3:0]                       cmd_func,
  output logic [1:0]                       cmd_etype,
  output logic                             cmd_masked,
  output logic [1:0]                       cmd_vm,
  output logic [3:0]                       cmd_group,
  output logic [4:0]                       cmd_vd,
  output logic [1:0]                       cmd_keep,
  output logic [1:0]                       cmd_a_kind,
  output logic [4:0]                       cmd_a_reg,
  output logic [3:0]                       cmd_a_byp,
  output logic [1:0]                       cmd_b_kind,
  output logic [4:0]                       cmd_b_reg,
  output logic [3:0]                       cmd_b_byp,
  output logic [1:0]                       cmd_c_kind,
  output logic [4:0]                       cmd_c_reg,
  output logic [3:0]                       cmd_c_byp
);

  // =========================================================================
  // Slots
  // =========================================================================

  // Ops stay in the slot they were dispatched to, taken in turn from the
  // head, so that the end of an op moves only the head and a copy of the
  // next op's fields.
  logic [1:0]             count;
  logic [1:0]             next_head;
  logic [SLOTS-1:0][15:0] slot_undecided;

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

  logic [SLOTS-1:0][15:0] row_valid;
  logic [SLOTS-1:0][15:0] row_active;
  logic [SLOTS-1:0][15:0] dropped;
  logic [SLOTS-1:0][15:0] remaining_next;
  logic [SLOTS-1:0][15:0] undecided_next;
  logic [SLOTS-1:0][15:0] first_next;
  logic [SLOTS-1:0][3:0]  first_index_next;
  logic                   advance;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : list
    assign row_valid[slot]  = summary_valid[slot_op[slot].vm];
    assign row_active[slot] = (slot_op[slot].etype == ET_R16) ? summary_any16[slot_op[slot].vm] : summary_any32[slot_op[slot].vm];

    vseq_group_list u_list (
      .remaining      (slot_remaining[slot]),
      .first          (candidate_group),
      .undecided      (slot_undecided[slot]),
      .summary_valid  (row_valid[slot]),
      .summary_active (row_active[slot]),
      .advance        ((head == 2'(slot)) && advance),
      .dropped        (dropped[slot]),
      .remaining_next (remaining_next[slot]),
      .undecided_next (undecided_next[slot]),
      .first_next       (first_next[slot]),
      .first_index_next (first_index_next[slot])
    );
  end

  // Current op leaves when its list runs out. The test is made on the
  // registered list, so that a list emptied by skipped groups alone is left
  // a cycle later, to keep the grant's path short.
  logic [15:0] current_remaining;
  logic [15:0] current_undecided;
  logic        last_group;

  assign current_remaining = slot_remaining[head];
  assign current_undecided = slot_undecided[head];
  assign advance           = grant && exec;
  assign last_group        = ((current_remaining & (current_remaining - 16'h0001)) == 16'h0000);
  assign retire            = (count != 2'd0) && ((current_remaining == 16'h0000) || (advance && last_group));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid     <= '0;
      slot_remaining <= '0;
      slot_undecided <= '0;
      head           <= 2'd0;
      count          <= 2'd0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (dispatch && (tail == 2'(slot))) begin
          slot_valid[slot]     <= 1'b1;
          slot_remaining[slot] <= dispatch_remaining;
          slot_undecided[slot] <= dispatch_undecided;
        end else if (retire && (head == 2'(slot))) begin
          slot_valid[slot]     <= 1'b0;
          slot_remaining[slot] <= '0;
          slot_undecided[slot] <= '0;
        end else begin
          slot_remaining[slot] <= remaining_next[slot];
          slot_undecided[slot] <= undecided_next[slot];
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

  // The next op is either waiting in the slot after the head or being
  // dispatched into it now
  logic        next_waiting;
  logic        next_arriving;
  logic [15:0] dispatch_first;

  assign next_waiting   = (count >= 2'd2);
  assign next_arriving  = dispatch && (tail == next_head);
  assign dispatch_first = first_one(dispatch_remaining);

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
  // Summary bookkeeping
  // =========================================================================

  always_comb begin
    summary_skipped = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] && writes_mask(slot_op[slot])) begin
        summary_skipped[slot_op[slot].vd[1:0]] = summary_skipped[slot_op[slot].vd[1:0]] | dropped[slot];
      end
    end
  end

  // An undecided group waits for its summary, and is dropped if inactive
  logic [15:0] current_valid;
  logic [15:0] current_active;
  logic        summary_hold;

  assign current_valid  = summary_valid[current.vm];
  assign current_active = (current.etype == ET_R16) ? summary_any16[current.vm] : summary_any32[current.vm];
  assign summary_hold   = ((candidate_group & current_undecided) != 16'h0000) && ((candidate_group & current_valid & current_active) == 16'h0000);

  // =========================================================================
  // Operands
  // =========================================================================

  logic       hold_a;
  logic       hold_b;
  logic       hold_c;
  logic [1:0] kind_a;
  logic [1:0] kind_b;
  logic [1:0] kind_c;
  logic [3:0] source_a;
  logic [3:0] source_b;
  logic [3:0] source_c;
  logic       late_whole;
  logic       late_partial;

  vseq_operand_lookup #(
    .MAC_EXTRA (MAC_EXTRA)
  ) u_lookup_a (
    .vreg             (current.vs1),
    .group            (group),
    .load_pending     (load_pending),
    .alu_pending      (alu_pending),
    .mac_pending      (mac_pending),
    .hold             (hold_a),
    .kind             (kind_a),
    .source           (source_a),
    .late_for_whole   (),
    .late_for_partial ()
  );

  vseq_operand_lookup #(
    .MAC_EXTRA (MAC_EXTRA)
  ) u_lookup_b (
    .vreg             (current.vs2),
    .group            (group),
    .load_pending     (load_pending),
    .alu_pending      (alu_pending),
    .mac_pending      (mac_pending),
    .hold             (hold_b),
    .kind             (kind_b),
    .source           (source_b),
    .late_for_whole   (),
    .late_for_partial ()
  );

  // The MAC reads vd as its third operand; the ALU only orders its write
  vseq_operand_lookup #(
    .MAC_EXTRA (MAC_EXTRA)
  ) u_lookup_c (
    .vreg             (current.vd),
    .group            (group),
    .load_pending     (load_pending),
    .alu_pending      (alu_pending),
    .mac_pending      (mac_pending),
    .hold             (hold_c),
    .kind             (kind_c),
    .source           (source_c),
    .late_for_whole   (late_whole),
    .late_for_partial (late_partial)
  );

  // =========================================================================
  // Read steps
  // =========================================================================

  logic done_a;
  logic done_b;
  logic done_c;
  logic need_a;
  logic need_b;
  logic need_c;
  logic macro_a;
  logic macro_b;
  logic macro_c;
  logic claim_a;
  logic claim_b;
  logic claim_c;
  logic take_a;
  logic take_b;
  logic take_c;
  logic operand_hold;

  assign need_a  = current.reads_vs1 && !done_a;
  assign need_b  = current.reads_vs2 && !done_b;
  assign need_c  = IS_MAC && current.reads_vd && !done_c;
  assign macro_a = (kind_a != SRC_BYP);
  assign macro_b = (kind_b != SRC_BYP);
  assign macro_c = (kind_c != SRC_BYP);

  assign operand_hold = (need_a && hold_a) || (need_b && hold_b) || (need_c && hold_c);

  // Operands that share a bank take one read step each, in the order a, b, c
  assign claim_a = need_a && macro_a;
  assign claim_b = need_b && macro_b && !(claim_a && (current.vs1[1:0] == current.vs2[1:0]));
  assign claim_c = need_c && macro_c && !(claim_a && (current.vs1[1:0] == current.vd[1:0])) && !(claim_b && (current.vs2[1:0] == current.vd[1:0]));

  assign take_a = need_a;
  assign take_b = need_b && (!macro_b || claim_b);
  assign take_c = need_c && (!macro_c || claim_c);
  assign exec   = (take_b == need_b) && (take_c == need_c);

  always_comb begin
    read_banks = 4'b0000;
    if (claim_a) begin
      read_banks = read_banks | bank_onehot(current.vs1);
    end
    if (claim_b) begin
      read_banks = read_banks | bank_onehot(current.vs2);
    end
    if (claim_c) begin
      read_banks = read_banks | bank_onehot(current.vd);
    end
  end

  // =========================================================================
  // Write order
  // =========================================================================

  logic write_hold;

  assign write_bank      = current.vd[1:0];
  assign write_vd        = current.vd;
  assign write_group     = group;
  assign write_reduction = !IS_MAC && (current.opcode == OP_RSUM);

  // A masked op that fills its inactive elements from a source writes whole
  assign write_partial   = !IS_MAC && ((current.masked && (current.keep == KEEP_NONE)) || write_reduction);

  // The MAC pipeline is the longest and its results are whole, so a MAC
  // write always lands after every older write to its group.
  assign write_hold = !IS_MAC && (write_partial ? late_partial : late_whole);

  // =========================================================================
  // MAC issue rate
  // =========================================================================

  logic pace_hold;

  if (IS_MAC && (MAC_EXTRA > 0)) begin : pacing
    logic [1:0] gap;
    logic [3:0][1:0] recent;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap    <= 2'd0;
        recent <= '0;
      end else begin
        if (advance) begin
          gap <= 2'(MAC_EXTRA);
        end else if (gap != 2'd0) begin
          gap <= gap - 2'd1;
        end
        for (int mask = 0; mask < 4; mask++) begin
          if (advance && current.masked && (current.vm == 2'(mask))) begin
            recent[mask] <= 2'(MAC_EXTRA);
          end else if (recent[mask] != 2'd0) begin
            recent[mask] <= recent[mask] - 2'd1;
          end
        end
      end
    end

    assign pace_hold = (gap != 2'd0);

    // The MAC merges under its mask in C5 of the longer pipeline, so with
    // two or more extra cycles a younger mask write could land first.
    always_comb begin
      mask_busy = '0;
      if (MAC_EXTRA >= 2) begin
        for (int mask = 0; mask < 4; mask++) begin
          mask_busy[mask] = (recent[mask] != 2'd0);
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_valid[slot] && slot_op[slot].masked && (slot_op[slot].vm == 2'(mask))) begin
              mask_busy[mask] = 1'b1;
            end
          end
        end
      end
    end
  end else begin : no_pacing
    assign pace_hold = 1'b0;
    assign mask_busy = '0;
  end

  // =========================================================================
  // Request
  // =========================================================================

  assign request = has_candidate && !summary_hold && !operand_hold && !blocked && !write_hold && !pace_hold;

  // Operands read in earlier steps of this group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_a <= 1'b0;
      done_b <= 1'b0;
      done_c <= 1'b0;
    end else if (grant) begin
      done_a <= !exec && (done_a || take_a);
      done_b <= !exec && (done_b || take_b);
      done_c <= !exec && (done_c || take_c);
    end
  end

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
      cmd_exec   <= 1'b0;
      cmd_accum  <= 1'b0;
      cmd_func   <= 4'd0;
      cmd_etype  <= 2'd0;
      cmd_masked <= 1'b0;
      cmd_vm     <= 2'd0;
      cmd_group  <= 4'd0;
      cmd_vd     <= 5'd0;
      cmd_keep   <= KEEP_NONE;
      cmd_a_kind <= SRC_HOLD;
      cmd_a_reg  <= 5'd0;
      cmd_a_byp  <= 4'd0;
      cmd_b_kind <= SRC_HOLD;
      cmd_b_reg  <= 5'd0;
      cmd_b_byp  <= 4'd0;
      cmd_c_kind <= SRC_HOLD;
      cmd_c_reg  <= 5'd0;
      cmd_c_byp  <= 4'd0;
    end else if (request) begin
      cmd_exec   <= exec;
      cmd_accum  <= (current.opcode == OP_MAC);
      cmd_func   <= current.opcode;
      cmd_etype  <= current.etype;
      cmd_masked <= current.masked;
      cmd_vm     <= current.vm;
      cmd_group  <= group;
      cmd_vd     <= current.vd;
      cmd_keep   <= current.keep;
      cmd_a_kind <= take_a ? kind_a : SRC_HOLD;
      cmd_a_reg  <= current.vs1;
      cmd_a_byp  <= source_a;
      cmd_b_kind <= take_b ? kind_b : SRC_HOLD;
      cmd_b_reg  <= current.vs2;
      cmd_b_byp  <= source_b;
      cmd_c_kind <= take_c ? kind_c : SRC_HOLD;
      cmd_c_reg  <= current.vd;
      cmd_c_byp  <= source_c;
    end
  end

endmodule
