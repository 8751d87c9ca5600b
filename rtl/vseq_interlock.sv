// ===========================================================================
// vseq_interlock.sv : register hazards between walkers
// ===========================================================================

module vseq_interlock
  import vseq_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Dispatch into one side
  input  logic [SIDES-1:0]                   dispatch,
  input  op_t                                dispatch_op,

  // Walker slots, slot 0 holding each side's current op
  input  op_t  [SIDES-1:0][SLOTS-1:0]        slot_op,
  input  logic [SIDES-1:0][SLOTS-1:0]        slot_valid,
  input  logic [SIDES-1:0][SLOTS-1:0][15:0]  slot_remaining,
  input  logic [SIDES-1:0][15:0]             candidate,
  input  logic [SIDES-1:0][1:0]              head,
  input  logic [SIDES-1:0][1:0]              tail,
  input  logic [SIDES-1:0]                   retire,

  output logic [SIDES-1:0]                   blocked
);

  // An op waits on a group that an older op in another walker, which shares
  // a register with it and writes one of the two, has still to issue. The
  // pairs are found at dispatch, when every op in the walkers is older than
  // the new one, or is a load or store that left the queue ahead of it and
  // so shares none. Ops of one walker go in order and form no pair.
  logic [SIDES-1:0][SLOTS-1:0][SIDES-1:0][SLOTS-1:0] older;

  // =========================================================================
  // New op against the ops already in the walkers
  // =========================================================================

  // An op that leaves its slot now drops out of every pair
  logic [SIDES-1:0][SLOTS-1:0] leaving;
  logic [SIDES-1:0][SLOTS-1:0] conflict;

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        leaving[side][slot]  = retire[side] && (head[side] == 2'(slot));
        conflict[side][slot] = slot_valid[side][slot] && !dispatch[side] && ops_conflict(dispatch_op, slot_op[side][slot]);
      end
    end
  end

  // =========================================================================
  // Pair table
  // =========================================================================

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    for (genvar other = 0; other < SIDES; other++) begin : g_other
      if (other == side) begin : g_same
        assign older[side][0][other] = '0;
        assign older[side][1][other] = '0;
        assign older[side][2][other] = '0;
      end else begin : g_pair
        logic [SLOTS-1:0][SLOTS-1:0] pair;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            pair <= '0;
          end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
              for (int entry = 0; entry < SLOTS; entry++) begin
                if (dispatch[side] && (tail[side] == 2'(slot))) begin
                  pair[slot][entry] <= conflict[other][entry] && !leaving[other][entry];
                end else begin
                  pair[slot][entry] <= pair[slot][entry] && !leaving[other][entry];
                end
              end
            end
          end
        end

        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
          assign older[side][slot][other] = pair[slot];
        end
      end
    end
  end

  // =========================================================================
  // Current ops
  // =========================================================================

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      blocked[side] = 1'b0;
      for (int other = 0; other < SIDES; other++) begin
        for (int entry = 0; entry < SLOTS; entry++) begin
          if (older[side][head[side]][other][entry] && ((slot_remaining[other][entry] & candidate[side]) != 16'h0000)) begin
            blocked[side] = 1'b1;
          end
        end
      end
    end
  end

endmodule
