// Four-state behavioural models of the kit cells used in the clocking wrappers.
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module AO22x2_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_L (input A, output Y);
  assign Y = ~A;
endmodule

module OR2x2_ASAP7_75t_L (input A, input B, output Y);
  assign Y = A | B;
endmodule
