// ===========================================================================
// reset_vlane_tb.sv : lane from unknown state through its reset
// ===========================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF     = 0.4255;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 64;

  logic clk;
  logic rst_n;
  logic checking = 1'b0;
  int   cycle = 0;

  // Valid inputs are held low, as the top's reset registers hold them.
  // Payload inputs are left open, so they stay unknown throughout.
  vlane u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (),
    .lane_id       (2'd0),
    .ld_valid      (1'b0),
    .cmd_mac_valid (1'b0),
    .cmd_alu_valid (1'b0),
    .cmd_ld_valid  (1'b0),
    .cmd_st_valid  (1'b0)
  );

  reset_monitor u_monitor ();

  // Core clock, 1.175 GHz
  initial begin
    clk = 1'bx;
    #0.1 clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Minimum reset, then idle
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    u_monitor.close();
    $finish;
  end

endmodule
