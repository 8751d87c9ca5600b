// ===========================================================================
// formal_macro_model.v : register file model that ignores the write mask
// ===========================================================================

// The macro model, but a write stores the whole word whatever its mask. A
// write with an empty mask then changes the word, which the macro model
// proof must report.

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= wdata_in;
    end
  end

endmodule
