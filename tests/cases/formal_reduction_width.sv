// ===========================================================================
// formal_reduction_width.sv : ALU whose reduction valid follows any op
// ===========================================================================

// The lane's ALU, but the reduction valid is raised after every op in C2,
// not only after a reduction. The top then adds partials of an op whose
// width was never loaded, which the reduction width proof must report.

module vlane_alu
  import vu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [1:0]            lane_id,

  // Exec step in C0
  input  logic                  start,
  input  logic [3:0]            function_code,
  input  logic [1:0]            etype,
  input  logic                  masked,
  input  logic [1:0]            mask_register,
  input  logic [3:0]            group,
  input  logic [4:0]            destination,
  input  logic [1:0]            keep,

  // Mask lookup in C1
  output logic                  lookup_masked,
  output logic [1:0]            lookup_register,
  output logic [3:0]            lookup_group,
  output logic [1:0]            lookup_etype,
  input  logic [7:0]            lookup_slots,

  // Operands in C2
  input  logic [127:0]          operand_a,
  input  logic [127:0]          operand_b,

  // Reduction
  output logic                  red_valid,
  output logic                  red_wide,
  output logic [31:0]           red_data,
  input  logic [31:0]           red_sum,

  // Stage registers C4 to C7, bypass sources 2 to 5
  output logic [3:0][127:0]     stage_data,
  output logic [2:0][7:0]       stage_slots,

  // Bank write of the next cycle, in C5
  output logic                  next_valid,
  output logic [4:0]            next_register,
  output logic [3:0]            next_group,
  output logic [7:0]            next_slots,
  output logic [127:0]          next_data,

  // Bank write in C6
  output logic                  write_valid,
  output logic [4:0]            write_register,
  output logic [3:0]            write_group,
  output logic [7:0]            write_slots,
  output logic [127:0]          write_data
);

  // -------------------------------------------------------------------------
  // C1 and C2 fields
  // -------------------------------------------------------------------------

  logic       valid_c1;
  logic [3:0] function_c1;
  logic [4:0] destination_c1;
  logic [1:0] keep_c1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_c1 <= 1'b0;
    end else begin
      valid_c1 <= start;
    end
  end

  always_ff @(posedge clk) begin
    function_c1     <= function_code;
    destination_c1  <= destination;
    keep_c1         <= keep;
    lookup_masked   <= masked;
    lookup_register <= mask_register;
    lookup_group    <= group;
    lookup_etype    <= etype;
  end

  logic       valid_c2;
  logic [3:0] function_c2;
  logic [1:0] etype_c2;
  logic [3:0] group_c2;
  logic [4:0] destination_c2;
  logic [1:0] keep_c2;
  logic [7:0] slots_c2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_c2 <= 1'b0;
    end else begin
      valid_c2 <= valid_c1;
    end
  end

  always_ff @(posedge clk) begin
    function_c2    <= function_c1;
    etype_c2       <= lookup_etype;
    group_c2       <= lookup_group;
    destination_c2 <= destination_c1;
    keep_c2        <= keep_c1;
    slots_c2       <= lookup_slots;
  end

  // -------------------------------------------------------------------------
  // Execute, C2
  // -------------------------------------------------------------------------

  logic         wide;
  logic         subtract;
  logic         less;
  logic [127:0] sum;
  logic [127:0] compare;
  logic [127:0] result;

  assign wide     = etype_c2 == ET_R32;
  assign subtract = function_c2 != OP_ADD;
  assign less     = function_c2 == OP_SLT;

  // Sum in 16-bit halves, with the carry crossing the middle of r32 elements
  always_comb begin
    for (int element = 0; element < 4; element++) begin
      logic [15:0] a_low;
      logic [15:0] a_high;
      logic [15:0] b_low;
      logic [15:0] b_high;
      logic [16:0] sum_low;
      logic [15:0] sum_high;
      logic        less_low;
      logic        less_high;
      logic        equal_low;
      logic        equal_high;
      logic        bit_low;
      logic        bit_high;

      a_low  = operand_a[32*element +: 16];
      a_high = operand_a[32*element + 16 +: 16];
      b_low  = operand_b[32*element +: 16];
      b_high = operand_b[32*element + 16 +: 16];

      sum_low  = {1'b0, a_low} + {1'b0, b_low ^ {16{subtract}}} + 17'(subtract);
      sum_high = a_high + (b_high ^ {16{subtract}}) + 16'(wide ? sum_low[16] : subtract);

      sum[32*element +: 32] = {sum_high, sum_low[15:0]};

      less_low   = a_low[15] != b_low[15] ? a_low[15] : sum_low[15];
      less_high  = a_high[15] != b_high[15] ? a_high[15] : sum_high[15];
      equal_low  = a_low == b_low;
      equal_high = a_high == b_high;

      if (wide) begin
        bit_low = less ? less_high : equal_low && equal_high;
      end else begin
        bit_low = less ? less_low : equal_low;
      end
      bit_high = etype_c2 == ET_R16 && (less ? less_high : equal_high);

      compare[32*element +: 32] = {15'd0, bit_high, 15'd0, bit_low};
    end
  end

  always_comb begin
    case (function_c2)
      OP_AND:  result = operand_a & operand_b;
      OP_OR:   result = operand_a | operand_b;
      OP_XOR:  result = operand_a ^ operand_b;
      OP_SLT:  result = compare;
      OP_SEQ:  result = compare;
      default: result = sum;
    endcase
  end

  // -------------------------------------------------------------------------
  // Reduction partial, C2
  // -------------------------------------------------------------------------

  logic        reduce;
  logic [17:0] even_sum;
  logic [17:0] odd_sum;
  logic [31:0] partial;

  assign reduce = valid_c2 && function_c2 == OP_RSUM;

  always_comb begin
    even_sum = '0;
    odd_sum  = '0;
    for (int element = 0; element < 4; element++) begin
      if (slots_c2[2*element]) begin
        even_sum = even_sum + 18'(operand_a[32*element +: 16]);
      end
      if (slots_c2[2*element + 1]) begin
        odd_sum = odd_sum + 18'(operand_a[32*element + 16 +: 16]);
      end
    end
  end

  always_comb begin
    case (etype_c2)
      ET_R16:  partial = {16'd0, even_sum[15:0] + odd_sum[15:0]};
      ET_R32:  partial = 32'(even_sum) + {odd_sum[15:0], 16'd0};
      default: partial = {odd_sum[15:0], even_sum[15:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      red_valid <= 1'b0;
    end else begin
      red_valid <= valid_c2;
    end
  end

  always_ff @(posedge clk) begin
    if (reduce) begin
      red_wide <= wide;
      red_data <= partial;
    end
  end

  // -------------------------------------------------------------------------
  // Write slots, C2
  // -------------------------------------------------------------------------

  // A reduction writes element 0 in lane 0 only; other lanes write nothing
  logic [7:0] slots_write;

  always_comb begin
    if (function_c2 != OP_RSUM) begin
      slots_write = slots_c2;
    end else if (lane_id != 2'd0) begin
      slots_write = 8'h00;
    end else if (etype_c2 == ET_R16) begin
      slots_write = 8'h01;
    end else begin
      slots_write = 8'h03;
    end
  end

  // -------------------------------------------------------------------------
  // Kept operand, C2
  // -------------------------------------------------------------------------

  // A masked op whose destination is one of its sources fills its inactive
  // elements from that source in C3, so that its result is whole.
  logic         fill_c3;
  logic [127:0] kept;

  always_ff @(posedge clk) begin
    fill_c3 <= keep_c2 != 2'd0;
  end

  vlane_gated_register #(
    .WIDTH (128)
  ) u_kept (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_c2 && (keep_c2 != 2'd0)),
    .d       (keep_c2[1] ? operand_b : operand_a),
    .q       (kept)
  );

  // -------------------------------------------------------------------------
  // Stages C3 to C7
  // -------------------------------------------------------------------------

  // Index 0 is C3, index 4 is C7
  logic [3:0]        stage_valid;
  logic [2:0]        stage_reduce;
  logic [3:0][3:0]   stage_group;
  logic [3:0][4:0]   stage_destination;
  logic [3:0][7:0]   stage_mask;
  logic [4:0][127:0] data;
  logic [4:0][127:0] data_input;
  logic [4:0]        data_enable;
  logic [127:0]      merged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], valid_c2};
    end
  end

  always_ff @(posedge clk) begin
    stage_reduce      <= {stage_reduce[1:0], function_c2 == OP_RSUM};
    stage_group       <= {stage_group[2:0], group_c2};
    stage_destination <= {stage_destination[2:0], destination_c2};
    stage_mask        <= {stage_mask[2:1], fill_c3 ? 8'hff : stage_mask[0], slots_write};
  end

  // Write merge, C3
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      merged[16*slot +: 16] = stage_mask[0][slot] ? data[0][16*slot +: 16] : kept[16*slot +: 16];
    end
  end

  // The reduction total arrives in C5 and goes into element 0
  assign data_input[0] = result;
  assign data_input[1] = fill_c3 ? merged : data[0];
  assign data_input[2] = data[1];
  assign data_input[3] = stage_reduce[2] ? {data[2][127:32], red_sum} : data[2];
  assign data_input[4] = data[3];

  assign data_enable = {stage_valid, valid_c2};

  for (genvar i = 0; i < 5; i++) begin : g_stage
    vlane_gated_register #(
      .WIDTH (128)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (data_enable[i]),
      .d       (data_input[i]),
      .q       (data[i])
    );
  end

  assign stage_data  = data[4:1];
  assign stage_slots = stage_mask[3:1];

  // -------------------------------------------------------------------------
  // Bank write, C6
  // -------------------------------------------------------------------------

  assign next_valid     = stage_valid[2];
  assign next_register  = stage_destination[2];
  assign next_group     = stage_group[2];
  assign next_slots     = stage_mask[2];
  assign next_data      = data_input[3];

  assign write_valid    = stage_valid[3];
  assign write_register = stage_destination[3];
  assign write_group    = stage_group[3];
  assign write_slots    = stage_mask[3];
  assign write_data     = data[3];

endmodule
