// ===========================================================================
// vseq_dispatch.sv : op dispatch and mask compaction
// ===========================================================================

module vseq_dispatch
  import vu_pkg::*;
  import vseq_pkg::*;
(
  // Queue
  input  logic                   head_valid,
  input  op_t                    head_op,
  input  logic                   early_valid,
  input  op_t                    early_op,
  input  logic                   head_load_ready,
  input  logic                   early_store_valid,
  input  op_t                    early_store_op,
  output logic                   take_head,
  output logic                   take_early,
  output logic                   take_early_store,

  // Walkers
  input  logic [SIDES-1:0]       full,
  output logic [SIDES-1:0]       dispatch,
  output op_t                    dispatch_op,
  output logic [15:0]            dispatch_remaining,
  output logic [15:0]            dispatch_undecided,
  output logic                   retire_now,

  // Mask summaries
  input  logic [3:0][15:0]       summary_valid,
  input  logic [3:0][15:0]       summary_any16,
  input  logic [3:0][15:0]       summary_any32,
  input  logic [3:0]             mask_busy,
  output logic [3:0][15:0]       summary_clear
);

  // =========================================================================
  // Mask writers
  // =========================================================================

  // An op that writes v0 to v3 waits while another write to that register
  // is in flight, which leaves some of its summaries invalid. An older op
  // masked by that register reads each summary in the cycle that it turns
  // valid, so it has none left to read once they all are.
  function automatic logic mask_hold(op_t op);
    logic [1:0] mask;
    mask = op.vd[1:0];
    return writes_mask(op) && ((summary_valid[mask] != 16'hffff) || mask_busy[mask]);
  endfunction

  // =========================================================================
  // Compaction
  // =========================================================================

  // The registered summaries are used, so that a summary returned in this
  // cycle is left undecided here and read by the walker.
  logic [15:0] row_valid;
  logic [15:0] row_active;
  logic [15:0] remaining;
  logic [15:0] undecided;

  assign row_valid  = summary_valid[head_op.vm];
  assign row_active = (head_op.etype == ET_R16) ? summary_any16[head_op.vm] : summary_any32[head_op.vm];

  always_comb begin
    if ((head_op.side == 2'(SIDE_LOAD)) || (head_op.side == 2'(SIDE_STORE))) begin
      remaining = head_op.groups;
      undecided = 16'h0000;
    end else if (head_op.masked) begin
      remaining = ~(row_valid & ~row_active);
      undecided = remaining & ~row_valid;
    end else begin
      remaining = 16'hffff;
      undecided = 16'h0000;
    end
  end

  // =========================================================================
  // Selection
  // =========================================================================

  // A load that the queue has cleared or, failing that, the oldest store goes
  // ahead of the head, so that neither waits while ops at the head retire
  // or wait for their walkers. The head goes otherwise, when
  // its walker has a slot. A load at the head goes when the queue has found
  // it free to go. A compute op with no active group still takes a slot, and
  // leaves it at once without an issue cycle, so that the compaction stays
  // off the path to the queue.
  logic head_is_load;

  assign head_is_load     = !head_op.retire && (head_op.side == 2'(SIDE_LOAD));
  assign take_early       = early_valid && !full[SIDE_LOAD] && !mask_hold(early_op);
  assign take_early_store = !take_early && early_store_valid && !full[SIDE_STORE];
  assign take_head        = head_valid && !take_early && !take_early_store && (!head_is_load || head_load_ready)
                            && (head_op.retire || (!full[head_op.side] && !mask_hold(head_op)));
  assign retire_now       = take_head && head_op.retire;

  always_comb begin
    dispatch = '0;
    if (take_head && !head_op.retire) begin
      dispatch[head_op.side] = 1'b1;
    end
    if (take_early) begin
      dispatch[SIDE_LOAD] = 1'b1;
    end
    if (take_early_store) begin
      dispatch[SIDE_STORE] = 1'b1;
    end
  end

  assign dispatch_op        = take_early ? early_op : (take_early_store ? early_store_op : head_op);
  assign dispatch_remaining = take_early ? early_op.groups : (take_early_store ? early_store_op.groups : remaining);
  assign dispatch_undecided = (take_early || take_early_store) ? 16'h0000 : undecided;

  // A new mask writer invalidates the summaries of the groups it will write
  always_comb begin
    summary_clear = '0;
    if ((dispatch != '0) && writes_mask(dispatch_op)) begin
      summary_clear[dispatch_op.vd[1:0]] = dispatch_remaining;
    end
  end

endmodule
