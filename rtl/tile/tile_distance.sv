// Squared distance to the chosen point

module tile_distance (
  input  logic [7:0]  offset_re,
  input  logic [7:0]  offset_im,
  output logic [13:0] distance
);

  logic signed [15:0] square_re;
  logic signed [15:0] square_im;

  // Bits 15:14 are zero because the distance stays below 2^14.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] distance_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square_re     = $signed(offset_re) * $signed(offset_re);
  assign square_im     = $signed(offset_im) * $signed(offset_im);
  assign distance_wide = square_re + square_im;
  assign distance      = distance_wide[13:0];

endmodule
