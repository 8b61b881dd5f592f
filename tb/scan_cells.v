// Sequential cell models for netlist shift simulation

// These stand in for the kit's models of the same names, which the file list
// reads as a library. Each output changes 100 ps after its clock, so that a
// flip-flop behind a clock gate or a clock tree of zero-delay buffers never
// takes its neighbour's new value at the same edge.

`timescale 1ns / 1ps

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= #0.1 1'b0;
    else
      Q <= #0.1 (SCE ? SCD : D);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign Q_N = ~Q;
endmodule

// Lockup latch, transparent while GATE_N is low
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output reg Q;
  input D, GATE_N, RESET_B;

  always @(*)
    if (!RESET_B)
      Q <= #0.1 1'b0;
    else if (!GATE_N)
      Q <= #0.1 D;
endmodule

// Clock gate with its enable latched while the clock is low
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
