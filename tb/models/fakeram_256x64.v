// Plain-write model of fakeram_256x64

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer word;

  always @(posedge clk) begin
    // poison everything on an unknown control
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (word = 0; word < WORD_DEPTH; word = word + 1)
        mem[word] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
      $display("%m: unknown control at %0t (ce_in=%b we_in=%b addr_in=%h)", $time, ce_in, we_in, addr_in);
    end

    // replace the word and read the old contents
    else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end

    // The macro output is not held without chip enable, so the model drives X to expose a
    // read that is sampled a cycle too late.
    else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
