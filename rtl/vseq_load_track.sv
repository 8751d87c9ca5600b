// ===========================================================================
// vseq_load_track.sv : load beat accounting
// ===========================================================================

module vseq_load_track (
  input  logic       clk,
  input  logic       rst_n,

  // Beat event from the top's west register
  input  logic       ld_valid,

  // Groups of a load entering the queue, and load writes granted
  input  logic [4:0] load_groups,
  input  logic       load_grant,

  output logic       beat_available,
  output logic       load_error
);

  // =========================================================================
  // Beats in the lanes' load buffers
  // =========================================================================

  // The beat reaches the lanes' buffers at the edge that counts it, so a
  // load write can be granted at the next edge.
  logic [5:0] buffered;
  logic [5:0] buffered_kept;

  assign buffered_kept  = buffered - 6'(load_grant);
  assign beat_available = (buffered != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered <= 6'd0;
    end else if (ld_valid) begin
      buffered <= buffered_kept + 6'd1;
    end else begin
      buffered <= buffered_kept;
    end
  end

  // =========================================================================
  // Beats expected by accepted loads
  // =========================================================================

  // A load's groups are counted before its first beat is checked here,
  // which takes a second register on the beat.
  logic       arrived;
  logic       beat;
  logic [6:0] expected;
  logic       stray;

  assign stray = beat && (expected == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived    <= 1'b0;
      beat       <= 1'b0;
      expected   <= 7'd0;
      load_error <= 1'b0;
    end else begin
      arrived    <= ld_valid;
      beat       <= arrived;
      expected   <= expected + 7'(load_groups) - 7'(beat && !stray);
      load_error <= stray;
    end
  end

endmodule
