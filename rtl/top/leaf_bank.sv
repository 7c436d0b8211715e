// Leaf result banks

module leaf_bank #(
  parameter int NUM_TILES = 16
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      test_enable,
  input  logic                      lb_write,
  input  logic                      lb_bank,
  input  logic [NUM_TILES-1:0]      leaf_valid,
  input  logic [18*NUM_TILES-1:0]   leaf_metric,
  input  logic [48*NUM_TILES-1:0]   leaf_bits,
  output logic [2*NUM_TILES-1:0]    bank_valid,
  output logic [2*18*NUM_TILES-1:0] bank_metric,
  output logic [2*48*NUM_TILES-1:0] bank_bits
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                    write;
    logic [NUM_TILES-1:0]    valid;
    logic [18*NUM_TILES-1:0] metric;
    logic [48*NUM_TILES-1:0] bits;

    assign write = lb_write && (lb_bank == 1'(b));

    // gate each tile's metric and bits apart, open in reset
    // Each gate keeps its net local, because the metric registers sit by the reduction and the bit
    // registers by their tile's pins, and a gate for both would span the spine.
    for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
      logic        metric_clk;
      logic        bits_clk;
      logic [17:0] tile_metric;
      logic [47:0] tile_bits;

      clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (write || core_reset),
        .test_enable (test_enable),
        .gated_clk   (metric_clk)
      );

      clock_gate u_bits_gate (
        .clk         (clk),
        .enable      (write || core_reset),
        .test_enable (test_enable),
        .gated_clk   (bits_clk)
      );

      // capture leaf results
      always_ff @(posedge metric_clk) begin
        tile_metric <= leaf_metric[18*t +: 18];
      end

      always_ff @(posedge bits_clk) begin
        tile_bits <= leaf_bits[48*t +: 48];
      end

      assign metric[18*t +: 18] = tile_metric;
      assign bits[48*t +: 48]   = tile_bits;
    end

    // keep valid bits on the free clock
    always_ff @(posedge clk) begin
      if (core_reset) begin
        valid <= '0;
      end else if (write) begin
        valid <= leaf_valid;
      end
    end

    assign bank_valid[NUM_TILES*b +: NUM_TILES]         = valid;
    assign bank_metric[18*NUM_TILES*b +: 18*NUM_TILES]  = metric;
    assign bank_bits[48*NUM_TILES*b +: 48*NUM_TILES]    = bits;
  end

endmodule
