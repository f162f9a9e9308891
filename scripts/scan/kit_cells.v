// cells that read_liberty leaves out

// the clock gate's latch is a statetable in Liberty
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// physical only
module TAPCELL_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_R;
endmodule

module DECAPx2_ASAP7_75t_R;
endmodule

module DECAPx4_ASAP7_75t_R;
endmodule

module DECAPx6_ASAP7_75t_R;
endmodule

module DECAPx10_ASAP7_75t_R;
endmodule
