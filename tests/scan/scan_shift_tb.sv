// ===========================================================================
// scan_shift_tb.sv : shifts a pattern through every chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_setup::*;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  int                result;

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz. It starts unknown and falls at 1 ns, so that
  // every flop model has seen it low before the first rising edge.
  initial begin
    clk = 1'bx;
    #1 clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // One pattern bit a cycle on every chain. The outputs are recorded 1 ns
  // after the inputs change, before the next rising edge, so a chain of
  // length L shows at cycle t the input of cycle t - L.
  initial begin
    $readmemh(STIMULUS_FILE, stimulus);
    result = $fopen(RESULT_FILE, "w");
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #1;
      $fdisplay(result, "%b", scan_out);
      @(posedge clk);
      @(negedge clk);
    end
    $fclose(result);
    $finish;
  end

endmodule
