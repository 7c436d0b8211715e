// ICGx2 to ICGx5 clock gates

// The clock balance sizes the top's clock gates up to ICGx5. The larger sizes behave as ICGx1.
module ICGx2_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK, ENA, SE;
  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx3_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK, ENA, SE;
  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx4_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK, ENA, SE;
  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx5_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK, ENA, SE;
  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule
