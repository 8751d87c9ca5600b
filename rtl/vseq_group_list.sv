// ===========================================================================
// vseq_group_list.sv : remaining groups of one walker slot
// ===========================================================================

module vseq_group_list
  import vseq_pkg::*;
(
  input  logic [15:0] remaining,
  input  logic [15:0] first,
  input  logic [15:0] undecided,
  input  logic [15:0] summary_valid,
  input  logic [15:0] summary_active,

  // The first group, registered, is issued at the coming edge
  input  logic        advance,

  output logic [15:0] dropped,
  output logic [15:0] remaining_next,
  output logic [15:0] undecided_next,
  output logic [15:0] first_next,
  output logic [3:0]  first_index_next
);

  logic [15:0] kept;
  logic [15:0] lowest;
  logic [15:0] second;

  // Run-length skip of groups whose summary has turned valid and inactive
  assign dropped = undecided & summary_valid & ~summary_active;
  assign kept    = remaining & ~dropped;

  // Lowest two groups, ready before the grant is known. A group that is
  // issued was not dropped, so it is also the lowest kept one.
  assign lowest = first_one(kept);
  assign second = first_one(kept & ~lowest);

  assign remaining_next   = advance ? (kept & ~first) : kept;
  assign undecided_next   = undecided & ~summary_valid;
  assign first_next       = advance ? second : lowest;
  assign first_index_next = advance ? encode_group(second) : encode_group(lowest);

endmodule
