// Channel buffer and tone dispatch

module cbf_chanbuf #(
    parameter LANES = 4
) (
    input                  clk,
    input                  rst,

    // Ring write from ingest
    input                  write_request,
    output                 write_grant,
    input      [9:0]       write_slot,
    input      [383:0]     write_data,
    input      [31:0]      write_exponents,
    output reg [10:0]      read_count,

    // Configuration queue head
    input                  head_valid,
    input                  head_closed,
    input      [10:0]      head_count,
    input      [3:0]       head_nt,
    input      [1:0]       head_nc,
    input      [1:0]       head_codebook,
    input      [11:0]      head_noise,
    output                 head_pop,

    // Lane load bus
    input      [LANES-1:0] load_ready,
    output reg [LANES-1:0] load_valid,
    output reg [1:0]       load_beat,
    output reg [127:0]     load_data,
    output     [LANES-1:0] lane_wake
);

    localparam integer LAST_LANE = LANES - 1;

    genvar m;
    integer i;

    // Dispatch in tone order, round robin over the lanes

    reg [2:0]       lane_pointer;
    reg [10:0]      sent_count;
    reg [LANES-1:0] wait_busy;

    reg             issue_valid;
    reg [1:0]       issue_beat;
    reg [9:0]       issue_slot;
    reg [2:0]       issue_lane;
    reg [21:0]      issue_meta;

    wire [10:0] sent_next = sent_count + 11'd1;
    wire tone_available = head_valid & ((sent_next < head_count) | (head_closed & (sent_count < head_count)));
    wire tone_last = head_closed & (sent_next == head_count);
    wire sounding_empty = head_valid & head_closed & (sent_count == head_count);

    // A lane takes beat 0 only after it was seen busy with its last tone
    wire [7:0] lane_free_all = {{(8 - LANES){1'b0}}, load_ready & ~wait_busy};
    wire lane_free = lane_free_all[lane_pointer];
    wire issue_idle = ~issue_valid | (issue_beat == 2'd3);
    wire start_tone = issue_idle & tone_available & lane_free;

    assign head_pop = (start_tone & tone_last) | (~start_tone & sounding_empty);

    always @(posedge clk) begin
        if (rst) begin
            lane_pointer <= 3'd0;
            sent_count <= 11'd0;
            issue_valid <= 1'b0;
            issue_beat <= 2'd0;
            read_count <= 11'd0;
        end else begin
            if (start_tone) begin
                issue_valid <= 1'b1;
                issue_beat <= 2'd0;
                lane_pointer <= (lane_pointer == LAST_LANE[2:0]) ? 3'd0 : lane_pointer + 3'd1;
            end else if (issue_valid & (issue_beat != 2'd3)) begin
                issue_beat <= issue_beat + 2'd1;
            end else begin
                issue_valid <= 1'b0;
            end
            if (start_tone) begin
                sent_count <= tone_last ? 11'd0 : sent_next;
            end else if (sounding_empty) begin
                sent_count <= 11'd0;
            end
            if (issue_valid & (issue_beat == 2'd3)) begin
                read_count <= read_count + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start_tone) begin
            issue_lane <= lane_pointer;
            issue_slot <= read_count[9:0] + {9'd0, issue_valid};
            issue_meta <= {tone_last, sent_count == 11'd0, head_noise, head_codebook, head_nc, head_nt};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wait_busy <= {LANES{1'b0}};
        end else begin
            for (i = 0; i < LANES; i = i + 1) begin
                if (start_tone & (lane_pointer == i[2:0])) begin
                    wait_busy[i] <= 1'b1;
                end else if (~load_ready[i]) begin
                    wait_busy[i] <= 1'b0;
                end
            end
        end
    end

    // Macro access, a lane read wins over the ingest write

    wire [1:0] issue_group = issue_slot[1:0];
    wire [7:0] issue_address = issue_slot[9:2];
    wire [1:0] write_group = write_slot[1:0];
    wire [7:0] write_address = write_slot[9:2];

    assign write_grant = ~(issue_valid & ((issue_beat == 2'd3) | (issue_group == write_group)));
    wire write_fire = write_request & write_grant;

    wire [12*128-1:0] data_rdata;
    wire [31:0]       exponent_rdata;

    generate
        for (m = 0; m < 12; m = m + 1) begin : g_bank
            localparam integer WORD = m % 3;
            localparam integer GROUP = m / 3;
            wire read = issue_valid & (issue_beat == WORD[1:0]) & (issue_group == GROUP[1:0]);
            wire write = write_fire & (write_group == GROUP[1:0]);

            cbf_sram_256x128 u_sram (
                .clk   (clk),
                .rst   (rst),
                .ce    (read | write),
                .we    (~read & write),
                .addr  (read ? issue_address : write_address),
                .wdata (write_data[128*(m%3)+127:128*(m%3)]),
                .rdata (data_rdata[128*m+127:128*m])
            );
        end
    endgenerate

    wire exponent_read = issue_valid & (issue_beat == 2'd3);

    cbf_sram_256x32 u_exponents (
        .clk   (clk),
        .rst   (rst),
        .ce    (exponent_read | write_fire),
        .we    (~exponent_read & write_fire),
        .addr  (exponent_read ? issue_address : write_address),
        .wdata (write_exponents),
        .rdata (exponent_rdata)
    );

    // Read pipeline, aligned with the wrapper latency

    reg [2:0]  stage_valid;
    reg [1:0]  stage_beat  [0:2];
    reg [1:0]  stage_group [0:1];
    reg [2:0]  stage_lane  [0:2];
    reg [21:0] stage_meta  [0:2];
    reg [7:0]  stage_exponent;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 3'd0;
        end else begin
            stage_valid <= {stage_valid[1:0], issue_valid};
        end
    end

    always @(posedge clk) begin
        stage_beat[0] <= issue_beat;
        stage_group[0] <= issue_group;
        stage_lane[0] <= issue_lane;
        stage_meta[0] <= issue_meta;
        stage_beat[1] <= stage_beat[0];
        stage_group[1] <= stage_group[0];
        stage_lane[1] <= stage_lane[0];
        stage_meta[1] <= stage_meta[0];
        stage_beat[2] <= stage_beat[1];
        stage_lane[2] <= stage_lane[1];
        stage_meta[2] <= stage_meta[1];
        // The slot's bank group is also its byte in the exponent word
        stage_exponent <= exponent_rdata[8*stage_group[1]+:8];
    end

    // Bank select, decoded a cycle ahead
    reg  [11:0]       bank_select;
    wire [11:0]       bank_hit;
    wire [12*128-1:0] bank_masked;

    generate
        for (m = 0; m < 12; m = m + 1) begin : g_select
            localparam integer WORD = m % 3;
            localparam integer GROUP = m / 3;
            assign bank_hit[m] = stage_valid[0] & (stage_beat[0] == WORD[1:0]) & (stage_group[0] == GROUP[1:0]);
            assign bank_masked[128*m+127:128*m] = data_rdata[128*m+127:128*m] & {128{bank_select[m]}};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            bank_select <= 12'd0;
        end else begin
            bank_select <= bank_hit;
        end
    end

    // West and east bank muxes
    // Banks 0 to 5 and banks 6 to 11 are reduced separately along the row,
    // so only the two 128-bit results cross to the middle of the strip.
    wire [127:0] west_mux = bank_masked[127:0] |
                            bank_masked[255:128] |
                            bank_masked[383:256] |
                            bank_masked[511:384] |
                            bank_masked[639:512] |
                            bank_masked[767:640];
    wire [127:0] east_mux = bank_masked[895:768] |
                            bank_masked[1023:896] |
                            bank_masked[1151:1024] |
                            bank_masked[1279:1152] |
                            bank_masked[1407:1280] |
                            bank_masked[1535:1408];

    reg [127:0] west_data;
    reg [127:0] east_data;

    always @(posedge clk) begin
        west_data <= west_mux;
        east_data <= east_mux;
    end

    // Half select, a cycle behind the bank select
    reg half_west;
    reg half_east;
    reg half_meta;

    always @(posedge clk) begin
        if (rst) begin
            half_west <= 1'b0;
            half_east <= 1'b0;
            half_meta <= 1'b0;
        end else begin
            half_west <= |bank_select[5:0];
            half_east <= |bank_select[11:6];
            half_meta <= stage_valid[1] & (stage_beat[1] == 2'd3);
        end
    end

    // Bus register where the halves meet
    wire [31:0] read_meta = {2'b00, stage_meta[2], stage_exponent};

    always @(posedge clk) begin
        if (rst) begin
            load_valid <= {LANES{1'b0}};
        end else begin
            for (i = 0; i < LANES; i = i + 1) begin
                load_valid[i] <= stage_valid[2] & (stage_lane[2] == i[2:0]);
            end
        end
    end

    always @(posedge clk) begin
        load_beat <= stage_beat[2];
        load_data <= (west_data & {128{half_west}}) |
                     (east_data & {128{half_east}}) |
                     ({96'd0, read_meta} & {128{half_meta}});
    end

    // Wake each lane's clock gate while a beat is on its way
    generate
        for (m = 0; m < LANES; m = m + 1) begin : g_wake
            localparam [2:0] LANE = m;
            assign lane_wake[m] = (issue_valid & (issue_lane == LANE)) |
                                  (stage_valid[0] & (stage_lane[0] == LANE)) |
                                  (stage_valid[1] & (stage_lane[1] == LANE)) |
                                  (stage_valid[2] & (stage_lane[2] == LANE)) |
                                  load_valid[m];
        end
    endgenerate

endmodule
