// R input and half control

module rmat_input (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_reset,
  input  logic         rmat_valid,
  output logic         rmat_ready,
  input  logic [255:0] rmat_data,
  input  logic         rmat_slot,
  input  logic         rmat_last,
  input  logic [1:0]   retire_request,
  input  logic [1:0]   half_reading,
  output logic [3:0]   half_state,
  output logic [1:0]   half_tag,
  output logic [1:0]   half_retiring,
  output logic         half1_older,
  output logic         wr_enable,
  output logic         wr_half,
  output logic [7:0]   wr_address,
  output logic [255:0] wr_data,
  output logic         ev_slot_length,
  output logic         ev_word_dropped,
  output logic         ev_tag_repeated
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID   = 2'd2;
  localparam logic [1:0] BAD     = 2'd3;

  localparam logic [8:0] SLOT_WORDS = 9'd207;
  localparam logic [8:0] HALF_WORDS = 9'd256;

  // Port registers beside the pins

  logic         word_valid;
  logic         word_slot;
  logic         word_last;
  logic [255:0] word_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rmat_valid && rmat_ready;
    end
  end

  // The data register loads every cycle and is used only in the cycle after a transfer
  always_ff @(posedge clk) begin
    word_slot <= rmat_slot;
    word_last <= rmat_last;
    word_data <= rmat_data;
  end

  // Half state

  logic [1:0] state [2];
  logic [1:0] tag;
  logic [1:0] retiring;
  logic       older;
  logic [8:0] fill_count;

  // Word placement

  logic [1:0] free;
  logic       filling;
  logic       fill_half;
  logic       append;
  logic       close;
  logic       can_open;
  logic       open_half;
  logic       open;
  logic       target;
  logic       overflow;
  logic       finish;
  logic       finish_good;
  logic       repeated;
  logic [8:0] count_next;

  assign free[0]   = state[0] == FREE;
  assign free[1]   = state[1] == FREE;
  assign filling   = state[0] == FILLING || state[1] == FILLING;
  assign fill_half = state[1] == FILLING;

  // append a word of the filling half's tag and close that half on any other tag
  assign append = word_valid && filling && word_slot == tag[fill_half];
  assign close  = word_valid && filling && word_slot != tag[fill_half];

  // open a free half for any other word, the lower one first
  assign can_open  = filling ? free[!fill_half] : free != 2'b00;
  assign open_half = filling ? !fill_half : !free[0];
  assign open      = word_valid && !append && can_open;

  assign target   = append ? fill_half : open_half;
  assign overflow = append && fill_count == HALF_WORDS;

  always_comb begin
    count_next = fill_count;
    if (open) begin
      count_next = 9'd1;
    end else if (append && !overflow) begin
      count_next = fill_count + 9'd1;
    end
  end

  // complete the target half on rmat_last
  assign finish      = (append || open) && word_last;
  assign finish_good = finish && count_next == SLOT_WORDS;
  assign repeated    = finish_good && state[!target][1] && !retiring[!target]
                       && tag[!target] == word_slot;

  // Next half state

  logic [1:0] state_next [2];
  logic [1:0] tag_next;
  logic [1:0] retiring_next;
  logic       older_next;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_next[h]    = state[h];
      tag_next[h]      = tag[h];
      retiring_next[h] = retiring[h];

      // close, open and complete
      if (close && fill_half == 1'(h)) begin
        state_next[h] = BAD;
      end
      if (open && open_half == 1'(h)) begin
        state_next[h] = FILLING;
        tag_next[h]   = word_slot;
      end
      if (finish && target == 1'(h)) begin
        state_next[h] = finish_good ? VALID : BAD;
      end

      // retire an older half once the newer slot starts or its tag repeats
      if ((retire_request[h] || (repeated && target != 1'(h))) && state[h][1] && !retiring[h]) begin
        retiring_next[h] = 1'b1;
      end

      // A vector whose tag matches the newer half can itself run on the older one, so the
      // release waits until that vector's last word is registered.
      if (retiring[h] && !half_reading[h]) begin
        state_next[h]    = FREE;
        retiring_next[h] = 1'b0;
      end
    end
  end

  always_comb begin
    older_next = older;
    if (finish) begin
      older_next = !target;
    end else if (close) begin
      older_next = !fill_half;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state[0] <= FREE;
      state[1] <= FREE;
      tag      <= 2'b00;
      retiring <= 2'b00;
      older    <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      tag      <= tag_next;
      retiring <= retiring_next;
      older    <= older_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_count <= 9'd0;
    end else if (append || open) begin
      fill_count <= count_next;
    end
  end

  // Ready register

  // The word that transfers at the next edge is not known yet, and a word with rmat_last or a
  // new tag can complete up to two halves. rmat_ready therefore stays high through a transfer
  // only while both halves are free, and otherwise takes one word in two cycles.
  logic free_after;
  logic both_free_after;
  logic place_after;

  assign free_after      = state_next[0] == FREE || state_next[1] == FREE;
  assign both_free_after = state_next[0] == FREE && state_next[1] == FREE;
  assign place_after     = free_after || state_next[0] == FILLING || state_next[1] == FILLING;

  // The ready register takes the reset one edge before the rest of the core
  always_ff @(posedge clk) begin
    if (port_reset || core_reset) begin
      rmat_ready <= 1'b0;
    end else if (rmat_valid && rmat_ready) begin
      rmat_ready <= both_free_after;
    end else begin
      rmat_ready <= place_after;
    end
  end

  // Write port

  assign wr_enable  = (append && !overflow) || open;
  assign wr_half    = target;
  assign wr_address = open ? 8'd0 : fill_count[7:0];
  assign wr_data    = word_data;

  // Error events

  // A word with a new tag and rmat_last closes the old half and completes a one-word half, so it
  // counts two slot-length errors. The second one is passed on in the next cycle.
  logic [1:0] length_errors;
  logic [1:0] length_pending;
  logic [1:0] length_total;

  assign length_errors = 2'(close) + 2'(finish && !finish_good);
  assign length_total  = length_pending + length_errors;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      length_pending  <= 2'd0;
      ev_slot_length  <= 1'b0;
      ev_word_dropped <= 1'b0;
      ev_tag_repeated <= 1'b0;
    end else begin
      length_pending  <= length_total - 2'(length_total != 2'd0);
      ev_slot_length  <= length_total != 2'd0;
      ev_word_dropped <= overflow || (word_valid && !append && !can_open);
      ev_tag_repeated <= repeated;
    end
  end

  // Status

  assign half_state    = {state[1], state[0]};
  assign half_tag      = tag;
  assign half_retiring = retiring;
  assign half1_older   = older;

endmodule
