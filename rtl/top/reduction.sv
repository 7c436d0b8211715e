// LLR reduction

module reduction #(
  parameter int NUM_TILES = 16
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      test_enable,
  input  logic                      lb_write,
  input  logic                      lb_bank,
  input  logic                      ser_start,
  input  logic                      ser_bank,
  input  logic [3:0]                cfg_shift,
  input  logic [6:0]                cfg_clip,
  input  logic [2*NUM_TILES-1:0]    bank_valid,
  input  logic [2*18*NUM_TILES-1:0] bank_metric,
  input  logic [2*48*NUM_TILES-1:0] bank_bits,
  output logic                      word_valid,
  output logic [47:0]               word_data,
  output logic                      word_last,
  output logic                      reduction_idle,
  output logic                      ev_completed
);

  localparam int PAIRS = NUM_TILES * (NUM_TILES - 1) / 2;

  // Bit pair(i, j) of an order vector, for i < j, is 1 when leaf i ranks ahead of leaf j, that is
  // when its metric is lower or equal. The ranking is a total order with ties to the lower index.
  function automatic int pair(input int i, input int j);
    return i * NUM_TILES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // Return the one-hot member that ranks ahead of every other member.
  function automatic logic [NUM_TILES-1:0] first_member(input logic [NUM_TILES-1:0] member,
                                                        input logic [PAIRS-1:0]     order);
    logic [NUM_TILES-1:0] first;
    for (int i = 0; i < NUM_TILES; i++) begin
      first[i] = member[i];
      for (int j = 0; j < i; j++) begin
        first[i] &= !member[j] || !order[pair(j, i)];
      end
      for (int j = i + 1; j < NUM_TILES; j++) begin
        first[i] &= !member[j] || order[pair(i, j)];
      end
    end
    return first;
  endfunction

  // Tiles t and t + NUM_TILES/2 face each other across the spine, and a group is two neighbouring
  // columns of them. The bank and layer selects are registered once for every tile or group.
  localparam int COLUMNS = NUM_TILES / 2;
  localparam int GROUPS  = (COLUMNS + 1) / 2;

  function automatic int group_of(input int tile);
    return (tile % COLUMNS) / 2;
  endfunction

  // Ranking, one cycle after the bank write

  logic rank_pending;
  logic rank_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rank_pending <= 1'b0;
    end else begin
      rank_pending <= lb_write;
    end
  end

  always_ff @(posedge clk) begin
    rank_bank <= lb_bank;
  end

  logic [17:0]      rank_metric [NUM_TILES];
  logic [PAIRS-1:0] rank_compare;

  // select the bank just written
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_rank_leaf
    assign rank_metric[t] = rank_bank ? bank_metric[18*(NUM_TILES + t) +: 18]
                                      : bank_metric[18*t +: 18];
  end

  // compare every pair of metrics
  for (genvar i = 0; i < NUM_TILES; i++) begin : g_compare_row
    for (genvar j = i + 1; j < NUM_TILES; j++) begin : g_compare
      assign rank_compare[pair(i, j)] = rank_metric[i] <= rank_metric[j];
    end
  end

  logic [PAIRS-1:0] rank_order [2];

  for (genvar b = 0; b < 2; b++) begin : g_rank
    logic             rank_clk;
    logic [PAIRS-1:0] order;

    // gate the ranking, open in reset
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((rank_pending && rank_bank == 1'(b)) || core_reset),
      .test_enable (test_enable),
      .gated_clk   (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      order <= rank_compare;
    end

    assign rank_order[b] = order;
  end

  // Serializer

  // ser_start and ser_bank arrive in cycle X-2. Each group registers its own one-hot select over
  // bank and layer from them, so no select net spans the banks and no layer multiplexer is needed.
  // The selected layer is then registered beside the search, so the flight from the banks has a
  // cycle of its own. A select shifts to the next layer every cycle and leaves after layer 8.
  logic [1:0][7:0] search_select [GROUPS];
  logic [1:0]      search_bank   [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    logic [1:0][7:0] next_select;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign next_select[b] = ser_start ? {7'd0, ser_bank == 1'(b)} : {search_select[g][b][6:0], 1'b0};
      assign search_bank[g][b] = |search_select[g][b];
    end

    // Load only while a search starts or runs. The copies then depend on their own state, which
    // keeps synthesis from merging them into one register.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        search_select[g] <= '0;
      end else if (ser_start || search_bank[g] != 2'b00) begin
        search_select[g] <= next_select;
      end
    end
  end

  logic select_active;
  logic select_last;

  assign select_active = search_bank[0] != 2'b00;
  assign select_last   = search_select[0][0][7] || search_select[0][1][7];

  // Layer window

  logic [5:0]           window_bits   [NUM_TILES];
  logic [NUM_TILES-1:0] window_valid;
  logic [1:0]           window_bank   [GROUPS];
  logic                 window_active;
  logic                 window_last;

  // register the layer bits of the selected bank
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_window
    localparam int G = group_of(t);

    logic [15:0] select_flat;
    logic [5:0]  selected_bits;

    // Index a flat copy of the select, because Icarus rejects loop variables as indices into
    // the packed two-dimensional select.
    assign select_flat = search_select[G];

    always_comb begin
      selected_bits = '0;
      for (int b = 0; b < 2; b++) begin
        for (int layer = 0; layer < 8; layer++) begin
          selected_bits |= {6{select_flat[8*b + layer]}} & bank_bits[48*(NUM_TILES*b + t) + 6*layer +: 6];
        end
      end
    end

    always_ff @(posedge clk) begin
      window_bits[t]  <= selected_bits;
      window_valid[t] <= (search_bank[G][0] && bank_valid[t]) || (search_bank[G][1] && bank_valid[NUM_TILES + t]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_window_bank
    always_ff @(posedge clk) begin
      window_bank[g] <= search_bank[g];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_active <= 1'b0;
    end else begin
      window_active <= select_active;
    end
  end

  always_ff @(posedge clk) begin
    window_last <= select_last;
  end

  // Minimum search per bit value

  logic [PAIRS-1:0] layer_order;

  // spread the order bits over the group selects
  for (genvar p = 0; p < PAIRS; p++) begin : g_layer_order
    localparam int G = p * GROUPS / PAIRS;

    assign layer_order[p] = (window_bank[G][0] && rank_order[0][p]) || (window_bank[G][1] && rank_order[1][p]);
  end

  // The best leaf is the first of the two minima of a bit, and the counter-hypothesis is the
  // other one. Searching both values at once keeps the best search off the serial path.
  logic [5:0][NUM_TILES-1:0] layer_first_zero;
  logic [5:0][NUM_TILES-1:0] layer_first_one;

  for (genvar k = 0; k < 6; k++) begin : g_search
    logic [NUM_TILES-1:0] member_zero;
    logic [NUM_TILES-1:0] member_one;

    for (genvar t = 0; t < NUM_TILES; t++) begin : g_member
      assign member_zero[t] = window_valid[t] && !window_bits[t][k];
      assign member_one[t]  = window_valid[t] && window_bits[t][k];
    end

    assign layer_first_zero[k] = first_member(member_zero, layer_order);
    assign layer_first_one[k]  = first_member(member_one, layer_order);
  end

  // Choice register

  logic                      choice_valid;
  logic                      choice_last;
  logic [1:0]                choice_select [NUM_TILES];
  logic [5:0][NUM_TILES-1:0] choice_zero;
  logic [5:0][NUM_TILES-1:0] choice_one;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= window_active;
    end
  end

  always_ff @(posedge clk) begin
    choice_last <= window_last;
    choice_zero <= layer_first_zero;
    choice_one  <= layer_first_one;
  end

  // Register a bank select for every tile, so that each select drives only its own tile's metric
  // read. A copy takes its own leaf's valid bit, which keeps synthesis from merging the copies. An
  // invalid leaf is never chosen, so its metric is not needed.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_choice_select
    localparam int G = group_of(t);

    always_ff @(posedge clk) begin
      choice_select[t] <= {window_bank[G][1] && bank_valid[NUM_TILES + t], window_bank[G][0] && bank_valid[t]};
    end
  end

  // Difference per bit

  logic [17:0] choice_metric [NUM_TILES];

  // The metrics are read from the bank one cycle after the search, so a bank must hold its
  // vector through cycle X+8. The issue schedule writes it again at X+11 at the earliest.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_choice_leaf
    assign choice_metric[t] = ({18{choice_select[t][0]}} & bank_metric[18*t +: 18])
                              | ({18{choice_select[t][1]}} & bank_metric[18*(NUM_TILES + t) +: 18]);
  end

  logic        difference_valid;
  logic        difference_last;
  logic [17:0] difference_magnitude [6];
  logic [5:0]  difference_negative;
  logic [5:0]  difference_clip;
  logic [5:0]  difference_zero;

  for (genvar k = 0; k < 6; k++) begin : g_difference
    logic [17:0] minimum_zero;
    logic [17:0] minimum_one;
    logic        found_zero;
    logic        found_one;
    logic [18:0] zero_ahead;
    logic [17:0] one_ahead;
    logic        best_one;

    // read both minima
    always_comb begin
      minimum_zero = '0;
      minimum_one  = '0;
      for (int t = 0; t < NUM_TILES; t++) begin
        minimum_zero |= choice_zero[k][t] ? choice_metric[t] : '0;
        minimum_one  |= choice_one[k][t]  ? choice_metric[t] : '0;
      end
    end

    assign found_zero = |choice_zero[k];
    assign found_one  = |choice_one[k];

    // subtract both ways and keep the one that is not negative
    assign zero_ahead = {1'b0, minimum_one} - {1'b0, minimum_zero};
    assign one_ahead  = minimum_zero - minimum_one;
    assign best_one   = zero_ahead[18];

    always_ff @(posedge clk) begin
      difference_magnitude[k] <= best_one ? one_ahead : zero_ahead[17:0];
      difference_negative[k]  <= found_one && (best_one || !found_zero);
      difference_clip[k]      <= !(found_zero && found_one);
      difference_zero[k]      <= !(found_zero || found_one);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_last <= choice_last;
  end

  // LLR format

  logic [3:0] format_shift;
  logic [6:0] format_clip;

  // Copy the static format fields beside the format logic, because each fans out to all six
  // LLRs and the register block sits elsewhere in the spine.
  always_ff @(posedge clk) begin
    format_shift <= cfg_shift;
    format_clip  <= cfg_clip;
  end

  // The format logic drives the output side without a register of its own. It takes about half
  // the cycle, and the rest is left for the flight to the east edge.
  for (genvar k = 0; k < 6; k++) begin : g_format
    logic [17:0] scaled;
    logic [6:0]  saturated;
    logic [6:0]  magnitude;
    logic [7:0]  llr;

    assign scaled    = difference_magnitude[k] >> format_shift;
    assign saturated = (|scaled[17:7]) ? 7'd127 : scaled[6:0];
    assign magnitude = difference_clip[k] ? format_clip : saturated;

    // sign by the best bit, zero without a valid leaf
    assign llr = difference_negative[k] ? -{1'b0, magnitude} : {1'b0, magnitude};

    assign word_data[8*k +: 8] = difference_zero[k] ? 8'd0 : llr;
  end

  assign word_valid     = difference_valid;
  assign word_last      = difference_last;
  assign ev_completed   = difference_valid && difference_last;
  assign reduction_idle = !ser_start && !select_active && !window_active && !choice_valid && !difference_valid;

endmodule
