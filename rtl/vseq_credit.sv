// ===========================================================================
// vseq_credit.sv : store beat credits
// ===========================================================================

module vseq_credit (
  input  logic clk,
  input  logic rst_n,

  // Credit pulse from the top's east register
  input  logic st_credit,
  input  logic store_grant,

  output logic available
);

  logic       returned;
  logic [5:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      credits  <= 6'd0;
    end else begin
      returned <= st_credit;
      if (returned && !store_grant && (credits != 6'd63)) begin
        credits <= credits + 6'd1;
      end else if (!returned && store_grant) begin
        credits <= credits - 6'd1;
      end
    end
  end

  assign available = (credits != 6'd0);

endmodule
