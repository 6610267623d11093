// Lane unit testbench top

module tb_lane (
    input          clk,
    input          rst,
    input          scan_en,
    input          wake,
    output         load_ready,
    input          load_valid,
    input  [1:0]   load_beat,
    input  [127:0] load_data,
    output         out_valid,
    input          out_ready,
    output [207:0] out_angles,
    output [7:0]   out_angle_bits,
    output [31:0]  out_lambda1,
    output [31:0]  out_lambda2,
    output [31:0]  out_meta,
    output         cover_gate_off
);

    cbf_lane u_lane (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .wake           (wake),
        .load_ready     (load_ready),
        .load_valid     (load_valid),
        .load_beat      (load_beat),
        .load_data      (load_data),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_angles     (out_angles),
        .out_angle_bits (out_angle_bits),
        .out_lambda1    (out_lambda1),
        .out_lambda2    (out_lambda2),
        .out_meta       (out_meta)
    );

    // Coverage tap
    assign cover_gate_off = ~u_lane.gate_enable & ~rst;

endmodule
