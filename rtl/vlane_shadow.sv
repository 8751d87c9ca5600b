// ===========================================================================
// vlane_shadow.sv : mask bit shadow and summary partials
// ===========================================================================

module vlane_shadow
  import vu_pkg::*;
#(
  parameter int PORTS   = 3,
  parameter int WRITERS = 3
) (
  input  logic                     clk,
  input  logic                     reset_n,

  // Mask writes: the next cycle's bank write in C5 (the MAC's later below
  // 16 multipliers), a load's result in C2
  input  logic [WRITERS-1:0]       next_valid,
  input  logic [WRITERS-1:0][4:0]  next_register,
  input  logic [WRITERS-1:0][3:0]  next_group,
  input  logic [WRITERS-1:0][7:0]  next_slots,
  input  logic [WRITERS-1:0][7:0]  next_bits,

  // Lookups in C1
  input  logic [PORTS-1:0]         lookup_masked,
  input  logic [PORTS-1:0][1:0]    lookup_register,
  input  logic [PORTS-1:0][3:0]    lookup_group,
  input  logic [PORTS-1:0][1:0]    lookup_etype,
  output logic [PORTS-1:0][7:0]    lookup_slots,

  // Summary partials, a cycle after the write is seen
  output logic [3:0]               msum_valid,
  output logic [15:0]              msum_group,
  output logic [3:0]               msum_any16,
  output logic [3:0]               msum_any32
);

  // One bit per 16-bit slot: register, group, slot
  logic [3:0][15:0][7:0] shadow;

  // -------------------------------------------------------------------------
  // Summary partials
  // -------------------------------------------------------------------------

  // The row is merged a cycle ahead of the shadow update and kept, so a write
  // to the same row in the next cycle is forwarded from it rather than read
  // from the shadow.
  logic [3:0]      next_hit;
  logic [3:0][3:0] next_row_group;
  logic [3:0][7:0] next_row_slots;
  logic [3:0][7:0] next_row_bits;
  logic [3:0][7:0] old_row;
  logic [3:0][7:0] summary_row;
  logic [3:0][7:0] written_row;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      next_hit[m]       = 1'b0;
      next_row_group[m] = '0;
      next_row_slots[m] = '0;
      next_row_bits[m]  = '0;
      for (int w = 0; w < WRITERS; w++) begin
        if (next_valid[w] && next_register[w] == 5'(m)) begin
          next_hit[m]       = 1'b1;
          next_row_group[m] = next_row_group[m] | next_group[w];
          next_row_slots[m] = next_row_slots[m] | next_slots[w];
          next_row_bits[m]  = next_row_bits[m] | next_bits[w];
        end
      end
      if (msum_valid[m] && msum_group[4*m +: 4] == next_row_group[m]) begin
        old_row[m] = written_row[m];
      end else begin
        old_row[m] = shadow[m][next_row_group[m]];
      end
      summary_row[m] = (next_row_slots[m] & next_row_bits[m]) | (~next_row_slots[m] & old_row[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      msum_valid <= '0;
    end else begin
      msum_valid <= next_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (next_hit[m]) begin
        msum_group[4*m +: 4] <= next_row_group[m];
        msum_any16[m]        <= |summary_row[m];
        msum_any32[m]        <= |(summary_row[m] & 8'b0101_0101);
        written_row[m]       <= summary_row[m];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Shadow update, with the summary register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (msum_valid[m]) begin
        shadow[m][msum_group[4*m +: 4]] <= written_row[m];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Element write slots of an op
  // -------------------------------------------------------------------------

  // A 32-bit element takes the bit of its lower slot for both of its slots.
  // A load of element type 3 masks as r16.
  logic [PORTS-1:0][7:0] row;
  logic [PORTS-1:0]      wide;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      row[p]  = shadow[lookup_register[p]][lookup_group[p]];
      wide[p] = (lookup_etype[p] == ET_C16) || (lookup_etype[p] == ET_R32);
      if (!lookup_masked[p]) begin
        lookup_slots[p] = 8'hff;
      end else if (!wide[p]) begin
        lookup_slots[p] = row[p];
      end else begin
        for (int element = 0; element < 4; element++) begin
          lookup_slots[p][2*element]     = row[p][2*element];
          lookup_slots[p][2*element + 1] = row[p][2*element];
        end
      end
    end
  end

endmodule
