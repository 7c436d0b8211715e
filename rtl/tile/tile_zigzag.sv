// Zigzag child selection

module tile_zigzag (
  input  logic [7:0] error_re,
  input  logic [7:0] error_im,
  input  logic [2:0] nearest_re,
  input  logic [2:0] nearest_im,
  input  logic [1:0] child,
  output logic [7:0] symbol,
  output logic [7:0] offset_re,
  output logic [7:0] offset_im
);

  logic       up_re;
  logic       up_im;
  logic [2:0] neighbour_re;
  logic [2:0] neighbour_im;
  logic [7:0] far_re;
  logic [7:0] far_im;
  logic [6:0] magnitude_re;
  logic [6:0] magnitude_im;
  logic       real_dominant;
  logic       move_re;
  logic       move_im;
  logic [2:0] point_re;
  logic [2:0] point_im;

  // Encode the point 2m + 1 = +-(4h + l) as {l negative, h = 2, h = 1, h negative}
  function automatic logic [3:0] encode(input logic [2:0] point);
    logic [1:0] magnitude;
    magnitude = point[2] ? ~point[1:0] : point[1:0];
    return {point[2] ^ magnitude[0], magnitude == 2'd3, magnitude == 2'd1 || magnitude == 2'd2, point[2]};
  endfunction

  // Step toward the error, or away from it at the outer points
  assign up_re = error_re[7] ? (nearest_re == 3'b100) : (nearest_re != 3'b011);
  assign up_im = error_im[7] ? (nearest_im == 3'b100) : (nearest_im != 3'b011);

  assign neighbour_re = up_re ? nearest_re + 3'd1 : nearest_re - 3'd1;
  assign neighbour_im = up_im ? nearest_im + 3'd1 : nearest_im - 3'd1;
  assign far_re       = up_re ? error_re - 8'd16 : error_re + 8'd16;
  assign far_im       = up_im ? error_im - 8'd16 : error_im + 8'd16;

  // Pick the dominant axis, real on a tie
  assign magnitude_re  = error_re[7] ? 7'(-error_re) : error_re[6:0];
  assign magnitude_im  = error_im[7] ? 7'(-error_im) : error_im[6:0];
  assign real_dominant = magnitude_re >= magnitude_im;

  // Move the axes that the k-th child needs
  assign move_re = (child == 2'd3) || (child == 2'd1 && real_dominant) || (child == 2'd2 && !real_dominant);
  assign move_im = (child == 2'd3) || (child == 2'd1 && !real_dominant) || (child == 2'd2 && real_dominant);

  assign point_re = move_re ? neighbour_re : nearest_re;
  assign point_im = move_im ? neighbour_im : nearest_im;
  assign symbol   = {encode(point_im), encode(point_re)};

  // Keep the distance from z to the chosen point, z - 8s
  assign offset_re = move_re ? far_re : error_re;
  assign offset_im = move_im ? far_im : error_im;

endmodule
