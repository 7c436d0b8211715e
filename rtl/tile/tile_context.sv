// Context storage

module tile_context (
  input  logic              clk,
  input  logic              step_enable,
  input  logic              metric_enable,
  input  logic              test_enable,
  input  logic [6:0][33:0]  residual_next,
  input  logic [5:0]        symbol_bits,
  input  logic [17:0]       metric_next,
  output logic [6:0][33:0]  residual,
  output logic [47:0]       symbols,
  output logic [17:0]       metric
);

  logic step_clk;
  logic metric_clk;

  clock_gate step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  clock_gate metric_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (test_enable),
    .gated_clk   (metric_clk)
  );

  // Shift each layer's bits in below the earlier layers, so that layer 8 ends on top
  always_ff @(posedge step_clk) begin
    residual <= residual_next;
    symbols  <= {symbols[41:0], symbol_bits};
  end

  always_ff @(posedge metric_clk) begin
    metric <= metric_next;
  end

endmodule
