// Complex multiply-accumulate of the lane math stage

module cbf_complex_mac (
    input                    clk,
    input                    rst,
    input                    issue,
    input      [1:0]         mode,
    input                    clear,
    input                    scale,
    input      signed [17:0] x_re,
    input      signed [17:0] x_im,
    input      signed [11:0] y_re,
    input      signed [11:0] y_im,
    output reg signed [35:0] acc_re,
    output reg signed [35:0] acc_im
);

    localparam MODE_MUL  = 2'd0;
    localparam MODE_MULC = 2'd1;
    localparam MODE_POW  = 2'd2;

    reg [3:0] valid;

    // Operand registers, one pair per multiplier; power mode squares the tone entries
    wire               power = (mode == MODE_POW);
    wire signed [17:0] y_re_wide = {{6{y_re[11]}}, y_re};
    wire signed [17:0] y_im_wide = {{6{y_im[11]}}, y_im};

    reg signed [17:0] a0;
    reg signed [17:0] a1;
    reg signed [17:0] a2;
    reg signed [17:0] a3;
    reg signed [11:0] b0;
    reg signed [11:0] b1;
    reg signed [11:0] b2;
    reg signed [11:0] b3;
    reg [1:0]         mode_0;
    reg               clear_0;
    reg               scale_0;

    always @(posedge clk) begin
        a0      <= x_re;
        b0      <= power ? x_re[11:0] : y_re;
        a1      <= x_im;
        b1      <= power ? x_im[11:0] : y_im;
        a2      <= power ? y_re_wide : x_re;
        b2      <= power ? y_re : y_im;
        a3      <= power ? y_im_wide : x_im;
        b3      <= power ? y_im : y_re;
        mode_0  <= mode;
        clear_0 <= clear;
        scale_0 <= scale;
    end

    // Multiply stage 1: halves of the second operand
    reg signed [24:0] low0;
    reg signed [24:0] low1;
    reg signed [24:0] low2;
    reg signed [24:0] low3;
    reg signed [23:0] high0;
    reg signed [23:0] high1;
    reg signed [23:0] high2;
    reg signed [23:0] high3;
    reg [1:0]         mode_1;
    reg               clear_1;
    reg               scale_1;

    always @(posedge clk) begin
        low0    <= a0 * $signed({1'b0, b0[5:0]});
        low1    <= a1 * $signed({1'b0, b1[5:0]});
        low2    <= a2 * $signed({1'b0, b2[5:0]});
        low3    <= a3 * $signed({1'b0, b3[5:0]});
        high0   <= a0 * $signed(b0[11:6]);
        high1   <= a1 * $signed(b1[11:6]);
        high2   <= a2 * $signed(b2[11:6]);
        high3   <= a3 * $signed(b3[11:6]);
        mode_1  <= mode_0;
        clear_1 <= clear_0;
        scale_1 <= scale_0;
    end

    // Multiply stage 2: join the halves
    reg signed [29:0] product0;
    reg signed [29:0] product1;
    reg signed [29:0] product2;
    reg signed [29:0] product3;
    reg [1:0]         mode_2;
    reg               clear_2;
    reg               scale_2;

    always @(posedge clk) begin
        product0 <= $signed({high0, 6'd0}) + $signed({{5{low0[24]}}, low0});
        product1 <= $signed({high1, 6'd0}) + $signed({{5{low1[24]}}, low1});
        product2 <= $signed({high2, 6'd0}) + $signed({{5{low2[24]}}, low2});
        product3 <= $signed({high3, 6'd0}) + $signed({{5{low3[24]}}, low3});
        mode_2   <= mode_1;
        clear_2  <= clear_1;
        scale_2  <= scale_1;
    end

    // Form the real and imaginary parts
    wire signed [30:0] p0 = {product0[29], product0};
    wire signed [30:0] p1 = {product1[29], product1};
    wire signed [30:0] p2 = {product2[29], product2};
    wire signed [30:0] p3 = {product3[29], product3};

    reg signed [30:0] sum_re;
    reg signed [30:0] sum_im;
    reg               clear_3;
    reg               scale_3;

    always @(posedge clk) begin
        sum_re  <= (mode_2 == MODE_MUL) ? p0 - p1 : p0 + p1;
        sum_im  <= (mode_2 == MODE_MULC) ? p3 - p2 : p2 + p3;
        clear_3 <= clear_2;
        scale_3 <= scale_2;
    end

    // Accumulate, with the high half of a wide operand weighted by 64
    wire signed [35:0] add_re = scale_3 ? {sum_re[29:0], 6'd0} : {{5{sum_re[30]}}, sum_re};
    wire signed [35:0] add_im = scale_3 ? {sum_im[29:0], 6'd0} : {{5{sum_im[30]}}, sum_im};

    always @(posedge clk) begin
        if (valid[3]) begin
            acc_re <= clear_3 ? add_re : acc_re + add_re;
            acc_im <= clear_3 ? add_im : acc_im + add_im;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            valid <= 4'd0;
        end else begin
            valid <= {valid[2:0], issue};
        end
    end

endmodule
