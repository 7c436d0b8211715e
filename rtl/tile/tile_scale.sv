// Reciprocal scaling, carry-save part

module tile_scale (
  input  logic [16:0] residual,
  input  logic [11:0] recip,
  output logic [14:0] partial_sum,
  output logic [14:0] partial_carry,
  output logic        carry_low
);

  logic [12:0][28:0] rows;
  logic [8:0][28:0]  level1;
  logic [5:0][28:0]  level2;
  logic [3:0][28:0]  level3;
  logic [2:0][28:0]  level4;
  logic [1:0][28:0]  level5;

  // Bits 13:0 only give their carry into bit 14.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]       low;
  /* verilator lint_on UNUSEDSIGNAL */

  // Add three rows bit by bit into a sum row and a carry row
  function automatic logic [28:0] sum_of(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [28:0] carry_of(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Form one row per reciprocal bit, and a row for the rounding half at bit 13
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : gen_row
    assign rows[bit_index] = recip[bit_index] ? 29'($signed(residual)) << bit_index : 29'd0;
  end

  assign rows[12] = 29'd8192;

  // Reduce 13 rows to 2 in five levels
  for (genvar group = 0; group < 4; group++) begin : gen_level1
    assign level1[2*group]   = sum_of(rows[3*group], rows[3*group+1], rows[3*group+2]);
    assign level1[2*group+1] = carry_of(rows[3*group], rows[3*group+1], rows[3*group+2]);
  end

  assign level1[8] = rows[12];

  for (genvar group = 0; group < 3; group++) begin : gen_level2
    assign level2[2*group]   = sum_of(level1[3*group], level1[3*group+1], level1[3*group+2]);
    assign level2[2*group+1] = carry_of(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end

  for (genvar group = 0; group < 2; group++) begin : gen_level3
    assign level3[2*group]   = sum_of(level2[3*group], level2[3*group+1], level2[3*group+2]);
    assign level3[2*group+1] = carry_of(level2[3*group], level2[3*group+1], level2[3*group+2]);
  end

  assign level4[0] = sum_of(level3[0], level3[1], level3[2]);
  assign level4[1] = carry_of(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign level5[0] = sum_of(level4[0], level4[1], level4[2]);
  assign level5[1] = carry_of(level4[0], level4[1], level4[2]);

  // Resolve the low half here and pass the high half on in carry-save form
  assign low           = {1'b0, level5[0][13:0]} + {1'b0, level5[1][13:0]};
  assign carry_low     = low[14];
  assign partial_sum   = level5[0][28:14];
  assign partial_carry = level5[1][28:14];

endmodule
