// Operand scaling of a vectoring: shift both parts left until the larger reaches bit 14

module cbf_operand_scale (
  input  wire signed [17:0] x_read,
  input  wire signed [17:0] y_read,
  input  wire signed [17:0] x,
  input  wire signed [17:0] y,
  output wire [3:0]         shift,
  output wire signed [17:0] x_scaled,
  output wire signed [17:0] y_scaled
);

  // The shift comes from the operand as read, beside the quadrant
  // pre-rotation, which only swaps and negates the parts. Inverting a negative
  // part gives its magnitude less one, so the larger part ends at or below 2^15.
  wire [17:0] x_size = x_read ^ {18{x_read[17]}};
  wire [17:0] y_size = y_read ^ {18{y_read[17]}};
  wire [17:0] either = x_size | y_size;
  wire [3:0]  length;

  cbf_bit_length #(.WIDTH(15), .LENGTH(4)) u_length (
    .value(either[14:0]),
    .length(length)
  );

  // No shift when a part already reaches bit 15
  assign shift = (either[17:15] != 3'd0) ? 4'd0 : 4'd15 - length;

  assign x_scaled = x <<< shift;
  assign y_scaled = y <<< shift;

endmodule
