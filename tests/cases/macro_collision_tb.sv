// ===========================================================================
// macro_collision_tb.sv : macro model refuses a same-address read and write
// ===========================================================================

`timescale 1ns/1ps

module macro_collision_tb;

  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;

  always #0.5 clk = ~clk;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Different addresses pass, then one address in one cycle must stop the run
  initial begin
    @(negedge clk);
    read_enable   = 1'b1;
    read_address  = 7'd5;
    write_enable  = 1'b1;
    write_address = 7'd6;
    @(negedge clk);
    write_address = 7'd5;
    @(negedge clk);
    read_enable  = 1'b0;
    write_enable = 1'b0;
    repeat (2) @(negedge clk);
    $display("collision not refused");
    $finish;
  end

endmodule
