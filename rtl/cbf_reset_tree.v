// Reset distribution tree

module cbf_reset_tree #(
    parameter UNITS = 9
) (
    input                  clk,
    input                  core_rst_n,
    output                 rst_port,
    output reg [UNITS-1:0] rst_unit
);

    // Sample the reset pin at the west edge
    reg stage0;
    reg stage1;

    always @(posedge clk) begin
        stage0 <= ~core_rst_n;
    end

    always @(posedge clk) begin
        stage1 <= stage0;
    end

    // Port flops take the first stage, so the ports close one edge after
    // the pin is sampled, ahead of the logic behind them.
    assign rst_port = stage0;

    // Last stage, one register placed at each unit
    always @(posedge clk) begin
        rst_unit <= {UNITS{stage1}};
    end

endmodule
