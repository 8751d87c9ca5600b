// ===========================================================================
// vlane_load.sv : load write pipeline
// ===========================================================================

module vlane_load (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Load command in C0
  input  logic                  start,
  input  logic [1:0]            etype,
  input  logic                  masked,
  input  logic [1:0]            mask_register,
  input  logic [3:0]            group,
  input  logic [4:0]            destination,

  // Mask lookup and oldest beat in C1
  output logic                  lookup_masked,
  output logic [1:0]            lookup_register,
  output logic [3:0]            lookup_group,
  output logic [1:0]            lookup_etype,
  input  logic [7:0]            lookup_slots,
  input  logic [127:0]          head_data,

  // Stage registers C2 to C7, bypass sources 6 to 11
  output logic [5:0][127:0]     stage_data,
  output logic [4:0][7:0]       stage_slots,

  // Result in C2, for the mask shadow
  output logic                  result_valid,
  output logic [4:0]            result_register,
  output logic [3:0]            result_group,
  output logic [7:0]            result_slots,

  // Bank write in C6
  output logic                  write_valid,
  output logic [4:0]            write_register,
  output logic [3:0]            write_group,
  output logic [7:0]            write_slots,
  output logic [127:0]          write_data
);

  // -------------------------------------------------------------------------
  // C1 fields
  // -------------------------------------------------------------------------

  logic       valid_c1;
  logic [3:0] group_c1;
  logic [4:0] destination_c1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_c1 <= 1'b0;
    end else begin
      valid_c1 <= start;
    end
  end

  always_ff @(posedge clk) begin
    lookup_masked   <= masked;
    lookup_register <= mask_register;
    lookup_group    <= group;
    lookup_etype    <= etype;
    group_c1        <= group;
    destination_c1  <= destination;
  end

  // -------------------------------------------------------------------------
  // Result and delay stages, C2 to C7
  // -------------------------------------------------------------------------

  logic [4:0]        stage_valid;
  logic [4:0][3:0]   stage_group;
  logic [4:0][4:0]   stage_destination;
  logic [5:0]        stage_enable;
  logic [5:0][127:0] stage_input;

  assign stage_enable = {stage_valid[4:0], valid_c1};
  assign stage_input  = {stage_data[4:0], head_data};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable[4:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_group       <= {stage_group[3:0], group_c1};
    stage_destination <= {stage_destination[3:0], destination_c1};
    stage_slots       <= {stage_slots[3:0], lookup_slots};
  end

  for (genvar i = 0; i < 6; i++) begin : g_stage
    vlane_gated_register #(
      .WIDTH (128)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_enable[i]),
      .d       (stage_input[i]),
      .q       (stage_data[i])
    );
  end

  // -------------------------------------------------------------------------
  // Result, C2, and bank write, C6
  // -------------------------------------------------------------------------

  assign result_valid    = stage_valid[0];
  assign result_register = stage_destination[0];
  assign result_group    = stage_group[0];
  assign result_slots    = stage_slots[0];

  assign write_valid    = stage_valid[4];
  assign write_register = stage_destination[4];
  assign write_group    = stage_group[4];
  assign write_slots    = stage_slots[4];
  assign write_data     = stage_data[4];

endmodule
