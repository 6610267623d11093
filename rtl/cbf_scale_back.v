// Scale a vectoring's magnitude back by its operand shift, rounding halves up

module cbf_scale_back (
  input  wire signed [17:0] value,
  input  wire [3:0]         shift,
  output wire signed [17:0] result
);

  // The bit below the kept ones decides the rounding
  wire signed [17:0] truncated = value >>> shift;
  wire [18:0]        below = {value, 1'b0} >> shift;

  assign result = truncated + {17'd0, below[0]};

endmodule
