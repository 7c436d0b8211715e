// ICGx1_ASAP7_75t_L clock gate

// The kit ships no model of this cell, and yosys read_liberty skips its statetable. The latch
// follows ENA or SE while CLK is low and holds while CLK is high, and GCLK is CLK and the latch.
module ICGx1_ASAP7_75t_L (GCLK, CLK, ENA, SE);

  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
