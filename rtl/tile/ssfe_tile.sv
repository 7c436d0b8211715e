// SSFE path tile

module ssfe_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic [1:0]   bc_context,
  input  logic [2:0]   bc_layer,
  input  logic [139:0] bc_column,
  input  logic [11:0]  bc_recip,
  input  logic [9:0]   bc_rsq,
  input  logic [223:0] bc_vector,
  input  logic [15:0]  path_child,
  output logic         leaf_valid,
  output logic [17:0]  leaf_metric,
  output logic [47:0]  leaf_bits,
  input  logic         scan_en,
  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic                  reset_n_in;
  logic                  reset;
  logic                  in_valid;
  logic [1:0]            in_context;
  logic [2:0]            in_layer;
  logic [6:0][19:0]      in_column;
  logic [11:0]           in_recip;
  logic [9:0]            in_rsq;
  logic [223:0]          in_vector;
  logic [7:0][1:0]       in_path;
  logic                  in_first;

  logic [3:0][6:0][33:0] stored_residual;
  logic [3:0][47:0]      stored_symbols;
  logic [3:0][17:0]      stored_metric;
  logic [3:0]            context_enable;
  logic [3:0]            read_select;

  logic [7:0][33:0]      received;
  logic [6:0][33:0]      residual_now;
  logic [7:0][33:0]      next_rows;
  logic [33:0]           loop_pick;
  logic [7:0][19:0]      loop_coefficients;
  logic [5:0][33:0]      updated;
  logic [33:0]           loop_result;
  logic [6:0][33:0]      residual_next;

  logic [33:0]           cancelled;
  logic                  scale_valid;
  logic [2:0]            scale_layer;
  logic [1:0]            scale_context;
  logic [1:0]            scale_child;
  logic [11:0]           scale_recip;
  logic [9:0]            scale_rsq;
  logic [14:0]           sum_re_next;
  logic [14:0]           sum_im_next;
  logic [14:0]           carry_re_next;
  logic [14:0]           carry_im_next;
  logic                  low_re_next;
  logic                  low_im_next;

  logic [14:0]           sum_re;
  logic [14:0]           sum_im;
  logic [14:0]           carry_re;
  logic [14:0]           carry_im;
  logic                  low_re;
  logic                  low_im;
  logic                  slice_valid;
  logic [2:0]            slice_layer;
  logic [1:0]            slice_context;
  logic [1:0]            slice_child;
  logic [9:0]            slice_rsq;
  logic [7:0]            error_re_next;
  logic [7:0]            error_im_next;
  logic [2:0]            nearest_re_next;
  logic [2:0]            nearest_im_next;

  logic [7:0]            error_re;
  logic [7:0]            error_im;
  logic [2:0]            nearest_re;
  logic [2:0]            nearest_im;
  logic                  choose_valid;
  logic [2:0]            choose_layer;
  logic [1:0]            choose_context;
  logic [1:0]            choose_child;
  logic [9:0]            choose_rsq;
  logic [7:0]            symbol_next;
  logic [13:0]           distance_next;

  logic [7:0]            symbol;
  logic [13:0]           distance;
  logic                  metric_valid;
  logic                  metric_last;
  logic [1:0]            metric_context;
  logic [9:0]            metric_rsq;
  logic [17:0]           metric_pick;
  logic [17:0]           metric_next;
  logic [5:0]            symbol_bits;

  logic                  output_valid;
  logic                  output_last;
  logic [1:0]            output_context;
  logic                  leaf_enable;
  logic                  leaf_clk;

  assign scan_out = 4'd0;

  // Register the inputs
  always_ff @(posedge clk) begin
    reset_n_in <= rst_n;
    in_valid   <= bc_valid;
    in_context <= bc_context;
    in_layer   <= bc_layer;
    in_column  <= bc_column;
    in_recip   <= bc_recip;
    in_rsq     <= bc_rsq;
    in_vector  <= bc_vector;
    in_path    <= path_child;
  end

  assign reset    = ~reset_n_in;
  assign in_first = in_layer == 3'd7;

  // Unpack the receive vector
  for (genvar row = 0; row < 8; row++) begin : gen_receive
    assign received[row] = {{3{in_vector[28*row+27]}}, in_vector[28*row+14 +: 14],
                            {3{in_vector[28*row+13]}}, in_vector[28*row +: 14]};
  end

  // Read the residuals of the context in this phase
  // The select comes from the previous step of the same context in stage 4, so that the wide
  // read mux does not wait on a decode of the input register. Contexts follow the cycle phase.
  always_ff @(posedge clk) begin
    read_select <= 4'b0001 << choose_context;
  end

  always_comb begin
    residual_now = '0;
    for (int index = 0; index < 4; index++) begin
      residual_now |= stored_residual[index] & {238{read_select[index]}};
    end
  end

  // Cancel the newest symbol from rows 1 to 6 off the loop
  for (genvar row = 0; row < 6; row++) begin : gen_lane
    tile_cancel lane (
      .residual    (residual_now[row]),
      .coefficient (in_column[row]),
      .symbol      (symbol),
      .result      (updated[row])
    );
  end

  // Pick the row of the next loop step one cycle early, from the same sources
  assign next_rows = {stored_residual[choose_context], 34'd0};

  always_ff @(posedge clk) begin
    loop_pick <= next_rows[choose_layer];
  end

  // Cancel it from the current row on the loop
  assign loop_coefficients = {20'd0, in_column};

  tile_cancel loop_lane (
    .residual    (loop_pick),
    .coefficient (loop_coefficients[in_layer]),
    .symbol      (symbol),
    .result      (loop_result)
  );

  // Load the receive vector on layer 8, otherwise write back the updated rows
  for (genvar row = 0; row < 6; row++) begin : gen_write
    assign residual_next[row] = in_first ? received[row] : updated[row];
  end

  assign residual_next[6] = received[6];

  // Stage 1 to 2
  // The symbol register is not reset, so layer 8 bypasses the lane to keep X out of a fresh context.
  always_ff @(posedge clk) begin
    cancelled     <= in_first ? received[7] : loop_result;
    scale_layer   <= in_layer;
    scale_context <= in_context;
    scale_child   <= in_path[in_layer];
    scale_recip   <= in_recip;
    scale_rsq     <= in_rsq;
  end

  // Scale by the reciprocal, leaving the upper half in carry-save form
  tile_scale scale_re (
    .residual      (cancelled[16:0]),
    .recip         (scale_recip),
    .partial_sum   (sum_re_next),
    .partial_carry (carry_re_next),
    .carry_low     (low_re_next)
  );

  tile_scale scale_im (
    .residual      (cancelled[33:17]),
    .recip         (scale_recip),
    .partial_sum   (sum_im_next),
    .partial_carry (carry_im_next),
    .carry_low     (low_im_next)
  );

  // Stage 2 to 3
  always_ff @(posedge clk) begin
    sum_re        <= sum_re_next;
    sum_im        <= sum_im_next;
    carry_re      <= carry_re_next;
    carry_im      <= carry_im_next;
    low_re        <= low_re_next;
    low_im        <= low_im_next;
    slice_layer   <= scale_layer;
    slice_context <= scale_context;
    slice_child   <= scale_child;
    slice_rsq     <= scale_rsq;
  end

  // Slice both axes
  tile_slice slice_re (
    .partial_sum   (sum_re),
    .partial_carry (carry_re),
    .carry_low     (low_re),
    .error         (error_re_next),
    .nearest       (nearest_re_next)
  );

  tile_slice slice_im (
    .partial_sum   (sum_im),
    .partial_carry (carry_im),
    .carry_low     (low_im),
    .error         (error_im_next),
    .nearest       (nearest_im_next)
  );

  // Stage 3 to 4
  always_ff @(posedge clk) begin
    error_re       <= error_re_next;
    error_im       <= error_im_next;
    nearest_re     <= nearest_re_next;
    nearest_im     <= nearest_im_next;
    choose_layer   <= slice_layer;
    choose_context <= slice_context;
    choose_child   <= slice_child;
    choose_rsq     <= slice_rsq;
  end

  // Pick the k-th child
  tile_zigzag zigzag (
    .error_re   (error_re),
    .error_im   (error_im),
    .nearest_re (nearest_re),
    .nearest_im (nearest_im),
    .child      (choose_child),
    .symbol     (symbol_next),
    .distance   (distance_next)
  );

  // Stage 4 to the loop register, reading the prior metric early from zero on layer 8
  always_ff @(posedge clk) begin
    symbol         <= symbol_next;
    distance       <= distance_next;
    metric_last    <= choose_layer == 3'd0;
    metric_context <= choose_context;
    metric_rsq     <= choose_rsq;
    metric_pick    <= (choose_layer == 3'd7) ? 18'd0 : stored_metric[choose_context];
  end

  // Accumulate the partial metric
  tile_metric accumulate (
    .metric      (metric_pick),
    .rsq         (metric_rsq),
    .distance    (distance),
    .metric_next (metric_next)
  );

  // Map the symbol to its Gray bits {b5, b4, b3, b2, b1, b0}
  assign symbol_bits = {~symbol[5], ~symbol[1],
                        symbol[6] | (symbol[5] & (symbol[7] ~^ symbol[4])),
                        symbol[2] | (symbol[1] & (symbol[3] ~^ symbol[0])),
                        symbol[4], symbol[0]};

  // Store the contexts
  // A context is written by its step in stage 1 and by its previous step in the metric stage,
  // which share one edge because both sit in the same phase.
  for (genvar index = 0; index < 4; index++) begin : gen_context
    assign context_enable[index] = (in_valid && in_context == 2'(index))
                                || (metric_valid && metric_context == 2'(index))
                                || reset;

    tile_context store (
      .clk           (clk),
      .enable        (context_enable[index]),
      .test_enable   (scan_en),
      .residual_next (residual_next),
      .symbol_bits   (symbol_bits),
      .metric_next   (metric_next),
      .residual      (stored_residual[index]),
      .symbols       (stored_symbols[index]),
      .metric        (stored_metric[index])
    );
  end

  // Carry the valid bits on ungated flops
  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid  <= 1'b0;
      slice_valid  <= 1'b0;
      choose_valid <= 1'b0;
      metric_valid <= 1'b0;
      output_valid <= 1'b0;
      leaf_valid   <= 1'b0;
    end else begin
      scale_valid  <= in_valid;
      slice_valid  <= scale_valid;
      choose_valid <= slice_valid;
      metric_valid <= choose_valid;
      output_valid <= metric_valid;
      leaf_valid   <= output_valid && output_last;
    end
  end

  always_ff @(posedge clk) begin
    output_last    <= metric_last;
    output_context <= metric_context;
  end

  // Send the leaf result of layer 1
  assign leaf_enable = (output_valid && output_last) || reset;

  clock_gate leaf_gate (
    .clk         (clk),
    .enable      (leaf_enable),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_metric <= stored_metric[output_context];
    leaf_bits   <= stored_symbols[output_context];
  end

endmodule
