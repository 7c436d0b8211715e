// R store

module rstore (
  input  logic         clk,
  input  logic         wr_enable,
  input  logic         wr_half,
  input  logic [7:0]   wr_address,
  input  logic [255:0] wr_data,
  input  logic         rd_enable,
  input  logic         rd_half,
  input  logic [7:0]   rd_address,
  output logic [255:0] rd_data
);

  logic [255:0] half_data [2];

  // Two halves of four macros, each macro holding 64 bits of the word
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       write;
    logic       enable;
    logic [7:0] address;

    // A half is never read and written in the same cycle, because reads go to a complete half
    // and writes to the filling one.
    assign write   = wr_enable && wr_half == 1'(h);
    assign enable  = write || (rd_enable && rd_half == 1'(h));
    assign address = write ? wr_address : rd_address;

    for (genvar m = 0; m < 4; m++) begin : g_macro
      rstore_sram u_sram (
        .clk          (clk),
        .chip_enable  (enable),
        .write_enable (write),
        .address      (address),
        .write_data   (wr_data[64*m +: 64]),
        .read_data    (half_data[h][64*m +: 64])
      );
    end
  end

  // rd_half is held from the first read of a vector until after its last word is registered
  assign rd_data = rd_half ? half_data[1] : half_data[0];

endmodule
