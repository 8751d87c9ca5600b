// ===========================================================================
// unit_bad_vseq_summary.sv : summary unit reading lane partials late
// ===========================================================================

// The sequencer's summary unit with one fault. The lane partials are ORed
// without their entry register, so a returned group takes the activity bits
// that the lanes drive in the cycle after its msum_valid. The sequencer
// bench must fail on it.

module vseq_summary (
  input  logic             clk,
  input  logic             rst_n,

  // Partial summaries from the lanes
  input  logic [3:0]       msum_valid,
  input  logic [15:0]      msum_group,
  input  logic [15:0]      msum_any16,
  input  logic [15:0]      msum_any32,

  // Updates from dispatch and from the walkers
  input  logic [3:0][15:0] clear,
  input  logic [3:0][15:0] skipped,

  // Registered valid bits, and every summary merged with this cycle's returns
  output logic [3:0][15:0] held_valid,
  output logic [3:0][15:0] held_any16,
  output logic [3:0][15:0] held_any32,
  output logic [3:0][15:0] valid,
  output logic [3:0][15:0] any16,
  output logic [3:0][15:0] any32
);

  // =========================================================================
  // Returns
  // =========================================================================

  logic [3:0][15:0] fresh;
  logic [3:0]       return_any16;
  logic [3:0]       return_any32;

  // Groups decoded and lane partials ORed on entry, bit 4*lane+m
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int mask = 0; mask < 4; mask++) begin
        fresh[mask] <= msum_valid[mask] ? (16'h0001 << msum_group[4*mask +: 4]) : 16'h0000;
      end
    end
  end

  always_comb begin
    for (int mask = 0; mask < 4; mask++) begin
      return_any16[mask] = msum_any16[mask] | msum_any16[4+mask] | msum_any16[8+mask] | msum_any16[12+mask];
      return_any32[mask] = msum_any32[mask] | msum_any32[4+mask] | msum_any32[8+mask] | msum_any32[12+mask];
    end
  end

  // =========================================================================
  // Summaries
  // =========================================================================

  // The registers are not cleared by reset, so every group reads active
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '1;
      held_any16 <= '1;
      held_any32 <= '1;
    end else begin
      for (int mask = 0; mask < 4; mask++) begin
        held_valid[mask] <= (held_valid[mask] & ~clear[mask]) | fresh[mask] | skipped[mask];
        for (int group = 0; group < 16; group++) begin
          if (fresh[mask][group]) begin
            held_any16[mask][group] <= return_any16[mask];
            held_any32[mask][group] <= return_any32[mask];
          end
        end
      end
    end
  end

  always_comb begin
    for (int mask = 0; mask < 4; mask++) begin
      valid[mask] = held_valid[mask] | fresh[mask];
      for (int group = 0; group < 16; group++) begin
        any16[mask][group] = fresh[mask][group] ? return_any16[mask] : held_any16[mask][group];
        any32[mask][group] = fresh[mask][group] ? return_any32[mask] : held_any32[mask][group];
      end
    end
  end

endmodule
