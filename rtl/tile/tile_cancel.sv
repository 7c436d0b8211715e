// Residual cancellation lane

module tile_cancel (
  input  logic [33:0] residual,
  input  logic [19:0] coefficient,
  input  logic [7:0]  symbol,
  output logic [33:0] result
);

  logic [9:0]  coef_re;
  logic [9:0]  coef_im;
  logic [3:0]  code_re;
  logic [3:0]  code_im;
  logic [12:0] high_rr;
  logic [9:0]  low_rr;
  logic [12:0] high_ii;
  logic [9:0]  low_ii;
  logic [12:0] high_ri;
  logic [9:0]  low_ri;
  logic [12:0] high_ir;
  logic [9:0]  low_ir;
  logic [2:0]  ones_re;
  logic [2:0]  ones_im;

  // Bit 0 of each sum is the half that the truncating shift drops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] sum_re;
  logic [17:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // Multiply a coefficient by the high digit of a point (0, 4 or 8), inverted when negative
  function automatic logic [12:0] high_term(input logic [9:0] coef, input logic [2:1] digit, input logic negative);
    logic [12:0] wide;
    wide = 13'($signed(coef));
    return (({13{digit[1]}} & (wide << 2)) | ({13{digit[2]}} & (wide << 3))) ^ {13{negative}};
  endfunction

  // Take the coefficient once for the low digit (+-1), inverted when negative
  function automatic logic [9:0] low_term(input logic [9:0] coef, input logic negative);
    return coef ^ {10{negative}};
  endfunction

  assign coef_re = coefficient[9:0];
  assign coef_im = coefficient[19:10];
  assign code_re = symbol[3:0];
  assign code_im = symbol[7:4];

  // Form the terms of -P, so -Rr*sr and +Ri*si for the real part, -Rr*si and -Ri*sr for the imaginary part
  assign high_rr = high_term(coef_re, code_re[2:1], ~code_re[0]);
  assign low_rr  = low_term(coef_re, ~code_re[3]);
  assign high_ii = high_term(coef_im, code_im[2:1], code_im[0]);
  assign low_ii  = low_term(coef_im, code_im[3]);
  assign high_ri = high_term(coef_re, code_im[2:1], ~code_im[0]);
  assign low_ri  = low_term(coef_re, ~code_im[3]);
  assign high_ir = high_term(coef_im, code_re[2:1], ~code_re[0]);
  assign low_ir  = low_term(coef_im, ~code_re[3]);

  // Count the ones that complete the inverted terms, plus the rounding one
  assign ones_re = 3'd1 + {2'd0, ~code_re[0]} + {2'd0, ~code_re[3]} + {2'd0, code_im[0]} + {2'd0, code_im[3]};
  assign ones_im = 3'd1 + {2'd0, ~code_im[0]} + {2'd0, ~code_im[3]} + {2'd0, ~code_re[0]} + {2'd0, ~code_re[3]};

  // Sum 2b + 1 - P. Each term enters with its sign bit inverted, and the sign extensions
  // fold into the constant -(2 * 2^12 + 2 * 2^9), so that bits 17:1 equal b - (P >>> 1).
  assign sum_re = {residual[16:0], ones_re[0]}
                + {5'd0, ~high_rr[12], high_rr[11:0]} + {8'd0, ~low_rr[9], low_rr[8:0]}
                + {5'd0, ~high_ii[12], high_ii[11:0]} + {8'd0, ~low_ii[9], low_ii[8:0]}
                + (18'h3dc00 | {15'd0, ones_re[2:1], 1'b0});

  assign sum_im = {residual[33:17], ones_im[0]}
                + {5'd0, ~high_ri[12], high_ri[11:0]} + {8'd0, ~low_ri[9], low_ri[8:0]}
                + {5'd0, ~high_ir[12], high_ir[11:0]} + {8'd0, ~low_ir[9], low_ir[8:0]}
                + (18'h3dc00 | {15'd0, ones_im[2:1], 1'b0});

  assign result = {sum_im[17:1], sum_re[17:1]};

endmodule
