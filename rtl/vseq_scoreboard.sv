// ===========================================================================
// vseq_scoreboard.sv : completion pipelines of granted writes
// ===========================================================================

module vseq_scoreboard
  import vseq_pkg::*;
#(
  parameter  int MAC_EXTRA  = 0,
  localparam int MAC_STAGES = SHORT_STAGES + MAC_EXTRA
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Writes granted at the coming edge
  input  logic                             load_write,
  input  logic [4:0]                       load_vd,
  input  logic [3:0]                       load_group,
  input  logic                             load_partial,
  input  logic                             alu_write,
  input  logic [4:0]                       alu_vd,
  input  logic [3:0]                       alu_group,
  input  logic                             alu_partial,
  input  logic                             alu_reduction,
  input  logic                             mac_write,
  input  logic [4:0]                       mac_vd,
  input  logic [3:0]                       mac_group,

  // Pending writes, index i granted i+1 edges before the coming one
  output write_entry_t [SHORT_STAGES-1:0]  load_pending,
  output write_entry_t [SHORT_STAGES-1:0]  alu_pending,
  output write_entry_t [MAC_STAGES-1:0]    mac_pending,
  output logic                             empty
);

  // =========================================================================
  // Superseded entries
  // =========================================================================

  // A newer write to the same register group replaces the older entry, so
  // that every lookup finds one entry at most. The older write still lands
  // first, because each writer's grant checks the order of the writes.
  function automatic logic superseded(write_entry_t entry, logic write, logic [4:0] vd, logic [3:0] group);
    return write && (entry.vreg == vd) && (entry.group == group);
  endfunction

  function automatic write_entry_t age(write_entry_t entry);
    write_entry_t next;
    logic         kill;
    kill       = superseded(entry, load_write, load_vd, load_group);
    kill       = kill || superseded(entry, alu_write, alu_vd, alu_group);
    kill       = kill || superseded(entry, mac_write, mac_vd, mac_group);
    next       = entry;
    next.valid = entry.valid && !kill;
    return next;
  endfunction

  // =========================================================================
  // New entries
  // =========================================================================

  write_entry_t load_new;
  write_entry_t alu_new;
  write_entry_t mac_new;

  always_comb begin
    load_new.valid     = load_write;
    load_new.partial   = load_partial;
    load_new.reduction = 1'b0;
    load_new.vreg      = load_vd;
    load_new.group     = load_group;
    alu_new.valid      = alu_write;
    alu_new.partial    = alu_partial;
    alu_new.reduction  = alu_reduction;
    alu_new.vreg       = alu_vd;
    alu_new.group      = alu_group;
    mac_new.valid      = mac_write;
    mac_new.partial    = 1'b0;
    mac_new.reduction  = 1'b0;
    mac_new.vreg       = mac_vd;
    mac_new.group      = mac_group;
  end

  // =========================================================================
  // Pipelines
  // =========================================================================

  write_entry_t [SHORT_STAGES-1:0] load_stage;
  write_entry_t [SHORT_STAGES-1:0] alu_stage;
  write_entry_t [MAC_STAGES-1:0]   mac_stage;
  logic [SHORT_STAGES-1:0]         load_live;
  logic [SHORT_STAGES-1:0]         alu_live;
  logic [MAC_STAGES-1:0]           mac_live;

  always_comb begin
    load_stage[0] = load_new;
    alu_stage[0]  = alu_new;
    mac_stage[0]  = mac_new;
    for (int i = 1; i < SHORT_STAGES; i++) begin
      load_stage[i] = age(load_pending[i-1]);
      alu_stage[i]  = age(alu_pending[i-1]);
    end
    for (int i = 1; i < MAC_STAGES; i++) begin
      mac_stage[i] = age(mac_pending[i-1]);
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_live <= '0;
      alu_live  <= '0;
      mac_live  <= '0;
    end else begin
      for (int i = 0; i < SHORT_STAGES; i++) begin
        load_live[i] <= load_stage[i].valid;
        alu_live[i]  <= alu_stage[i].valid;
      end
      for (int i = 0; i < MAC_STAGES; i++) begin
        mac_live[i] <= mac_stage[i].valid;
      end
    end
  end

  // Register and group of each entry
  write_entry_t [SHORT_STAGES-1:0] load_held;
  write_entry_t [SHORT_STAGES-1:0] alu_held;
  write_entry_t [MAC_STAGES-1:0]   mac_held;

  always_ff @(posedge clk) begin
    load_held <= load_stage;
    alu_held  <= alu_stage;
    mac_held  <= mac_stage;
  end

  always_comb begin
    load_pending = load_held;
    alu_pending  = alu_held;
    mac_pending  = mac_held;
    for (int i = 0; i < SHORT_STAGES; i++) begin
      load_pending[i].valid = load_live[i];
      alu_pending[i].valid  = alu_live[i];
    end
    for (int i = 0; i < MAC_STAGES; i++) begin
      mac_pending[i].valid = mac_live[i];
    end
  end

  always_comb begin
    empty = 1'b1;
    for (int i = 0; i < SHORT_STAGES; i++) begin
      empty = empty && !load_pending[i].valid && !alu_pending[i].valid;
    end
    for (int i = 0; i < MAC_STAGES; i++) begin
      empty = empty && !mac_pending[i].valid;
    end
  end

endmodule
