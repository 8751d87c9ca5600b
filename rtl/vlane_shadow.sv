// ===========================================================================
// vlane_shadow.sv : mask bit shadow and summary partials
// ===========================================================================

module vlane_shadow
  import vu_pkg::*;
#(
  parameter int PORTS = 3
) (
  input  logic                     clk,
  input  logic                     reset_n,

  // Bank writes in C6
  input  logic [3:0]               write_enable,
  input  logic [3:0][6:0]          write_address,
  input  logic [3:0][7:0]          write_slots,
  input  logic [3:0][127:0]        write_data,

  // Lookups in C1
  input  logic [PORTS-1:0]         lookup_masked,
  input  logic [PORTS-1:0][1:0]    lookup_register,
  input  logic [PORTS-1:0][3:0]    lookup_group,
  input  logic [PORTS-1:0][1:0]    lookup_etype,
  output logic [PORTS-1:0][7:0]    lookup_slots,

  // Summary partials in C7
  output logic [3:0]               msum_valid,
  output logic [15:0]              msum_group,
  output logic [3:0]               msum_any16,
  output logic [3:0]               msum_any32
);

  // One bit per 16-bit slot: register, group, slot
  logic [3:0][15:0][7:0] shadow;

  // -------------------------------------------------------------------------
  // Update on a write to v0 to v3
  // -------------------------------------------------------------------------

  // Bank m holds mask register m at addresses 0 to 15
  logic [3:0]      hit;
  logic [3:0][7:0] row_new;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      hit[m] = write_enable[m] && write_address[m][6:4] == 3'd0;
      for (int slot = 0; slot < 8; slot++) begin
        row_new[m][slot] = write_slots[m][slot] ? write_data[m][16*slot] : shadow[m][write_address[m][3:0]][slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (hit[m]) begin
        shadow[m][write_address[m][3:0]] <= row_new[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      msum_valid <= '0;
    end else begin
      msum_valid <= hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (hit[m]) begin
        msum_group[4*m +: 4] <= write_address[m][3:0];
        msum_any16[m]        <= |row_new[m];
        msum_any32[m]        <= |(row_new[m] & 8'b0101_0101);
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
