// Datapath unit testbench top

`include "cbf_config.vh"

module tb_datapath #(
    parameter LANES = `CBF_LANES
) (
    input                  clk,
    input                  core_rst_n,
    input                  scan_en,
    input                  ch_valid,
    output                 ch_ready,
    input                  ch_type,
    input      [191:0]     ch_data,
    input      [LANES-1:0] load_ready,
    output     [LANES-1:0] load_valid,
    output     [1:0]       load_beat,
    output     [127:0]     load_data,
    output     [LANES-1:0] lane_wake,
    output                 rst_port,
    output                 rst_ingest,
    output                 rst_chanbuf,

    // Coverage taps
    output                 cover_ring_stall,
    output     [10:0]      cover_ring_used,
    output                 cover_queue_wait,
    output                 cover_write_blocked,
    output                 cover_gate_off,
    output                 cover_partial_word_read
);

    wire [1:0] rst_unit;

    assign rst_ingest = rst_unit[0];
    assign rst_chanbuf = rst_unit[1];

    // Reset tree
    cbf_reset_tree #(.UNITS(2)) u_reset (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .rst_port   (rst_port),
        .rst_unit   (rst_unit)
    );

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

    // Ingest
    cbf_ingest u_ingest (
        .clk             (clk),
        .rst             (rst_ingest),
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

    // Channel buffer
    cbf_chanbuf #(.LANES(LANES)) u_chanbuf (
        .clk             (clk),
        .rst             (rst_chanbuf),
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

    // Coverage taps
    assign cover_ring_stall = u_ingest.tone_valid & ~u_ingest.ring_space;
    assign cover_ring_used = u_ingest.ring_used;
    assign cover_queue_wait = u_ingest.input_valid & u_ingest.beat_type & u_ingest.config_ok &
                              u_ingest.queue_full & ~u_ingest.tone_valid;
    assign cover_write_blocked = write_request & ~write_grant;
    assign cover_gate_off = ~u_ingest.gate_enable & ~rst_ingest;
    assign cover_partial_word_read = u_chanbuf.issue_valid & (u_chanbuf.issue_beat == 2'd3) &
                                     (u_ingest.ring_used < {9'd0, 2'd3 - u_chanbuf.issue_slot[1:0]} + 11'd1);

endmodule
