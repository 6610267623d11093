// Complex multiply-accumulate of the lane math stage

module cbf_complex_mac (
    input                    clk,
    input                    rst,
    input                    issue,
    input      [1:0]         mode,
    input                    clear,
    input      [5:0]         shift,
    input      signed [19:0] x_re,
    input      signed [19:0] x_im,
    input      signed [18:0] y_re,
    input      signed [18:0] y_im,
    output reg signed [63:0] acc_re,
    output reg signed [63:0] acc_im
);

    localparam MODE_MUL  = 2'd0;
    localparam MODE_MULC = 2'd1;
    localparam MODE_POW  = 2'd2;

    reg [3:0] valid;

    // Operand registers, one pair per multiplier; power mode squares each part
    wire               power = (mode == MODE_POW);
    wire signed [19:0] y_re_wide = {y_re[18], y_re};
    wire signed [19:0] y_im_wide = {y_im[18], y_im};

    reg signed [19:0] a0;
    reg signed [19:0] a1;
    reg signed [19:0] a2;
    reg signed [19:0] a3;
    reg signed [18:0] b0;
    reg signed [18:0] b1;
    reg signed [18:0] b2;
    reg signed [18:0] b3;
    reg [1:0]         mode_0;
    reg               clear_0;
    reg [5:0]         shift_0;

    always @(posedge clk) begin
        a0      <= x_re;
        b0      <= power ? x_re[18:0] : y_re;
        a1      <= x_im;
        b1      <= power ? x_im[18:0] : y_im;
        a2      <= power ? y_re_wide : x_re;
        b2      <= power ? y_re : y_im;
        a3      <= power ? y_im_wide : x_im;
        b3      <= power ? y_im : y_re;
        mode_0  <= mode;
        clear_0 <= clear;
        shift_0 <= shift;
    end

    // Multiply stage 1: three six-bit slices of the second operand
    reg signed [26:0] low0;
    reg signed [26:0] low1;
    reg signed [26:0] low2;
    reg signed [26:0] low3;
    reg signed [26:0] mid0;
    reg signed [26:0] mid1;
    reg signed [26:0] mid2;
    reg signed [26:0] mid3;
    reg signed [26:0] high0;
    reg signed [26:0] high1;
    reg signed [26:0] high2;
    reg signed [26:0] high3;
    reg [1:0]         mode_1;
    reg               clear_1;
    reg [5:0]         shift_1;

    always @(posedge clk) begin
        low0    <= a0 * $signed({1'b0, b0[5:0]});
        low1    <= a1 * $signed({1'b0, b1[5:0]});
        low2    <= a2 * $signed({1'b0, b2[5:0]});
        low3    <= a3 * $signed({1'b0, b3[5:0]});
        mid0    <= a0 * $signed({1'b0, b0[11:6]});
        mid1    <= a1 * $signed({1'b0, b1[11:6]});
        mid2    <= a2 * $signed({1'b0, b2[11:6]});
        mid3    <= a3 * $signed({1'b0, b3[11:6]});
        high0   <= a0 * $signed(b0[18:12]);
        high1   <= a1 * $signed(b1[18:12]);
        high2   <= a2 * $signed(b2[18:12]);
        high3   <= a3 * $signed(b3[18:12]);
        mode_1  <= mode_0;
        clear_1 <= clear_0;
        shift_1 <= shift_0;
    end

    // Multiply stage 2: join the slices
    reg signed [38:0] product0;
    reg signed [38:0] product1;
    reg signed [38:0] product2;
    reg signed [38:0] product3;
    reg [1:0]         mode_2;
    reg               clear_2;
    reg [5:0]         shift_2;

    always @(posedge clk) begin
        product0 <= $signed({high0, 12'd0}) + $signed({{6{mid0[26]}}, mid0, 6'd0}) + $signed({{12{low0[26]}}, low0});
        product1 <= $signed({high1, 12'd0}) + $signed({{6{mid1[26]}}, mid1, 6'd0}) + $signed({{12{low1[26]}}, low1});
        product2 <= $signed({high2, 12'd0}) + $signed({{6{mid2[26]}}, mid2, 6'd0}) + $signed({{12{low2[26]}}, low2});
        product3 <= $signed({high3, 12'd0}) + $signed({{6{mid3[26]}}, mid3, 6'd0}) + $signed({{12{low3[26]}}, low3});
        mode_2   <= mode_1;
        clear_2  <= clear_1;
        shift_2  <= shift_1;
    end

    // Form the real and imaginary parts and place them by the product shift
    wire signed [39:0] p0 = {product0[38], product0};
    wire signed [39:0] p1 = {product1[38], product1};
    wire signed [39:0] p2 = {product2[38], product2};
    wire signed [39:0] p3 = {product3[38], product3};
    wire signed [39:0] sum_re = (mode_2 == MODE_MUL) ? p0 - p1 : p0 + p1;
    wire signed [39:0] sum_im = (mode_2 == MODE_MULC) ? p3 - p2 : p2 + p3;
    wire signed [63:0] sum_re_wide = {{24{sum_re[39]}}, sum_re};
    wire signed [63:0] sum_im_wide = {{24{sum_im[39]}}, sum_im};

    reg signed [63:0] add_re;
    reg signed [63:0] add_im;
    reg               clear_3;

    always @(posedge clk) begin
        add_re  <= sum_re_wide <<< shift_2;
        add_im  <= sum_im_wide <<< shift_2;
        clear_3 <= clear_2;
    end

    // Accumulate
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
