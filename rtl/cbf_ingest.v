// Channel ingest and configuration queue

module cbf_ingest (
    input              clk,
    input              rst,
    input              rst_port,
    input              scan_en,

    // Channel port
    input              ch_valid,
    output reg         ch_ready,
    input              ch_type,
    input      [191:0] ch_data,

    // Ring write
    output             write_request,
    input              write_grant,
    output     [9:0]   write_slot,
    output     [383:0] write_data,
    output     [31:0]  write_exponents,
    input      [10:0]  read_count,

    // Configuration queue head
    output             head_valid,
    output             head_closed,
    output     [10:0]  head_count,
    output     [3:0]   head_nt,
    output     [1:0]   head_nc,
    output     [1:0]   head_codebook,
    output     [11:0]  head_noise,
    input              head_pop
);

    genvar k;

    // Port register, input queue and ch_ready, on the free-running clock

    // Capture ch_type and ch_data every cycle without an enable, so the
    // port inputs drive nothing but flop D pins.
    reg         port_valid;
    reg         port_type;
    reg [191:0] port_data;

    always @(posedge clk) begin
        port_valid <= ch_valid & ch_ready;
        port_type <= ch_type;
        port_data <= ch_data;
    end

    reg         input_type [0:2];
    reg [191:0] input_data [0:2];
    reg [1:0]   input_write_ptr;
    reg [1:0]   input_read_ptr;
    reg [1:0]   input_count;
    reg         awake;
    wire        input_pop;

    wire input_push = port_valid;
    wire input_valid = input_count != 2'd0;
    wire [1:0] input_count_next = input_count + {1'b0, input_push} - {1'b0, input_pop};
    wire read_last = input_read_ptr == 2'd2;
    wire beat_type = read_last ? input_type[2] : input_type[{1'b0, input_read_ptr[0]}];
    wire [191:0] beat_data = read_last ? input_data[2] : input_data[{1'b0, input_read_ptr[0]}];

    always @(posedge clk) begin
        if (rst) begin
            input_write_ptr <= 2'd0;
            input_read_ptr <= 2'd0;
            input_count <= 2'd0;
            awake <= 1'b0;
        end else begin
            if (input_push) begin
                input_write_ptr <= (input_write_ptr == 2'd2) ? 2'd0 : input_write_ptr + 2'd1;
            end
            if (input_pop) begin
                input_read_ptr <= (input_read_ptr == 2'd2) ? 2'd0 : input_read_ptr + 2'd1;
            end
            input_count <= input_count_next;
            awake <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (input_push) begin
            input_type[input_write_ptr] <= port_type;
            input_data[input_write_ptr] <= port_data;
        end
    end

    // Count the beat in the port register and the one that may move at
    // this edge as queued, because ch_valid is seen only once registered.
    // Three entries then take a beat per cycle without a gap.
    wire [2:0] input_claimed = {1'b0, input_count_next} + {2'd0, ch_ready};

    // Open the port one edge after the unit leaves reset
    always @(posedge clk) begin
        if (rst_port) begin
            ch_ready <= 1'b0;
        end else begin
            ch_ready <= awake & ~rst & (input_claimed <= 3'd2);
        end
    end

    // Clock gate of the parser and write stage

    reg  tone_valid;
    reg  gate_enable;
    wire gated_clk;

    always @(posedge clk) begin
        gate_enable <= rst | input_valid | (input_count_next != 2'd0) | tone_valid;
    end

    // Force the gate on during reset, so the synchronous reset reaches
    // every flop behind it.
    cbf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Configuration decode

    wire [3:0]  config_nt = beat_data[3:0];
    wire [1:0]  config_nc = beat_data[5:4];
    wire        config_ng16 = beat_data[6];
    wire [2:0]  config_bw = beat_data[10:8];
    wire [1:0]  config_codebook = beat_data[13:12];
    wire [11:0] config_noise = beat_data[27:16];

    wire config_ok = (config_nt >= 4'd2) & (config_nt <= 4'd8) &
                     (config_nc == 2'd1 | config_nc == 2'd2) &
                     (config_bw <= 3'd4);

    reg [11:0] config_last_tone;

    always @(*) begin
        case (config_bw)
            3'd0:    config_last_tone = 12'd241;
            3'd1:    config_last_tone = 12'd483;
            3'd2:    config_last_tone = 12'd995;
            3'd3:    config_last_tone = 12'd1991;
            default: config_last_tone = 12'd3983;
        endcase
    end

    // Configuration queue, on the free-running clock

    reg [3:0]  queue_nt       [0:3];
    reg [1:0]  queue_nc       [0:3];
    reg [1:0]  queue_codebook [0:3];
    reg [11:0] queue_noise    [0:3];
    reg [10:0] queue_count    [0:3];
    reg [3:0]  queue_closed;
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_used;
    integer    entry;

    wire queue_full = queue_used == 3'd4;
    wire [1:0] queue_current = queue_tail - 2'd1;

    wire config_push;
    wire sounding_close;
    wire write_fire;
    reg  tone_closes;

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_used <= 3'd0;
        end else begin
            queue_head <= queue_head + {1'b0, head_pop};
            queue_tail <= queue_tail + {1'b0, config_push};
            queue_used <= queue_used + {2'd0, config_push} - {2'd0, head_pop};
        end
    end

    // Count written tones of the current sounding and mark it closed
    always @(posedge clk) begin
        if (rst) begin
            queue_closed <= 4'd0;
        end else begin
            if (sounding_close | (write_fire & tone_closes)) begin
                queue_closed[queue_current] <= 1'b1;
            end
            if (config_push) begin
                queue_closed[queue_tail] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                queue_count[entry] <= 11'd0;
            end
        end else begin
            if (config_push) begin
                queue_count[queue_tail] <= 11'd0;
            end
            if (write_fire) begin
                queue_count[queue_current] <= queue_count[queue_current] + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (config_push) begin
            queue_nt[queue_tail] <= config_nt;
            queue_nc[queue_tail] <= config_nc;
            queue_codebook[queue_tail] <= config_codebook;
            queue_noise[queue_tail] <= config_noise;
        end
    end

    assign head_valid = queue_used != 3'd0;
    assign head_closed = queue_closed[queue_head];
    assign head_count = queue_count[queue_head];
    assign head_nt = queue_nt[queue_head];
    assign head_nc = queue_nc[queue_head];
    assign head_codebook = queue_codebook[queue_head];
    assign head_noise = queue_noise[queue_head];

    // Parser, on the gated clock

    reg         sounding_open;
    reg         chain_phase;
    reg [11:0]  tone_number;
    reg [11:0]  last_tone;
    reg         grouping16;
    reg [3:0]   antennas;
    reg [191:0] chain0;
    reg [10:0]  chain0_bits;
    reg         chain0_nonzero;

    wire tone_free = ~tone_valid | write_fire;

    wire tone_grouped = (grouping16 ? (tone_number[3:0] == 4'd0) : (tone_number[1:0] == 2'd0)) |
                        (tone_number == last_tone);

    // Configuration beats wait for the tone register to drain, and valid
    // ones also for a free queue entry.
    wire take_config = input_valid & beat_type & ~tone_valid & (~config_ok | ~queue_full);
    wire take_chain0 = input_valid & ~beat_type & sounding_open & ~chain_phase;
    wire take_chain1 = input_valid & ~beat_type & sounding_open & chain_phase & (tone_free | ~tone_grouped);
    wire take_drop = input_valid & ~beat_type & ~sounding_open;

    assign input_pop = take_config | take_chain0 | take_chain1 | take_drop;
    assign config_push = take_config & config_ok;
    assign sounding_close = take_config & sounding_open;

    wire load_tone = take_chain1 & tone_grouped;

    always @(posedge gated_clk) begin
        if (rst) begin
            sounding_open <= 1'b0;
            chain_phase <= 1'b0;
            tone_number <= 12'd0;
        end else if (take_config) begin
            sounding_open <= config_ok;
            chain_phase <= 1'b0;
            tone_number <= 12'd0;
        end else if (take_chain0) begin
            chain_phase <= 1'b1;
        end else if (take_chain1) begin
            chain_phase <= 1'b0;
            tone_number <= tone_number + 12'd1;
            if (tone_number == last_tone) begin
                sounding_open <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (take_config) begin
            last_tone <= config_last_tone;
            grouping16 <= config_ng16;
            antennas <= config_nt;
        end
    end

    // Antenna mask and exponent search

    wire [191:0] beat_masked;
    wire [10:0]  beat_bits;
    wire [16*11-1:0] value_bits;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_antenna
            wire        keep = k < antennas;
            wire [11:0] value_i = keep ? beat_data[24*k+11:24*k] : 12'd0;
            wire [11:0] value_q = keep ? beat_data[24*k+23:24*k+12] : 12'd0;

            assign beat_masked[24*k+23:24*k] = {value_q, value_i};

            // Fold the sign, so leading zeros count the spare sign bits
            assign value_bits[22*k+10:22*k] = value_i[10:0] ^ {11{value_i[11]}};
            assign value_bits[22*k+21:22*k+11] = value_q[10:0] ^ {11{value_q[11]}};
        end
    endgenerate

    reg [10:0] folded_bits;
    integer v;

    always @(*) begin
        folded_bits = 11'd0;
        for (v = 0; v < 16; v = v + 1) begin
            folded_bits = folded_bits | value_bits[11*v+:11];
        end
    end

    assign beat_bits = folded_bits;
    wire beat_nonzero = |beat_masked;

    wire [10:0] tone_bits = beat_bits | chain0_bits;
    wire tone_nonzero = beat_nonzero | chain0_nonzero;

    reg [3:0] tone_shift;

    always @(*) begin
        casez (tone_bits)
            11'b1??????????: tone_shift = 4'd0;
            11'b01?????????: tone_shift = 4'd1;
            11'b001????????: tone_shift = 4'd2;
            11'b0001???????: tone_shift = 4'd3;
            11'b00001??????: tone_shift = 4'd4;
            11'b000001?????: tone_shift = 4'd5;
            11'b0000001????: tone_shift = 4'd6;
            11'b00000001???: tone_shift = 4'd7;
            11'b000000001??: tone_shift = 4'd8;
            11'b0000000001?: tone_shift = 4'd9;
            11'b00000000001: tone_shift = 4'd10;
            default:         tone_shift = 4'd11;
        endcase
    end

    // Hold chain 0 of a grouped tone
    always @(posedge gated_clk) begin
        if (take_chain0 & tone_grouped) begin
            chain0 <= beat_masked;
            chain0_bits <= beat_bits;
            chain0_nonzero <= beat_nonzero;
        end
    end

    // Tone register and ring write

    reg [383:0] tone_data;
    reg [3:0]   tone_exponent;
    reg [10:0]  write_count;
    reg [31:0]  exponent_word;

    always @(posedge gated_clk) begin
        if (rst) begin
            tone_valid <= 1'b0;
        end else if (load_tone) begin
            tone_valid <= 1'b1;
        end else if (write_fire) begin
            tone_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (load_tone) begin
            tone_data <= {beat_masked, chain0};
            tone_exponent <= tone_nonzero ? tone_shift : 4'd0;
            tone_closes <= tone_number == last_tone;
        end
    end

    // Start slot 4j only once the previous pass has read all four slots
    // at address j, because the exponent word is rewritten whole. The
    // check is registered, and a stale read count only delays a write.
    reg  ring_space;
    wire [10:0] write_count_next = write_count + 11'd1;
    wire [10:0] ring_used = write_count - read_count;
    wire [10:0] ring_used_next = write_count_next - read_count;
    wire space_now = (write_count[1:0] != 2'd0) | (ring_used <= 11'd1020);
    wire space_next = (write_count_next[1:0] != 2'd0) | (ring_used_next <= 11'd1020);

    always @(posedge gated_clk) begin
        if (rst) begin
            ring_space <= 1'b1;
        end else begin
            ring_space <= write_fire ? space_next : space_now;
        end
    end

    assign write_request = tone_valid & ring_space;
    assign write_fire = write_request & write_grant;
    assign write_slot = write_count[9:0];

    always @(posedge gated_clk) begin
        if (rst) begin
            write_count <= 11'd0;
        end else if (write_fire) begin
            write_count <= write_count_next;
        end
    end

    // Normalize by the shared exponent
    generate
        for (k = 0; k < 32; k = k + 1) begin : g_shift
            wire [11:0] value = tone_data[12*k+11:12*k];
            assign write_data[12*k+11:12*k] = value << tone_exponent;
        end
    endgenerate

    // Replace this slot's byte in the kept exponent word
    assign write_exponents[7:0] = (write_count[1:0] == 2'd0) ? {4'd0, tone_exponent} : exponent_word[7:0];
    assign write_exponents[15:8] = (write_count[1:0] == 2'd1) ? {4'd0, tone_exponent} : exponent_word[15:8];
    assign write_exponents[23:16] = (write_count[1:0] == 2'd2) ? {4'd0, tone_exponent} : exponent_word[23:16];
    assign write_exponents[31:24] = (write_count[1:0] == 2'd3) ? {4'd0, tone_exponent} : exponent_word[31:24];

    always @(posedge gated_clk) begin
        if (write_fire) begin
            exponent_word <= write_exponents;
        end
    end

endmodule
