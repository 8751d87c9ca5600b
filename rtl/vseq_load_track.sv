// ===========================================================================
// vseq_load_track.sv : load beat accounting
// ===========================================================================

module vseq_load_track
  import vu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Beat event from the top's west register
  input  logic       ld_valid,

  // Groups of a load entering the queue, and load writes granted with the
  // slot of their beat
  input  logic [4:0] load_groups,
  input  logic [5:0] beat_slot,
  input  logic       load_grant,

  output logic       beat_available,
  output logic       slot_release,
  output logic       load_error
);

  localparam int DEPTH = LOAD_BUFFER;

  // =========================================================================
  // Slots read and freed
  // =========================================================================

  // Slots are read in any order but freed in the order of the beats, so
  // that the lanes' write pointer never passes a slot still to be read.
  logic [DEPTH-1:0] read;
  logic [5:0]       oldest_slot;

  assign slot_release = read[oldest_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read        <= '0;
      oldest_slot <= 6'd0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (load_grant && (beat_slot == 6'(i))) begin
          read[i] <= 1'b1;
        end else if (slot_release && (oldest_slot == 6'(i))) begin
          read[i] <= 1'b0;
        end
      end
      if (slot_release) begin
        oldest_slot <= (oldest_slot == 6'(DEPTH - 1)) ? 6'd0 : oldest_slot + 6'd1;
      end
    end
  end

  // =========================================================================
  // Beats in the lanes' load buffers
  // =========================================================================

  // The beat reaches the lanes' buffers at the edge that counts it, so a
  // load write can be granted at the next edge. Beats are counted from the
  // oldest slot not yet freed.
  logic [5:0] buffered;
  logic [5:0] buffered_kept;
  logic [6:0] distance;

  assign buffered_kept  = buffered - 6'(slot_release);
  assign distance       = (beat_slot >= oldest_slot) ? 7'(beat_slot) - 7'(oldest_slot)
                                                     : 7'(beat_slot) + 7'(DEPTH) - 7'(oldest_slot);
  assign beat_available = (distance < 7'(buffered));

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
