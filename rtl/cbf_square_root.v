// Restoring square root of the lane math stage

module cbf_square_root (
    input              clk,
    input              load,
    input              run,
    input      [35:0]  radicand,
    output reg [18:0]  root
);

    // The root of 4 y has one bit more than the root of y, which gives the rounding bit
    reg [37:0] pairs;
    reg [20:0] remainder;

    wire [22:0] partial = {remainder, pairs[37:36]};
    wire [22:0] trial = {2'b00, root, 2'b01};
    wire        fits = (partial >= trial);
    wire [22:0] reduced = partial - trial;

    always @(posedge clk) begin
        if (load) begin
            pairs     <= {radicand, 2'b00};
            remainder <= 21'd0;
            root      <= 19'd0;
        end else if (run) begin
            pairs     <= {pairs[35:0], 2'b00};
            remainder <= fits ? reduced[20:0] : partial[20:0];
            root      <= {root[17:0], fits};
        end
    end

endmodule
