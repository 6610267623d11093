// Codebook quantizer of a psi angle

module cbf_psi_quantize (
  input  wire [1:0]         codebook,
  input  wire [1:0]         quadrant,
  input  wire [8:0]         angle,
  output reg  [6:0]         index
);

  // Clamp the residual to its quadrant
  reg [15:9] residual;
  always @(*) begin
    if (angle[8])
      residual = 7'd0;
    else if (angle[7])
      residual = 7'h7f;
    else
      residual = angle[6:0];
  end

  // Keep the top bits, saturating outside [0, pi/2)
  always @(*) begin
    if (quadrant == 2'd0) begin
      case (codebook)
        2'd0:    index = {5'd0, residual[15:14]};
        2'd1:    index = {3'd0, residual[15:12]};
        2'd2:    index = {2'd0, residual[15:11]};
        default: index = residual[15:9];
      endcase
    end else if (quadrant == 2'd1) begin
      case (codebook)
        2'd0:    index = 7'd3;
        2'd1:    index = 7'd15;
        2'd2:    index = 7'd31;
        default: index = 7'd127;
      endcase
    end else begin
      index = 7'd0;
    end
  end

endmodule
