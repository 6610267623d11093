// Report packer and report buffer ring

`include "cbf_config.vh"

module cbf_packer #(
    parameter LANES = `CBF_LANES
) (
    input                   clk,
    input                   rst,

    // Lane outputs, taken in tone order
    input  [LANES-1:0]      lane_valid,
    output [LANES-1:0]      lane_ready,
    input  [LANES*208-1:0]  lane_angles,
    input  [LANES*8-1:0]    lane_angle_bits,
    input  [LANES*32-1:0]   lane_lambda1,
    input  [LANES*32-1:0]   lane_lambda2,
    input  [LANES*32-1:0]   lane_meta,

    // SNR unit
    output reg              snr_valid,
    output reg              snr_end,
    output reg [31:0]       snr_lambda1,
    output reg [31:0]       snr_lambda2,
    output reg [7:0]        snr_exp,
    output reg [11:0]       snr_noise,
    input                   snr_code_valid,
    input      [7:0]        snr_code0,
    input      [7:0]        snr_code1,
    input                   snr_sum_valid,
    input      [17:0]       snr_sum0,
    input      [17:0]       snr_sum1,

    // Completed soundings to the streamer
    output                  desc_valid,
    input                   desc_ready,
    output reg [9:0]        desc_start,
    output reg [17:0]       desc_bits,
    output reg [10:0]       desc_tones,
    output reg              desc_two_streams,
    output reg              desc_mu,
    output reg              desc_area,
    output reg [17:0]       desc_sum0,
    output reg [17:0]       desc_sum1,

    // Streamer access to the ring
    input                   read_valid,
    input      [9:0]        read_word,
    output     [1023:0]     ring_rdata,
    input                   free_word,
    input                   release_valid,
    input                   release_area
);

    localparam [9:0]  RING_WORDS = 10'd896;
    localparam [2:0]  LAST_LANE = LANES - 1;
    localparam [10:0] MAX_TONES = 11'd1024;

    localparam [2:0] RUN = 3'd0;
    localparam [2:0] CLOSE_START = 3'd1;
    localparam [2:0] CLOSE_FLUSH = 3'd2;
    localparam [2:0] CLOSE_WAIT = 3'd3;
    localparam [2:0] CLOSE_PUSH = 3'd4;

    reg [2:0] state;

    // Select the lane whose turn it is
    reg [2:0] turn;
    reg         current_valid;
    reg [207:0] current_angles;
    reg [7:0]   current_bits;
    reg [31:0]  current_lambda1;
    reg [31:0]  current_lambda2;
    reg [31:0]  current_meta;
    integer     lane;

    always @(*) begin
        current_valid = 1'b0;
        current_angles = 208'd0;
        current_bits = 8'd0;
        current_lambda1 = 32'd0;
        current_lambda2 = 32'd0;
        current_meta = 32'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (turn == lane[2:0]) begin
                current_valid = lane_valid[lane];
                current_angles = lane_angles[lane*208 +: 208];
                current_bits = lane_angle_bits[lane*8 +: 8];
                current_lambda1 = lane_lambda1[lane*32 +: 32];
                current_lambda2 = lane_lambda2[lane*32 +: 32];
                current_meta = lane_meta[lane*32 +: 32];
            end
        end
    end

    wire tone_first = current_meta[28];
    wire tone_last = current_meta[29];

    // Sounding state
    reg         open;
    reg [10:0]  tone_count;
    reg [7:0]   fill;
    reg [9:0]   write_pointer;
    reg [9:0]   ring_used;
    reg [1:0]   area_busy;
    reg         area_next;
    reg         area;
    reg [5:0]   snr_word;
    reg [3:0]   snr_slot;
    reg         sums_seen;

    // Tone angles, placed 32 bits a cycle
    reg         tone_valid;
    reg [207:0] tone_bits;
    reg [7:0]   tone_left;
    reg         piece_valid;
    reg [31:0]  piece;
    reg [7:0]   piece_fill;
    reg         piece_carry;
    reg [255:0] partial;

    // Write buffer and SNR word waiting for it
    reg         buffer_valid;
    reg [9:0]   buffer_word;
    reg [255:0] buffer_data;
    reg         pending_valid;
    reg [9:0]   pending_word;
    reg [255:0] snr_shift;
    reg [255:0] pending_data;

    // Drain the write buffer unless a read takes its macro
    wire read_blocks = read_valid & (read_word[1:0] == buffer_word[1:0]);
    wire buffer_drain = buffer_valid & ~read_blocks;
    wire buffer_free = ~buffer_valid | buffer_drain;
    reg  ring_full;
    wire ring_room = ~ring_full;
    wire angle_slot = buffer_free & ~pending_valid & ring_room;

    // Cut the angles into pieces of up to 32 bits
    wire [7:0] piece_length = (tone_left > 8'd32) ? 8'd32 : tone_left;
    wire       last_piece = tone_valid & (tone_left <= 8'd32);
    wire [8:0] piece_end = {1'b0, fill} + {1'b0, piece_length};

    // Stall the pipeline while a completed word cannot leave
    wire pipe_go = ~(piece_valid & piece_carry & ~angle_slot);
    wire pipe_empty = ~tone_valid & ~piece_valid;
    wire send_piece = tone_valid & pipe_go;

    // Accept a tone, or close the sounding first
    wire need_close = open & (tone_first | (tone_count == MAX_TONES));
    wire start_allowed = open | ~area_busy[area_next];
    wire accept_ok = (state == RUN) & pipe_go & ~need_close & start_allowed & (~tone_valid | last_piece);
    wire accept = current_valid & accept_ok;

    genvar ready_index;
    generate
        for (ready_index = 0; ready_index < LANES; ready_index = ready_index + 1) begin : g_ready
            assign lane_ready[ready_index] = accept_ok & (turn == ready_index[2:0]);
        end
    endgenerate

    // Flush the last partial word at close
    wire flush = (state == CLOSE_FLUSH) & pipe_empty & (fill != 8'd0) & angle_slot;
    wire emit_angle = (piece_valid & piece_carry & pipe_go) | flush;
    wire load_pending = pending_valid & buffer_free;

    // Fill the SNR word, padding with zeros once the sums are in
    wire pad_snr = sums_seen & (snr_slot != 4'd0);
    wire shift_snr = snr_code_valid | pad_snr;
    wire snr_full = shift_snr & (snr_slot == 4'd15);

    // Control registers
    always @(posedge clk) begin
        if (rst) begin
            state <= RUN;
            turn <= 3'd0;
            open <= 1'b0;
            tone_count <= 11'd0;
            fill <= 8'd0;
            write_pointer <= 10'd0;
            ring_used <= 10'd0;
            ring_full <= 1'b0;
            area_busy <= 2'b00;
            area_next <= 1'b0;
            area <= 1'b0;
            snr_word <= 6'd0;
            snr_slot <= 4'd0;
            sums_seen <= 1'b0;
            tone_valid <= 1'b0;
            piece_valid <= 1'b0;
            buffer_valid <= 1'b0;
            pending_valid <= 1'b0;
            snr_valid <= 1'b0;
            snr_end <= 1'b0;
        end else begin
            snr_valid <= accept;
            snr_end <= (state == CLOSE_START);

            // Place pieces from the fill point on
            if (send_piece) begin
                fill <= piece_end[7:0];
            end
            if (pipe_go) begin
                piece_valid <= tone_valid;
            end
            if (accept) begin
                tone_valid <= 1'b1;
            end else if (last_piece & pipe_go) begin
                tone_valid <= 1'b0;
            end

            // Accept in lane order, leaving room for the header in a new report
            if (accept) begin
                turn <= (turn == LAST_LANE) ? 3'd0 : turn + 3'd1;
                if (open) begin
                    tone_count <= tone_count + 11'd1;
                end else begin
                    open <= 1'b1;
                    fill <= 8'd16;
                    tone_count <= 11'd1;
                    area <= area_next;
                    area_next <= ~area_next;
                end
            end

            // Sounding close sequence
            case (state)
                RUN: begin
                    if ((current_valid & need_close) | (accept & tone_last)) begin
                        state <= CLOSE_START;
                    end
                end
                CLOSE_START: begin
                    state <= CLOSE_FLUSH;
                end
                CLOSE_FLUSH: begin
                    if (pipe_empty & ((fill == 8'd0) | flush)) begin
                        state <= CLOSE_WAIT;
                    end
                end
                CLOSE_WAIT: begin
                    if (sums_seen & (snr_slot == 4'd0) & ~snr_full & ~pending_valid & ~buffer_valid) begin
                        state <= CLOSE_PUSH;
                    end
                end
                default: begin
                    if (desc_ready) begin
                        state <= RUN;
                        open <= 1'b0;
                        fill <= 8'd0;
                        sums_seen <= 1'b0;
                        snr_word <= 6'd0;
                    end
                end
            endcase

            if (snr_sum_valid) begin
                sums_seen <= 1'b1;
            end

            // Count SNR codes and words
            if (shift_snr) begin
                snr_slot <= snr_slot + 4'd1;
            end
            if (snr_full) begin
                pending_valid <= 1'b1;
                pending_word <= {3'b111, area, snr_word};
                snr_word <= snr_word + 6'd1;
            end else if (load_pending) begin
                pending_valid <= 1'b0;
            end

            // Write buffer, SNR words first
            if (load_pending) begin
                buffer_valid <= 1'b1;
                buffer_word <= pending_word;
            end else if (emit_angle) begin
                buffer_valid <= 1'b1;
                buffer_word <= write_pointer;
            end else if (buffer_drain) begin
                buffer_valid <= 1'b0;
            end

            // Ring pointer and occupancy
            if (emit_angle) begin
                write_pointer <= (write_pointer == RING_WORDS - 10'd1) ? 10'd0 : write_pointer + 10'd1;
            end

            // Keep the full flag in a register, off the stall path
            if (emit_angle & ~free_word) begin
                ring_used <= ring_used + 10'd1;
                ring_full <= (ring_used == RING_WORDS - 10'd1);
            end else if (free_word & ~emit_angle) begin
                ring_used <= ring_used - 10'd1;
                ring_full <= 1'b0;
            end

            // Areas are held from the first tone until the streamer is done with them
            if (accept & ~open) begin
                area_busy[area_next] <= 1'b1;
            end
            if (release_valid) begin
                area_busy[release_area] <= 1'b0;
            end
        end
    end

    // SNR operands
    always @(posedge clk) begin
        snr_lambda1 <= current_lambda1;
        snr_lambda2 <= current_lambda2;
        snr_exp <= current_meta[7:0];
        snr_noise <= current_meta[27:16];
    end

    // Rotate a piece to its offset in the 32-bit slot
    wire [31:0] piece_rotated;

    cbf_rotate32 u_rotate (
        .data    (tone_bits[31:0]),
        .amount  (fill[4:0]),
        .rotated (piece_rotated)
    );

    always @(posedge clk) begin
        if (accept) begin
            tone_bits <= current_angles;
            tone_left <= current_bits;
        end else if (send_piece) begin
            tone_bits <= {32'd0, tone_bits[207:32]};
            tone_left <= tone_left - piece_length;
        end
        if (send_piece) begin
            piece <= piece_rotated;
            piece_fill <= fill;
            piece_carry <= piece_end[8];
        end
    end

    // Bits at and above the offset stay in the slot, the rest go to the next
    reg  [31:0]  upper;
    reg  [255:0] placed;
    wire [2:0]   slot = piece_fill[7:5];
    wire [31:0]  wrapped = (slot == 3'd7) ? (piece & ~upper) : 32'd0;
    integer      index;

    always @(*) begin
        for (index = 0; index < 32; index = index + 1) begin
            upper[index] = (index >= piece_fill[4:0]);
        end
        for (index = 0; index < 8; index = index + 1) begin
            if (slot == index[2:0]) begin
                placed[32*index +: 32] = piece & upper;
            end else if ({1'b0, slot} + 4'd1 == index[3:0]) begin
                placed[32*index +: 32] = piece & ~upper;
            end else begin
                placed[32*index +: 32] = 32'd0;
            end
        end
    end

    wire [255:0] merged = partial | placed;

    // Partial word, cleared by the flush so a new sounding starts empty
    always @(posedge clk) begin
        if (rst) begin
            partial <= 256'd0;
        end else if (flush) begin
            partial <= 256'd0;
        end else if (piece_valid & pipe_go) begin
            partial <= piece_carry ? {224'd0, wrapped} : merged;
        end
    end

    // Write buffer and SNR word data
    always @(posedge clk) begin
        if (shift_snr) begin
            snr_shift <= {(snr_code_valid ? {snr_code1, snr_code0} : 16'd0), snr_shift[255:16]};
        end
        if (load_pending) begin
            buffer_data <= pending_data;
        end else if (emit_angle) begin
            buffer_data <= flush ? partial : merged;
        end
    end

    always @(posedge clk) begin
        if (snr_full) begin
            pending_data <= {(snr_code_valid ? {snr_code1, snr_code0} : 16'd0), snr_shift[255:16]};
        end
    end

    // Sounding record
    always @(posedge clk) begin
        if (accept) begin
            if (open) begin
                desc_bits <= desc_bits + {10'd0, current_bits};
                desc_tones <= desc_tones + 11'd1;
            end else begin
                desc_start <= write_pointer;
                desc_bits <= 18'd16 + {10'd0, current_bits};
                desc_tones <= 11'd1;
                desc_two_streams <= current_meta[13];
                desc_mu <= current_meta[15];
                desc_area <= area_next;
            end
        end
        if (snr_sum_valid) begin
            desc_sum0 <= snr_sum0;
            desc_sum1 <= snr_sum1;
        end
    end

    assign desc_valid = (state == CLOSE_PUSH);

    // Report buffer, word k in macro k mod 4; the streamer's read wins
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_ring
            wire read_hit = read_valid & (read_word[1:0] == bank);
            wire write_hit = buffer_valid & (buffer_word[1:0] == bank) & ~read_hit;

            cbf_sram_256x256 u_ram (
                .clk   (clk),
                .rst   (rst),
                .ce    (read_hit | write_hit),
                .we    (write_hit),
                .addr  (read_hit ? read_word[9:2] : buffer_word[9:2]),
                .wdata (buffer_data),
                .rdata (ring_rdata[bank*256 +: 256])
            );
        end
    endgenerate

endmodule
