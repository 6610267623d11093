// Parallel-prefix adder of the vectoring loop

module cbf_prefix_adder (
  input  wire [17:0] a,
  input  wire [17:0] b,
  input  wire        carry_in,
  output wire [17:0] sum
);

  wire [17:0] propagate = a ^ b;

  // Combine spans of 1, 2, 4, 8 and 16 bits (Kogge-Stone), in place from
  // the top bit down so that each step reads the previous level
  reg [17:0] group_generate;
  reg [17:0] group_propagate;
  integer span;
  integer position;
  always @(*) begin
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (span = 1; span < 18; span = span * 2) begin
      for (position = 17; position >= span; position = position - 1) begin
        group_generate[position] = group_generate[position] |
                                   (group_propagate[position] & group_generate[position - span]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - span];
      end
    end
  end

  // Form the sum from the carries into each bit
  assign sum = propagate ^ {group_generate[16:0], carry_in};

endmodule
