// LLR output buffer

module llr_output (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic [47:0] word_data,
  input  logic        word_last,
  input  logic        reduction_idle,
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [47:0] llr_data,
  output logic        llr_last,
  output logic        credit_return,
  output logic        ev_llr_word,
  output logic        out_empty
);

  // The output register is the 56th word, so 55 rows match the 56 output credits.
  localparam int ROWS = 55;

  logic [5:0]  write_row;
  logic [5:0]  read_row;
  logic [5:0]  count;
  logic        empty;
  logic [48:0] row_word [ROWS];

  assign empty = count == 6'd0;

  // Buffer rows

  // A row is written whenever a word arrives, even when the word bypasses the buffer. Only
  // write_row depends on llr_ready, which keeps the port input off the clock gate enables.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        row_clk;
    logic [48:0] stored;

    // gate the row, open in reset
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((word_valid && write_row == 6'(r)) || core_reset),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= {word_last, word_data};
    end

    assign row_word[r] = stored;
  end

  // Output register

  logic        load;
  logic [48:0] next_word;

  assign load      = !llr_valid || llr_ready;
  assign next_word = empty ? {word_last, word_data} : row_word[read_row];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      llr_valid <= 1'b0;
      llr_last  <= 1'b0;
      llr_data  <= '0;
    end else if (load) begin
      llr_valid <= !empty || word_valid;
      if (!empty || word_valid) begin
        {llr_last, llr_data} <= next_word;
      end
    end
  end

  // Pointers and count

  logic       push;
  logic       pop;
  logic [5:0] count_kept;
  logic [5:0] count_popped;

  assign push = word_valid && !(empty && load);
  assign pop  = load && !empty;

  // llr_ready selects between the two precomputed counts at the end of the path
  assign count_kept   = count + {5'd0, word_valid};
  assign count_popped = count - {5'd0, !word_valid};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_row <= 6'd0;
      read_row  <= 6'd0;
      count     <= 6'd0;
    end else begin
      if (push) begin
        write_row <= (write_row == 6'(ROWS - 1)) ? 6'd0 : write_row + 6'd1;
      end
      if (pop) begin
        read_row <= (read_row == 6'(ROWS - 1)) ? 6'd0 : read_row + 6'd1;
      end
      if (empty) begin
        count <= {5'd0, push};
      end else begin
        count <= load ? count_popped : count_kept;
      end
    end
  end

  // Word transferred

  logic sent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent <= 1'b0;
    end else begin
      sent <= llr_valid && llr_ready;
    end
  end

  assign credit_return = sent;
  assign ev_llr_word   = sent;
  assign out_empty     = reduction_idle && empty && !llr_valid;

endmodule
