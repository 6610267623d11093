// Compressed beamforming feedback engine

`include "cbf_config.vh"

module chebec_cbf #(
    parameter LANES = `CBF_LANES
) (
    input          core_clk,
    input          core_rst_n,

    // Channel port
    input          ch_valid,
    output         ch_ready,
    input          ch_type,
    input  [191:0] ch_data,

    // Report port
    output         rpt_valid,
    input          rpt_ready,
    output         rpt_last,
    output [255:0] rpt_data,

    // Test
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    localparam RECORD = 208 + 8 + 32 + 32 + 32;

    // Unit reset index
    localparam UNIT_INGEST = 0;
    localparam UNIT_CHANBUF = 1;
    localparam UNIT_SNR = 2;
    localparam UNIT_PACKER = 3;
    localparam UNIT_STREAMER = 4;
    localparam UNIT_LANE = 5;
    localparam UNITS = UNIT_LANE + LANES;

    // Chains are stitched by the flow
    assign scan_out = 16'd0;

    wire             clk = core_clk;
    wire             rst_port;
    wire [UNITS-1:0] rst_unit;

    // Reset tree
    cbf_reset_tree #(.UNITS(UNITS)) u_reset (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .rst_port   (rst_port),
        .rst_unit   (rst_unit)
    );

    // Ingest and channel buffer

    wire         write_request;
    wire         write_grant;
    wire [9:0]   write_slot;
    wire [383:0] write_data;
    wire [31:0]  write_exponents;
    wire [10:0]  read_count;
    wire         head_valid;
    wire         head_closed;
    wire [10:0]  head_count;
    wire [3:0]   head_nt;
    wire [1:0]   head_nc;
    wire [1:0]   head_codebook;
    wire [11:0]  head_noise;
    wire         head_pop;

    cbf_ingest u_ingest (
        .clk             (clk),
        .rst             (rst_unit[UNIT_INGEST]),
        .rst_port        (rst_port),
        .scan_en         (scan_en),
        .ch_valid        (ch_valid),
        .ch_ready        (ch_ready),
        .ch_type         (ch_type),
        .ch_data         (ch_data),
        .write_request   (write_request),
        .write_grant     (write_grant),
        .write_slot      (write_slot),
        .write_data      (write_data),
        .write_exponents (write_exponents),
        .read_count      (read_count),
        .head_valid      (head_valid),
        .head_closed     (head_closed),
        .head_count      (head_count),
        .head_nt         (head_nt),
        .head_nc         (head_nc),
        .head_codebook   (head_codebook),
        .head_noise      (head_noise),
        .head_pop        (head_pop)
    );

    wire [LANES-1:0] load_ready;
    wire [LANES-1:0] load_valid;
    wire [1:0]       load_beat;
    wire [127:0]     load_data;
    wire [LANES-1:0] lane_wake;

    cbf_chanbuf #(.LANES(LANES)) u_chanbuf (
        .clk             (clk),
        .rst             (rst_unit[UNIT_CHANBUF]),
        .write_request   (write_request),
        .write_grant     (write_grant),
        .write_slot      (write_slot),
        .write_data      (write_data),
        .write_exponents (write_exponents),
        .read_count      (read_count),
        .head_valid      (head_valid),
        .head_closed     (head_closed),
        .head_count      (head_count),
        .head_nt         (head_nt),
        .head_nc         (head_nc),
        .head_codebook   (head_codebook),
        .head_noise      (head_noise),
        .head_pop        (head_pop),
        .load_ready      (load_ready),
        .load_valid      (load_valid),
        .load_beat       (load_beat),
        .load_data       (load_data),
        .lane_wake       (lane_wake)
    );

    // Lanes, each with a register slice halfway to the packer

    wire [LANES-1:0]        packer_valid;
    wire [LANES-1:0]        packer_ready;
    wire [LANES*208-1:0]    packer_angles;
    wire [LANES*8-1:0]      packer_angle_bits;
    wire [LANES*32-1:0]     packer_lambda1;
    wire [LANES*32-1:0]     packer_lambda2;
    wire [LANES*32-1:0]     packer_meta;

    genvar i;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            wire         out_valid;
            wire         out_ready;
            wire [207:0] out_angles;
            wire [7:0]   out_angle_bits;
            wire [31:0]  out_lambda1;
            wire [31:0]  out_lambda2;
            wire [31:0]  out_meta;

            cbf_lane u_lane (
                .clk            (clk),
                .rst            (rst_unit[UNIT_LANE + i]),
                .scan_en        (scan_en),
                .wake           (lane_wake[i]),
                .load_ready     (load_ready[i]),
                .load_valid     (load_valid[i]),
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

            cbf_reg_slice #(.WIDTH(RECORD)) u_output_slice (
                .clk       (clk),
                .rst       (rst_unit[UNIT_LANE + i]),
                .in_valid  (out_valid),
                .in_ready  (out_ready),
                .in_data   ({out_meta, out_lambda2, out_lambda1, out_angle_bits, out_angles}),
                .out_valid (packer_valid[i]),
                .out_ready (packer_ready[i]),
                .out_data  ({packer_meta[32*i+31:32*i], packer_lambda2[32*i+31:32*i],
                             packer_lambda1[32*i+31:32*i], packer_angle_bits[8*i+7:8*i],
                             packer_angles[208*i+207:208*i]})
            );
        end
    endgenerate

    // Report path

    wire         snr_valid;
    wire         snr_end;
    wire [31:0]  snr_lambda1;
    wire [31:0]  snr_lambda2;
    wire [7:0]   snr_exp;
    wire [11:0]  snr_noise;
    wire         snr_code_valid;
    wire [7:0]   snr_code0;
    wire [7:0]   snr_code1;
    wire         snr_sum_valid;
    wire [17:0]  snr_sum0;
    wire [17:0]  snr_sum1;

    wire         desc_valid;
    wire         desc_ready;
    wire [9:0]   desc_start;
    wire [17:0]  desc_bits;
    wire [10:0]  desc_tones;
    wire         desc_two_streams;
    wire         desc_mu;
    wire         desc_area;
    wire [17:0]  desc_sum0;
    wire [17:0]  desc_sum1;

    wire         read_valid;
    wire [9:0]   read_word;
    wire [1023:0] ring_rdata;
    wire         free_word;
    wire         release_valid;
    wire         release_area;

    cbf_packer #(.LANES(LANES)) u_packer (
        .clk              (clk),
        .rst              (rst_unit[UNIT_PACKER]),
        .lane_valid       (packer_valid),
        .lane_ready       (packer_ready),
        .lane_angles      (packer_angles),
        .lane_angle_bits  (packer_angle_bits),
        .lane_lambda1     (packer_lambda1),
        .lane_lambda2     (packer_lambda2),
        .lane_meta        (packer_meta),
        .snr_valid        (snr_valid),
        .snr_end          (snr_end),
        .snr_lambda1      (snr_lambda1),
        .snr_lambda2      (snr_lambda2),
        .snr_exp          (snr_exp),
        .snr_noise        (snr_noise),
        .snr_code_valid   (snr_code_valid),
        .snr_code0        (snr_code0),
        .snr_code1        (snr_code1),
        .snr_sum_valid    (snr_sum_valid),
        .snr_sum0         (snr_sum0),
        .snr_sum1         (snr_sum1),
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
        .rst        (rst_unit[UNIT_SNR]),
        .in_valid   (snr_valid),
        .in_end     (snr_end),
        .in_lambda1 (snr_lambda1),
        .in_lambda2 (snr_lambda2),
        .in_exp     (snr_exp),
        .in_noise   (snr_noise),
        .out_valid  (snr_code_valid),
        .out_code0  (snr_code0),
        .out_code1  (snr_code1),
        .sum_valid  (snr_sum_valid),
        .sum0       (snr_sum0),
        .sum1       (snr_sum1)
    );

    cbf_streamer u_streamer (
        .clk              (clk),
        .rst              (rst_unit[UNIT_STREAMER]),
        .port_rst         (rst_port),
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
