// ===========================================================================
// vu_csr.sv : control and status registers on clk
// ===========================================================================

module vu_csr #(
  parameter int LANE_MULTS = vu_pkg::LANE_MULTS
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

  // Read sources, one select bit each
  localparam int READ_ID      = 0;
  localparam int READ_STATUS  = 1;
  localparam int READ_SCRATCH = 2;
  localparam int READ_OPS     = 3;
  localparam int READ_MAC     = 4;
  localparam int READ_ALU     = 5;
  localparam int READ_LOAD    = 6;
  localparam int READ_STORE   = 7;
  localparam int READ_CYCLES  = 8;

  // =========================================================================
  // Handshake
  // =========================================================================

  logic        request_synced;
  logic        access_start;
  logic        access_active;
  logic        value_valid;
  logic        capture_clk;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [8:0]  read_decode;
  logic [8:0]  access_select;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_request),
    .q     (request_synced)
  );

  // Capture in the first cycle of the synchronized request, perform and
  // select the read value in the next, then hold it and acknowledge. A
  // request that falls before that, as after reg_rst_n, ends the access
  // without an acknowledge.
  assign access_start = request_synced & !access_active & !value_valid & !port_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_active    <= 1'b0;
      value_valid      <= 1'b0;
      port_acknowledge <= 1'b0;
    end else begin
      access_active    <= access_start;
      value_valid      <= access_active & request_synced;
      port_acknowledge <= request_synced & (port_acknowledge | value_valid);
    end
  end

  // The read address is decoded ahead of the capture. The address is held
  // under the synchronized request like the other access registers, and the
  // decode only lengthens the crossing path, which has a full clk period.
  always_comb begin
    read_decode               = '0;
    read_decode[READ_ID]      = port_addr == ADDR_ID;
    read_decode[READ_STATUS]  = port_addr == ADDR_STATUS;
    read_decode[READ_SCRATCH] = port_addr == ADDR_SCRATCH;
    read_decode[READ_OPS]     = port_addr == ADDR_OPS;
    read_decode[READ_MAC]     = port_addr == ADDR_MAC_GROUPS;
    read_decode[READ_ALU]     = port_addr == ADDR_ALU_GROUPS;
    read_decode[READ_LOAD]    = port_addr == ADDR_LD_GROUPS;
    read_decode[READ_STORE]   = port_addr == ADDR_ST_GROUPS;
    read_decode[READ_CYCLES]  = port_addr == ADDR_CYCLES;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_we     <= port_we;
    access_addr   <= port_addr;
    access_wdata  <= port_wdata;
    access_select <= read_decode & {9{!port_we}};
  end

  // =========================================================================
  // Write decode
  // =========================================================================

  logic write;
  logic write_status;
  logic write_scratch;
  logic clear_request;
  logic clear_counters;

  assign write          = access_active & access_we;
  assign write_status   = write & (access_addr == ADDR_STATUS);
  assign write_scratch  = write & (access_addr == ADDR_SCRATCH);
  assign clear_request  = write & (access_addr == ADDR_CONTROL) & access_wdata[0];

  // Registered ahead of its fanout to the counters. No access can see the
  // extra cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= clear_request;
    end
  end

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

  logic [8:0]  read_select;
  logic [31:0] read_value;
  logic        read_clk;

  // Read mux, registered at the end of the perform cycle. The select is
  // zero outside a read, so a write returns zero and the value register
  // stays quiet between accesses.
  assign read_select = access_select & {9{access_active}};

  always_ff @(posedge clk) begin
    read_value <= ({32{read_select[READ_ID]}}      & ID_VALUE)
                | ({32{read_select[READ_STATUS]}}  & {30'd0, load_error, seq_idle})
                | ({32{read_select[READ_SCRATCH]}} & scratch)
                | ({32{read_select[READ_OPS]}}     & ops_count)
                | ({32{read_select[READ_MAC]}}     & mac_count)
                | ({32{read_select[READ_ALU]}}     & alu_count)
                | ({32{read_select[READ_LOAD]}}    & load_count)
                | ({32{read_select[READ_STORE]}}   & store_count)
                | ({32{read_select[READ_CYCLES]}}  & cycle_count);
  end

  // Held from the value cycle until the next access, so it is stable while
  // the acknowledge is up. The value register sits by the mux and this one
  // by the front end, so the wire between them has a cycle of its own.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (value_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    port_rdata <= read_value;
  end

endmodule
