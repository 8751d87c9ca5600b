// ===========================================================================
// macro_model.sv : formal checks of the register file macro model
// ===========================================================================

module macro_model (
  input  logic        clk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] rdata_out;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wclk      (clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  // One word at an arbitrary address stands for all of them. The probe
  // address has no initial value and never changes.
  logic [6:0] probe;

  always_ff @(posedge clk) begin
    probe <= probe;
  end

  logic [63:0] word;

  assign word = u_macro.memory[probe];

  logic        started = 1'b0;
  logic        written_before;
  logic        read_before;
  logic [63:0] word_before;
  logic [63:0] rdata_before;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    written_before <= wen_in && (waddr_in == probe) && (wmask_in != '0);
    read_before    <= ren_in && (raddr_in == probe);
    word_before    <= word;
    rdata_before   <= rdata_out;
  end

  logic any_read_before;

  always_ff @(posedge clk) begin
    any_read_before <= ren_in;
  end

  // A word changes only under a write to it with a mask bit set, so a
  // read or a write with an empty mask changes no word
  always_comb begin
    if (started && !written_before) begin
      assert (word == word_before);
    end
  end

  // Read data changes only with a read, and then holds the word read
  always_comb begin
    if (started && !any_read_before) begin
      assert (rdata_out == rdata_before);
    end
    if (started && read_before) begin
      assert (rdata_out == word_before);
    end
  end

endmodule
