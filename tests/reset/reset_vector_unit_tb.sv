// ===========================================================================
// reset_vector_unit_tb.sv : vector unit from unknown state through both resets
// ===========================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF         = 0.4255;
  localparam real REG_CLK_HALF     = 2.0;
  localparam real REG_CLK_OFFSET   = 1.37;
  localparam int  RESET_CYCLES     = 16;
  localparam int  REG_RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES     = 64;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic checking = 1'b0;
  logic port_checking = 1'b0;
  int   cycle = 0;

  // Valid, credit and request pins are held low. Op, load and register
  // port payloads are left open, so they stay unknown.
  vector_unit u_dut (
    .op_valid  (1'b0),
    .ld_valid  (1'b0),
    .st_credit (1'b0),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (40'h0),
    .scan_out  ()
  );

  reset_monitor u_monitor ();

  // Core clock, 1.175 GHz
  initial begin
    clk = 1'bx;
    #0.1 clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // Register port clock, 250 MHz, at an unrelated phase
  initial begin
    reg_clk = 1'bx;
    #(REG_CLK_OFFSET) reg_clk = 1'b0;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Both resets asserted together, each for its minimum length. The
  // outputs of each clock domain are checked from the end of its reset.
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
  end

  initial begin
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_checking = 1'b1;
  end

  // Idle for CHECK_CYCLES after both resets
  initial begin
    wait (checking && port_checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    u_monitor.close();
    $finish;
  end

endmodule
