// SNR code pipeline of one stream

module cbf_snr_stream (
    input             clk,
    input      [31:0] lambda,
    input      [7:0]  exp,
    input      [11:0] noise,
    output     [7:0]  code
);

    // Capture operands, scale the exponent
    reg [31:0] lambda_1;
    reg [13:0] offset_1;

    always @(posedge clk) begin
        lambda_1 <= lambda;
        offset_1 <= {3'd0, exp[3:0], 7'd0} + {2'd0, noise};
    end

    // Find the leading one
    reg [4:0]  lead_2;
    reg        zero_2;
    reg [31:0] lambda_2;
    reg [13:0] offset_2;
    reg [4:0]  lead;
    integer    bit_index;

    always @(*) begin
        lead = 5'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            if (lambda_1[bit_index]) begin
                lead = bit_index[4:0];
            end
        end
    end

    always @(posedge clk) begin
        lead_2 <= lead;
        zero_2 <= ~|lambda_1;
        lambda_2 <= lambda_1;
        offset_2 <= offset_1;
    end

    // Take the five bits after the leading one
    wire [36:0] padded = {lambda_2, 5'd0};
    wire [36:0] aligned = padded >> lead_2;
    reg  [4:0]  mantissa_3;
    reg  [4:0]  lead_3;
    reg         zero_3;
    reg  [13:0] offset_3;

    always @(posedge clk) begin
        mantissa_3 <= aligned[4:0];
        lead_3 <= lead_2;
        zero_3 <= zero_2;
        offset_3 <= offset_2;
    end

    // Look up 64 log2 of the mantissa
    reg [5:0] fraction;

    always @(*) begin
        case (mantissa_3)
            5'd0:  fraction = 6'd1;
            5'd1:  fraction = 6'd4;
            5'd2:  fraction = 6'd7;
            5'd3:  fraction = 6'd10;
            5'd4:  fraction = 6'd12;
            5'd5:  fraction = 6'd15;
            5'd6:  fraction = 6'd17;
            5'd7:  fraction = 6'd19;
            5'd8:  fraction = 6'd22;
            5'd9:  fraction = 6'd24;
            5'd10: fraction = 6'd26;
            5'd11: fraction = 6'd28;
            5'd12: fraction = 6'd30;
            5'd13: fraction = 6'd32;
            5'd14: fraction = 6'd35;
            5'd15: fraction = 6'd36;
            5'd16: fraction = 6'd38;
            5'd17: fraction = 6'd40;
            5'd18: fraction = 6'd42;
            5'd19: fraction = 6'd44;
            5'd20: fraction = 6'd46;
            5'd21: fraction = 6'd47;
            5'd22: fraction = 6'd49;
            5'd23: fraction = 6'd51;
            5'd24: fraction = 6'd52;
            5'd25: fraction = 6'd54;
            5'd26: fraction = 6'd56;
            5'd27: fraction = 6'd57;
            5'd28: fraction = 6'd59;
            5'd29: fraction = 6'd60;
            5'd30: fraction = 6'd62;
            default: fraction = 6'd63;
        endcase
    end

    reg [10:0] log_4;
    reg        zero_4;
    reg [13:0] offset_4;

    always @(posedge clk) begin
        log_4 <= {lead_3, fraction};
        zero_4 <= zero_3;
        offset_4 <= offset_3;
    end

    // Subtract exponent and noise
    reg signed [14:0] level_5;
    reg               zero_5;

    always @(posedge clk) begin
        level_5 <= $signed({4'd0, log_4}) - $signed({1'b0, offset_4});
        zero_5 <= zero_4;
    end

    // Scale by 771, first 3x
    reg signed [16:0] triple_6;
    reg               zero_6;

    always @(posedge clk) begin
        triple_6 <= $signed({{2{level_5[14]}}, level_5}) + $signed({level_5[14], level_5, 1'b0});
        zero_6 <= zero_5;
    end

    // Then 771x = 256 (3x) + 3x
    reg signed [24:0] product_7;
    reg               zero_7;

    always @(posedge clk) begin
        product_7 <= $signed({triple_6, 8'd0}) + $signed({{8{triple_6[16]}}, triple_6});
        zero_7 <= zero_6;
    end

    // Round to quarter dB, remove 22 dB and clamp
    wire signed [13:0] coarse = product_7[24:11];
    wire signed [13:0] shifted = coarse - 14'sd175;
    wire signed [12:0] quarter = shifted[13:1];
    reg         [7:0]  code_8;

    always @(posedge clk) begin
        if (zero_7) begin
            code_8 <= 8'h80;
        end else if (quarter > 13'sd127) begin
            code_8 <= 8'h7F;
        end else if (quarter < -13'sd128) begin
            code_8 <= 8'h80;
        end else begin
            code_8 <= quarter[7:0];
        end
    end

    assign code = code_8;

endmodule
