// ===========================================================================
// formal_command_fields.sv : bank check that grants without requests
// ===========================================================================

// The sequencer's bank check, but the MAC and the store side are granted
// without their walkers' requests. A command then goes out valid with the
// fields of an older request, where fields loaded in every cycle hold the
// current op's. The command fields proof must report it.

module vseq_bank_check #(
  parameter  int MAC_EXTRA     = 0,
  localparam int WRITE_EDGES   = 8,
  localparam int MAC_EDGES     = WRITE_EDGES + MAC_EXTRA
) (
  input  logic       clk,
  input  logic       rst_n,

  // Requests, highest priority first
  input  logic       load_request,
  input  logic [1:0] load_bank,
  input  logic       store_request,
  input  logic [3:0] store_reads,
  input  logic       mac_request,
  input  logic [3:0] mac_reads,
  input  logic       mac_exec,
  input  logic [1:0] mac_bank,
  input  logic       alu_request,
  input  logic [3:0] alu_reads,
  input  logic       alu_exec,
  input  logic [1:0] alu_bank,

  output logic       load_grant,
  output logic       store_grant,
  output logic       mac_grant,
  output logic       alu_grant
);

  // =========================================================================
  // Write port reservations
  // =========================================================================

  // Bit k of a bank is set when a granted write reaches that bank's macros
  // in the cycle that starts k+1 edges after the coming one. A write granted
  // now with a pipeline of n edges checks bit n and is booked at bit n-1.
  logic [3:0][MAC_EDGES:1] reserved;
  logic [3:0][MAC_EDGES:1] booked;

  // =========================================================================
  // Grants
  // =========================================================================

  logic mac_writes;
  logic mac_write_free;
  logic alu_write_free;
  logic mac_read_free;
  logic alu_read_free;

  assign mac_writes = mac_request && mac_exec;

  // Lower walkers yield to the higher ones' requests rather than their
  // grants, which shortens the path at the cost of an occasional idle cycle.
  assign mac_read_free = ((mac_reads & (store_request ? store_reads : 4'b0000)) == 4'b0000);
  assign alu_read_free = ((alu_reads & ((store_request ? store_reads : 4'b0000) | (mac_request ? mac_reads : 4'b0000))) == 4'b0000);

  if (MAC_EXTRA == 0) begin : same_length
    assign mac_write_free = !reserved[mac_bank][MAC_EDGES] && !(load_request && (load_bank == mac_bank));
    assign alu_write_free = !reserved[alu_bank][WRITE_EDGES] && !(load_request && (load_bank == alu_bank)) && !(mac_writes && (mac_bank == alu_bank));
  end else begin : longer_mac
    assign mac_write_free = !reserved[mac_bank][MAC_EDGES];
    assign alu_write_free = !reserved[alu_bank][WRITE_EDGES] && !(load_request && (load_bank == alu_bank));
  end

  assign load_grant  = load_request && !reserved[load_bank][WRITE_EDGES];
  assign store_grant = 1'b1;
  assign mac_grant   = mac_read_free && (!mac_exec || mac_write_free);
  assign alu_grant   = alu_request && alu_read_free && (!alu_exec || alu_write_free);

  // =========================================================================
  // Booking
  // =========================================================================

  always_comb begin
    booked = '0;
    for (int bank = 0; bank < 4; bank++) begin
      booked[bank][WRITE_EDGES] = (load_grant && (load_bank == 2'(bank))) || (alu_grant && alu_exec && (alu_bank == 2'(bank)));
      booked[bank][MAC_EDGES]   = booked[bank][MAC_EDGES] || (mac_grant && mac_exec && (mac_bank == 2'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int edges = 1; edges < MAC_EDGES; edges++) begin
          reserved[bank][edges] <= reserved[bank][edges+1] || booked[bank][edges+1];
        end
        reserved[bank][MAC_EDGES] <= 1'b0;
      end
    end
  end

endmodule
