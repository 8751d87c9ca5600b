// ===========================================================================
// vlane_load_buffer.sv : load beat buffer read by slot
// ===========================================================================

module vlane_load_buffer
  import vu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Load slice from the top
  input  logic         ld_valid,
  input  logic [127:0] ld_data,

  // Load command and its beat's slot in C0, the beat in C1
  input  logic         pop,
  input  logic [5:0]   slot,
  output logic [127:0] head_data
);

  localparam int DEPTH   = LOAD_BUFFER;
  localparam int POINTER = 6;

  // -------------------------------------------------------------------------
  // Input register
  // -------------------------------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ld_valid;
    end
  end

  vlane_gated_register #(
    .WIDTH (128)
  ) u_beat (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ld_valid),
    .d       (ld_data),
    .q       (beat_data)
  );

  // -------------------------------------------------------------------------
  // Write pointer and fill count
  // -------------------------------------------------------------------------

  // Beats are written in arrival order and read in any order, at the slots
  // that the sequencer counts for each load. The sequencer frees slots in
  // arrival order, so a beat never lands on a slot still to be read.
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] head_pointer;
  logic [POINTER:0]   count;
  logic               accept;

  // A beat that finds the buffer full is dropped, even in a cycle that pops
  assign accept = beat_valid && count != (POINTER+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (accept) begin
      write_pointer <= write_pointer == POINTER'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (accept != pop) begin
      count <= accept ? count + 1'b1 : count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    head_pointer <= slot;
  end

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  logic [DEPTH-1:0][127:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vlane_gated_register #(
      .WIDTH (128)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (accept && write_pointer == POINTER'(i)),
      .d       (beat_data),
      .q       (entry[i])
    );
  end

  assign head_data = entry[head_pointer];

endmodule
