// ===========================================================================
// vu_reg_front.sv : register port front end on reg_clk
// ===========================================================================

module vu_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // Pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Handshake with the clk side
  output logic        port_request,
  output logic        port_we,
  output logic [9:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_acknowledge,
  input  logic [31:0] port_rdata
);

  // =========================================================================
  // Reset
  // =========================================================================

  logic front_rst_n;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (front_rst_n)
  );

  // =========================================================================
  // Request
  // =========================================================================

  logic request_pin;
  logic acknowledge_synced;
  logic idle;
  logic start;
  logic finish;

  always_ff @(posedge reg_clk) begin
    if (!front_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (front_rst_n),
    .d     (port_acknowledge),
    .q     (acknowledge_synced)
  );

  // A new request waits until the clk side has dropped its acknowledge, so
  // that it has seen the previous request fall. An access starts only while
  // reg_req is still high, because the master may change the fields once it
  // has lowered reg_req under reg_rst_n.
  assign idle   = !port_request & !reg_ack & !acknowledge_synced;
  assign start  = request_pin & reg_req & idle;
  assign finish = port_request & acknowledge_synced;

  always_ff @(posedge reg_clk) begin
    if (!front_rst_n) begin
      port_request <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      if (start) begin
        port_request <= 1'b1;
      end else if (finish) begin
        port_request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!request_pin) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Access and read data
  // =========================================================================

  logic access_clk;
  logic read_clk;

  // The access registers sample the pins only when an access starts, so
  // they hold the fields of a requested access until the next one starts,
  // also while the clk side finishes an access that reg_rst_n has ended.
  clock_gate u_access_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    port_we    <= reg_we;
    port_addr  <= reg_addr;
    port_wdata <= reg_wdata;
  end

  clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= port_rdata;
  end

endmodule
