// Bit length of an unsigned value

module cbf_bit_length #(
    parameter WIDTH = 36,
    parameter LENGTH = 6
) (
    input  wire [WIDTH-1:0]  value,
    output reg  [LENGTH-1:0] length
);

    integer i;

    // OR together the position of the one leading bit, so the depth grows with log(WIDTH)
    always @(*) begin
        length = {LENGTH{1'b0}};
        for (i = 0; i < WIDTH; i = i + 1) begin
            if (value[i] && ((value >> (i + 1)) == {WIDTH{1'b0}})) begin
                length = length | (i[LENGTH-1:0] + 1'b1);
            end
        end
    end

endmodule
