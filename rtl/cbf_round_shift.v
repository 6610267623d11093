// Signed shift with round-half-up

module cbf_round_shift #(
    parameter IN = 36,
    parameter OUT = 32
) (
    input  wire signed [IN-1:0]  value,
    input  wire signed [6:0]     shift,
    output wire signed [OUT-1:0] result
);

    wire       right = (shift > 7'sd0);
    wire [5:0] right_less = shift[5:0] - 6'd1;
    wire [5:0] left_amount = -shift[5:0];

    // Shift by one less, then add the half and drop one bit, so the adder is only as wide as the result
    wire signed [IN-1:0] truncated = value >>> right_less;
    wire signed [OUT:0]  halves = truncated[OUT:0];
    wire signed [OUT:0]  rounded = halves + {{OUT{1'b0}}, 1'b1};
    wire signed [IN-1:0] shifted_left = value <<< left_amount;

    assign result = right ? rounded[OUT:1] : shifted_left[OUT-1:0];

endmodule
