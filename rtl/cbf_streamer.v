// Report streamer: averages, delta SNR and the report port

module cbf_streamer (
    input               clk,
    input               rst,
    input               port_rst,

    // Completed soundings from the packer
    input               desc_valid,
    output              desc_ready,
    input      [9:0]    desc_start,
    input      [17:0]   desc_bits,
    input      [10:0]   desc_tones,
    input               desc_two_streams,
    input               desc_mu,
    input               desc_area,
    input      [17:0]   desc_sum0,
    input      [17:0]   desc_sum1,

    // Ring access through the packer
    output reg          read_valid,
    output reg [9:0]    read_word,
    input      [1023:0] ring_rdata,
    output reg          free_word,
    output reg          release_valid,
    output reg          release_area,

    // Report port
    output reg          rpt_valid,
    input               rpt_ready,
    output reg          rpt_last,
    output reg [255:0]  rpt_data
);

    localparam [9:0] RING_WORDS = 10'd896;

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] LOAD = 4'd1;
    localparam [3:0] DIVIDE = 4'd2;
    localparam [3:0] DELTA_READ = 4'd3;
    localparam [3:0] DELTA_WAIT = 4'd4;
    localparam [3:0] DELTA_COMPUTE = 4'd5;
    localparam [3:0] DELTA_WRITE = 4'd6;
    localparam [3:0] SIZE = 4'd7;
    localparam [3:0] STREAM = 4'd8;

    // Sounding queue, two entries
    localparam RECORD = 10 + 18 + 11 + 3 + 18 + 18;

    reg [RECORD-1:0] queue_record [0:1];
    reg [1:0]        queue_count;
    reg              queue_head;
    reg              queue_tail;
    wire             queue_push = desc_valid & desc_ready;
    wire             queue_pop;

    assign desc_ready = (queue_count != 2'd2);

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_tail <= ~queue_tail;
            end
            if (queue_pop) begin
                queue_head <= ~queue_head;
            end
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    always @(posedge clk) begin
        if (queue_push) begin
            queue_record[queue_tail] <= {desc_start, desc_bits, desc_tones, desc_two_streams,
                                         desc_mu, desc_area, desc_sum0, desc_sum1};
        end
    end

    // Current sounding
    reg [3:0]   state;
    reg [17:0]  sum0;
    reg [17:0]  sum1;
    reg [9:0]   start;
    reg [17:0]  angle_end;
    reg [10:0]  tones;
    reg         two_streams;
    reg         mu;
    reg         area;
    reg [19:0]  remainder0;
    reg [19:0]  remainder1;
    reg [2:0]   step;
    reg [7:0]   quotient0;
    reg [7:0]   quotient1;
    wire [7:0]  average0 = {~quotient0[7], quotient0[6:0]};
    wire [7:0]  average1 = two_streams ? {~quotient1[7], quotient1[6:0]} : 8'd0;

    wire [RECORD-1:0] head = queue_record[queue_head];

    // Average = floor((2 S + N) / 2N) on offset sums, one quotient bit a cycle
    reg  [19:0] trial;
    wire [20:0] difference_0 = {1'b0, remainder0} - {1'b0, trial};
    wire [20:0] difference_1 = {1'b0, remainder1} - {1'b0, trial};
    wire        fits0 = ~difference_0[20];
    wire        fits1 = ~difference_1[20];

    // Delta pass over the sounding's SNR area
    reg  [5:0]   snr_word;
    reg  [5:0]   snr_words;
    reg  [1:0]   write_index;
    reg  [255:0] captured;
    reg          captured_valid;
    reg  [127:0] deltas;

    // Report geometry
    reg  [13:0]  delta_bits;
    reg  [17:0]  total_bits;
    reg  [9:0]   angle_words;
    reg  [9:0]   delta_beat;
    reg  [9:0]   last_beat;
    reg  [5:0]   delta_chunks;
    reg  [8:0]   delta_words;
    reg  [255:0] upper_mask;

    // Ring reads in flight, landed and captured
    reg          read_sent;
    reg  [2:0]   landed;
    reg  [2:0]   outstanding;
    reg  [9:0]   read_pointer;
    reg  [9:0]   read_count;
    reg  [9:0]   capture_count;
    reg  [1:0]   capture_bank;
    reg  [9:0]   beat;

    // Delta chunk reader
    reg  [1:0]   chunks_pending;
    reg          chunk_full;
    reg  [5:0]   chunk_index;
    reg  [2:0]   chunk_slot;
    reg          chunk_issue;
    reg  [255:0] chunk;
    reg          delta_request;
    reg          delta_write;
    reg  [7:0]   delta_address;
    reg  [31:0]  delta_wdata;
    reg  [8:0]   tag_slot;
    reg  [2:0]   tag_valid;
    reg  [2:0]   tag_zero;
    wire [31:0]  delta_rdata;

    // Chunk ready for the merge, already rotated by the delta start offset
    reg          fine_valid;
    reg  [255:0] fine;
    reg  [255:0] previous_low;

    // Output skid buffer
    reg          skid_valid;
    reg          skid_last;
    reg  [255:0] skid_data;
    wire         space = ~(rpt_valid & skid_valid) & ~port_rst;

    // Beat merge
    wire need_angle = beat < angle_words;
    wire need_delta = mu & (beat >= delta_beat);
    wire fire = (state == STREAM) & space & (~need_angle | captured_valid) & (~need_delta | fine_valid);
    wire [255:0] merged = (need_angle ? captured : 256'd0) |
                          (need_delta ? ((fine & upper_mask) | previous_low) : 256'd0);
    wire take_angle = fire & need_angle;
    wire take_delta = fire & need_delta;

    // Capture a landed word into the capture register
    wire capture = (landed != 3'd0) & (~captured_valid | take_angle) &
                   ((state == STREAM) | (state == DELTA_WAIT) | (state == DELTA_WRITE));
    wire more_snr = snr_word != snr_words;
    wire [255:0] landed_word = ring_rdata[capture_bank*256 +: 256];

    // Issue the next angle read while fewer than four are uncaptured. A read
    // may go in the cycle its bank's previous word is captured, because its
    // data reaches the bank's output register two edges later.
    wire capture_angle = capture & (state == STREAM);
    wire issue_angle = (state == STREAM) & (read_count != angle_words) & ((outstanding < 3'd4) | capture_angle);

    // Hand a full chunk to the merge
    wire fine_ready = ~fine_valid | take_delta;
    wire chunk_move = chunk_full & fine_ready;

    // Start the next chunk's reads with the last read of this one when the
    // merge register is empty, because this chunk then moves on in the very
    // cycle that the next chunk's first word lands.
    wire last_slot = chunk_issue & (chunk_slot == 3'd7);
    wire [5:0] next_chunk = chunk_issue ? chunk_index + 6'd1 : chunk_index;
    wire chunk_room = (chunks_pending == 2'd0) | ((chunks_pending == 2'd1) & (~fine_valid | chunk_move));
    wire chunk_start = (state == STREAM) & mu & (~chunk_issue | last_slot) & chunk_room & (next_chunk != delta_chunks);
    wire chunk_word = tag_valid[2] & ~tag_zero[2];

    integer tone;
    reg signed [9:0] difference0;
    reg signed [9:0] difference1;
    reg signed [7:0] quarter0;
    reg signed [7:0] quarter1;
    reg [3:0] nibble0;
    reg [3:0] nibble1;
    reg [127:0] delta_next;

    // Deltas of the sixteen tones in a captured SNR word
    always @(*) begin
        delta_next = 128'd0;
        for (tone = 0; tone < 16; tone = tone + 1) begin
            difference0 = $signed({{2{captured[16*tone+7]}}, captured[16*tone +: 8]}) -
                          $signed({{2{average0[7]}}, average0}) + 10'sd2;
            difference1 = $signed({{2{captured[16*tone+15]}}, captured[16*tone+8 +: 8]}) -
                          $signed({{2{average1[7]}}, average1}) + 10'sd2;
            quarter0 = difference0[9:2];
            quarter1 = difference1[9:2];
            nibble0 = (quarter0 > 8'sd7) ? 4'h7 : (quarter0 < -8'sd8) ? 4'h8 : quarter0[3:0];
            nibble1 = (quarter1 > 8'sd7) ? 4'h7 : (quarter1 < -8'sd8) ? 4'h8 : quarter1[3:0];
            if ({1'b0, snr_word, tone[3:0]} >= tones) begin
                nibble0 = 4'h0;
                nibble1 = 4'h0;
            end
            if (two_streams) begin
                delta_next[8*tone +: 8] = {nibble1, nibble0};
            end else begin
                delta_next[4*tone +: 4] = nibble0;
            end
        end
    end

    wire chunk_zero = {chunk_index, chunk_slot} >= delta_words;

    wire [17:0] total_minus_one = total_bits - 18'd1;
    wire [10:0] tones_minus_one = tones - 11'd1;

    // Control
    assign queue_pop = (state == IDLE) & (queue_count != 2'd0);

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            read_valid <= 1'b0;
            read_sent <= 1'b0;
            landed <= 3'd0;
            outstanding <= 3'd0;
            captured_valid <= 1'b0;
            free_word <= 1'b0;
            release_valid <= 1'b0;
            delta_request <= 1'b0;
            delta_write <= 1'b0;
            chunks_pending <= 2'd0;
            chunk_full <= 1'b0;
            chunk_issue <= 1'b0;
            tag_valid <= 3'd0;
            fine_valid <= 1'b0;
        end else begin
            read_valid <= 1'b0;
            free_word <= 1'b0;
            release_valid <= 1'b0;
            delta_request <= 1'b0;
            delta_write <= 1'b0;

            // Track reads through the SRAM latency
            read_sent <= read_valid;
            landed <= landed + {2'd0, read_sent} - {2'd0, capture};
            outstanding <= outstanding + {2'd0, issue_angle} - {2'd0, capture_angle};

            if (capture) begin
                captured_valid <= 1'b1;
            end else if (take_angle | (state == DELTA_COMPUTE)) begin
                captured_valid <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (queue_pop) begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    if (step == 3'd0) begin
                        if (mu) begin
                            state <= DELTA_READ;
                        end else begin
                            state <= SIZE;
                            release_valid <= 1'b1;
                        end
                    end
                end
                DELTA_READ: begin
                    read_valid <= 1'b1;
                    state <= DELTA_WAIT;
                end
                DELTA_WAIT: begin
                    if (capture | captured_valid) begin
                        state <= DELTA_COMPUTE;
                    end
                end

                // Read the next SNR word while this one's deltas are written
                DELTA_COMPUTE: begin
                    read_valid <= more_snr;
                    state <= DELTA_WRITE;
                end
                DELTA_WRITE: begin
                    delta_write <= 1'b1;
                    if (write_index == (two_streams ? 2'd3 : 2'd1)) begin
                        if (more_snr) begin
                            state <= DELTA_WAIT;
                        end else begin
                            state <= SIZE;
                            release_valid <= 1'b1;
                        end
                    end
                end
                SIZE: begin
                    state <= STREAM;
                end
                default: begin
                    if (fire & (beat == last_beat)) begin
                        state <= IDLE;
                    end
                end
            endcase

            // Angle reads
            if (issue_angle) begin
                read_valid <= 1'b1;
            end
            if (capture & (state == STREAM)) begin
                free_word <= 1'b1;
            end

            // Delta chunk reads, eight words a chunk
            if (chunk_start) begin
                chunk_issue <= 1'b1;
            end else if (last_slot) begin
                chunk_issue <= 1'b0;
            end
            chunks_pending <= chunks_pending + {1'b0, chunk_start} - {1'b0, chunk_move};
            if (chunk_issue & ~chunk_zero) begin
                delta_request <= 1'b1;
            end
            tag_valid <= {tag_valid[1:0], chunk_issue};
            if (tag_valid[2] & (tag_slot[8:6] == 3'd7)) begin
                chunk_full <= 1'b1;
            end else if (chunk_move) begin
                chunk_full <= 1'b0;
            end

            if (fine_ready) begin
                fine_valid <= chunk_move;
            end
        end
    end

    // Sounding parameters and the division
    always @(posedge clk) begin
        if (queue_pop) begin
            {start, angle_end, tones, two_streams, mu, area, sum0, sum1} <= head;
        end
        if (state == LOAD) begin
            remainder0 <= {1'b0, sum0, 1'b0} + {9'd0, tones};
            remainder1 <= {1'b0, sum1, 1'b0} + {9'd0, tones};
            trial <= {1'b0, tones, 8'd0};
            step <= 3'd7;
            snr_words <= tones_minus_one[9:4];
            delta_bits <= mu ? (two_streams ? {tones, 3'd0} : {1'b0, tones, 2'd0}) : 14'd0;
            angle_words <= angle_end[17:8] + {9'd0, (angle_end[7:0] != 8'd0)};
            delta_beat <= angle_end[17:8];
        end
        if (state == DIVIDE) begin
            if (fits0) begin
                remainder0 <= difference_0[19:0];
            end
            if (fits1) begin
                remainder1 <= difference_1[19:0];
            end
            trial <= {1'b0, trial[19:1]};
            quotient0 <= {quotient0[6:0], fits0};
            quotient1 <= {quotient1[6:0], fits1};
            step <= step - 3'd1;

            // Settle the report size over the division cycles
            total_bits <= angle_end + {4'd0, delta_bits};
            last_beat <= total_minus_one[17:8];
            delta_chunks <= last_beat[5:0] + 6'd1 - delta_beat[5:0];
            delta_words <= two_streams ? {1'b0, snr_words, 2'd0} + 9'd4 : {2'd0, snr_words, 1'b0} + 9'd2;
        end
    end

    // Bits at and above the delta start offset
    integer mask_bit;

    always @(*) begin
        for (mask_bit = 0; mask_bit < 256; mask_bit = mask_bit + 1) begin
            upper_mask[mask_bit] = (mask_bit >= angle_end[7:0]);
        end
    end

    // Place each delta word at its slot plus the offset, rotated by the
    // offset within the slot, so the chunk is rotated as it fills
    wire [31:0]  word_rotated;
    wire [2:0]   slot = tag_slot[8:6] + angle_end[7:5];
    reg  [31:0]  upper;
    reg  [255:0] placed;
    integer      index;

    cbf_rotate32 u_rotate (
        .data    (delta_rdata),
        .amount  (angle_end[4:0]),
        .rotated (word_rotated)
    );

    always @(*) begin
        for (index = 0; index < 32; index = index + 1) begin
            upper[index] = (index >= angle_end[4:0]);
        end
        for (index = 0; index < 8; index = index + 1) begin
            if (slot == index[2:0]) begin
                placed[32*index +: 32] = word_rotated & upper;
            end else if (slot + 3'd1 == index[2:0]) begin
                placed[32*index +: 32] = word_rotated & ~upper;
            end else begin
                placed[32*index +: 32] = 32'd0;
            end
        end
    end

    // Delta pass data
    always @(posedge clk) begin
        release_area <= area;
        if (state == LOAD) begin
            snr_word <= 6'd0;
        end
        if (state == DELTA_READ) begin
            read_word <= {3'b111, area, snr_word};
            capture_bank <= snr_word[1:0];
        end
        if (state == DELTA_COMPUTE) begin
            deltas <= delta_next;
            write_index <= 2'd0;
            read_word <= {3'b111, area, snr_word + 6'd1};
            capture_bank <= snr_word[1:0] + 2'd1;
        end
        if (state == DELTA_WRITE) begin
            delta_address <= two_streams ? {snr_word, write_index} : {1'b0, snr_word, write_index[0]};
            delta_wdata <= deltas[32*write_index +: 32];
            write_index <= write_index + 2'd1;
            if (write_index == (two_streams ? 2'd3 : 2'd1)) begin
                snr_word <= snr_word + 6'd1;
            end
        end

        // Streaming counters
        if (state == SIZE) begin
            capture_bank <= start[1:0];
            read_pointer <= start;
            read_count <= 10'd0;
            capture_count <= 10'd0;
            beat <= 10'd0;
            chunk_index <= 6'd0;
            previous_low <= 256'd0;
        end
        if (issue_angle) begin
            read_word <= read_pointer;
            read_pointer <= (read_pointer == RING_WORDS - 10'd1) ? 10'd0 : read_pointer + 10'd1;
            read_count <= read_count + 10'd1;
        end
        if (capture) begin
            captured <= landed_word;
            if ((state == STREAM) & (capture_count == 10'd0)) begin
                captured[15:0] <= {average1, average0};
            end
            if (state == STREAM) begin
                capture_bank <= capture_bank + 2'd1;
                capture_count <= capture_count + 10'd1;
            end
        end
        if (fire) begin
            beat <= beat + 10'd1;
        end
        if (take_delta) begin
            previous_low <= fine & ~upper_mask;
        end

        // Chunk reads and assembly
        if (chunk_start) begin
            chunk_slot <= 3'd0;
        end else if (chunk_issue) begin
            chunk_slot <= chunk_slot + 3'd1;
        end
        if (last_slot) begin
            chunk_index <= chunk_index + 6'd1;
        end
        if (chunk_issue) begin
            delta_address <= {chunk_index[4:0], chunk_slot};
        end
        tag_slot <= {tag_slot[5:0], chunk_slot};
        tag_zero <= {tag_zero[1:0], chunk_zero};
        if (state == SIZE) begin
            chunk <= 256'd0;
        end else if (chunk_move) begin
            chunk <= chunk_word ? placed : 256'd0;
        end else if (chunk_word) begin
            chunk <= chunk | placed;
        end
        if (chunk_move) begin
            fine <= chunk;
        end
    end

    // Delta SNR macro
    cbf_sram_256x32 u_delta_ram (
        .clk   (clk),
        .rst   (rst),
        .ce    (delta_request | delta_write),
        .we    (delta_write),
        .addr  (delta_address),
        .wdata (delta_wdata),
        .rdata (delta_rdata)
    );

    // Skid buffer on the report port; rpt_ready only enables the output flops
    wire load_output = ~rpt_valid | rpt_ready;

    always @(posedge clk) begin
        if (rst | port_rst) begin
            rpt_valid <= 1'b0;
            rpt_last <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (load_output) begin
                rpt_valid <= skid_valid | fire;
                rpt_last <= skid_valid ? skid_last : (fire & (beat == last_beat));
            end
            if (skid_valid) begin
                skid_valid <= ~load_output;
            end else begin
                skid_valid <= fire & ~load_output;
            end
        end
    end

    always @(posedge clk) begin
        if (load_output) begin
            rpt_data <= skid_valid ? skid_data : merged;
        end
        if (~skid_valid) begin
            skid_data <= merged;
            skid_last <= (beat == last_beat);
        end
    end

endmodule
