// R loader

module rloader (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       vec_ready,
  input  logic       accept,
  input  logic       dec_run,
  input  logic       dec_half,
  input  logic [7:0] dec_address,
  input  logic [1:0] dec_delay,
  input  logic [1:0] dec_context,
  output logic       rd_enable,
  output logic       rd_half,
  output logic [7:0] rd_address,
  output logic [2:0] load_word,
  output logic [1:0] load_context,
  output logic [1:0] half_reading
);

  // Read plan

  // Bit 0 of the plan is a read in the current cycle. A vector accepted at edge A reads its
  // three words in cycles A+d to A+d+2, so word 0 reaches the R set at edge S-1.
  logic [5:0] read_plan;
  logic [2:0] word_select;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_plan <= 6'b000000;
      load_word <= 3'b000;
    end else begin
      if (accept && dec_run) begin
        read_plan <= 6'b000111 << dec_delay;
      end else begin
        read_plan <= read_plan >> 1;
      end
      load_word <= read_plan[0] ? word_select : 3'b000;
    end
  end

  // Address and word select

  // These registers load on vec_ready alone to keep vec_valid off their enables. Without a
  // transfer the read plan stays empty, so the values are never used.
  always_ff @(posedge clk) begin
    if (vec_ready && dec_run) begin
      rd_address   <= dec_address;
      rd_half      <= dec_half;
      load_context <= dec_context;
      word_select  <= 3'b001;
    end else if (read_plan[0]) begin
      rd_address  <= rd_address + 8'd1;
      word_select <= word_select << 1;
    end
  end

  assign rd_enable = read_plan[0];

  // Reads outstanding on each half, up to the cycle in which the last word is registered
  logic reading;

  assign reading         = read_plan != 6'b000000 || load_word != 3'b000;
  assign half_reading[0] = reading && !rd_half;
  assign half_reading[1] = reading && rd_half;

endmodule
