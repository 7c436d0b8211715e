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

  logic [3:0][6:0][33:0] stored_residual;
  logic [3:0][47:0]      stored_symbols;
  logic [3:0][17:0]      stored_metric;
  logic [3:0]            step_enable;
  logic [3:0]            metric_enable;

  logic                  next_load;
  logic                  vector_load;
  logic [3:0]            read_select;
  logic [6:0]            row_select;
  logic [7:0][33:0]      next_rows;
  logic [33:0]           loop_pick;
  logic [7:0][33:0]      received;
  logic [5:0][33:0]      residual_now;
  logic [5:0][19:0]      lane_coefficient;
  logic [6:0][19:0]      row_coefficient;
  logic [19:0]           loop_coefficient;
  logic [33:0]           loop_residual;
  logic [33:0]           loop_result;
  logic [5:0][7:0]       lane_symbol;
  logic [5:0][33:0]      updated;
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
  logic [7:0]            offset_re_next;
  logic [7:0]            offset_im_next;

  logic [7:0]            symbol;
  logic [7:0]            symbol_inverse;
  logic [5:0]            symbol_bits;
  logic [7:0]            offset_re;
  logic [7:0]            offset_im;
  logic                  square_valid;
  logic                  square_first;
  logic                  square_last;
  logic [1:0]            square_context;
  logic [9:0]            square_rsq;
  logic [13:0]           distance_next;

  logic [13:0]           distance;
  logic [17:0]           metric_pick;
  logic                  sum_valid;
  logic                  sum_last;
  logic [1:0]            sum_context;
  logic [9:0]            sum_rsq;
  logic [17:0]           metric_next;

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

  assign reset = ~reset_n_in;

  // Unpack the receive vector
  for (genvar row = 0; row < 8; row++) begin : gen_receive
    assign received[row] = {{3{in_vector[28*row+27]}}, in_vector[28*row+14 +: 14],
                            {3{in_vector[28*row+13]}}, in_vector[28*row +: 14]};
  end

  // Prepare the next step of the context in stage 4
  // Contexts follow the cycle phase, so the step in stage 4 is the previous step of the context
  // that enters stage 1 next. Its context and layer drive one-hot selects for the wide muxes of
  // stage 1, and a step after layer 1 or after an idle step is taken to be layer 8.
  assign next_load = !choose_valid || choose_layer == 3'd0;
  assign next_rows = {stored_residual[choose_context], 34'd0};

  always_ff @(posedge clk) begin
    vector_load <= next_load;
    read_select <= next_load ? 4'd0 : 4'(4'd1 << choose_context);
    row_select  <= next_load ? 7'd0 : 7'((8'd1 << choose_layer) >> 1);
    loop_pick   <= next_rows[choose_layer];
  end

  // Read the context's residuals, or the receive vector on layer 8
  // Layer 8 runs through the lanes with a zero coefficient and a zero symbol, which keeps the
  // vector load off the lanes' outputs and keeps X out of a fresh context.
  for (genvar row = 0; row < 6; row++) begin : gen_read
    assign residual_now[row] = (received[row] & {34{vector_load}})
                             | (stored_residual[0][row] & {34{read_select[0]}})
                             | (stored_residual[1][row] & {34{read_select[1]}})
                             | (stored_residual[2][row] & {34{read_select[2]}})
                             | (stored_residual[3][row] & {34{read_select[3]}});

    assign lane_coefficient[row] = in_column[row] & {20{~vector_load}};
  end

  // Select the loop row's coefficient
  for (genvar row = 0; row < 7; row++) begin : gen_row
    assign row_coefficient[row] = in_column[row] & {20{row_select[row]}};
  end

  assign loop_coefficient = row_coefficient[0] | row_coefficient[1] | row_coefficient[2]
                          | row_coefficient[3] | row_coefficient[4] | row_coefficient[5]
                          | row_coefficient[6];

  assign loop_residual = vector_load ? received[7] : loop_pick;

  // Cancel the newest symbol from rows 1 to 6 off the loop
  // Rows 4 to 6 take an inverted copy of the loop register, which synthesis cannot merge with
  // the original, to halve the load on it.
  for (genvar row = 0; row < 6; row++) begin : gen_lane
    assign lane_symbol[row] = (row < 3) ? symbol : ~symbol_inverse;

    tile_cancel lane (
      .residual    (residual_now[row]),
      .coefficient (lane_coefficient[row]),
      .symbol      (lane_symbol[row]),
      .result      (updated[row])
    );
  end

  assign residual_next = {received[6], updated};

  // Cancel it from the current row on the loop
  tile_cancel loop_lane (
    .residual    (loop_residual),
    .coefficient (loop_coefficient),
    .symbol      (symbol),
    .result      (loop_result)
  );

  // Stage 1 to 2
  always_ff @(posedge clk) begin
    cancelled     <= loop_result;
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
    .offset_re  (offset_re_next),
    .offset_im  (offset_im_next)
  );

  // Stage 4 to the loop register, with the Gray bits {b5, b4, b3, b2, b1, b0} of the symbol
  always_ff @(posedge clk) begin
    symbol         <= next_load ? 8'h00 : symbol_next;
    symbol_inverse <= next_load ? 8'hff : ~symbol_next;
    symbol_bits    <= {~symbol_next[5], ~symbol_next[1],
                       symbol_next[6] | (symbol_next[5] & (symbol_next[7] ~^ symbol_next[4])),
                       symbol_next[2] | (symbol_next[1] & (symbol_next[3] ~^ symbol_next[0])),
                       symbol_next[4], symbol_next[0]};
    offset_re      <= offset_re_next;
    offset_im      <= offset_im_next;
    square_first   <= choose_layer == 3'd7;
    square_last    <= choose_layer == 3'd0;
    square_context <= choose_context;
    square_rsq     <= choose_rsq;
  end

  // Square the distance to the chosen point
  tile_distance square (
    .offset_re (offset_re),
    .offset_im (offset_im),
    .distance  (distance_next)
  );

  // Stage 5, reading the prior metric early, from zero on layer 8
  always_ff @(posedge clk) begin
    distance    <= distance_next;
    metric_pick <= square_first ? 18'd0 : stored_metric[square_context];
    sum_last    <= square_last;
    sum_context <= square_context;
    sum_rsq     <= square_rsq;
  end

  // Accumulate the partial metric
  tile_metric accumulate (
    .metric      (metric_pick),
    .rsq         (sum_rsq),
    .distance    (distance),
    .metric_next (metric_next)
  );

  // Store the contexts
  // A context's residuals are written by its step in stage 1 and its symbol bits by its
  // previous step in stage 5. Both sit in the same phase, so they share one edge.
  for (genvar index = 0; index < 4; index++) begin : gen_context
    assign step_enable[index]   = (in_valid && in_context == 2'(index))
                               || (square_valid && square_context == 2'(index))
                               || reset;
    assign metric_enable[index] = (sum_valid && sum_context == 2'(index)) || reset;

    tile_context store (
      .clk           (clk),
      .step_enable   (step_enable[index]),
      .metric_enable (metric_enable[index]),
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
      square_valid <= 1'b0;
      sum_valid    <= 1'b0;
      leaf_valid   <= 1'b0;
    end else begin
      scale_valid  <= in_valid;
      slice_valid  <= scale_valid;
      choose_valid <= slice_valid;
      square_valid <= choose_valid;
      sum_valid    <= square_valid;
      leaf_valid   <= sum_valid && sum_last;
    end
  end

  // Send the leaf result of layer 1
  assign leaf_enable = (sum_valid && sum_last) || reset;

  clock_gate leaf_gate (
    .clk         (clk),
    .enable      (leaf_enable),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_metric <= metric_next;
    leaf_bits   <= stored_symbols[sum_context];
  end

endmodule
