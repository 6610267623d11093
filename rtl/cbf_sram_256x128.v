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

    reg          read_done;
    wire [127:0] macro_rdata;

    // Macro
    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // Load read data only after a read
    always @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
        end else begin
            read_done <= ce & ~we;
        end
    end

    always @(posedge clk) begin
        if (read_done) begin
            rdata <= macro_rdata;
        end
    end

endmodule
