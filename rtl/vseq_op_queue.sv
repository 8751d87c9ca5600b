// ===========================================================================
// vseq_op_queue.sv : decoded op queue and op port flow control
// ===========================================================================

module vseq_op_queue
  import vu_pkg::*;
  import vseq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Op port
  input  logic        op_valid,
  input  logic [95:0] op_data,
  output logic        op_ready,

  // Dispatch
  output logic        head_valid,
  output op_t         head_op,
  output logic        early_valid,
  output op_t         early_op,
  input  logic        early_waits,
  input  logic        compute_idle,
  output logic        head_load_ready,
  output logic        early_store_valid,
  output op_t         early_store_op,
  input  logic        take_head,
  input  logic        take_early,
  input  logic        take_early_store,

  // Load buffer groups
  output logic [4:0]  load_groups,
  input  logic        load_release,

  output logic        empty
);

  localparam int ENTRIES = OP_QUEUE;

  // =========================================================================
  // Input register
  // =========================================================================

  logic        ready_at_pin;
  logic        ready_before;
  logic        in_valid;
  logic [39:0] in_data;
  op_t         in_op;
  logic        in_load;

  // The top registers op_ready once more at the pin, and its west register
  // holds an op accepted while the pin was high in the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_at_pin <= 1'b0;
      ready_before <= 1'b0;
      in_valid     <= 1'b0;
    end else begin
      ready_at_pin <= op_ready;
      ready_before <= ready_at_pin;
      in_valid     <= op_valid && ready_before;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      in_data <= op_data[39:0];
    end
  end

  assign in_op   = decode_op(in_data);
  assign in_load = in_valid && !in_op.retire && (in_op.side == 2'(SIDE_LOAD));

  // The groups of a load are counted a cycle after it enters the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_groups <= 5'd0;
    end else begin
      load_groups <= in_load ? count_groups(in_op.groups) : 5'd0;
    end
  end

  // Beat slots are handed out in the order of the loads, which is the order
  // of their beats. The slot of a load's first beat travels in its unused
  // source fields.
  logic [5:0] free_slot;
  logic [6:0] slot_sum;
  logic [5:0] first_slot;
  op_t        in_entry;

  assign slot_sum   = 7'(free_slot) + 7'(load_groups);
  assign first_slot = (slot_sum >= 7'(LOAD_BUFFER)) ? 6'(slot_sum - 7'(LOAD_BUFFER)) : 6'(slot_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= 6'd0;
    end else begin
      free_slot <= first_slot;
    end
  end

  always_comb begin
    in_entry = in_op;
    if (in_load) begin
      {in_entry.vs2[0], in_entry.vs1} = first_slot;
    end
  end

  // =========================================================================
  // Queue
  // =========================================================================

  op_t  [ENTRIES-1:0] entry;
  logic [ENTRIES-1:0] early_flag;
  logic [ENTRIES-1:0] live;
  logic [4:0]         count;
  logic [ENTRIES-1:0] take;
  logic [ENTRIES-1:0] shift;
  logic [4:0]         write_at;
  logic [ENTRIES-1:0] live_kept;

  logic [ENTRIES-1:0] early_store_flag;

  always_comb begin
    take = 16'h0000;
    if (take_head) begin
      take = 16'h0001;
    end else if (take_early) begin
      take = early_flag & ~16'h0001;
    end else if (take_early_store) begin
      take = early_store_flag & ~16'h0001;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      shift[i] = |(take & ((16'h0002 << i) - 16'h0001));
    end
  end

  assign write_at  = count - 5'(take != 16'h0000);
  assign live_kept = (take != 16'h0000) ? (live >> 1) : live;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (in_valid && (write_at == 5'(i))) begin
        entry[i] <= in_entry;
      end else if (shift[i] && (i < ENTRIES - 1)) begin
        entry[i] <= entry[(i < ENTRIES - 1) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      live  <= '0;
    end else begin
      count <= count + 5'(in_valid) - 5'(take != 16'h0000);
      live  <= in_valid ? ((live_kept << 1) | 16'h0001) : live_kept;
    end
  end

  assign head_valid = live[0];
  assign head_op    = entry[0];
  assign empty      = !live[0] && !in_valid;

  // =========================================================================
  // Loads that leave early
  // =========================================================================

  // One load at a time is found in one cycle and cleared in the next,
  // against the ops still ahead of it and against older writers of its
  // registers in the walkers. Its place moves with the queue and stays
  // correct while it waits, because ops join behind it and a removal ahead
  // of it or behind it shifts it with the rest. The ops ahead of it are
  // those above its place. A load that is not cleared is skipped, so that
  // the next load is tried, until no load is left to try and the search
  // starts again from the oldest. A load at the head is taken from there.
  // A load is cleared only while the search still finds it, so that the
  // load that leaves is the one registered for dispatch.
  logic [ENTRIES-1:0] loads;
  logic [ENTRIES-1:0] untried;
  logic [ENTRIES-1:0] oldest_load;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0] names;
  logic [ENTRIES-1:0] cleared;
  logic [ENTRIES-1:0] skip;
  logic [ENTRIES-1:0] skip_next;
  logic               held;
  logic [31:0]        load_fields;
  op_t                candidate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      loads[i] = live[i] && !entry[i].retire && (entry[i].side == 2'(SIDE_LOAD));
    end
    untried     = loads & ~skip;
    oldest_load = first_one(untried);
    load_fields = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (oldest_load[i]) begin
        load_fields = load_fields | {entry[i].etype, entry[i].vd, entry[i].vs1, entry[i].vs2[0], entry[i].masked,
                                     entry[i].vm, entry[i].groups};
      end
    end
  end

  // Only the fields that differ between loads are selected. The rest are
  // those of every load that does not retire at dispatch.
  always_comb begin
    candidate        = '0;
    candidate.side   = 2'(SIDE_LOAD);
    candidate.opcode = OP_LD;
    candidate.writes = 1'b1;
    {candidate.etype, candidate.vd, candidate.vs1, candidate.vs2[0], candidate.masked, candidate.vm,
     candidate.groups} = load_fields;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ahead[i] = |(oldest & ~((16'h0002 << i) - 16'h0001));
      names[i] = names_register(entry[i], early_op.vd);
      names[i] = names[i] || (early_op.masked && entry[i].writes && (entry[i].vd == {3'b000, early_op.vm}));
    end
    held = ((ahead & live & names) != 16'h0000) || early_waits;
    if (held || oldest[0] || (oldest_load != oldest)) begin
      cleared = 16'h0000;
    end else begin
      cleared = oldest;
    end
  end

  // A load at the head also goes at once while no compute op is in flight,
  // before the search has reached it.
  assign head_load_ready = (oldest[0] && !early_waits) || compute_idle;

  // A load at the head that waits is skipped as well
  always_comb begin
    if (untried == 16'h0000) begin
      skip_next = 16'h0000;
    end else if (held) begin
      skip_next = skip | oldest;
    end else begin
      skip_next = skip;
    end
  end

  always_ff @(posedge clk) begin
    early_op <= candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest     <= '0;
      early_flag <= '0;
      skip       <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (shift[i]) begin
          oldest[i]     <= (i < ENTRIES - 1) && oldest_load[(i < ENTRIES - 1) ? i + 1 : i];
          early_flag[i] <= (i < ENTRIES - 1) && cleared[(i < ENTRIES - 1) ? i + 1 : i];
          skip[i]       <= (i < ENTRIES - 1) && skip_next[(i < ENTRIES - 1) ? i + 1 : i];
        end else begin
          oldest[i]     <= oldest_load[i];
          early_flag[i] <= cleared[i];
          skip[i]       <= skip_next[i];
        end
      end
    end
  end

  assign early_valid = ((early_flag & ~16'h0001) != 16'h0000);

  // =========================================================================
  // Stores that leave early
  // =========================================================================

  // The oldest store is found and cleared like the oldest load, against the
  // ops ahead of it that write the register it reads. A store writes no
  // register and is never masked, so no other op ahead can hold it, and a
  // chained store need not wait for a compute op that its walker cannot yet
  // take. Only the oldest store leaves, so stores stay in order.
  logic [ENTRIES-1:0] stores;
  logic [ENTRIES-1:0] oldest_store;
  logic [ENTRIES-1:0] store_oldest;
  logic [ENTRIES-1:0] store_ahead;
  logic [ENTRIES-1:0] store_names;
  logic [ENTRIES-1:0] store_cleared;
  logic [29:0]        store_fields;
  op_t                store_candidate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stores[i] = live[i] && !entry[i].retire && (entry[i].side == 2'(SIDE_STORE));
    end
    oldest_store = first_one(stores);
    store_fields = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (oldest_store[i]) begin
        store_fields = store_fields | {entry[i].etype, entry[i].vd, entry[i].vs1, entry[i].vm, entry[i].groups};
      end
    end
  end

  // Only the fields that differ between stores are selected. The rest are
  // those of every store that does not retire at dispatch.
  always_comb begin
    store_candidate           = '0;
    store_candidate.side      = 2'(SIDE_STORE);
    store_candidate.opcode    = OP_ST;
    store_candidate.reads_vs1 = 1'b1;
    {store_candidate.etype, store_candidate.vd, store_candidate.vs1, store_candidate.vm, store_candidate.groups} = store_fields;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      store_ahead[i] = |(store_oldest & ~((16'h0002 << i) - 16'h0001));
      store_names[i] = entry[i].writes && (entry[i].vd == early_store_op.vs1);
    end
    if (((store_ahead & live & store_names) != 16'h0000) || store_oldest[0]) begin
      store_cleared = 16'h0000;
    end else begin
      store_cleared = store_oldest;
    end
  end

  always_ff @(posedge clk) begin
    early_store_op <= store_candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_oldest     <= '0;
      early_store_flag <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (shift[i]) begin
          store_oldest[i]     <= (i < ENTRIES - 1) && oldest_store[(i < ENTRIES - 1) ? i + 1 : i];
          early_store_flag[i] <= (i < ENTRIES - 1) && store_cleared[(i < ENTRIES - 1) ? i + 1 : i];
        end else begin
          store_oldest[i]     <= oldest_store[i];
          early_store_flag[i] <= store_cleared[i];
        end
      end
    end
  end

  assign early_store_valid = ((early_store_flag & ~16'h0001) != 16'h0000);

  // =========================================================================
  // Load buffer reservation
  // =========================================================================

  // Each lane's load buffer holds 48 groups. A load reserves its groups once
  // they are counted, and each load write frees one.
  logic [6:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 7'd0;
    end else begin
      reserved <= reserved + 7'(load_groups) - 7'(load_release);
    end
  end

  // =========================================================================
  // Ready
  // =========================================================================

  // The ready computed here reaches the pin two cycles later. Ops not yet
  // in the queue take an entry each and loads not yet counted are taken as
  // full: the one entering the queue, the one in the west register, which
  // is decoded only as far as its opcode to keep the input path short, the
  // ones that the pin may accept now and in the next cycle, and the one that
  // this ready admits.
  logic       entries_free;
  logic [7:0] committed;
  logic       fits_load;
  logic       fits_other;
  logic       incoming_load;

  assign entries_free  = (count + 5'(in_valid)) <= 5'(ENTRIES - 4);
  assign committed     = 8'(reserved) + 8'(load_groups) + (in_load ? 8'd16 : 8'd0) + (ready_at_pin ? 8'd16 : 8'd0)
                       + (op_ready ? 8'd16 : 8'd0);
  assign fits_load     = committed <= 8'(LOAD_BUFFER - 32);
  assign fits_other    = committed <= 8'(LOAD_BUFFER - 16);
  assign incoming_load = op_valid && ready_before && (op_data[F_OPCODE_LO +: 4] == OP_LD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= entries_free && (incoming_load ? fits_load : fits_other);
    end
  end

endmodule
