// SRAM wrapper, 256 words of 128 bits

module cbf_sram_256x128 (
    input              clk,
    input              rst,
    input              ce,
    input              we,
    input      [7:0]   addr,
    input      [127:0] wdata,
    output reg [127:0] rdata
);

    // Register the request next to the macro, because the strip logic that
    // drives it can sit up to 250 um away.
    reg          request_ce;
    reg          request_we;
    reg [7:0]    request_addr;
    reg [127:0] request_wdata;
    reg          read_done;
    wire [127:0] macro_rdata;

    always @(posedge clk) begin
        if (rst) begin
            request_ce <= 1'b0;
        end else begin
            request_ce <= ce;
        end
    end

    always @(posedge clk) begin
        request_we <= we;
        request_addr <= addr;
        request_wdata <= wdata;
    end

    // Macro
    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (request_ce),
        .we_in   (request_we),
        .addr_in (request_addr),
        .wd_in   (request_wdata),
        .rd_out  (macro_rdata)
    );

    // Load read data only after a read
    always @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
        end else begin
            read_done <= request_ce & ~request_we;
        end
    end

    always @(posedge clk) begin
        if (read_done) begin
            rdata <= macro_rdata;
        end
    end

endmodule
