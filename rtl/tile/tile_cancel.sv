// Residual cancellation lane

module tile_cancel (
  input  logic [33:0] residual,
  input  logic [19:0] coefficient,
  input  logic [7:0]  symbol,
  output logic [33:0] result
);

  logic signed [9:0] coef_re;
  logic signed [9:0] coef_im;
  logic [3:0]        code_re;
  logic [3:0]        code_im;
  logic              negative_high_re;
  logic              negative_low_re;
  logic              negative_high_im;
  logic              negative_low_im;
  logic              positive_high_re;
  logic              positive_low_re;
  logic              positive_high_im;
  logic              positive_low_im;

  // Bit 0 of each sum is the half that the truncating shift drops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]       sum_re;
  logic [17:0]       sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // Multiply a coefficient by the high digit of a symbol axis (0, 4 or 8)
  function automatic logic [17:0] high_digit(input logic signed [9:0] coef, input logic [1:0] digit);
    logic [17:0] wide;
    wide = 18'(coef);
    return ({18{digit[0]}} & (wide << 2)) | ({18{digit[1]}} & (wide << 3));
  endfunction

  // Invert a partial product whose sign is negative, the +1 is added separately
  function automatic logic [17:0] invert(input logic [17:0] value, input logic negative);
    return value ^ {18{negative}};
  endfunction

  assign coef_re = coefficient[9:0];
  assign coef_im = coefficient[19:10];
  assign code_re = symbol[3:0];
  assign code_im = symbol[7:4];

  // Signs of the two digits of each symbol axis
  assign negative_high_re = code_re[0];
  assign negative_low_re  = code_re[3];
  assign negative_high_im = code_im[0];
  assign negative_low_im  = code_im[3];
  assign positive_high_re = ~negative_high_re;
  assign positive_low_re  = ~negative_low_re;
  assign positive_high_im = ~negative_high_im;
  assign positive_low_im  = ~negative_low_im;

  // Form 2b - P + 1 in one carry-save sum, so that bits 17:1 equal b - (P >>> 1).
  assign sum_re = {residual[16:0], 1'b0}
                + invert(high_digit(coef_re, code_re[2:1]), positive_high_re)
                + invert(18'(coef_re), positive_low_re)
                + invert(high_digit(coef_im, code_im[2:1]), negative_high_im)
                + invert(18'(coef_im), negative_low_im)
                + 18'(positive_high_re) + 18'(positive_low_re)
                + 18'(negative_high_im) + 18'(negative_low_im)
                + 18'd1;

  assign sum_im = {residual[33:17], 1'b0}
                + invert(high_digit(coef_re, code_im[2:1]), positive_high_im)
                + invert(18'(coef_re), positive_low_im)
                + invert(high_digit(coef_im, code_re[2:1]), positive_high_re)
                + invert(18'(coef_im), positive_low_re)
                + 18'(positive_high_im) + 18'(positive_low_im)
                + 18'(positive_high_re) + 18'(positive_low_re)
                + 18'd1;

  assign result = {sum_im[17:1], sum_re[17:1]};

endmodule
