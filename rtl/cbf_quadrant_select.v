// Quadrant of a vectoring operand

module cbf_quadrant_select (
  input  wire signed [17:0] x,
  input  wire signed [17:0] y,
  output reg  [1:0]         quadrant,
  output wire               on_axis
);

  wire x_zero = (x == 18'sd0);
  wire y_zero = (y == 18'sd0);
  wire x_negative = x[17];
  wire y_negative = y[17];

  // Hold the loop for a vector on an axis, the zero vector included
  assign on_axis = x_zero | y_zero;

  // Pick the quadrant [q pi/2, (q+1) pi/2) of the operand
  always @(*) begin
    if (x_zero & y_zero)
      quadrant = 2'd0;
    else if (~x_negative & ~x_zero & ~y_negative)
      quadrant = 2'd0;
    else if ((x_negative | x_zero) & ~y_negative & ~y_zero)
      quadrant = 2'd1;
    else if (x_negative & (y_negative | y_zero))
      quadrant = 2'd2;
    else
      quadrant = 2'd3;
  end

endmodule
