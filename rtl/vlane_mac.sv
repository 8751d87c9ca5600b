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

  // Bank write of the next cycle, in C5, later by PHASES - 1 cycles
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
  logic       wide_c2;
  logic       complex_c2;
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
    wide_c2        <= lookup_etype == ET_R32;
    complex_c2     <= lookup_etype == ET_C16;
    group_c2       <= lookup_group;
    destination_c2 <= destination_c1;
    slots_c2       <= lookup_slots;
  end

  // Element type of the multiply, one copy for each product. They are held
  // through the later chunks, since the next group starts PHASES cycles on.
  logic [LANE_MULTS-1:0] product_wide;
  logic [SLICES-1:0]     product_negate;

  always_ff @(posedge clk) begin
    if (valid_c1) begin
      product_wide   <= {LANE_MULTS{lookup_etype == ET_R32}};
      product_negate <= {SLICES{lookup_etype == ET_C16}};
    end
  end

  // Held from the first multiply cycle to the last reduction cycle. The frame
  // placement takes its selects from one register for each product row and
  // two for vd, to keep their fan-out low.
  logic                    wide_c3;
  logic [3:0]              group_c3;
  logic [4:0]              destination_c3;
  logic [7:0]              slots_c3;
  logic [SLICES-1:0][11:0] place_wide;
  logic [SLICES-1:0][11:3] place_complex;
  logic [SLICES-1:0][5:3]  place_real;
  logic [SLICES-1:0]       addend_wide;
  logic [SLICES-1:0]       addend_narrow;
  logic [SLICES-1:0][1:0]  constant_complex;
  logic [SLICES-1:0][1:0]  constant_real;

  always_ff @(posedge clk) begin
    if (valid_c2) begin
      wide_c3        <= wide_c2;
      group_c3       <= group_c2;
      destination_c3 <= destination_c2;
      slots_c3       <= slots_c2;
      for (int slice = 0; slice < SLICES; slice++) begin
        place_wide[slice]       <= {12{wide_c2}};
        place_complex[slice]    <= {9{complex_c2}};
        place_real[slice]       <= {3{!wide_c2 && !complex_c2}};
        addend_wide[slice]      <= accumulate_c2 && wide_c2;
        addend_narrow[slice]    <= accumulate_c2 && !wide_c2;
        constant_complex[slice] <= {2{complex_c2}};
        constant_real[slice]    <= {2{!wide_c2 && !complex_c2}};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Multiply, C2 and the PHASES - 1 cycles after it
  // -------------------------------------------------------------------------

  logic                  multiply_valid;
  logic [PHASE_BITS-1:0] multiply_phase;
  logic [CHUNK-1:0]      chunk_a;
  logic [CHUNK-1:0]      chunk_b;

  if (PHASES == 1) begin : g_full_rate
    assign multiply_valid   = valid_c2;
    assign multiply_phase   = '0;
    assign chunk_a          = operand_a;
    assign chunk_b          = operand_b;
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

    assign multiply_valid   = valid_c2 || busy;
    assign multiply_phase   = busy ? phase : '0;
    assign chunk_a          = busy ? pending_a[CHUNK*(int'(phase) - 1) +: CHUNK] : operand_a[CHUNK-1:0];
    assign chunk_b          = busy ? pending_b[CHUNK*(int'(phase) - 1) +: CHUNK] : operand_b[CHUNK-1:0];
  end

  // Each 32-bit slice takes four 17 x 17 products: aL*bL, aH*bH, aL*bH and
  // aH*bL. The low halves are unsigned for r32, so that
  // aH*bH << 32 + (aL*bH + aH*bL) << 16 + aL*bL is the full product. For c16
  // the second product is negated by its Booth digits.
  //
  // Each product leaves C2 as three carry-save rows of 34 bits whose sum is the
  // product plus the offset 0x2_AAAA_0000 of the recoded digits plus an added
  // offset K. That sum is never negative and stays below 2^34, so every row
  // is exact and the rows can be placed in the frame without sign extension.
  // For r32 the added offsets make the four offsets cancel modulo 2^63 at
  // their frame weights. For c16 and r16, K is zero and the reduction adds
  // the negated offsets as a constant in each 31-bit field.
  localparam int ROW     = 34;
  localparam int PRODUCT = 3 * ROW;

  // K of each product for r32. Bits 14, 16 and 17 must be zero, because
  // those columns are already nine bits high.
  localparam logic [ROW-1:0] WIDE_OFFSET [4] = '{
    34'h0_0000_0000,
    34'h0_5550_AAA9,
    34'h0_0000_2AAB,
    34'h0_0000_2AAB
  };

  function automatic logic [1:0][ROW-1:0] compress_row(logic [ROW-1:0] a, logic [ROW-1:0] b, logic [ROW-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Radix-4 Booth selection of x by nine digits of y, each 0, x or 2x with
  // its sign, and three carry-save levels. The last level is left to C3,
  // which has more room for it than C2.
  function automatic logic [2:0][ROW-1:0] booth_product(logic [16:0] x, logic [8:0] one, logic [8:0] two,
                                                        logic [8:0] negative, logic [ROW-1:0] offset);
    logic [17:0]          x_wide;
    logic [8:0][ROW-1:0]  row;
    logic [1:0][ROW-1:0]  level_a;
    logic [1:0][ROW-1:0]  level_b;
    logic [1:0][ROW-1:0]  level_c;
    logic [1:0][ROW-1:0]  level_d;
    logic [1:0][ROW-1:0]  level_e;
    logic [1:0][ROW-1:0]  level_f;

    x_wide = {x[16], x};

    for (int j = 0; j < 9; j++) begin
      logic [17:0] digit;

      digit  = ({18{one[j]}} & x_wide) | ({18{two[j]}} & {x_wide[16:0], 1'b0});
      digit  = digit ^ {18{negative[j]}} ^ 18'h2_0000;
      row[j] = ROW'(digit) << 2*j;
      if (j > 0) begin
        row[j][2*j - 2] = negative[j - 1];
      end
    end

    // The offset fills free columns of the first and last rows
    row[0][ROW-1:18] = offset[ROW-1:18];
    row[8][15]       = offset[15];
    row[8][13:0]     = offset[13:0];

    level_a = compress_row(row[0], row[1], row[2]);
    level_b = compress_row(row[3], row[4], row[5]);
    level_c = compress_row(row[6], row[7], row[8]);
    level_d = compress_row(level_a[0], level_a[1], level_b[0]);
    level_e = compress_row(level_b[1], level_c[0], level_c[1]);
    level_f = compress_row(level_d[0], level_d[1], level_e[0]);

    return {level_e[1], level_f};
  endfunction

  // Multiplier inputs and Booth digits. The selects of the lower eight digits
  // are kept as nets, so that synthesis buffers each one instead of folding
  // the recoding into every select gate.
  logic      [LANE_MULTS-1:0][16:0]    multiplicand;
  logic      [LANE_MULTS-1:0]          top_digit;
  (* keep *) logic [LANE_MULTS-1:0][7:0] digit_one;
  (* keep *) logic [LANE_MULTS-1:0][7:0] digit_two;
  (* keep *) logic [LANE_MULTS-1:0][7:0] digit_negative;

  always_comb begin
    for (int i = 0; i < LANE_MULTS; i++) begin
      logic [15:0] a_low;
      logic [15:0] a_high;
      logic [15:0] b_low;
      logic [15:0] b_high;
      logic        signed_low;
      logic [16:0] y;

      a_low      = chunk_a[32*(i/4) +: 16];
      a_high     = chunk_a[32*(i/4) + 16 +: 16];
      b_low      = chunk_b[32*(i/4) +: 16];
      b_high     = chunk_b[32*(i/4) + 16 +: 16];
      signed_low = !product_wide[i];

      multiplicand[i] = i % 4 == 0 || i % 4 == 2 ? {signed_low && a_low[15], a_low} : {a_high[15], a_high};
      y               = i % 4 == 0 || i % 4 == 3 ? {signed_low && b_low[15], b_low} : {b_high[15], b_high};

      for (int j = 0; j < 8; j++) begin
        logic high;
        logic middle;
        logic low;

        high   = y[2*j + 1];
        middle = y[2*j];
        low    = j == 0 ? 1'b0 : y[2*j - 1];

        digit_one[i][j]      = middle ^ low;
        digit_two[i][j]      = high ? ~middle & ~low : middle & low;
        digit_negative[i][j] = high ^ (i % 4 == 1 && product_negate[i/4]);
      end

      // y is a 16-bit value extended by its sign or by zero, so the top
      // digit is 0 or +1 and is never negated
      top_digit[i] = y[15] & ~y[16];
    end
  end

  logic [LANE_MULTS-1:0][PRODUCT-1:0] products_next;
  logic [LANE_MULTS-1:0][PRODUCT-1:0] products;

  always_comb begin
    for (int i = 0; i < LANE_MULTS; i++) begin
      products_next[i] = booth_product(multiplicand[i], {top_digit[i], digit_one[i]}, {1'b0, digit_two[i]},
                                       {1'b0, digit_negative[i]}, product_wide[i] ? WIDE_OFFSET[i % 4] : '0);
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
  // Carry-save reduction with vd, C3 and the PHASES - 1 cycles after it
  // -------------------------------------------------------------------------

  // q(a*b) is bits 30:15 of a 16-bit product and bits 62:31 of a 32-bit one.
  // The twelve product rows and vd of a slice are added in one 65-bit frame.
  // For r32 it holds the full product. For c16 and r16 the two 16-bit results
  // are kept apart, the low one in bits 30:0 and the high one from bit 34,
  // each modulo 2^31. Eight rows below 2^31 in a field stay below 2^34, so no
  // carry of the low result reaches the high one.
  localparam int FRAME = 65;

  // Negated product offsets of one 31-bit field, two products for c16, one for r16
  localparam logic [30:0] COMPLEX_CONSTANT = 31'h2AAC_0000;
  localparam logic [30:0] REAL_CONSTANT    = 31'h5556_0000;

  function automatic logic [1:0][FRAME-1:0] compress(logic [FRAME-1:0] a, logic [FRAME-1:0] b, logic [FRAME-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [SLICES-1:0][31:0]           addend_chunk;
  logic [SLICES-1:0][1:0][FRAME-1:0] reduced_chunk;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [3:0][2:0][ROW-1:0] part;
      logic [11:0]              wide_place;
      logic [11:3]              complex_place;
      logic [5:3]               real_place;
      logic [30:0]              high_constant;
      logic [30:0]              low_constant;
      logic [31:0]              base;
      logic [12:0][FRAME-1:0]   row;
      logic [1:0][FRAME-1:0]    level_a;
      logic [1:0][FRAME-1:0]    level_b;
      logic [1:0][FRAME-1:0]    level_c;
      logic [1:0][FRAME-1:0]    level_d;
      logic [1:0][FRAME-1:0]    level_e;
      logic [1:0][FRAME-1:0]    level_f;
      logic [1:0][FRAME-1:0]    level_g;
      logic [1:0][FRAME-1:0]    level_h;
      logic [1:0][FRAME-1:0]    level_i;
      logic [1:0][FRAME-1:0]    level_j;
      logic [1:0][FRAME-1:0]    level_k;

      for (int j = 0; j < 4; j++) begin
        part[j] = products[4*slice + j];
      end

      wide_place    = place_wide[slice];
      complex_place = place_complex[slice];
      real_place    = place_real[slice];

      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        high_constant[bit_index] = (constant_complex[slice][0] & COMPLEX_CONSTANT[bit_index])
                                 | (constant_real[slice][0] & REAL_CONSTANT[bit_index]);
        low_constant[bit_index]  = (constant_complex[slice][1] & COMPLEX_CONSTANT[bit_index])
                                 | (constant_real[slice][1] & REAL_CONSTANT[bit_index]);
      end

      base = addend_chunk[slice];

      for (int k = 0; k < 3; k++) begin
        // aL*bL
        row[k]     = {31'd0, {3{wide_place[k]}} & part[0][k][33:31], part[0][k][30:0]};

        // aH*bH
        row[3 + k] = ({FRAME{wide_place[3 + k]}} & (FRAME'(part[1][k]) << 32))
                   | ({FRAME{complex_place[3 + k]}} & FRAME'(part[1][k][30:0]))
                   | ({FRAME{real_place[3 + k]}} & {part[1][k][30:0], 34'd0});

        // aL*bH and aH*bL
        row[6 + k] = ({FRAME{wide_place[6 + k]}} & (FRAME'(part[2][k]) << 16))
                   | ({FRAME{complex_place[6 + k]}} & {part[2][k][30:0], 34'd0});
        row[9 + k] = ({FRAME{wide_place[9 + k]}} & (FRAME'(part[3][k]) << 16))
                   | ({FRAME{complex_place[9 + k]}} & {part[3][k][30:0], 34'd0});
      end

      // The constants take the fields that these rows leave empty for c16 and r16
      row[0][FRAME-1:34] = high_constant;
      row[6]             = row[6] | FRAME'(low_constant);

      // vd at the weight of the result bits
      row[12] = ({FRAME{addend_wide[slice]}} & (FRAME'(base) << 31))
              | ({FRAME{addend_narrow[slice]}} & ((FRAME'(base[31:16]) << 49) | (FRAME'(base[15:0]) << 15)));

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

  if (PHASES == 1) begin : g_addend_full
    assign addend_chunk = addend_c3;
  end else begin : g_addend_shared
    assign addend_chunk = addend_c3[CHUNK*int'(product_phase) +: CHUNK];
  end

  vlane_gated_register #(
    .WIDTH (128)
  ) u_addend (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (product_valid && product_last),
    .d       (addend_c3),
    .q       (addend)
  );

  // Slot selects of the merge: the r32 value, the two 16-bit values, or vd
  logic [7:0] take_wide;
  logic [7:0] take_narrow;
  logic [7:0] take_addend;
  logic [7:0] slots_c4;
  logic [3:0] group_c4;
  logic [4:0] destination_c4;

  always_ff @(posedge clk) begin
    take_wide      <= slots_c3 & {8{wide_c3}};
    take_narrow    <= slots_c3 & {8{!wide_c3}};
    take_addend    <= ~slots_c3;
    slots_c4       <= slots_c3;
    group_c4       <= group_c3;
    destination_c4 <= destination_c3;
  end

  // -------------------------------------------------------------------------
  // Carry-propagate sum and write merge, C4
  // -------------------------------------------------------------------------

  // Final sum by a parallel prefix of the carries out of bits 63:0. The
  // generate terms of each level are kept as nets, so that synthesis does not
  // trade the carry tree for a chain that only just meets the clock before
  // wires are added.
  localparam int CARRIES       = FRAME - 1;
  localparam int PREFIX_LEVELS = $clog2(CARRIES);

  (* keep *) logic [3:0][PREFIX_LEVELS:0][CARRIES-1:0] carry_generate;
  logic      [3:0][PREFIX_LEVELS:0][CARRIES-1:0]       carry_propagate;
  logic      [3:0][FRAME-1:0]                          half_sum;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      half_sum[slice]           = reduced[slice][0] ^ reduced[slice][1];
      carry_generate[slice][0]  = CARRIES'(reduced[slice][0] & reduced[slice][1]);
      carry_propagate[slice][0] = CARRIES'(half_sum[slice]);

      for (int level = 1; level <= PREFIX_LEVELS; level++) begin
        int span;
        span = 1 << (level - 1);
        carry_generate[slice][level]  = carry_generate[slice][level - 1];
        carry_propagate[slice][level] = carry_propagate[slice][level - 1];
        for (int i = 0; i < CARRIES; i++) begin
          if ((i / span) % 2 == 1) begin
            carry_generate[slice][level][i]  = carry_generate[slice][level - 1][i]
                                             | (carry_propagate[slice][level - 1][i]
                                                & carry_generate[slice][level - 1][(i / span) * span - 1]);
            carry_propagate[slice][level][i] = carry_propagate[slice][level - 1][i]
                                             & carry_propagate[slice][level - 1][(i / span) * span - 1];
          end
        end
      end
    end
  end

  // Inactive slots keep vd, so the result is whole
  logic [127:0] merged_next;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [FRAME-1:0] total;
      logic [31:0]      wide_value;
      logic [31:0]      narrow_value;
      logic [31:0]      kept;

      total        = half_sum[slice] ^ {carry_generate[slice][PREFIX_LEVELS], 1'b0};
      wide_value   = total[62:31];
      narrow_value = {total[64:49], total[30:15]};
      kept         = addend[32*slice +: 32];

      for (int half = 0; half < 2; half++) begin
        int slot;
        slot = 2*slice + half;
        merged_next[16*slot +: 16] = ({16{take_wide[slot]}} & wide_value[16*half +: 16])
                                   | ({16{take_narrow[slot]}} & narrow_value[16*half +: 16])
                                   | ({16{take_addend[slot]}} & kept[16*half +: 16]);
      end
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
  // Result register C6 and hold C7, later by PHASES - 1 cycles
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
