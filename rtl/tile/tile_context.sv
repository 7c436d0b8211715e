// Context storage

module tile_context (
  input  logic              clk,
  input  logic              enable,
  input  logic              test_enable,
  input  logic [6:0][33:0]  residual_next,
  input  logic [5:0]        symbol_bits,
  input  logic [17:0]       metric_next,
  output logic [6:0][33:0]  residual,
  output logic [47:0]       symbols,
  output logic [17:0]       metric
);

  logic gated_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Shift each layer's bits in below the earlier layers, so that layer 8 ends on top
  always_ff @(posedge gated_clk) begin
    residual <= residual_next;
    symbols  <= {symbols[41:0], symbol_bits};
    metric   <= metric_next;
  end

endmodule
