// Vectoring loop of the angle engine

module cbf_vectoring_loop (
  input  wire               clk,
  input  wire               load,
  input  wire               run,
  input  wire signed [17:0] load_x,
  input  wire signed [17:0] load_y,
  output wire signed [17:0] x,
  output wire [8:0]         angle,
  output wire               clockwise
);

  reg signed [17:0] x_reg;
  reg signed [17:0] y_reg;
  reg signed [17:0] angle_reg;
  reg [3:0]         iteration;
  reg signed [17:0] step;

  // Look up atan(2^-i) in units of 2 pi / 2^18
  always @(*) begin
    case (iteration)
      4'd0:    step = 18'sd32768;
      4'd1:    step = 18'sd19344;
      4'd2:    step = 18'sd10221;
      4'd3:    step = 18'sd5188;
      4'd4:    step = 18'sd2604;
      4'd5:    step = 18'sd1303;
      4'd6:    step = 18'sd652;
      4'd7:    step = 18'sd326;
      4'd8:    step = 18'sd163;
      4'd9:    step = 18'sd81;
      4'd10:   step = 18'sd41;
      4'd11:   step = 18'sd20;
      default: step = 18'sd0;
    endcase
  end

  // Shift by the iteration index
  wire signed [17:0] x_shifted = x_reg >>> iteration;
  wire signed [17:0] y_shifted = y_reg >>> iteration;

  // Rotate towards the x axis as the sign of y decides
  assign clockwise = ~y_reg[17];

  wire [17:0] x_next;
  wire [17:0] y_next;

  cbf_prefix_adder u_x_adder (
    .a(x_reg),
    .b(clockwise ? y_shifted : ~y_shifted),
    .carry_in(~clockwise),
    .sum(x_next)
  );

  cbf_prefix_adder u_y_adder (
    .a(y_reg),
    .b(clockwise ? ~x_shifted : x_shifted),
    .carry_in(clockwise),
    .sum(y_next)
  );

  wire signed [17:0] angle_next = clockwise ? angle_reg + step : angle_reg - step;

  always @(posedge clk) begin
    if (load) begin
      x_reg <= load_x;
      y_reg <= load_y;
      angle_reg <= 18'sd0;
      iteration <= 4'd0;
    end else if (run) begin
      x_reg <= $signed(x_next);
      y_reg <= $signed(y_next);
      angle_reg <= angle_next;
      iteration <= iteration + 4'd1;
    end
  end

  assign x = x_reg;

  // Pass only the top bits, which are all the quantizer needs
  assign angle = angle_reg[17:9];

endmodule
