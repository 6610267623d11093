// Exact rotation by a multiple of pi/2

module cbf_quadrant_rotate (
  input  wire [1:0]         quadrant,
  input  wire signed [17:0] x,
  input  wire signed [17:0] y,
  output reg  signed [17:0] x_rotated,
  output reg  signed [17:0] y_rotated
);

  wire signed [17:0] x_negated = -x;
  wire signed [17:0] y_negated = -y;

  // Rotate by -quadrant * pi/2
  always @(*) begin
    case (quadrant)
      2'd0: begin
        x_rotated = x;
        y_rotated = y;
      end
      2'd1: begin
        x_rotated = y;
        y_rotated = x_negated;
      end
      2'd2: begin
        x_rotated = x_negated;
        y_rotated = y_negated;
      end
      default: begin
        x_rotated = y_negated;
        y_rotated = x;
      end
    endcase
  end

endmodule
