// latch model of the kit's sg13g2_slgcp_1, for zero-delay runs of the slave alone
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;

  always @* if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
