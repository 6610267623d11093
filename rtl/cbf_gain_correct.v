// CORDIC gain correction by shift and add

module cbf_gain_correct (
  input  wire               clk,
  input  wire signed [17:0] value,
  output wire signed [17:0] corrected
);

  reg signed [17:0] high_reg;
  reg signed [9:0]  low_reg;

  // Sum the small terms in ten bits, which hold their range of +-296
  wire signed [9:0] by_512 = {value[17], value[17:9]};
  wire signed [9:0] by_4096 = {{4{value[17]}}, value[17:12]};
  wire signed [9:0] by_16384 = {{6{value[17]}}, value[17:14]};

  // Form 1/2 + 1/8 - 1/64 and 1/16384 - 1/512 - 1/4096
  always @(posedge clk) begin
    high_reg <= (value >>> 1) + (value >>> 3) - (value >>> 6);
    low_reg <= by_16384 - by_512 - by_4096;
  end

  // Sum to 0.6072388, just below 1/K
  assign corrected = high_reg + {{8{low_reg[9]}}, low_reg};

endmodule
