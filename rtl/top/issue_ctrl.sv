// Issue controller and broadcast

module issue_ctrl (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic [1:0]   phase,
  input  logic         start,
  input  logic         start_run,
  input  logic [1:0]   start_wait,
  input  logic [223:0] vector,
  input  logic [255:0] rd_data,
  input  logic [2:0]   load_word,
  input  logic [1:0]   load_context,
  output logic         bc_valid,
  output logic [1:0]   bc_context,
  output logic [2:0]   bc_layer,
  output logic [139:0] bc_column,
  output logic [11:0]  bc_recip,
  output logic [9:0]   bc_rsq,
  output logic [223:0] bc_vector,
  output logic         lb_write,
  output logic         lb_bank,
  output logic         ser_start,
  output logic         ser_bank
);

  localparam int GROUP_BITS  = 736;
  localparam int RSQ_BASE    = 96;
  localparam int COLUMN_BASE = 176;

  // Off-diagonal term index of R(row, column), columns stored from 8 down to 2
  function automatic int term_index(input int column, input int row);
    int index;
    index = 0;
    for (int k = 8; k > column; k--) begin
      index += k - 1;
    end
    return index + row - 1;
  endfunction

  // R register sets

  // Word w of a group loads in the cycle after its read, into the set of the vector's context.
  // Word 2 keeps 224 bits, because its top 32 bits are always zero.
  logic [GROUP_BITS-1:0] group_words [4];

  for (genvar c = 0; c < 4; c++) begin : g_set
    for (genvar w = 0; w < 3; w++) begin : g_word
      localparam int WIDTH = w == 2 ? GROUP_BITS - 512 : 256;

      logic             word_clk;
      logic [WIDTH-1:0] stored;

      // gate the word, open in reset
      clock_gate u_gate (
        .clk         (clk),
        .enable      ((load_word[w] && load_context == 2'(c)) || core_reset),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= rd_data[WIDTH-1:0];
      end

      assign group_words[c][256*w +: WIDTH] = stored;
    end
  end

  // Context steps

  // In cycle e-2 the controller prepares the step of context phase+2, which is selected in
  // cycle e-1 and reaches the broadcast register at edge e. A start pulse in cycle S-2 therefore
  // puts layer 8 on the tile inputs in cycle S.
  logic       context_active [4];
  logic [2:0] context_layer  [4];
  logic       context_run    [4];
  logic [1:0] context_wait   [4];

  logic [1:0] step_context;
  logic       step_go;
  logic [2:0] step_layer;
  logic       step_run;
  logic [1:0] step_wait;
  logic       step_last;

  assign step_context = phase + 2'd2;
  assign step_go      = start || context_active[step_context];
  assign step_layer   = start ? 3'd7 : context_layer[step_context];
  assign step_run     = start ? start_run : context_run[step_context];
  assign step_wait    = start ? start_wait : context_wait[step_context];
  assign step_last    = step_go && step_layer == 3'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int c = 0; c < 4; c++) begin
        context_active[c] <= 1'b0;
      end
    end else if (start) begin
      context_active[step_context] <= 1'b1;
    end else if (step_last) begin
      context_active[step_context] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      context_layer[step_context] <= 3'd6;
      context_run[step_context]   <= start_run;
      context_wait[step_context]  <= start_wait;
    end else if (step_go) begin
      context_layer[step_context] <= step_layer - 3'd1;
    end
  end

  // Step select

  // A one-hot select per context and layer keeps the broadcast fan-in to one AND-OR level. A
  // step without R selects nothing, so its broadcast carries zeros. An idle cycle shows as an
  // invalid layer-8 step.
  logic [7:0] select [4];
  logic       select_valid;
  logic       select_first;
  logic [2:0] select_layer;
  logic [1:0] select_context;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        select[c] <= 8'b0;
      end
    end else begin
      select_valid <= step_go && step_run;
      select_first <= step_go && step_run && step_layer == 3'd7;
      for (int c = 0; c < 4; c++) begin
        select[c] <= (step_go && step_run && step_context == 2'(c)) ? 8'b1 << step_layer : 8'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_layer   <= step_go ? step_layer : 3'd7;
    select_context <= step_context;
  end

  // Broadcast fan-in

  logic [139:0] column;
  logic [11:0]  recip;
  logic [9:0]   rsq;

  always_comb begin
    column = '0;
    recip  = '0;
    rsq    = '0;
    for (int c = 0; c < 4; c++) begin
      for (int layer = 1; layer <= 8; layer++) begin
        recip |= {12{select[c][layer-1]}} & group_words[c][12*(layer-1) +: 12];
        rsq   |= {10{select[c][layer-1]}} & group_words[c][RSQ_BASE + 10*(layer-1) +: 10];

        // column layer+1 feeds rows 1 to layer
        for (int row = 1; row <= 7; row++) begin
          if (row <= layer && layer < 8) begin
            column[20*(row-1) +: 20] |= {20{select[c][layer-1]}}
                                        & group_words[c][COLUMN_BASE + 20*term_index(layer + 1, row) +: 20];
          end
        end
      end
    end
  end

  // Broadcast register

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_context <= select_context;
    bc_layer   <= select_layer;
    bc_column  <= column;
    bc_recip   <= recip;
    bc_rsq     <= rsq;
    bc_vector  <= {224{select_first}} & vector;
  end

  // Leaf bank and serializer events

  // The layer-1 step is prepared in cycle S+26. Its leaves are on the tile outputs in cycle S+35
  // and the serializer takes them in cycle X, S+37 plus the serializer wait. ser_start comes two
  // cycles early, in cycle X-2, because the reduction registers its selects and then the layer.
  logic [8:0]  lb_line;
  logic [11:0] ser_line;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lb_line  <= '0;
      ser_line <= '0;
      lb_bank  <= 1'b0;
      ser_bank <= 1'b0;
    end else begin
      lb_line  <= (lb_line >> 1) | (9'(step_last) << 8);
      ser_line <= (ser_line >> 1) | (step_last ? 12'b1 << (4'd8 + 4'(step_wait)) : 12'b0);
      lb_bank  <= lb_bank ^ lb_write;
      ser_bank <= ser_bank ^ ser_start;
    end
  end

  assign lb_write  = lb_line[0];
  assign ser_start = ser_line[0];

endmodule
