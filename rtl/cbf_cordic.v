// Iterative circular CORDIC of the lane math stage

module cbf_cordic (
    input                    clk,
    input                    rst,
    input                    start,
    input                    rotate,
    input      signed [17:0] x_in,
    input      signed [17:0] y_in,
    input      signed [19:0] z_in,
    output wire signed [17:0] x_out,
    output wire signed [17:0] y_out,
    output reg  signed [19:0] z
);

    reg signed [19:0] x;
    reg signed [19:0] y;
    reg               rotating;
    reg               running;
    reg [4:0]         iteration;
    reg signed [19:0] step;

    // Look up atan(2^-i) in units of pi / 2^17
    always @(*) begin
        case (iteration)
            5'd0:    step = 20'sd32768;
            5'd1:    step = 20'sd19344;
            5'd2:    step = 20'sd10221;
            5'd3:    step = 20'sd5188;
            5'd4:    step = 20'sd2604;
            5'd5:    step = 20'sd1303;
            5'd6:    step = 20'sd652;
            5'd7:    step = 20'sd326;
            5'd8:    step = 20'sd163;
            5'd9:    step = 20'sd81;
            5'd10:   step = 20'sd41;
            5'd11:   step = 20'sd20;
            5'd12:   step = 20'sd10;
            5'd13:   step = 20'sd5;
            5'd14:   step = 20'sd3;
            default: step = 20'sd1;
        endcase
    end

    // Choose the direction of the micro-rotation
    wire               clockwise = rotating ? z[19] : ~y[19];
    wire signed [19:0] x_shift = x >>> iteration;
    wire signed [19:0] y_shift = y >>> iteration;

    // A zero vector is left as it is, so its angle is the preset one
    wire zero_vector = (x_in == 18'sd0) && (y_in == 18'sd0) && !rotate;

    always @(posedge clk) begin
        if (start) begin
            x <= {x_in, 2'b00};
            y <= {y_in, 2'b00};
            z <= z_in;
        end else if (running) begin
            x <= clockwise ? x + y_shift : x - y_shift;
            y <= clockwise ? y - x_shift : y + x_shift;
            z <= clockwise ? z + step : z - step;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            running   <= 1'b0;
            rotating  <= 1'b0;
            iteration <= 5'd0;
        end else if (start) begin
            running   <= !zero_vector;
            rotating  <= rotate;
            iteration <= 5'd0;
        end else if (running) begin
            iteration <= iteration + 5'd1;
            if (iteration == 5'd16) begin
                running <= 1'b0;
            end
        end
    end

    // Drop the guard bits with rounding
    wire signed [19:0] x_round = x + 20'sd2;
    wire signed [19:0] y_round = y + 20'sd2;
    assign x_out = x_round[19:2];
    assign y_out = y_round[19:2];

endmodule
