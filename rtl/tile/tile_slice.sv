// Slicer of one axis

module tile_slice (
  input  logic [14:0] partial_sum,
  input  logic [14:0] partial_carry,
  input  logic        carry_low,
  output logic [7:0]  error,
  output logic [2:0]  nearest
);

  logic [14:0] scaled;
  logic        in_range;
  logic [7:0]  level;
  logic [3:0]  coarse;

  // Finish the scaled value, floor((b * recip + 2^13) / 2^14)
  assign scaled = partial_sum + partial_carry + 15'(carry_low);

  // Saturate to the q3 range
  assign in_range = (scaled[14:7] == 8'h00) || (scaled[14:7] == 8'hff);
  assign level    = in_range ? scaled[7:0] : {scaled[14], {7{~scaled[14]}}};

  // Clamp the coarse level to the point index m of the odd point 2m + 1
  assign coarse = level[7:4];

  assign nearest = ($signed(coarse) >= 4'sd3)  ? 3'b011 :
                   ($signed(coarse) <= -4'sd4) ? 3'b100 :
                                                 coarse[2:0];

  // Measure the error from the point, level - 8 * (2m + 1)
  assign error = level - {nearest[2], nearest, 4'b1000};

endmodule
