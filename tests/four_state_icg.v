// Behavioural model of the kit clock gate ICGx2_ASAP7_75t_R
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // transparent while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
