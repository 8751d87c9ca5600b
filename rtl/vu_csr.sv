// ===========================================================================
// vu_csr.sv : control and status registers on clk
// ===========================================================================

module vu_csr #(
  parameter int LANE_MULTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Handshake with the reg_clk front end
  input  logic        port_request,
  input  logic        port_we,
  input  logic [9:0]  port_addr,
  input  logic [31:0] port_wdata,
  output logic        port_acknowledge,
  output logic [31:0] port_rdata,

  // Sequencer status and events
  input  logic        stat_idle,
  input  logic [2:0]  evt_ops,
  input  logic        evt_mac,
  input  logic        evt_alu,
  input  logic        evt_ld,
  input  logic        evt_st,
  input  logic        evt_load_error
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_CONTROL    = 10'h002;
  localparam logic [9:0] ADDR_SCRATCH    = 10'h003;
  localparam logic [9:0] ADDR_OPS        = 10'h004;
  localparam logic [9:0] ADDR_MAC_GROUPS = 10'h005;
  localparam logic [9:0] ADDR_ALU_GROUPS = 10'h006;
  localparam logic [9:0] ADDR_LD_GROUPS  = 10'h007;
  localparam logic [9:0] ADDR_ST_GROUPS  = 10'h008;
  localparam logic [9:0] ADDR_CYCLES     = 10'h009;

  localparam logic [31:0] ID_VALUE = {16'h5655, 8'h01, 8'(LANE_MULTS)};

  // =========================================================================
  // Handshake
  // =========================================================================

  logic        request_synced;
  logic        access_start;
  logic        access_active;
  logic        capture_clk;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_request),
    .q     (request_synced)
  );

  // Capture in the first cycle of the synchronized request, perform in the
  // next, acknowledge in the one after.
  assign access_start = request_synced & !access_active & !port_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_active    <= 1'b0;
      port_acknowledge <= 1'b0;
    end else begin
      access_active    <= access_start;
      port_acknowledge <= request_synced & (port_acknowledge | access_active);
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_we    <= port_we;
    access_addr  <= port_addr;
    access_wdata <= port_wdata;
  end

  // =========================================================================
  // Write decode
  // =========================================================================

  logic write;
  logic write_status;
  logic write_scratch;
  logic clear_counters;

  assign write          = access_active & access_we;
  assign write_status   = write & (access_addr == ADDR_STATUS);
  assign write_scratch  = write & (access_addr == ADDR_SCRATCH);
  assign clear_counters = write & (access_addr == ADDR_CONTROL) & access_wdata[0];

  // =========================================================================
  // Status and scratch
  // =========================================================================

  logic        seq_idle;
  logic [2:0]  ops_event;
  logic        mac_event;
  logic        alu_event;
  logic        load_event;
  logic        store_event;
  logic        load_error_event;
  logic        load_error;
  logic        scratch_clk;
  logic [31:0] scratch;

  // Sequencer outputs are registered here before any counting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_idle         <= 1'b0;
      ops_event        <= 3'd0;
      mac_event        <= 1'b0;
      alu_event        <= 1'b0;
      load_event       <= 1'b0;
      store_event      <= 1'b0;
      load_error_event <= 1'b0;
    end else begin
      seq_idle         <= stat_idle;
      ops_event        <= evt_ops;
      mac_event        <= evt_mac;
      alu_event        <= evt_alu;
      load_event       <= evt_ld;
      store_event      <= evt_st;
      load_error_event <= evt_load_error;
    end
  end

  // A load error in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_error <= 1'b0;
    end else begin
      load_error <= load_error_event | (load_error & !(write_status & access_wdata[1]));
    end
  end

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    scratch <= access_wdata;
  end

  // =========================================================================
  // Counters
  // =========================================================================

  logic [31:0] ops_count;
  logic [31:0] mac_count;
  logic [31:0] alu_count;
  logic [31:0] load_count;
  logic [31:0] store_count;
  logic [31:0] cycle_count;

  vu_counter #(
    .STEP_WIDTH (3)
  ) u_ops_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (ops_event),
    .count (ops_count)
  );

  vu_counter u_mac_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (mac_event),
    .count (mac_count)
  );

  vu_counter u_alu_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (alu_event),
    .count (alu_count)
  );

  vu_counter u_load_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (load_event),
    .count (load_count)
  );

  vu_counter u_store_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (store_event),
    .count (store_count)
  );

  vu_counter u_cycle_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (1'b1),
    .count (cycle_count)
  );

  // =========================================================================
  // Read data
  // =========================================================================

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (access_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value = {30'd0, load_error, seq_idle};
      ADDR_SCRATCH:    read_value = scratch;
      ADDR_OPS:        read_value = ops_count;
      ADDR_MAC_GROUPS: read_value = mac_count;
      ADDR_ALU_GROUPS: read_value = alu_count;
      ADDR_LD_GROUPS:  read_value = load_count;
      ADDR_ST_GROUPS:  read_value = store_count;
      ADDR_CYCLES:     read_value = cycle_count;
      default:         read_value = 32'd0;
    endcase
  end

  // Held from the perform cycle until the next access, so it is stable
  // while the acknowledge is up.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (access_we) begin
      port_rdata <= 32'd0;
    end else begin
      port_rdata <= read_value;
    end
  end

endmodule
