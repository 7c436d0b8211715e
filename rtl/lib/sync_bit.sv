// Bit synchronizer

module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  // shift the bit through the stages
  always_ff @(posedge clk) begin
    if (reset) stage <= '0;
    else       stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule
