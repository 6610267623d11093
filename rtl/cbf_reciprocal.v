// Reciprocal divider of the lane math stage

module cbf_reciprocal (
    input              clk,
    input              load,
    input              run,
    input      [17:0]  divisor,
    output     [17:0]  reciprocal
);

    // (2^34 + y) / (2 y) for y in [2^16, 2^17], one quotient bit per step from bit 16 down.
    // Bit 17 is set only for y = 2^16, whose quotient is exactly 2^17.
    reg [17:0] divisor_held;
    reg [19:0] remainder;
    reg [16:0] dividend_bits;
    reg [16:0] quotient;

    wire [20:0] partial = {remainder, dividend_bits[16]};
    wire [20:0] twice = {2'b00, divisor_held, 1'b0};
    wire        fits = (partial >= twice);
    wire [20:0] reduced = partial - twice;
    wire        exact = (divisor_held == 18'd65536);

    always @(posedge clk) begin
        if (load) begin
            divisor_held  <= divisor;
            remainder     <= {3'b001, 16'd0, divisor[17]};
            dividend_bits <= divisor[16:0];
            quotient      <= 17'd0;
        end else if (run) begin
            remainder     <= fits ? reduced[19:0] : partial[19:0];
            dividend_bits <= {dividend_bits[15:0], 1'b0};
            quotient      <= {quotient[15:0], fits};
        end
    end

    assign reciprocal = exact ? 18'd131072 : {1'b0, quotient};

endmodule
