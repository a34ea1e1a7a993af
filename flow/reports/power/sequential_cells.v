// Functional models of the kit's sequential cells for Verilator. The kit's own models route their inputs
// through the delayed signals of $setuphold and $recrem, and Verilator leaves those of $recrem undriven,
// so every flop with a reset stays in reset. These models replace them and carry no timing.

// flops with reset
module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;

  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;

  sg13g2_dfrbp_1 core (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output reg Q;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;

  sg13g2_dfrbpq_1 core (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

// scan flops
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 core (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 core (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbp_1 core (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

// set wins over reset, as in the kit's table
module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B, SCD, SCE, SET_B;

  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!SET_B) Q <= 1'b1;
    else if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;

  assign Q_N = ~Q;
endmodule

// latches
module sg13g2_dlhq_1 (Q, D, GATE);
  output reg Q;
  input D, GATE;

  always @*
    if (GATE) Q = D;
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output reg Q;
  input D, GATE, RESET_B;

  always @*
    if (!RESET_B) Q = 1'b0;
    else if (GATE) Q = D;
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q, Q_N;
  input D, GATE, RESET_B;

  sg13g2_dlhrq_1 core (.Q(Q), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D, GATE_N, RESET_B;

  sg13g2_dlhrq_1 core (.Q(Q), .D(D), .GATE(~GATE_N), .RESET_B(RESET_B));
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q, Q_N;
  input D, GATE_N, RESET_B;

  sg13g2_dlhrq_1 core (.Q(Q), .D(D), .GATE(~GATE_N), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

// clock gates, with the enable latched while the clock is low
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK, GATE;
  reg enable;

  always @*
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
