// Rotation follower of a vectoring loop

module cbf_rotation_follower (
  input  wire               clk,
  input  wire               load,
  input  wire               run,
  input  wire               clockwise,
  input  wire signed [17:0] load_a,
  input  wire signed [17:0] load_b,
  output wire signed [17:0] a,
  output wire signed [17:0] b
);

  reg signed [17:0] a_reg;
  reg signed [17:0] b_reg;

  // Keep a local copy of the iteration index to limit its fanout
  reg [3:0]         iteration;

  // Apply the loop's micro-rotation
  wire signed [17:0] a_shifted = a_reg >>> iteration;
  wire signed [17:0] b_shifted = b_reg >>> iteration;
  wire [17:0] a_next;
  wire [17:0] b_next;

  cbf_prefix_adder u_a_adder (
    .a(a_reg),
    .b(clockwise ? b_shifted : ~b_shifted),
    .carry_in(~clockwise),
    .sum(a_next)
  );

  cbf_prefix_adder u_b_adder (
    .a(b_reg),
    .b(clockwise ? ~a_shifted : a_shifted),
    .carry_in(clockwise),
    .sum(b_next)
  );

  always @(posedge clk) begin
    if (load) begin
      a_reg <= load_a;
      b_reg <= load_b;
      iteration <= 4'd0;
    end else if (run) begin
      a_reg <= $signed(a_next);
      b_reg <= $signed(b_next);
      iteration <= iteration + 4'd1;
    end
  end

  assign a = a_reg;
  assign b = b_reg;

endmodule
