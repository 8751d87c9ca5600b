// ===========================================================================
// formal_bank_write.sv : lane bank with a write mask from any bank's writer
// ===========================================================================

// The lane's bank, but the write mask gathers the slots of every valid
// writer, whatever its bank. With the write enable held high, a write to
// another bank would then change this bank at address 0, which the bank
// write proof must report.

module vlane_bank #(
  parameter int BANK    = 0,
  parameter int READERS = 6,
  parameter int WRITERS = 3
) (
  input  logic                        clk,

  // Read requests in C0
  input  logic [READERS-1:0]          read_request,
  input  logic [READERS-1:0][4:0]     read_register,
  input  logic [READERS-1:0][3:0]     read_group,
  output logic [127:0]                read_data,

  // Write requests in C6
  input  logic [WRITERS-1:0]          write_valid,
  input  logic [WRITERS-1:0][4:0]     write_register,
  input  logic [WRITERS-1:0][3:0]     write_group,
  input  logic [WRITERS-1:0][7:0]     write_slots,
  input  logic [WRITERS-1:0][127:0]   write_data
);

  // -------------------------------------------------------------------------
  // Read port
  // -------------------------------------------------------------------------

  // At most one request reaches a bank in a cycle, so the selection is an OR
  logic       read_enable;
  logic [6:0] read_address;

  always_comb begin
    read_enable  = 1'b0;
    read_address = '0;
    for (int i = 0; i < READERS; i++) begin
      if (read_request[i] && read_register[i][1:0] == 2'(BANK)) begin
        read_enable  = 1'b1;
        read_address = read_address | {read_register[i][4:2], read_group[i]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Write port
  // -------------------------------------------------------------------------

  logic         port_write_enable;
  logic [6:0]   port_write_address;
  logic [7:0]   port_write_slots;
  logic [127:0] port_write_data;

  always_comb begin
    port_write_enable  = 1'b0;
    port_write_address = '0;
    port_write_slots   = '0;
    port_write_data    = '0;
    for (int i = 0; i < WRITERS; i++) begin
      if (write_valid[i] && write_register[i][1:0] == 2'(BANK)) begin
        port_write_enable  = 1'b1;
        port_write_address = port_write_address | {write_register[i][4:2], write_group[i]};
        port_write_data    = port_write_data | write_data[i];
      end
      if (write_valid[i]) begin
        port_write_slots   = port_write_slots | write_slots[i];
      end
    end
  end

  logic [127:0] write_mask;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      write_mask[16*slot +: 16] = {16{port_write_slots[slot]}};
    end
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  sram_1r1w_128x64 u_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (port_write_enable),
    .write_address (port_write_address),
    .write_data    (port_write_data[63:0]),
    .write_mask    (write_mask[63:0])
  );

  sram_1r1w_128x64 u_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (port_write_enable),
    .write_address (port_write_address),
    .write_data    (port_write_data[127:64]),
    .write_mask    (write_mask[127:64])
  );

endmodule
