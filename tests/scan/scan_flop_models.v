// ===========================================================================
// scan_flop_models.v : scan flip-flops for zero-delay netlist runs
// ===========================================================================

`timescale 1ns/1ps

// A zero-delay netlist races when flops update QN in the same step as the
// clock edge: a flop behind more clock buffers or a clock gate can then take
// its neighbour's new value. These models load QN non-blocking, after every
// clock edge of the step has arrived. A rising edge from or to X loads X
// wherever the new value differs, so a clock gate with an unknown enable
// shows up as unknown state.

module scan_flop_core #(
  parameter [0:0] EDGE = 1'b1
) (
  output reg  QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  reg  clock_last;
  wire next_qn = ~(SE ? SI : D);

  initial clock_last = 1'bx;

  // EDGE is the clock level after the capturing edge
  always @(CLK) begin
    if (clock_last === ~EDGE && CLK === EDGE) begin
      QN <= next_qn;
    end else if (clock_last !== EDGE && CLK !== ~EDGE && QN !== next_qn) begin
      QN <= 1'bx;
    end
    clock_last = CLK;
  end

endmodule

module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_flop_core u_core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_flop_core u_core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_flop_core u_core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_flop_core u_core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFLx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_flop_core #(.EDGE(1'b0)) u_core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFLx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_flop_core #(.EDGE(1'b0)) u_core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFLx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_flop_core #(.EDGE(1'b0)) u_core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFLx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_flop_core #(.EDGE(1'b0)) u_core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule
