// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out,
  output logic reset_early
);

  logic [3:0] stage;

  // The kit has no scan flop with an asynchronous reset, so the raw pin is sampled like data.
  // Both edges of the reset therefore take four clk edges to reach reset_out.
  always_ff @(posedge clk) stage <= {stage[2:0], reset_in_n};

  // Tap the third stage for ready registers that must drop one edge before the rest of the
  // domain enters reset. Stages 0 and 1 form the synchronizer proper.
  assign reset_early = scan_mode ? ~reset_in_n : ~stage[2];

  // bypass in scan mode
  assign reset_out = scan_mode ? ~reset_in_n : ~stage[3];

endmodule
