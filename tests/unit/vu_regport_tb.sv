// ===========================================================================
// vu_regport_tb.sv : register port and reset unit testbench
// ===========================================================================

module vu_regport_tb;

  localparam int CLK_HIGH_PS     = 425;
  localparam int CLK_LOW_PS      = 426;
  localparam int REG_HALF_PS     = 2000;
  localparam int CORE_RESET_MIN  = 16;
  localparam int FRONT_RESET_MIN = 8;
  localparam int LANE_MULTS      = 16;
  localparam logic [31:0] ID_VALUE = 32'h5655_0110;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int   seed = 1;
  int   reg_phase_ps;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    reg_phase_ps = 1 + ($urandom(seed) % 3999);
    forever begin
      #(CLK_LOW_PS) clk = 1'b1;
      #(CLK_HIGH_PS) clk = 1'b0;
    end
  end

  // reg_clk starts at a random phase against clk
  initial begin
    #(reg_phase_ps);
    forever begin
      #(REG_HALF_PS) reg_clk = ~reg_clk;
    end
  end

  // =========================================================================
  // Design under test
  // =========================================================================

  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         synced_rst_n;
  logic         top_rst_n;
  logic         seq_rst_n;
  logic [3:0]   lane_rst_n;
  logic         port_request;
  logic         port_we;
  logic [9:0]   port_addr;
  logic [31:0]  port_wdata;
  logic         port_acknowledge;
  logic [31:0]  port_rdata;
  logic         stat_idle = 1'b1;
  logic [2:0]   evt_ops = '0;
  logic         evt_mac = 1'b0;
  logic         evt_alu = 1'b0;
  logic         evt_ld = 1'b0;
  logic         evt_st = 1'b0;
  logic         evt_load_error = 1'b0;
  logic         op_valid = 1'b0;
  logic [95:0]  op_data = '0;
  logic         op_ready;
  logic         seq_op_ready;
  logic         seq_op_valid;
  logic [95:0]  seq_op_data;
  logic         seq_ld_valid;
  logic [3:0]   lane_ld_valid;
  logic [511:0] lane_ld_data;

  vu_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .synced_rst_n (synced_rst_n),
    .top_rst_n    (top_rst_n),
    .seq_rst_n    (seq_rst_n),
    .lane_rst_n   (lane_rst_n)
  );

  vu_west u_west (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .synced_rst_n  (synced_rst_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_ready      (op_ready),
    .ld_valid      (1'b0),
    .ld_data       ('0),
    .seq_op_ready  (seq_op_ready),
    .seq_op_valid  (seq_op_valid),
    .seq_op_data   (seq_op_data),
    .seq_ld_valid  (seq_ld_valid),
    .lane_ld_valid (lane_ld_valid),
    .lane_ld_data  (lane_ld_data)
  );

  vu_reg_front u_reg_front (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .port_request     (port_request),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_acknowledge (port_acknowledge),
    .port_rdata       (port_rdata)
  );

  vu_csr #(
    .LANE_MULTS (LANE_MULTS)
  ) u_csr (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .port_request     (port_request),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_acknowledge (port_acknowledge),
    .port_rdata       (port_rdata),
    .stat_idle        (stat_idle),
    .evt_ops          (evt_ops),
    .evt_mac          (evt_mac),
    .evt_alu          (evt_alu),
    .evt_ld           (evt_ld),
    .evt_st           (evt_st),
    .evt_load_error   (evt_load_error)
  );

  // Sequencer ready model: one entry register, then its own ready flop
  logic seq_entry_rst_n;

  always_ff @(posedge clk) begin
    seq_entry_rst_n <= seq_rst_n;
    if (!seq_entry_rst_n) begin
      seq_op_ready <= 1'b0;
    end else begin
      seq_op_ready <= 1'b1;
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int errors = 0;
  int accesses = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // Four-phase rules seen at the pins, sampled just before each edge
  logic        ack_before;
  logic        req_before;
  logic [31:0] rdata_before;

  always @(posedge reg_clk) begin
    if (checking && reg_rst_n && ack_before && reg_ack && reg_rdata !== rdata_before) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    if (checking && reg_rst_n && !ack_before && reg_ack && !req_before) begin
      fail("reg_ack rose without a request");
    end
    ack_before   <= reg_ack;
    req_before   <= reg_req;
    rdata_before <= reg_rdata;
  end

  // Crossing data held while the synchronized request or acknowledge is up
  logic [42:0] access_before;
  logic        request_synced_before;

  always @(posedge clk) begin
    if (checking && top_rst_n && request_synced_before && u_csr.request_synced && {port_we, port_addr, port_wdata} !== access_before) begin
      fail("access registers changed under the synchronized request");
    end
    request_synced_before <= u_csr.request_synced;
    access_before         <= {port_we, port_addr, port_wdata};
  end

  logic [31:0] read_before;
  logic        acknowledge_synced_before;

  always @(posedge reg_clk) begin
    if (checking && u_reg_front.front_rst_n && acknowledge_synced_before && u_reg_front.acknowledge_synced && port_rdata !== read_before) begin
      fail("read data changed under the synchronized acknowledge");
    end
    acknowledge_synced_before <= u_reg_front.acknowledge_synced;
    read_before               <= port_rdata;
  end

  // The clk side is idle within 4 cycles of the request falling
  int request_low_cycles = 0;

  always @(posedge clk) begin
    if (port_request) begin
      request_low_cycles <= 0;
    end else begin
      request_low_cycles <= request_low_cycles + 1;
    end
    if (checking && top_rst_n && request_low_cycles >= 4 && (port_acknowledge || u_csr.access_active)) begin
      fail("clk side still busy 4 cycles after the request fell");
    end
  end

  // Every distribution register follows the synchronizer in the same cycle
  always @(posedge clk) begin
    if (checking && ({seq_rst_n, lane_rst_n} !== {5{top_rst_n}})) begin
      fail($sformatf("distributed resets differ: top %b, sequencer %b, lanes %b", top_rst_n, seq_rst_n, lane_rst_n));
    end
  end

  // No X on control outputs out of reset
  always @(posedge reg_clk) begin
    if (checking && u_reg_front.front_rst_n && $isunknown(reg_ack)) begin
      fail("reg_ack unknown out of reset");
    end
  end

  always @(posedge clk) begin
    if (checking && synced_rst_n && $isunknown({op_ready, port_acknowledge})) begin
      fail("op_ready or acknowledge unknown out of reset");
    end
  end

  // =========================================================================
  // Stimulus timing
  // =========================================================================

  // Stimulus changes 1 ps after an edge and is read there, to keep clear of
  // the design's own sampling.
  task automatic reg_cycle();
    @(posedge reg_clk);
    #1;
  endtask

  task automatic clk_cycle();
    @(posedge clk);
    #1;
  endtask

  // =========================================================================
  // Register port master
  // =========================================================================

  localparam int ACCESS_TIMEOUT = 40;

  // Returns 0 when a reg_rst_n ended the access
  task automatic access(
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [31:0] data,
    output logic [31:0] read_data,
    output logic        done
  );
    int waited;
    done = 1'b0;
    read_data = 'x;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      reg_cycle();
      waited++;
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address 0x%03h", address));
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    if (write && read_data !== 32'd0) begin
      fail($sformatf("write to 0x%03h returned 0x%08h", address, read_data));
    end
    reg_req   <= 1'b0;
    reg_we    <= 1'bx;
    reg_addr  <= 'x;
    reg_wdata <= 'x;
    do begin
      reg_cycle();
      if (!reg_rst_n) begin
        return;
      end
    end while (reg_ack !== 1'b0);
    accesses++;
    done = 1'b1;
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        done;
    access(1'b1, address, data, ignored, done);
    if (!done) begin
      fail($sformatf("write to 0x%03h ended early", address));
    end
  endtask

  task automatic check_register(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic        done;
    access(1'b0, address, '0, value, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h ended early", address));
    end else if (value !== expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, value, expected));
    end
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    logic done;
    access(1'b0, address, '0, value, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h ended early", address));
    end
  endtask

  // =========================================================================
  // Events
  // =========================================================================

  int expected_ops = 0;
  int expected_mac = 0;
  int expected_alu = 0;
  int expected_ld = 0;
  int expected_st = 0;

  task automatic drive_events(input int cycles);
    logic [2:0] ops;
    logic [3:0] groups;
    repeat (cycles) begin
      clk_cycle();
      ops    = 3'($urandom_range(0, 3));
      groups = 4'($urandom);
      evt_ops <= ops;
      evt_mac <= groups[0];
      evt_alu <= groups[1];
      evt_ld  <= groups[2];
      evt_st  <= groups[3];
      expected_ops += int'(ops);
      expected_mac += int'(groups[0]);
      expected_alu += int'(groups[1]);
      expected_ld  += int'(groups[2]);
      expected_st  += int'(groups[3]);
    end
    clk_cycle();
    evt_ops <= '0;
    evt_mac <= 1'b0;
    evt_alu <= 1'b0;
    evt_ld  <= 1'b0;
    evt_st  <= 1'b0;
    repeat (4) clk_cycle();
  endtask

  task automatic clear_expected();
    expected_ops = 0;
    expected_mac = 0;
    expected_alu = 0;
    expected_ld  = 0;
    expected_st  = 0;
  endtask

  task automatic check_counters();
    check_register(10'h004, expected_ops);
    check_register(10'h005, expected_mac);
    check_register(10'h006, expected_alu);
    check_register(10'h007, expected_ld);
    check_register(10'h008, expected_st);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic core_reset(input int cycles);
    clk_cycle();
    rst_n <= 1'b0;
    repeat (cycles) clk_cycle();
    rst_n <= 1'b1;
  endtask

  task automatic front_reset(input int cycles);
    reg_cycle();
    reg_rst_n <= 1'b0;
    repeat (cycles) reg_cycle();
    reg_rst_n <= 1'b1;
  endtask

  // Lags of the core reset and of op_ready at the pins
  task automatic check_core_reset_lag();
    int edges;
    clk_cycle();
    rst_n <= 1'b0;
    edges = 0;
    while (op_ready !== 1'b0 && edges < 10) begin
      clk_cycle();
      edges++;
    end
    if (edges > 2) begin
      fail($sformatf("op_ready fell %0d cycles after rst_n", edges));
    end
    while (top_rst_n !== 1'b0 && edges < 10) begin
      clk_cycle();
      edges++;
    end
    if (edges != 3) begin
      fail($sformatf("distributed reset fell %0d cycles after rst_n, expected 3", edges));
    end
    repeat (CORE_RESET_MIN - edges) clk_cycle();
    rst_n <= 1'b1;
    edges = 0;
    while (op_ready !== 1'b1 && edges < 20) begin
      clk_cycle();
      edges++;
      if (edges == 3 && top_rst_n !== 1'b1) begin
        fail("distributed reset still low 3 cycles after rst_n rose");
      end
    end
    if (edges < 5) begin
      fail($sformatf("op_ready rose %0d cycles after rst_n, at least 5 expected", edges));
    end
  endtask

  // =========================================================================
  // Scenarios
  // =========================================================================

  logic [31:0] scratch_value;

  task automatic check_all_registers();
    logic [31:0] first;
    logic [31:0] second;
    check_register(10'h000, ID_VALUE);
    stat_idle <= 1'b1;
    repeat (3) clk_cycle();
    check_register(10'h001, 32'h0000_0001);
    stat_idle <= 1'b0;
    repeat (3) clk_cycle();
    check_register(10'h001, 32'h0000_0000);
    stat_idle <= 1'b1;
    check_register(10'h002, 32'd0);
    for (int address = 10'h00a; address < 10'h010; address++) begin
      check_register(10'(address), 32'd0);
    end
    check_register(10'h3ff, 32'd0);
    check_register(10'h203, 32'd0);

    // Scratch and writes that must be ignored
    for (int pattern = 0; pattern < 4; pattern++) begin
      scratch_value = $urandom;
      write_register(10'h003, scratch_value);
      check_register(10'h003, scratch_value);
    end
    write_register(10'h203, 32'hdead_beef);
    write_register(10'h000, 32'hffff_ffff);
    write_register(10'h00a, 32'hffff_ffff);
    write_register(10'h004, 32'hffff_ffff);
    check_register(10'h000, ID_VALUE);
    check_register(10'h003, scratch_value);
    check_register(10'h00a, 32'd0);

    // Counters and their clear
    write_register(10'h002, 32'h0000_0001);
    clear_expected();
    check_register(10'h002, 32'd0);
    check_counters();
    drive_events(300);
    check_counters();
    write_register(10'h002, 32'h0000_0000);
    check_counters();
    read_register(10'h009, first);
    read_register(10'h009, second);
    if (second <= first || second - first > 200) begin
      fail($sformatf("CYCLES went from %0d to %0d", first, second));
    end
    write_register(10'h002, 32'h0000_0001);
    clear_expected();
    check_counters();
    read_register(10'h009, first);
    if (first > 200) begin
      fail($sformatf("CYCLES read %0d just after a clear", first));
    end

    // Sticky load error, write 1 to clear
    clk_cycle();
    evt_load_error <= 1'b1;
    clk_cycle();
    evt_load_error <= 1'b0;
    repeat (3) clk_cycle();
    check_register(10'h001, 32'h0000_0003);
    write_register(10'h001, 32'h0000_0000);
    check_register(10'h001, 32'h0000_0003);
    write_register(10'h001, 32'hffff_fffd);
    check_register(10'h001, 32'h0000_0003);
    write_register(10'h001, 32'h0000_0002);
    check_register(10'h001, 32'h0000_0001);
  endtask

  // reg_rst_n at each reg_clk cycle of a transfer, then an access in the
  // first cycle after it
  task automatic front_reset_sweep();
    logic [31:0] value;
    logic        done;
    for (int offset = 0; offset < 14; offset++) begin
      for (int write = 0; write < 2; write++) begin
        scratch_value = $urandom;
        fork
          access(1'(write), 10'h003, ~scratch_value, value, done);
          begin
            repeat (offset) reg_cycle();
            front_reset(FRONT_RESET_MIN);
          end
        join
        if (reg_ack !== 1'b0) begin
          fail("reg_ack high after reg_rst_n");
        end
        write_register(10'h003, scratch_value);
        check_register(10'h003, scratch_value);
        check_register(10'h000, ID_VALUE);
      end
    end
  endtask

  // rst_n at each clk cycle of a transfer: the access waits and completes
  task automatic core_reset_sweep();
    for (int offset = 0; offset < 60; offset++) begin
      scratch_value = $urandom;
      fork
        write_register(10'h003, scratch_value);
        begin
          repeat (offset) clk_cycle();
          core_reset(CORE_RESET_MIN);
        end
      join
      check_register(10'h003, scratch_value);
      fork
        check_register(10'h000, ID_VALUE);
        begin
          repeat (offset) clk_cycle();
          core_reset(CORE_RESET_MIN);
        end
      join
    end
  endtask

  // Both resets together at each point of a transfer
  task automatic both_reset_sweep();
    logic [31:0] value;
    logic        done;
    for (int offset = 0; offset < 50; offset += 3) begin
      scratch_value = $urandom;
      fork
        access(1'b1, 10'h003, ~scratch_value, value, done);
        begin
          repeat (offset) clk_cycle();
          fork
            core_reset(CORE_RESET_MIN);
            front_reset(FRONT_RESET_MIN);
          join
        end
      join
      write_register(10'h003, scratch_value);
      check_register(10'h003, scratch_value);
    end
  endtask

  // Carry between the counter halves and wrap at 2^32, from counts
  // deposited close to them
  task automatic check_counter_carry();
    logic [31:0] value;
    clk_cycle();
    u_csr.u_ops_count.count   = 32'hffff_fff9;
    u_csr.u_mac_count.count   = 32'h0000_fff0;
    u_csr.u_alu_count.count   = 32'hffff_fff0;
    u_csr.u_load_count.count  = 32'h1234_ffff;
    u_csr.u_store_count.count = 32'h7fff_ffe0;
    u_csr.u_cycle_count.count = 32'hffff_ff80;
    expected_ops = 32'hffff_fff9;
    expected_mac = 32'h0000_fff0;
    expected_alu = 32'hffff_fff0;
    expected_ld  = 32'h1234_ffff;
    expected_st  = 32'h7fff_ffe0;
    drive_events(100);
    check_counters();
    read_register(10'h009, value);
    if (value > 32'd1000) begin
      fail($sformatf("CYCLES read 0x%08h after wrapping", value));
    end
    repeat (70000) clk_cycle();
    read_register(10'h009, value);
    if (value < 32'd70000 || value > 32'd71000) begin
      fail($sformatf("CYCLES read %0d after 70000 cycles", value));
    end
  endtask

  // Counters and status cleared by rst_n
  task automatic check_counter_reset();
    drive_events(50);
    clk_cycle();
    evt_load_error <= 1'b1;
    clk_cycle();
    evt_load_error <= 1'b0;
    core_reset(CORE_RESET_MIN);
    clear_expected();
    check_counters();
    check_register(10'h001, 32'h0000_0001);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    fork
      begin
        repeat (CORE_RESET_MIN) clk_cycle();
        rst_n <= 1'b1;
      end
      begin
        repeat (FRONT_RESET_MIN) reg_cycle();
        reg_rst_n <= 1'b1;
      end
    join
    checking = 1'b1;

    // First access in the first cycle after reset
    check_register(10'h000, ID_VALUE);

    check_all_registers();
    check_counter_carry();
    check_core_reset_lag();
    check_counter_reset();
    front_reset_sweep();
    core_reset_sweep();
    both_reset_sweep();
    check_register(10'h000, ID_VALUE);

    $display("%0d register accesses, %0d errors", accesses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
