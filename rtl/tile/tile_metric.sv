// Partial metric update

module tile_metric (
  input  logic [17:0] metric,
  input  logic [9:0]  rsq,
  input  logic [13:0] distance,
  output logic [17:0] metric_next
);

  // Bits 7:0 are the fraction that the term drops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // Add the term below the metric so that one carry chain truncates and accumulates
  assign total = {1'b0, metric, 8'd0} + rsq * distance;

  // Saturate at 18 bits
  assign metric_next = total[26] ? 18'h3ffff : total[25:8];

endmodule
