// Displacement of one vector over the projection phase, with a flag for the coverage range.
module vector_projector #(
  parameter bit OLDER = 1'b0,    // older field: the multiplier is phase + 256
  parameter bit SATURATE = 1'b0  // clip dx and dy to +-127 instead of keeping the low byte
) (
  input  logic [4:0]  digit_one,       // radix-4 digits of the phase
  input  logic [4:0]  digit_two,
  input  logic [4:0]  digit_negative,
  input  logic [12:0] mv_x,
  input  logic [11:0] mv_y,
  output logic [7:0]  dx,
  output logic [7:0]  dy,
  output logic        near,    // both displacements within +-127 quarter pixels
  output logic        near_y
);

  // PARTIAL PRODUCTS
  // Radix-4 Booth rows over the phase digits. A negative row is inverted and its
  // +1 enters through negative_bits. Each row is added with its sign bit inverted
  // instead of sign-extended, and the constants this leaves are folded into
  // OFFSET_X and OFFSET_Y. The product fits in 23 bits.
  logic [22:0] row_x [5];
  logic [22:0] row_y [5];
  logic [22:0] negative_bits;

  for (genvar digit = 0; digit < 5; digit++) begin : booth_row
    logic [14:0] magnitude_x;
    logic [13:0] magnitude_y;
    logic [14:0] signed_x;
    logic [13:0] signed_y;

    assign magnitude_x = digit_one[digit] ? {{2{mv_x[12]}}, mv_x}
                       : digit_two[digit] ? {mv_x[12], mv_x, 1'b0}
                       : 15'd0;
    assign magnitude_y = digit_one[digit] ? {{2{mv_y[11]}}, mv_y}
                       : digit_two[digit] ? {mv_y[11], mv_y, 1'b0}
                       : 14'd0;

    assign signed_x = magnitude_x ^ {15{digit_negative[digit]}};
    assign signed_y = magnitude_y ^ {14{digit_negative[digit]}};
    assign row_x[digit] = 23'({~signed_x[14], signed_x[13:0]}) << (2 * digit);
    assign row_y[digit] = 23'({~signed_y[13], signed_y[12:0]}) << (2 * digit);
  end

  assign negative_bits = {14'd0, digit_negative[4], 1'b0, digit_negative[3], 1'b0, digit_negative[2], 1'b0,
                          digit_negative[1], 1'b0, digit_negative[0]};

  // SUM
  // The older field adds mv << 8 (multiplier phase + 256) in the same form.
  localparam logic [22:0] OFFSET_X = 23'(128 - 'h554000 - (OLDER ? 'h100000 : 0));
  localparam logic [22:0] OFFSET_Y = 23'(128 - 'h2AA000 - (OLDER ? 'h080000 : 0));

  logic [22:0] older_x;
  logic [22:0] older_y;
  logic [22:0] product_x;
  logic [22:0] product_y;
  logic [14:0] rounded_x;
  logic [14:0] rounded_y;

  assign older_x = OLDER ? {2'b00, ~mv_x[12], mv_x[11:0], 8'd0} : 23'd0;
  assign older_y = OLDER ? {3'b000, ~mv_y[11], mv_y[10:0], 8'd0} : 23'd0;
  assign product_x = row_x[0] + row_x[1] + row_x[2] + row_x[3] + row_x[4] + older_x + negative_bits + OFFSET_X;
  assign product_y = row_y[0] + row_y[1] + row_y[2] + row_y[3] + row_y[4] + older_y + negative_bits + OFFSET_Y;
  assign rounded_x = 15'(product_x >> 8);
  assign rounded_y = 15'(product_y >> 8);

  // RANGE
  // A displacement beyond +-127 quarter pixels never covers any sub-block of the
  // window, so the window keeps the low byte and one flag instead of a clipped value.
  // The own block's row is clipped, because a hole needs the side its block moves to.
  logic near_x;

  assign near_x = rounded_x[14:7] == {8{rounded_x[14]}};
  assign near_y = rounded_y[14:7] == {8{rounded_y[14]}};
  assign near = near_x && near_y;

  if (SATURATE) begin : clipped
    assign dx = near_x ? rounded_x[7:0] : {rounded_x[14], {7{~rounded_x[14]}}};
    assign dy = near_y ? rounded_y[7:0] : {rounded_y[14], {7{~rounded_y[14]}}};
  end else begin : low_byte
    assign dx = rounded_x[7:0];
    assign dy = rounded_y[7:0];
  end

endmodule
