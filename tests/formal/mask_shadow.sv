// ===========================================================================
// mask_shadow.sv : formal check of the last mask shadow row written
// ===========================================================================

module mask_shadow (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [3:0]            next_hit,
  input  logic [3:0]            msum_valid,
  input  logic [15:0]           msum_group,
  input  logic [3:0][7:0]       written_row,
  input  logic [3:0][15:0][7:0] shadow
);

  // Set once a summary row of the register has been written to the shadow,
  // cleared when a reset drops a summary that was on its way
  logic [3:0] settled = 4'b0000;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (next_hit[m]) begin
        settled[m] <= reset_n;
      end else if (msum_valid[m]) begin
        settled[m] <= 1'b1;
      end
    end
  end

  // Between summaries the shadow row of the last summary holds that summary
  for (genvar m = 0; m < 4; m++) begin : g_register
    always_comb begin
      if (settled[m] && !msum_valid[m]) begin
        assert (shadow[m][msum_group[4*m +: 4]] == written_row[m]);
      end
    end
  end

endmodule

bind vlane_shadow mask_shadow u_mask_shadow (.*);
