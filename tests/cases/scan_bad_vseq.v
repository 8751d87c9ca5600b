// ===========================================================================
// scan_bad_vseq.v : faulty scan netlist for the scan shift check
// ===========================================================================

// Four chains of three flops. Chain 0 passes a buffer and an inverter and
// chain 2 is plain; both are sound. In chain 1 the middle flop has scan_en
// tied low, in chain 3 the middle flop has no clock, and one more scan flop
// sits on no chain.

module vseq (clk,
    scan_en,
    op_valid,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input op_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire c0_a;
 wire c0_b;
 wire c0_c;
 wire c0_d;
 wire c1_a;
 wire c1_b;
 wire c2_a;
 wire c2_b;
 wire c3_a;
 wire c3_b;
 wire stray;
 wire low;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));

 SDFHx1_ASAP7_75t_R \chain0_reg[0]$_DFF_P_  (.CLK(clk), .D(op_valid), .SE(scan_en), .SI(scan_in[0]), .QN(c0_a));
 BUFx2_ASAP7_75t_L chain0_buffer (.A(c0_a), .Y(c0_b));
 SDFHx1_ASAP7_75t_SL \chain0_reg[1]$_DFF_P_  (.CLK(clk), .D(c0_a), .SE(scan_en), .SI(c0_b), .QN(c0_c));
 INVx1_ASAP7_75t_R chain0_inverter (.A(c0_c), .Y(c0_d));
 SDFHx2_ASAP7_75t_R \chain0_reg[2]$_DFF_P_  (.CLK(clk), .D(c0_c), .SE(scan_en), .SI(c0_d), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R \chain1_reg[0]$_DFF_P_  (.CLK(clk), .D(op_valid), .SE(scan_en), .SI(scan_in[1]), .QN(c1_a));
 SDFHx1_ASAP7_75t_R \chain1_reg[1]$_DFF_P_  (.CLK(clk), .D(low), .SE(low), .SI(c1_a), .QN(c1_b));
 SDFHx1_ASAP7_75t_R \chain1_reg[2]$_DFF_P_  (.CLK(clk), .D(c1_a), .SE(scan_en), .SI(c1_b), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_R \chain2_reg[0]$_DFF_P_  (.CLK(clk), .D(op_valid), .SE(scan_en), .SI(scan_in[2]), .QN(c2_a));
 SDFHx1_ASAP7_75t_R \chain2_reg[1]$_DFF_P_  (.CLK(clk), .D(c2_a), .SE(scan_en), .SI(c2_a), .QN(c2_b));
 SDFHx1_ASAP7_75t_R \chain2_reg[2]$_DFF_P_  (.CLK(clk), .D(c2_b), .SE(scan_en), .SI(c2_b), .QN(scan_out[2]));

 SDFHx1_ASAP7_75t_R \chain3_reg[0]$_DFF_P_  (.CLK(clk), .D(op_valid), .SE(scan_en), .SI(scan_in[3]), .QN(c3_a));
 SDFHx1_ASAP7_75t_R \chain3_reg[1]$_DFF_P_  (.CLK(low), .D(c3_a), .SE(scan_en), .SI(c3_a), .QN(c3_b));
 SDFHx1_ASAP7_75t_R \chain3_reg[2]$_DFF_P_  (.CLK(clk), .D(c3_b), .SE(scan_en), .SI(c3_b), .QN(scan_out[3]));

 SDFHx1_ASAP7_75t_R \stray_reg$_DFF_P_  (.CLK(clk), .D(op_valid), .SE(scan_en), .SI(low), .QN(stray));
endmodule
