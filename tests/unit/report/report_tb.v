// Report path testbench top

`include "cbf_config.vh"

module report_tb #(
    parameter LANES = `CBF_LANES
) (
    input                   clk,
    input                   rst,
    input                   port_rst,
    input  [LANES-1:0]      lane_valid,
    output [LANES-1:0]      lane_ready,
    input  [LANES*208-1:0]  lane_angles,
    input  [LANES*8-1:0]    lane_angle_bits,
    input  [LANES*32-1:0]   lane_lambda1,
    input  [LANES*32-1:0]   lane_lambda2,
    input  [LANES*32-1:0]   lane_meta,
    output                  rpt_valid,
    input                   rpt_ready,
    output                  rpt_last,
    output [255:0]          rpt_data
);

    wire          snr_valid;
    wire          snr_end;
    wire [31:0]   snr_lambda1;
    wire [31:0]   snr_lambda2;
    wire [7:0]    snr_exp;
    wire [11:0]   snr_noise;
    wire          code_valid;
    wire [7:0]    code0;
    wire [7:0]    code1;
    wire          sum_valid;
    wire [17:0]   sum0;
    wire [17:0]   sum1;
    wire          desc_valid;
    wire          desc_ready;
    wire [9:0]    desc_start;
    wire [17:0]   desc_bits;
    wire [10:0]   desc_tones;
    wire          desc_two_streams;
    wire          desc_mu;
    wire          desc_area;
    wire [17:0]   desc_sum0;
    wire [17:0]   desc_sum1;
    wire          read_valid;
    wire [9:0]    read_word;
    wire [1023:0] ring_rdata;
    wire          free_word;
    wire          release_valid;
    wire          release_area;

    cbf_packer #(.LANES(LANES)) u_packer (
        .clk              (clk),
        .rst              (rst),
        .lane_valid       (lane_valid),
        .lane_ready       (lane_ready),
        .lane_angles      (lane_angles),
        .lane_angle_bits  (lane_angle_bits),
        .lane_lambda1     (lane_lambda1),
        .lane_lambda2     (lane_lambda2),
        .lane_meta        (lane_meta),
        .snr_valid        (snr_valid),
        .snr_end          (snr_end),
        .snr_lambda1      (snr_lambda1),
        .snr_lambda2      (snr_lambda2),
        .snr_exp          (snr_exp),
        .snr_noise        (snr_noise),
        .snr_code_valid   (code_valid),
        .snr_code0        (code0),
        .snr_code1        (code1),
        .snr_sum_valid    (sum_valid),
        .snr_sum0         (sum0),
        .snr_sum1         (sum1),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_start       (desc_start),
        .desc_bits        (desc_bits),
        .desc_tones       (desc_tones),
        .desc_two_streams (desc_two_streams),
        .desc_mu          (desc_mu),
        .desc_area        (desc_area),
        .desc_sum0        (desc_sum0),
        .desc_sum1        (desc_sum1),
        .read_valid       (read_valid),
        .read_word        (read_word),
        .ring_rdata       (ring_rdata),
        .free_word        (free_word),
        .release_valid    (release_valid),
        .release_area     (release_area)
    );

    cbf_snr u_snr (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (snr_valid),
        .in_end     (snr_end),
        .in_lambda1 (snr_lambda1),
        .in_lambda2 (snr_lambda2),
        .in_exp     (snr_exp),
        .in_noise   (snr_noise),
        .out_valid  (code_valid),
        .out_code0  (code0),
        .out_code1  (code1),
        .sum_valid  (sum_valid),
        .sum0       (sum0),
        .sum1       (sum1)
    );

    cbf_streamer u_streamer (
        .clk              (clk),
        .rst              (rst),
        .port_rst         (port_rst),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_start       (desc_start),
        .desc_bits        (desc_bits),
        .desc_tones       (desc_tones),
        .desc_two_streams (desc_two_streams),
        .desc_mu          (desc_mu),
        .desc_area        (desc_area),
        .desc_sum0        (desc_sum0),
        .desc_sum1        (desc_sum1),
        .read_valid       (read_valid),
        .read_word        (read_word),
        .ring_rdata       (ring_rdata),
        .free_word        (free_word),
        .release_valid    (release_valid),
        .release_area     (release_area),
        .rpt_valid        (rpt_valid),
        .rpt_ready        (rpt_ready),
        .rpt_last         (rpt_last),
        .rpt_data         (rpt_data)
    );

endmodule
