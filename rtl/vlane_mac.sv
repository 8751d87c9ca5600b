// ===========================================================================
// vlane_mac.sv : complex multiply-accumulate pipeline
// ===========================================================================

module vlane_mac
  import vu_pkg::*;
#(
  parameter int LANE_MULTS = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Exec step in C0
  input  logic                  start,
  input  logic                  accumulate,
  input  logic [1:0]            etype,
  input  logic                  masked,
  input  logic [1:0]            mask_register,
  input  logic [3:0]            group,
  input  logic [4:0]            destination,

  // Mask lookup in C1
  output logic                  lookup_masked,
  output logic [1:0]            lookup_register,
  output logic [3:0]            lookup_group,
  output logic [1:0]            lookup_etype,
  input  logic [7:0]            lookup_slots,

  // Operands in C2: vs1, vs2, vd
  input  logic [127:0]          operand_a,
  input  logic [127:0]          operand_b,
  input  logic [127:0]          operand_c,

  // Result register and hold, bypass sources 0 and 1
  output logic [127:0]          result,
  output logic [127:0]          result_hold,

  // Bank write of the next cycle, in C5
  output logic                  next_valid,
  output logic [4:0]            next_register,
  output logic [3:0]            next_group,
  output logic [7:0]            next_slots,
  output logic [127:0]          next_data,

  // Bank write in C6, later by PHASES - 1 cycles
  output logic                  write_valid,
  output logic [4:0]            write_register,
  output logic [3:0]            write_group,
  output logic [7:0]            write_slots
);

  localparam int PHASES     = 16 / LANE_MULTS;
  localparam int SLICES     = LANE_MULTS / 4;
  localparam int CHUNK      = 32 * SLICES;
  localparam int PHASE_BITS = PHASES > 2 ? 2 : 1;

  // -------------------------------------------------------------------------
  // C1 and C2 fields
  // -------------------------------------------------------------------------

  logic       valid_c1;
  logic       accumulate_c1;
  logic [4:0] destination_c1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_c1 <= 1'b0;
    end else begin
      valid_c1 <= start;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_c1   <= accumulate;
    destination_c1  <= destination;
    lookup_masked   <= masked;
    lookup_register <= mask_register;
    lookup_group    <= group;
    lookup_etype    <= etype;
  end

  logic       valid_c2;
  logic       accumulate_c2;
  logic [1:0] etype_c2;
  logic [3:0] group_c2;
  logic [4:0] destination_c2;
  logic [7:0] slots_c2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_c2 <= 1'b0;
    end else begin
      valid_c2 <= valid_c1;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_c2  <= accumulate_c1;
    etype_c2       <= lookup_etype;
    group_c2       <= lookup_group;
    destination_c2 <= destination_c1;
    slots_c2       <= lookup_slots;
  end

  // Held from the first multiply cycle to the last reduction cycle
  logic       accumulate_c3;
  logic [1:0] etype_c3;
  logic [3:0] group_c3;
  logic [4:0] destination_c3;
  logic [7:0] slots_c3;

  always_ff @(posedge clk) begin
    if (valid_c2) begin
      accumulate_c3  <= accumulate_c2;
      etype_c3       <= etype_c2;
      group_c3       <= group_c2;
      destination_c3 <= destination_c2;
      slots_c3       <= slots_c2;
    end
  end

  // -------------------------------------------------------------------------
  // Multiply, C2 and the PHASES - 1 cycles after it
  // -------------------------------------------------------------------------

  logic                  multiply_valid;
  logic [PHASE_BITS-1:0] multiply_phase;
  logic [CHUNK-1:0]      chunk_a;
  logic [CHUNK-1:0]      chunk_b;
  logic [1:0]            multiply_etype;

  if (PHASES == 1) begin : g_full_rate
    assign multiply_valid = valid_c2;
    assign multiply_phase = '0;
    assign chunk_a        = operand_a;
    assign chunk_b        = operand_b;
    assign multiply_etype = etype_c2;
  end else begin : g_shared
    logic                  busy;
    logic [PHASE_BITS-1:0] phase;
    logic [127-CHUNK:0]    pending_a;
    logic [127-CHUNK:0]    pending_b;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        busy <= 1'b0;
      end else begin
        busy <= multiply_valid && multiply_phase != PHASE_BITS'(PHASES - 1);
      end
    end

    always_ff @(posedge clk) begin
      phase <= multiply_phase + 1'b1;
    end

    // The operand registers may take the next group after C2, so the later chunks are kept here
    vlane_gated_register #(
      .WIDTH (256 - 2*CHUNK)
    ) u_pending (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (valid_c2),
      .d       ({operand_b[127:CHUNK], operand_a[127:CHUNK]}),
      .q       ({pending_b, pending_a})
    );

    assign multiply_valid = valid_c2 || busy;
    assign multiply_phase = busy ? phase : '0;
    assign chunk_a        = busy ? pending_a[CHUNK*(int'(phase) - 1) +: CHUNK] : operand_a[CHUNK-1:0];
    assign chunk_b        = busy ? pending_b[CHUNK*(int'(phase) - 1) +: CHUNK] : operand_b[CHUNK-1:0];
    assign multiply_etype = busy ? etype_c3 : etype_c2;
  end

  // Each 32-bit slice takes four 17 x 17 products. The low halves are unsigned for
  // r32, so that aH*bH << 32 + (aL*bH + aH*bL) << 16 + aL*bL is the full product.
  // Each product is kept as three parts, by bits 5:0, 11:6 and 16:12 of y, which
  // the reduction stage adds up, because a whole product with its carry chain
  // does not fit in C2.
  localparam int PRODUCT = 68;

  logic [LANE_MULTS-1:0][PRODUCT-1:0] products_next;
  logic [LANE_MULTS-1:0][PRODUCT-1:0] products;

  always_comb begin
    for (int i = 0; i < LANE_MULTS; i++) begin
      logic [15:0]        a_low;
      logic [15:0]        a_high;
      logic [15:0]        b_low;
      logic [15:0]        b_high;
      logic               signed_low;
      logic signed [16:0] x;
      logic signed [16:0] y;
      logic signed [22:0] part_low;
      logic signed [22:0] part_middle;
      logic signed [21:0] part_high;

      a_low      = chunk_a[32*(i/4) +: 16];
      a_high     = chunk_a[32*(i/4) + 16 +: 16];
      b_low      = chunk_b[32*(i/4) +: 16];
      b_high     = chunk_b[32*(i/4) + 16 +: 16];
      signed_low = multiply_etype != ET_R32;

      x = i % 4 == 0 || i % 4 == 2 ? {signed_low && a_low[15], a_low} : {a_high[15], a_high};
      y = i % 4 == 0 || i % 4 == 3 ? {signed_low && b_low[15], b_low} : {b_high[15], b_high};

      part_low    = x * $signed({1'b0, y[5:0]});
      part_middle = x * $signed({1'b0, y[11:6]});
      part_high   = x * $signed(y[16:12]);

      products_next[i] = {part_high, part_middle, part_low};
    end
  end

  vlane_gated_register #(
    .WIDTH (PRODUCT*LANE_MULTS)
  ) u_products (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (multiply_valid),
    .d       (products_next),
    .q       (products)
  );

  logic                  product_valid;
  logic                  product_last;
  logic [PHASE_BITS-1:0] product_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_phase <= multiply_phase;
    product_last  <= multiply_phase == PHASE_BITS'(PHASES - 1);
  end

  // -------------------------------------------------------------------------
  // Carry-save reduction, C3 and the PHASES - 1 cycles after it
  // -------------------------------------------------------------------------

  // q(a*b) is bits 30:15 of a 16-bit product and bits 62:31 of a 32-bit one. The
  // twelve parts of a slice are added in one 65-bit frame. For r32 it holds the
  // full product. For c16 and r16 the two 16-bit results are kept apart, the low
  // one in bits 30:0 and the high one from bit 34, each modulo 2^31. Six rows
  // below 2^31, the constant 3 and the accumulated vd stay below 2^34, so no
  // carry of the low result reaches the high one.
  localparam int FRAME = 65;

  function automatic logic [1:0][FRAME-1:0] compress(logic [FRAME-1:0] a, logic [FRAME-1:0] b, logic [FRAME-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [SLICES-1:0][1:0][FRAME-1:0] reduced_chunk;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic signed [22:0]     part [4][3];
      logic [12:0][FRAME-1:0] row;
      logic [1:0][FRAME-1:0]  level_a;
      logic [1:0][FRAME-1:0]  level_b;
      logic [1:0][FRAME-1:0]  level_c;
      logic [1:0][FRAME-1:0]  level_d;
      logic [1:0][FRAME-1:0]  level_e;
      logic [1:0][FRAME-1:0]  level_f;
      logic [1:0][FRAME-1:0]  level_g;
      logic [1:0][FRAME-1:0]  level_h;
      logic [1:0][FRAME-1:0]  level_i;
      logic [1:0][FRAME-1:0]  level_j;
      logic [1:0][FRAME-1:0]  level_k;

      for (int j = 0; j < 4; j++) begin
        part[j][0] = products[4*slice + j][22:0];
        part[j][1] = products[4*slice + j][45:23];
        part[j][2] = 23'($signed(products[4*slice + j][67:46]));
      end

      row = '0;
      case (etype_c3)
        ET_C16: begin
          for (int k = 0; k < 3; k++) begin
            row[k]     = {31'(part[2][k]) << 6*k, 3'b000, 31'(part[0][k]) << 6*k};
            row[k + 3] = {31'(part[3][k]) << 6*k, 3'b000, ~(31'(part[1][k]) << 6*k)};
          end
          row[12] = FRAME'(3);
        end
        ET_R16: begin
          for (int k = 0; k < 3; k++) begin
            row[k] = {31'(part[1][k]) << 6*k, 3'b000, 31'(part[0][k]) << 6*k};
          end
        end
        default: begin
          for (int k = 0; k < 3; k++) begin
            row[k]     = FRAME'(part[0][k]) << 6*k;
            row[k + 3] = FRAME'(part[2][k]) << (16 + 6*k);
            row[k + 6] = FRAME'(part[3][k]) << (16 + 6*k);
            row[k + 9] = FRAME'(part[1][k]) << (32 + 6*k);
          end
        end
      endcase

      // Thirteen rows to two in five levels
      level_a = compress(row[0], row[1], row[2]);
      level_b = compress(row[3], row[4], row[5]);
      level_c = compress(row[6], row[7], row[8]);
      level_d = compress(row[9], row[10], row[11]);
      level_e = compress(level_a[0], level_a[1], level_b[0]);
      level_f = compress(level_b[1], level_c[0], level_c[1]);
      level_g = compress(level_d[0], level_d[1], row[12]);
      level_h = compress(level_e[0], level_e[1], level_f[0]);
      level_i = compress(level_f[1], level_g[0], level_g[1]);
      level_j = compress(level_h[0], level_h[1], level_i[0]);
      level_k = compress(level_j[0], level_j[1], level_i[1]);

      reduced_chunk[slice] = level_k;
    end
  end

  logic [3:0][1:0][FRAME-1:0] reduced;

  for (genvar k = 0; k < PHASES; k++) begin : g_reduced
    vlane_gated_register #(
      .WIDTH (2*FRAME*SLICES)
    ) u_chunk (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (product_valid && product_phase == PHASE_BITS'(k)),
      .d       (reduced_chunk),
      .q       (reduced[SLICES*k +: SLICES])
    );
  end

  logic         reduced_valid;
  logic [127:0] addend_c3;
  logic [127:0] addend;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= product_valid && product_last;
    end
  end

  vlane_gated_register #(
    .WIDTH (128)
  ) u_addend_c3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_c2),
    .d       (operand_c),
    .q       (addend_c3)
  );

  vlane_gated_register #(
    .WIDTH (128)
  ) u_addend (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (product_valid && product_last),
    .d       (addend_c3),
    .q       (addend)
  );

  logic       accumulate_c4;
  logic       wide_c4;
  logic [7:0] slots_c4;
  logic [3:0] group_c4;
  logic [4:0] destination_c4;

  always_ff @(posedge clk) begin
    accumulate_c4  <= accumulate_c3;
    wide_c4        <= etype_c3 == ET_R32;
    slots_c4       <= slots_c3;
    group_c4       <= group_c3;
    destination_c4 <= destination_c3;
  end

  // -------------------------------------------------------------------------
  // Final sum with vd, and write merge, C4
  // -------------------------------------------------------------------------

  // vd enters the frame at the weight of the result bits. Inactive slots keep
  // vd, so the result is whole.
  logic [127:0] merged_next;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [31:0]       base;
      logic [FRAME-1:0]  base_row;
      logic [FRAME-1:0]  total;
      logic [31:0]       value;

      base = accumulate_c4 ? addend[32*slice +: 32] : 32'd0;
      if (wide_c4) begin
        base_row = FRAME'(base) << 31;
      end else begin
        base_row = (FRAME'(base[31:16]) << 49) | (FRAME'(base[15:0]) << 15);
      end

      total = reduced[slice][0] + reduced[slice][1] + base_row;
      value = wide_c4 ? total[62:31] : {total[64:49], total[30:15]};

      merged_next[32*slice +: 16]      = slots_c4[2*slice] ? value[15:0] : addend[32*slice +: 16];
      merged_next[32*slice + 16 +: 16] = slots_c4[2*slice + 1] ? value[31:16] : addend[32*slice + 16 +: 16];
    end
  end

  logic         merged_valid;
  logic [127:0] merged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= reduced_valid;
    end
  end

  vlane_gated_register #(
    .WIDTH (128)
  ) u_merged (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (reduced_valid),
    .d       (merged_next),
    .q       (merged)
  );

  logic [7:0] slots_c5;
  logic [3:0] group_c5;
  logic [4:0] destination_c5;

  always_ff @(posedge clk) begin
    slots_c5       <= slots_c4;
    group_c5       <= group_c4;
    destination_c5 <= destination_c4;
  end

  assign next_valid    = merged_valid;
  assign next_register = destination_c5;
  assign next_group    = group_c5;
  assign next_slots    = slots_c5;
  assign next_data     = merged;

  // -------------------------------------------------------------------------
  // Result register C6 and hold C7
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slots    <= slots_c5;
    write_group    <= group_c5;
    write_register <= destination_c5;
  end

  vlane_gated_register #(
    .WIDTH (128)
  ) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (merged_valid),
    .d       (merged),
    .q       (result)
  );

  vlane_gated_register #(
    .WIDTH (128)
  ) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_valid),
    .d       (result),
    .q       (result_hold)
  );

endmodule
