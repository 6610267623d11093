// Valid/ready register slice

module cbf_reg_slice #(
    parameter WIDTH = 32
) (
    input                  clk,
    input                  rst,
    input                  in_valid,
    output reg             in_ready,
    input      [WIDTH-1:0] in_data,
    output reg             out_valid,
    input                  out_ready,
    output reg [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire push = in_valid & in_ready;
    wire pop = out_valid & out_ready;
    wire out_free = ~out_valid | pop;

    // Control
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (skid_valid) begin
                if (out_free) begin
                    out_valid <= 1'b1;
                    skid_valid <= 1'b0;
                end
            end else if (push) begin
                if (out_free) begin
                    out_valid <= 1'b1;
                end else begin
                    skid_valid <= 1'b1;
                end
            end else if (pop) begin
                out_valid <= 1'b0;
            end
            in_ready <= ~(skid_valid ? ~out_free : (push & ~out_free));
        end
    end

    // Data
    always @(posedge clk) begin
        if (skid_valid) begin
            if (out_free) begin
                out_data <= skid_data;
            end
        end else if (push) begin
            if (out_free) begin
                out_data <= in_data;
            end else begin
                skid_data <= in_data;
            end
        end
    end

endmodule
