// 32-bit rotator

module cbf_rotate32 (
    input  [31:0] data,
    input  [4:0]  amount,
    output [31:0] rotated
);

    // Rotate left by amount
    wire [63:0] doubled = {data, data} << amount;

    assign rotated = doubled[63:32];

endmodule
