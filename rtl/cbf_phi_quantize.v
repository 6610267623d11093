// Codebook quantizer of a phi angle

module cbf_phi_quantize (
  input  wire [1:0]         codebook,
  input  wire [1:0]         quadrant,
  input  wire [8:0]         angle,
  output reg  [8:0]         index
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

  // Keep the top bits, which wraps modulo 2 pi
  always @(*) begin
    case (codebook)
      2'd0:    index = {5'd0, quadrant, residual[15:14]};
      2'd1:    index = {3'd0, quadrant, residual[15:12]};
      2'd2:    index = {2'd0, quadrant, residual[15:11]};
      default: index = {quadrant, residual[15:9]};
    endcase
  end

endmodule
