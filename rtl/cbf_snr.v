// Per-tone SNR codes and stream sums

module cbf_snr (
    input              clk,
    input              rst,
    input              in_valid,
    input              in_end,
    input      [31:0]  in_lambda1,
    input      [31:0]  in_lambda2,
    input      [7:0]   in_exp,
    input      [11:0]  in_noise,
    output reg         out_valid,
    output reg [7:0]   out_code0,
    output reg [7:0]   out_code1,
    output reg         sum_valid,
    output reg [17:0]  sum0,
    output reg [17:0]  sum1
);

    // Pipeline control, one slot per stage
    reg [7:0] stage_valid;
    reg [7:0] stage_end;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 8'd0;
            stage_end <= 8'd0;
        end else begin
            stage_valid <= {stage_valid[6:0], in_valid};
            stage_end <= {stage_end[6:0], in_end};
        end
    end

    // Per-stream code pipelines
    wire [7:0] code0;
    wire [7:0] code1;

    cbf_snr_stream u_stream0 (
        .clk    (clk),
        .lambda (in_lambda1),
        .exp    (in_exp),
        .noise  (in_noise),
        .code   (code0)
    );

    cbf_snr_stream u_stream1 (
        .clk    (clk),
        .lambda (in_lambda2),
        .exp    (in_exp),
        .noise  (in_noise),
        .code   (code1)
    );

    // Output codes
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage_valid[7];
        end
    end

    always @(posedge clk) begin
        out_code0 <= code0;
        out_code1 <= code1;
    end

    // Accumulate codes offset by 128, so every term is positive
    reg [17:0] total0;
    reg [17:0] total1;
    wire [17:0] term0 = {10'd0, ~out_code0[7], out_code0[6:0]};
    wire [17:0] term1 = {10'd0, ~out_code1[7], out_code1[6:0]};
    reg end_seen;

    always @(posedge clk) begin
        if (rst) begin
            end_seen <= 1'b0;
        end else begin
            end_seen <= stage_end[7];
        end
    end

    // An end marker closes the totals after the codes of its own cycle
    wire [17:0] next0 = total0 + (out_valid ? term0 : 18'd0);
    wire [17:0] next1 = total1 + (out_valid ? term1 : 18'd0);

    always @(posedge clk) begin
        if (rst) begin
            total0 <= 18'd0;
            total1 <= 18'd0;
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= end_seen;
            if (end_seen) begin
                total0 <= 18'd0;
                total1 <= 18'd0;
            end else begin
                total0 <= next0;
                total1 <= next1;
            end
        end
    end

    always @(posedge clk) begin
        if (end_seen) begin
            sum0 <= next0;
            sum1 <= next1;
        end
    end

endmodule
