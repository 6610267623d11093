// Lane math stage: right singular vectors and singular values of one tone

module cbf_lane_math (
    input              clk,
    input              rst,
    output reg         load_ready,
    input              load_valid,
    input      [1:0]   load_beat,
    input      [127:0] load_data,
    output reg         v_valid,
    input              v_ready,
    output reg [575:0] v_data,
    output reg [31:0]  v_lambda1,
    output reg [31:0]  v_lambda2,
    output reg [31:0]  v_meta
);

    // Schedule steps, counted from the cycle after the meta beat
    localparam [7:0] STEP_GRAM_CAPTURE  = 8'd12;
    localparam [7:0] STEP_DIFF_LENGTH   = 8'd13;
    localparam [7:0] STEP_G_SHIFT       = 8'd22;
    localparam [7:0] STEP_VECTOR_G      = 8'd23;
    localparam [7:0] STEP_M_GAIN        = 8'd41;
    localparam [7:0] STEP_M_CAPTURE     = 8'd47;
    localparam [7:0] STEP_JOINT_LENGTH  = 8'd48;
    localparam [7:0] STEP_JOINT_SHIFT   = 8'd49;
    localparam [7:0] STEP_VECTOR_JOINT  = 8'd50;
    localparam [7:0] STEP_RHO_GAIN      = 8'd68;
    localparam [7:0] STEP_ROTATE        = 8'd69;
    localparam [7:0] STEP_RHO_CAPTURE   = 8'd74;
    localparam [7:0] STEP_LAMBDA        = 8'd75;
    localparam [7:0] STEP_W_ISSUE       = 8'd87;
    localparam [7:0] STEP_W0_CAPTURE    = 8'd93;
    localparam [7:0] STEP_P0_ISSUE      = 8'd94;
    localparam [7:0] STEP_W1_CAPTURE    = 8'd95;
    localparam [7:0] STEP_P0_CAPTURE    = 8'd103;
    localparam [7:0] STEP_PHASE0_ISSUE  = 8'd104;
    localparam [7:0] STEP_RAW0_SIZE     = 8'd111;
    localparam [7:0] STEP_WP_COL0       = 8'd114;
    localparam [7:0] STEP_PASS1_COL0    = 8'd116;
    localparam [7:0] STEP_PASS2_COL0    = 8'd132;
    localparam [7:0] STEP_P1_ISSUE      = 8'd148;
    localparam [7:0] STEP_PAIR_ISSUE    = 8'd153;
    localparam [7:0] STEP_P1_CAPTURE    = 8'd156;
    localparam [7:0] STEP_PHASE1_ISSUE  = 8'd157;
    localparam [7:0] STEP_PAIR_LAST     = 8'd159;
    localparam [7:0] STEP_PAIR_ROW      = 8'd161;
    localparam [7:0] STEP_RAW1_SIZE     = 8'd164;
    localparam [7:0] STEP_WP_COL1       = 8'd167;
    localparam [7:0] STEP_PASS1_COL1    = 8'd169;
    localparam [7:0] STEP_NORM_ISSUE    = 8'd185;
    localparam [7:0] STEP_PASS2_COL1    = 8'd189;
    localparam [7:0] STEP_NORM_CAPTURE  = 8'd193;
    localparam [7:0] STEP_DIVISOR       = 8'd196;
    localparam [7:0] STEP_DIVIDE        = 8'd197;
    localparam [7:0] STEP_RELEASE       = 8'd204;
    localparam [7:0] STEP_LAMBDA2_ISSUE = 8'd215;
    localparam [7:0] STEP_LAMBDA2       = 8'd221;
    localparam [7:0] STEP_LAST          = 8'd222;

    localparam MODE_MUL  = 2'd0;
    localparam MODE_MULC = 2'd1;
    localparam MODE_POW  = 2'd2;

    localparam signed [17:0] KINV = 18'sd39797;
    localparam signed [17:0] UNIT = 18'sd16384;
    localparam signed [19:0] ANGLE_PI = 20'sd131072;
    localparam signed [11:0] ZERO_TONE_ENTRY = 12'sd1024;

    // Control state
    reg        loading;
    reg        waiting;
    reg        running;
    reg [7:0]  step;
    reg [7:0]  step_ahead;
    reg [31:0] meta;

    wire meta_in = load_valid && (load_beat == 2'd3);
    wire handoff = v_valid && v_ready;
    reg  finish;
    wire v_valid_next = finish ? 1'b1 : (handoff ? 1'b0 : v_valid);

    // A loaded tone starts once the previous result has been handed off
    wire tone_ready = meta_in || waiting;
    wire start = tone_ready && !running && !v_valid_next;
    wire loading_next = meta_in ? 1'b0 : (load_valid ? 1'b1 : loading);
    wire waiting_next = tone_ready && !start;
    wire running_next = start || (running && !finish);

    // The next tone may load once the last pass has read the tone register
    wire tone_free = !running_next || (step >= STEP_RELEASE);

    always @(posedge clk) begin
        if (rst) begin
            loading    <= 1'b0;
            waiting    <= 1'b0;
            running    <= 1'b0;
            finish     <= 1'b0;
            step       <= 8'd0;
            v_valid    <= 1'b0;
            load_ready <= 1'b0;
        end else begin
            loading    <= loading_next;
            waiting    <= waiting_next;
            running    <= running_next;
            finish     <= running && !finish && (step_ahead == STEP_LAST);
            v_valid    <= v_valid_next;
            load_ready <= !loading_next && !waiting_next && !start && !meta_in && tone_free;
            if (start) begin
                step <= 8'd0;
            end else if (running) begin
                step <= step + 8'd1;
            end
        end
    end

    // Tone load
    reg [383:0] tone;
    reg         nonzero;

    always @(posedge clk) begin
        if (load_valid) begin
            case (load_beat)
                2'd0: tone[127:0] <= load_data;
                2'd1: tone[255:128] <= load_data;
                2'd2: tone[383:256] <= load_data;
                default: meta <= load_data[31:0];
            endcase
            if (load_beat == 2'd0) begin
                nonzero <= |load_data;
            end else if (load_beat != 2'd3) begin
                nonzero <= nonzero | (|load_data);
            end
        end
        if (start) begin
            v_meta <= meta_in ? load_data[31:0] : meta;
        end
    end

    wire [2:0] last_row = v_meta[10:8] - 3'd1;
    wire       two_columns = (v_meta[13:12] == 2'd2);

    // Scalar state
    reg        [27:0] trace_t;
    reg signed [35:0] scalar_re;
    wire signed [27:0] trace_d = scalar_re[27:0];
    reg signed [19:0] theta;
    reg        [4:0]  diff_length;
    reg signed [6:0]  g_shift;
    reg               g_zero;
    reg signed [6:0]  joint_shift;
    reg signed [6:0]  m_offset;
    reg signed [17:0] w1_re;
    reg signed [17:0] w1_im;
    reg signed [17:0] p_re;
    reg signed [17:0] p_im;
    reg        [5:0]  capture_length;
    reg        [5:0]  acc_length;
    reg               acc_zero;
    reg        [5:0]  big_length;
    reg        [5:0]  upper_length;
    reg        [2:0]  upper_top;
    reg        [2:0]  upper_below;
    reg        [5:0]  norm_length;
    reg signed [6:0]  lambda2_shift;
    reg signed [17:0] pair_row_re;
    reg signed [17:0] pair_row_im;
    reg signed [17:0] pair_last_re;
    reg        [16:0] reciprocal;
    reg        [30:0] energy;
    reg        [5:0]  column0_length;
    reg               degenerate;
    reg        [2:0]  best_row;
    reg        [13:0] best_size;
    reg signed [17:0] best_re;
    reg signed [17:0] best_im;
    reg signed [17:0] last_re;

    // Registers shared by values whose lifetimes do not overlap
    reg signed [17:0] hold_a_re;
    reg signed [17:0] hold_a_im;
    reg signed [17:0] hold_b_re;
    reg signed [17:0] hold_b_im;
    reg signed [17:0] hold_c_re;
    reg signed [17:0] hold_c_im;

    // g_hat until the w issues, then w' of chain 1
    wire signed [17:0] g_re = hold_a_re;
    wire signed [17:0] g_im = hold_a_im;
    wire signed [17:0] wp1_re = hold_a_re;
    wire signed [17:0] wp1_im = hold_a_im;

    // (d_n, m_n) until the joint vectoring, then w' of chain 0
    wire signed [17:0] d_n = hold_b_re;
    wire signed [17:0] m_n = hold_b_im;
    wire signed [17:0] wp0_re = hold_b_re;
    wire signed [17:0] wp0_im = hold_b_im;

    // m_hat until the w issues, then w0
    wire signed [17:0] m_hat = hold_c_re;
    wire signed [17:0] w0_re = hold_c_re;
    wire signed [17:0] w0_im = hold_c_im;

    // Column 1 coefficients, orthogonal to column 0's
    wire signed [17:0] w2_0_re = -w1_re;
    wire signed [17:0] w2_0_im = w1_im;
    wire signed [17:0] w2_1_re = w0_re;
    wire signed [17:0] w2_1_im = -w0_im;

    // Units
    wire signed [35:0] acc_re;
    wire signed [35:0] acc_im;
    wire signed [17:0] cordic_x;
    wire signed [17:0] cordic_y;
    wire signed [19:0] cordic_z;

    // Row results: the sum is in acc five cycles after a row's second issue, its length one cycle later
    localparam [7:0] RESULT1_COL0 = STEP_PASS1_COL0 + 8'd6;
    localparam [7:0] RESULT2_COL0 = STEP_PASS2_COL0 + 8'd6;
    localparam [7:0] RESULT1_COL1 = STEP_PASS1_COL1 + 8'd6;
    localparam [7:0] RESULT2_COL1 = STEP_PASS2_COL1 + 8'd6;

    // Windows of the row results, decoded from the step-ahead counter into registers
    wire [7:0] size_col0_ahead = step_ahead - (RESULT1_COL0 + 8'd1);
    wire [7:0] size_col1_ahead = step_ahead - (RESULT1_COL1 + 8'd1);
    wire [7:0] out_col0_ahead = step_ahead - RESULT2_COL0;
    wire [7:0] out_col1_ahead = step_ahead - RESULT2_COL1;
    reg        size1_col0;
    reg        size1_col1;
    reg        out2_col0;
    reg        out2_col1;
    reg  [2:0] size_row;
    reg  [2:0] out_row;

    always @(posedge clk) begin
        if (rst) begin
            size1_col0 <= 1'b0;
            size1_col1 <= 1'b0;
            out2_col0  <= 1'b0;
            out2_col1  <= 1'b0;
        end else begin
            size1_col0 <= running && !finish && !size_col0_ahead[0] && (size_col0_ahead < 8'd15);
            size1_col1 <= running && !finish && !size_col1_ahead[0] && (size_col1_ahead < 8'd15);
            out2_col0  <= running && !finish && !out_col0_ahead[0] && (out_col0_ahead < 8'd15);
            out2_col1  <= running && !finish && !out_col1_ahead[0] && (out_col1_ahead < 8'd15);
        end
        size_row <= (size_col0_ahead < 8'd15) ? size_col0_ahead[3:1] : size_col1_ahead[3:1];
        out_row  <= (out_col0_ahead < 8'd15) ? out_col0_ahead[3:1] : out_col1_ahead[3:1];
    end

    wire       size_valid = size1_col0 || size1_col1;
    wire [5:0] column_length_next = (size_valid && acc_length > big_length) ? acc_length : big_length;
    wire [5:0] capture_length_next = (acc_length > capture_length) ? acc_length : capture_length;

    // Decisions on the pass 1 maxima
    // Energy of the upper rows against (2^5)^2 at output scale, counted in powers of four
    wire signed [7:0] upper_margin = $signed({2'b00, big_length}) - $signed({2'b00, upper_length}) - 8'sd8;
    wire [5:0] upper_count = {1'b0, upper_top, 2'b00} + {3'b000, upper_below};
    wire degenerate_now = !upper_margin[7] &&
                          (upper_margin > 8'sd1 ||
                           upper_count <= ((upper_margin == 8'sd1) ? 6'd16 : 6'd4));
    wire rank_one = ({1'b0, big_length} + 7'd12 <= {1'b0, column0_length});
    wire [2:0] phase_row = (degenerate && step >= STEP_P1_ISSUE) ? 3'd0 : last_row;

    // Tone entry indices, registered one step ahead
    function [6:0] tone_index;
        input [7:0] at;
        input [2:0] row;
        reg   [7:0] offset;
        begin
            tone_index = {at[2:0], 1'b1, at[2:0]};
            if (at >= STEP_PASS1_COL0 && at < STEP_PASS2_COL0 + 8'd16) begin
                offset = at - STEP_PASS1_COL0;
                tone_index = {3'd0, offset[0], offset[3:1]};
            end else if (at >= STEP_PASS1_COL1 && at < STEP_PASS1_COL1 + 8'd16) begin
                offset = at - STEP_PASS1_COL1;
                tone_index = {3'd0, offset[0], offset[3:1]};
            end else if (at >= STEP_PASS2_COL1 && at < STEP_PASS2_COL1 + 8'd16) begin
                offset = at - STEP_PASS2_COL1;
                tone_index = {3'd0, offset[0], offset[3:1]};
            end else if (at == STEP_P0_ISSUE || at == STEP_P1_ISSUE) begin
                tone_index = {3'd0, 1'b0, row};
            end else if (at == STEP_P0_ISSUE + 8'd2 || at == STEP_P1_ISSUE + 8'd1) begin
                tone_index = {3'd0, 1'b1, row};
            end
        end
    endfunction

    // A second counter one step ahead keeps the incrementer out of the decode paths
    wire [2:0] row_ahead = (degenerate && step_ahead >= STEP_P1_ISSUE) ? 3'd0 : last_row;
    reg  [2:0] row0;
    reg  [3:0] entry_y;

    always @(posedge clk) begin
        if (start) begin
            step_ahead <= 8'd1;
        end else if (running) begin
            step_ahead <= step_ahead + 8'd1;
        end
        {row0, entry_y} <= start ? tone_index(8'd0, last_row) : tone_index(step_ahead, row_ahead);
    end

    // Tone entries H(c, k), with the zero-tone substitute on the diagonal
    reg [23:0] chain0_raw;
    reg [23:0] y_raw;

    always @(*) begin
        case (row0)
            3'd0: chain0_raw = tone[23:0];
            3'd1: chain0_raw = tone[47:24];
            3'd2: chain0_raw = tone[71:48];
            3'd3: chain0_raw = tone[95:72];
            3'd4: chain0_raw = tone[119:96];
            3'd5: chain0_raw = tone[143:120];
            3'd6: chain0_raw = tone[167:144];
            default: chain0_raw = tone[191:168];
        endcase
        case (entry_y)
            4'd0: y_raw = tone[23:0];
            4'd1: y_raw = tone[47:24];
            4'd2: y_raw = tone[71:48];
            4'd3: y_raw = tone[95:72];
            4'd4: y_raw = tone[119:96];
            4'd5: y_raw = tone[143:120];
            4'd6: y_raw = tone[167:144];
            4'd7: y_raw = tone[191:168];
            4'd8: y_raw = tone[215:192];
            4'd9: y_raw = tone[239:216];
            4'd10: y_raw = tone[263:240];
            4'd11: y_raw = tone[287:264];
            4'd12: y_raw = tone[311:288];
            4'd13: y_raw = tone[335:312];
            4'd14: y_raw = tone[359:336];
            default: y_raw = tone[383:360];
        endcase
    end

    wire signed [11:0] h0_re = (!nonzero && row0 == 3'd0) ? ZERO_TONE_ENTRY : $signed(chain0_raw[11:0]);
    wire signed [11:0] h0_im = $signed(chain0_raw[23:12]);
    wire y_diagonal = !nonzero && (entry_y == 4'd0 || entry_y == 4'd9);
    wire signed [11:0] hy_re = y_diagonal ? ZERO_TONE_ENTRY : $signed(y_raw[11:0]);
    wire signed [11:0] hy_im = $signed(y_raw[23:12]);

    // MAC operand sources
    localparam [3:0] X_ZERO = 4'd0;
    localparam [3:0] X_TONE = 4'd1;
    localparam [3:0] X_WP0 = 4'd2;
    localparam [3:0] X_WP1 = 4'd3;
    localparam [3:0] X_BEST = 4'd4;
    localparam [3:0] X_W0 = 4'd5;
    localparam [3:0] X_W1 = 4'd6;
    localparam [3:0] X_W2_0 = 4'd7;
    localparam [3:0] X_W2_1 = 4'd8;
    localparam [3:0] X_COS = 4'd9;
    localparam [3:0] X_SIN = 4'd10;
    localparam [3:0] X_RECIPROCAL = 4'd11;
    localparam [3:0] Y_TONE = 4'd0;
    localparam [3:0] Y_KINV = 4'd1;
    localparam [3:0] Y_M = 4'd2;
    localparam [3:0] Y_G = 4'd3;
    localparam [3:0] Y_PHASE = 4'd4;
    localparam [3:0] Y_LAST = 4'd5;
    localparam [3:0] Y_BEST = 4'd6;
    localparam [3:0] Y_WP0 = 4'd7;
    localparam [3:0] Y_WP1 = 4'd8;
    localparam [3:0] Y_ENERGY = 4'd9;

    // MAC control, decoded a step ahead and registered
    wire [7:0] ahead = step_ahead;
    wire [7:0] pass1_col0_offset = ahead - STEP_PASS1_COL0;
    wire [7:0] pass1_col1_offset = ahead - STEP_PASS1_COL1;
    wire [7:0] pass2_col1_offset = ahead - STEP_PASS2_COL1;
    wire [7:0] phase0_offset = ahead - STEP_PHASE0_ISSUE;
    wire [7:0] phase1_offset = ahead - STEP_PHASE1_ISSUE;
    wire       ahead_pass_col0 = pass1_col0_offset < 8'd32;
    wire       ahead_pass1_col1 = pass1_col1_offset < 8'd16;
    wire       ahead_pass2_col1 = pass2_col1_offset < 8'd16;
    wire       ahead_chain = ahead_pass_col0 ? pass1_col0_offset[0] :
                             (ahead_pass1_col1 ? pass1_col1_offset[0] : pass2_col1_offset[0]);
    wire       ahead_phase0 = phase0_offset < 8'd8;
    wire       ahead_phase1 = phase1_offset < 8'd8;
    wire [1:0] ahead_phase_offset = ahead_phase0 ? phase0_offset[1:0] : phase1_offset[1:0];

    reg         next_issue;
    reg [1:0]   next_mode;
    reg         next_clear;
    reg         next_scale;
    reg [3:0]   next_x;
    reg [3:0]   next_y;
    reg         next_wide;

    always @(*) begin
        next_issue = 1'b1;
        next_mode  = MODE_MUL;
        next_clear = 1'b1;
        next_scale = 1'b0;
        next_x     = X_ZERO;
        next_y     = Y_TONE;
        next_wide  = 1'b0;
        if (ahead < 8'd16) begin
            next_mode  = ahead[3] ? MODE_MULC : MODE_POW;
            next_clear = (ahead[2:0] == 3'd0);
            next_x     = X_TONE;
        end else if (ahead_pass_col0 || ahead_pass1_col1 || ahead_pass2_col1) begin
            next_mode  = MODE_MULC;
            next_clear = !ahead_chain;
            next_x     = ahead_chain ? X_WP1 : X_WP0;
        end else if (ahead_phase0 || ahead_phase1) begin
            next_mode  = MODE_MULC;
            next_clear = !ahead_phase_offset[0];
            next_scale = !ahead_phase_offset[0];
            next_wide  = 1'b1;
            next_y     = Y_PHASE;
            case ({ahead_phase1, ahead_phase_offset[1]})
                2'b00:   next_x = X_W0;
                2'b01:   next_x = X_W1;
                2'b10:   next_x = X_W2_0;
                default: next_x = X_W2_1;
            endcase
        end else begin
            case (ahead)
                STEP_M_GAIN, STEP_M_GAIN + 8'd1, STEP_RHO_GAIN, STEP_RHO_GAIN + 8'd1: begin
                    next_clear = (ahead == STEP_M_GAIN || ahead == STEP_RHO_GAIN);
                    next_scale = next_clear;
                    next_x     = X_COS;
                    next_y     = Y_KINV;
                    next_wide  = 1'b1;
                end
                STEP_W_ISSUE, STEP_W_ISSUE + 8'd1: begin
                    next_clear = (ahead == STEP_W_ISSUE);
                    next_scale = next_clear;
                    next_x     = X_COS;
                    next_y     = Y_M;
                    next_wide  = 1'b1;
                end
                STEP_W_ISSUE + 8'd2, STEP_W_ISSUE + 8'd3: begin
                    next_mode  = MODE_MULC;
                    next_clear = (ahead == STEP_W_ISSUE + 8'd2);
                    next_scale = next_clear;
                    next_x     = X_SIN;
                    next_y     = Y_G;
                    next_wide  = 1'b1;
                end
                STEP_P0_ISSUE: begin
                    next_mode = MODE_MULC;
                    next_x    = X_W0;
                end
                STEP_P0_ISSUE + 8'd2: begin
                    next_mode  = MODE_MULC;
                    next_clear = 1'b0;
                    next_x     = X_W1;
                end
                STEP_P1_ISSUE: begin
                    next_mode = MODE_MULC;
                    next_x    = X_W2_0;
                end
                STEP_P1_ISSUE + 8'd1: begin
                    next_mode  = MODE_MULC;
                    next_clear = 1'b0;
                    next_x     = X_W2_1;
                end
                // Row pair of a rank-one column 1: |v|^2, then -a v
                STEP_PAIR_ISSUE, STEP_PAIR_ISSUE + 8'd1: begin
                    next_mode  = MODE_MULC;
                    next_clear = (ahead == STEP_PAIR_ISSUE);
                    next_scale = next_clear;
                    next_x     = X_BEST;
                    next_y     = Y_BEST;
                    next_wide  = 1'b1;
                end
                STEP_PAIR_ISSUE + 8'd2, STEP_PAIR_ISSUE + 8'd3: begin
                    next_clear = (ahead == STEP_PAIR_ISSUE + 8'd2);
                    next_scale = next_clear;
                    next_x     = X_BEST;
                    next_y     = Y_LAST;
                    next_wide  = 1'b1;
                end
                // Squared norm of column 1's coefficients
                STEP_NORM_ISSUE, STEP_NORM_ISSUE + 8'd1: begin
                    next_mode  = MODE_MULC;
                    next_clear = (ahead == STEP_NORM_ISSUE);
                    next_scale = next_clear;
                    next_x     = X_WP0;
                    next_y     = Y_WP0;
                    next_wide  = 1'b1;
                end
                STEP_NORM_ISSUE + 8'd2, STEP_NORM_ISSUE + 8'd3: begin
                    next_mode  = MODE_MULC;
                    next_clear = 1'b0;
                    next_scale = (ahead == STEP_NORM_ISSUE + 8'd2);
                    next_x     = X_WP1;
                    next_y     = Y_WP1;
                    next_wide  = 1'b1;
                end
                // Energy of column 1 times the reciprocal of its squared norm
                STEP_LAMBDA2_ISSUE, STEP_LAMBDA2_ISSUE + 8'd1: begin
                    next_clear = (ahead == STEP_LAMBDA2_ISSUE);
                    next_scale = next_clear;
                    next_x     = X_RECIPROCAL;
                    next_y     = Y_ENERGY;
                    next_wide  = 1'b1;
                end
                default: begin
                    next_issue = 1'b0;
                end
            endcase
        end
    end

    reg         mac_issue;
    reg [1:0]   mac_mode;
    reg         mac_clear;
    reg         mac_scale;
    reg [3:0]   x_select;
    reg [3:0]   y_select;
    reg         y_wide;

    // Step 0 follows a start directly, so its control is a constant
    always @(posedge clk) begin
        if (rst) begin
            mac_issue <= 1'b0;
        end else begin
            mac_issue <= start || (running && !finish && next_issue);
        end
        mac_mode  <= start ? MODE_POW : next_mode;
        mac_clear <= start ? 1'b1 : next_clear;
        mac_scale <= start ? 1'b0 : next_scale;
        x_select  <= start ? X_TONE : next_x;
        y_select  <= start ? Y_TONE : next_y;
        y_wide    <= start ? 1'b0 : next_wide;
    end

    // MAC operands
    reg signed [17:0] mac_xr;
    reg signed [17:0] mac_xi;
    reg signed [17:0] y_wide_re;
    reg signed [17:0] y_wide_im;

    always @(*) begin
        case (x_select)
            X_TONE: begin
                mac_xr = {{6{h0_re[11]}}, h0_re};
                mac_xi = {{6{h0_im[11]}}, h0_im};
            end
            X_WP0: begin
                mac_xr = wp0_re;
                mac_xi = wp0_im;
            end
            X_WP1: begin
                mac_xr = wp1_re;
                mac_xi = wp1_im;
            end
            X_BEST: begin
                mac_xr = best_re;
                mac_xi = best_im;
            end
            X_W0: begin
                mac_xr = w0_re;
                mac_xi = w0_im;
            end
            X_W1: begin
                mac_xr = w1_re;
                mac_xi = w1_im;
            end
            X_W2_0: begin
                mac_xr = w2_0_re;
                mac_xi = w2_0_im;
            end
            X_W2_1: begin
                mac_xr = w2_1_re;
                mac_xi = w2_1_im;
            end
            X_COS: begin
                mac_xr = cordic_x;
                mac_xi = 18'sd0;
            end
            X_SIN: begin
                mac_xr = cordic_y;
                mac_xi = 18'sd0;
            end
            X_RECIPROCAL: begin
                mac_xr = {1'b0, reciprocal};
                mac_xi = 18'sd0;
            end
            default: begin
                mac_xr = 18'sd0;
                mac_xi = 18'sd0;
            end
        endcase
        case (y_select)
            Y_KINV: begin
                y_wide_re = KINV;
                y_wide_im = 18'sd0;
            end
            Y_M: begin
                y_wide_re = g_zero ? UNIT : m_hat;
                y_wide_im = 18'sd0;
            end
            Y_G: begin
                y_wide_re = g_zero ? UNIT : g_re;
                y_wide_im = g_zero ? 18'sd0 : g_im;
            end
            Y_PHASE: begin
                y_wide_re = p_re;
                y_wide_im = p_im;
            end
            Y_LAST: begin
                y_wide_re = -last_re;
                y_wide_im = 18'sd0;
            end
            Y_BEST: begin
                y_wide_re = best_re;
                y_wide_im = best_im;
            end
            Y_WP0: begin
                y_wide_re = wp0_re;
                y_wide_im = wp0_im;
            end
            Y_WP1: begin
                y_wide_re = wp1_re;
                y_wide_im = wp1_im;
            end
            Y_ENERGY: begin
                y_wide_re = {1'b0, energy[30:14]};
                y_wide_im = 18'sd0;
            end
            default: begin
                y_wide_re = 18'sd0;
                y_wide_im = 18'sd0;
            end
        endcase
    end

    // Split a wide second operand into its high and low six-bit parts
    wire signed [11:0] mac_yr = !y_wide ? hy_re : (mac_scale ? y_wide_re[17:6] : {6'd0, y_wide_re[5:0]});
    wire signed [11:0] mac_yi = !y_wide ? hy_im : (mac_scale ? y_wide_im[17:6] : {6'd0, y_wide_im[5:0]});

    cbf_complex_mac u_mac (
        .clk    (clk),
        .rst    (rst),
        .issue  (mac_issue),
        .mode   (mac_mode),
        .clear  (mac_clear),
        .scale  (mac_scale),
        .x_re   (mac_xr),
        .x_im   (mac_xi),
        .y_re   (mac_yr),
        .y_im   (mac_yi),
        .acc_re (acc_re),
        .acc_im (acc_im)
    );

    // CORDIC operand selection
    wire               cordic_start = running && (step == STEP_VECTOR_G || step == STEP_VECTOR_JOINT || step == STEP_ROTATE);
    wire               cordic_rotate = (step == STEP_ROTATE);
    wire               d_negative = d_n[17];
    reg signed [17:0]  cordic_x_in;
    reg signed [17:0]  cordic_y_in;
    reg signed [19:0]  cordic_z_in;

    always @(*) begin
        if (step == STEP_VECTOR_G) begin
            cordic_x_in = g_re[17] ? -g_re : g_re;
            cordic_y_in = g_im;
            cordic_z_in = 20'sd0;
        end else if (step == STEP_VECTOR_JOINT) begin
            cordic_x_in = d_negative ? -d_n : d_n;
            cordic_y_in = d_negative ? -m_n : m_n;
            cordic_z_in = d_negative ? ANGLE_PI : 20'sd0;
        end else begin
            cordic_x_in = KINV;
            cordic_y_in = 18'sd0;
            cordic_z_in = theta;
        end
    end

    cbf_cordic u_cordic (
        .clk    (clk),
        .rst    (rst),
        .start  (cordic_start),
        .rotate (cordic_rotate),
        .x_in   (cordic_x_in),
        .y_in   (cordic_y_in),
        .z_in   (cordic_z_in),
        .x_out  (cordic_x),
        .y_out  (cordic_y),
        .z      (cordic_z)
    );

    // Bit length of the accumulator's ones' complement magnitude, and an exact zero flag, registered.
    // The ones' complement keeps the negation adder out of this path.
    wire [35:0] acc_abs_re = acc_re[35] ? ~acc_re : acc_re;
    wire [35:0] acc_abs_im = acc_im[35] ? ~acc_im : acc_im;
    wire [5:0]  acc_length_re;
    wire [5:0]  acc_length_im;

    cbf_bit_length #(.WIDTH(36), .LENGTH(6)) u_length_re (
        .value  (acc_abs_re),
        .length (acc_length_re)
    );

    cbf_bit_length #(.WIDTH(36), .LENGTH(6)) u_length_im (
        .value  (acc_abs_im),
        .length (acc_length_im)
    );

    always @(posedge clk) begin
        acc_length <= (acc_length_re > acc_length_im) ? acc_length_re : acc_length_im;
        acc_zero   <= (acc_re == 36'sd0) && (acc_im == 36'sd0);
    end

    // Bit lengths of scalars
    wire [27:0] diff_abs = trace_d[27] ? -trace_d : trace_d;
    wire [4:0]  diff_length_now;
    wire [4:0]  scalar_length;

    cbf_bit_length #(.WIDTH(28), .LENGTH(5)) u_diff_length (
        .value  (diff_abs),
        .length (diff_length_now)
    );

    cbf_bit_length #(.WIDTH(17), .LENGTH(5)) u_m_length (
        .value  (m_hat[16:0]),
        .length (scalar_length)
    );

    wire [3:0] best_length;
    wire [3:0] last_length;

    cbf_bit_length #(.WIDTH(14), .LENGTH(4)) u_best_length (
        .value  (best_size),
        .length (best_length)
    );

    cbf_bit_length #(.WIDTH(14), .LENGTH(4)) u_last_length (
        .value  (last_re[13:0]),
        .length (last_length)
    );

    wire signed [6:0] acc_shift = $signed({1'b0, acc_length}) - 7'sd15;
    // Joint shift of (d, 2m) and the extra shift of m, as maxima of precomputed terms
    wire signed [6:0] scalar_length_s = {2'b00, scalar_length};
    wire signed [6:0] m_term = scalar_length_s + g_shift - 7'sd14;
    wire signed [6:0] d_term = $signed({2'b00, diff_length}) - 7'sd15;
    wire signed [6:0] m_extra_term = scalar_length_s - 7'sd15;
    wire signed [6:0] joint_next = (!g_zero && m_term > d_term) ? m_term : d_term;
    wire signed [6:0] m_shift_next = (m_extra_term > m_offset) ? m_extra_term : m_offset;
    wire [5:0] pair_row_bits = {2'b00, best_length} + {2'b00, last_length};
    wire [5:0] pair_last_bits = {1'b0, best_length, 1'b0} + 6'd1;
    wire [5:0] pair_bits = (pair_row_bits > pair_last_bits) ? pair_row_bits : pair_last_bits;
    reg  signed [6:0] pair_shift;

    always @(posedge clk) begin
        pair_shift <= $signed({1'b0, pair_bits}) - 7'sd13;
    end

    // Rounding shifter, one lane per part, with its shift amounts registered a step ahead
    reg signed [6:0]  shift_re_amount;
    reg signed [6:0]  shift_im_amount;
    reg signed [6:0]  amount_next;
    reg                shift_scalars;
    wire signed [35:0] shift_in_re = shift_scalars ? scalar_re : acc_re;
    wire signed [35:0] shift_in_im = shift_scalars ? {{18{m_hat[17]}}, m_hat} : acc_im;
    wire signed [31:0] shift_re;
    wire signed [17:0] shift_im;

    // Source of the next step's shift amount, decoded a step earlier
    localparam [3:0] AMOUNT_COLUMN = 4'd0;
    localparam [3:0] AMOUNT_ACC = 4'd1;
    localparam [3:0] AMOUNT_16 = 4'd2;
    localparam [3:0] AMOUNT_JOINT = 4'd3;
    localparam [3:0] AMOUNT_RHO = 4'd4;
    localparam [3:0] AMOUNT_15 = 4'd5;
    localparam [3:0] AMOUNT_CAPTURE_NEXT = 4'd6;
    localparam [3:0] AMOUNT_CAPTURE = 4'd7;
    localparam [3:0] AMOUNT_PAIR = 4'd8;
    localparam [3:0] AMOUNT_NORM = 4'd9;
    localparam [3:0] AMOUNT_LAMBDA2 = 4'd10;
    reg [3:0] amount_select_next;
    reg [3:0] amount_select;

    always @(*) begin
        case (step_ahead)
            STEP_G_SHIFT - 8'd1, STEP_P0_CAPTURE - 8'd1, STEP_P1_CAPTURE - 8'd1:
                amount_select_next = AMOUNT_ACC;
            STEP_M_CAPTURE - 8'd1: amount_select_next = AMOUNT_16;
            STEP_JOINT_SHIFT - 8'd1: amount_select_next = AMOUNT_JOINT;
            STEP_RHO_CAPTURE - 8'd1: amount_select_next = AMOUNT_RHO;
            STEP_W0_CAPTURE - 8'd1, STEP_W1_CAPTURE - 8'd1: amount_select_next = AMOUNT_15;
            STEP_WP_COL0 - 8'd1, STEP_WP_COL1 - 8'd1: amount_select_next = AMOUNT_CAPTURE_NEXT;
            STEP_WP_COL0 + 8'd1, STEP_WP_COL1 + 8'd1: amount_select_next = AMOUNT_CAPTURE;
            STEP_PAIR_LAST - 8'd1, STEP_PAIR_ROW - 8'd1: amount_select_next = AMOUNT_PAIR;
            STEP_DIVISOR - 8'd1: amount_select_next = AMOUNT_NORM;
            STEP_LAMBDA2 - 8'd1: amount_select_next = AMOUNT_LAMBDA2;
            default: amount_select_next = AMOUNT_COLUMN;
        endcase
    end

    always @(posedge clk) begin
        amount_select <= start ? AMOUNT_COLUMN : amount_select_next;
        shift_scalars <= !start && (step_ahead == STEP_JOINT_SHIFT || step_ahead == STEP_DIVISOR);
    end

    always @(*) begin
        case (amount_select)
            AMOUNT_ACC: amount_next = acc_shift;
            AMOUNT_16: amount_next = 7'sd16;
            AMOUNT_JOINT: amount_next = joint_next;
            AMOUNT_RHO: amount_next = 7'sd16 - joint_shift;
            AMOUNT_15: amount_next = 7'sd15;
            AMOUNT_CAPTURE_NEXT: amount_next = $signed({1'b0, capture_length_next}) - 7'sd16;
            AMOUNT_CAPTURE: amount_next = $signed({1'b0, capture_length}) - 7'sd16;
            AMOUNT_PAIR: amount_next = pair_shift;
            AMOUNT_NORM: amount_next = $signed({1'b0, norm_length}) - 7'sd15;
            AMOUNT_LAMBDA2: amount_next = lambda2_shift;
            default: amount_next = $signed({1'b0, column_length_next}) - 7'sd13;
        endcase
    end

    always @(posedge clk) begin
        shift_re_amount <= amount_next;
        shift_im_amount <= (amount_select == AMOUNT_JOINT) ? m_shift_next : amount_next;
    end

    cbf_round_shift #(.OUT(32)) u_shift_re (
        .value  (shift_in_re),
        .shift  (shift_re_amount),
        .result (shift_re)
    );

    cbf_round_shift #(.OUT(18)) u_shift_im (
        .value  (shift_in_im),
        .shift  (shift_im_amount),
        .result (shift_im)
    );

    // Output entries, registered after the shifter
    reg               write_col0;
    reg               write_col1;
    reg        [2:0]  write_row;
    integer           row;
    reg signed [17:0] write_re;
    reg signed [17:0] write_im;

    always @(posedge clk) begin
        if (rst) begin
            write_col0 <= 1'b0;
            write_col1 <= 1'b0;
        end else begin
            write_col0 <= out2_col0;
            write_col1 <= out2_col1;
        end
        if (out2_col0 || out2_col1) begin
            write_row <= out_row;
            write_re  <= shift_re[17:0];
            write_im  <= shift_im;
        end
    end

    wire [17:0] write_abs_re = write_re[17] ? -write_re : write_re;
    wire [17:0] write_abs_im = write_im[17] ? -write_im : write_im;
    wire [13:0] write_size = (write_abs_re > write_abs_im) ? write_abs_re[13:0] : write_abs_im[13:0];
    reg         track_valid;
    reg  [13:0] track_size;

    always @(posedge clk) begin
        if (rst) begin
            track_valid <= 1'b0;
        end else begin
            track_valid <= write_col0 && (write_row < last_row) && !degenerate;
        end
        track_size <= write_size;
    end

    reg signed [17:0] entry_re;
    reg signed [17:0] entry_im;

    always @(*) begin
        entry_re = write_re;
        entry_im = write_im;
        if (write_col0) begin
            if (degenerate && write_row < last_row) begin
                entry_re = 18'sd0;
                entry_im = 18'sd0;
            end
            if (write_row == last_row) begin
                entry_im = 18'sd0;
            end
        end else if (!two_columns) begin
            entry_re = 18'sd0;
            entry_im = 18'sd0;
        end else if (rank_one) begin
            entry_re = 18'sd0;
            entry_im = 18'sd0;
            if (best_size == 14'd0) begin
                entry_re = (write_row == 3'd0) ? -18'sd4096 : 18'sd0;
            end else if (write_row == best_row) begin
                entry_re = pair_row_re;
                entry_im = pair_row_im;
            end else if (write_row == last_row) begin
                entry_re = pair_last_re;
            end
        end else if (write_row == phase_row) begin
            entry_im = 18'sd0;
        end
    end

    // Write one entry of V, each row by a constant index
    always @(posedge clk) begin
        for (row = 0; row < 8; row = row + 1) begin
            if (write_col0 && write_row == row) begin
                v_data[72 * row +: 36] <= {entry_im, entry_re};
            end
            if (write_col1 && write_row == row) begin
                v_data[72 * row + 36 +: 36] <= {entry_im, entry_re};
            end
        end
    end

    // Scalar datapath
    wire [27:0] difference = acc_re[27:0] - acc_im[27:0];

    always @(posedge clk) begin
        if (running) begin
            if (step == STEP_GRAM_CAPTURE) begin
                trace_t   <= acc_re[27:0] + acc_im[27:0];
                scalar_re <= {{8{difference[27]}}, difference};
            end
            if (step == STEP_DIFF_LENGTH) begin
                diff_length <= diff_length_now;
            end
            if (step == STEP_G_SHIFT) begin
                g_shift   <= acc_shift;
                m_offset  <= $signed({2'b00, diff_length}) - acc_shift - 7'sd16;
                g_zero    <= acc_zero;
                hold_a_re <= shift_re[17:0];
                hold_a_im <= shift_im;
            end
            if (step == STEP_M_CAPTURE) begin
                hold_c_re <= shift_re[17:0];
            end
            if (step == STEP_JOINT_LENGTH) begin
                joint_shift <= joint_next;
            end
            if (step == STEP_JOINT_SHIFT) begin
                hold_b_re <= shift_re[17:0];
                hold_b_im <= g_zero ? 18'sd0 : shift_im;
            end
            // Round theta = 2 theta / 2 half up, a step before the rotation reads it
            if (step == STEP_RHO_GAIN) begin
                theta <= (cordic_z + 20'sd1) >>> 1;
            end
            if (step == STEP_RHO_CAPTURE) begin
                v_lambda1 <= shift_re;
            end
            // Sum first, then the rounding half, over two steps for timing
            if (step == STEP_LAMBDA) begin
                v_lambda1 <= {4'd0, trace_t} + v_lambda1 + 32'd1;
            end
            if (step == STEP_LAMBDA + 8'd1) begin
                v_lambda1 <= nonzero ? v_lambda1 >> 1 : 32'd0;
            end

            // Row pair of a rank-one column 1
            if (step == STEP_PAIR_LAST) begin
                pair_last_re <= shift_re[17:0];
            end
            if (step == STEP_PAIR_ROW) begin
                pair_row_re <= shift_re[17:0];
                pair_row_im <= shift_im;
            end

            // lambda2 from column 1's energy and its coefficients' squared norm
            if (step == STEP_NORM_CAPTURE) begin
                scalar_re <= acc_re;
            end
            if (step == STEP_NORM_CAPTURE + 8'd1) begin
                norm_length <= acc_length;
            end
            if (step == STEP_DIVISOR) begin
                lambda2_shift <= $signed({1'b0, norm_length}) + 7'sd27 - $signed({big_length, 1'b0});
            end
            if (step == STEP_LAMBDA2) begin
                v_lambda2 <= shift_re;
            end
            // Keep lambda1 >= lambda2, which rounding can break for equal singular values
            if (step == STEP_LAMBDA2 + 8'd1 && v_lambda2 > v_lambda1) begin
                v_lambda2 <= v_lambda1;
            end
            if (step == STEP_W0_CAPTURE) begin
                hold_c_re <= shift_re[17:0];
                hold_c_im <= shift_im;
            end
            if (step == STEP_W1_CAPTURE) begin
                w1_re <= shift_re[17:0];
                w1_im <= shift_im;
            end

            // Phase reference of a column
            if (step == STEP_P0_CAPTURE || step == STEP_P1_CAPTURE) begin
                if (acc_zero) begin
                    p_re <= UNIT;
                    p_im <= 18'sd0;
                end else if (step == STEP_P1_CAPTURE && degenerate) begin
                    p_re <= -shift_re[17:0];
                    p_im <= -shift_im;
                end else begin
                    p_re <= shift_re[17:0];
                    p_im <= shift_im;
                end
            end

            // Phase-rotated coefficients, computed twice: first for their size, then to keep
            if (step == STEP_RAW0_SIZE || step == STEP_RAW1_SIZE) begin
                capture_length <= acc_length;
            end
            if ((step == STEP_RAW0_SIZE + 8'd2 || step == STEP_RAW1_SIZE + 8'd2) && acc_length > capture_length) begin
                capture_length <= acc_length;
            end
            if (step == STEP_WP_COL0 || step == STEP_WP_COL1) begin
                hold_b_re <= shift_re[17:0];
                hold_b_im <= shift_im;
            end
            if (step == STEP_WP_COL0 + 8'd2 || step == STEP_WP_COL1 + 8'd2) begin
                hold_a_re <= shift_re[17:0];
                hold_a_im <= shift_im;
            end

            // Row maxima of pass 1, kept as bit lengths
            if (step == STEP_PASS1_COL0 || step == STEP_PASS1_COL1) begin
                big_length   <= 6'd0;
                upper_length <= 6'd0;
                upper_top    <= 3'd0;
                upper_below  <= 3'd0;
            end
            if (size1_col0 || size1_col1) begin
                if (acc_length > big_length) begin
                    big_length <= acc_length;
                end
                // Count the upper rows at the largest length and one below
                if (size_row < last_row && acc_length != 6'd0) begin
                    if (acc_length > upper_length) begin
                        upper_length <= acc_length;
                        upper_top    <= 3'd1;
                        upper_below  <= (acc_length == upper_length + 6'd1) ? upper_top : 3'd0;
                    end else if (acc_length == upper_length) begin
                        upper_top <= upper_top + 3'd1;
                    end else if (acc_length + 6'd1 == upper_length) begin
                        upper_below <= upper_below + 3'd1;
                    end
                end
            end
            if (step == RESULT2_COL0) begin
                column0_length <= big_length;
                degenerate     <= degenerate_now;
            end

            // Largest upper row of column 0, for a rank-one column 1
            if (step == STEP_PASS2_COL0) begin
                best_row  <= 3'd0;
                best_size <= 14'd0;
                best_re   <= 18'sd0;
                best_im   <= 18'sd0;
            end
            // Compare a step after the write, while the write registers still hold the row
            if (track_valid && track_size > best_size) begin
                best_row  <= write_row;
                best_size <= track_size;
                best_re   <= write_re;
                best_im   <= write_im;
            end
            if (write_col0 && write_row == last_row) begin
                last_re <= write_re;
            end
        end
    end

    // Reciprocal of the normalized squared norm, rounded half up: (2^31 + divisor) / (2 divisor),
    // one quotient bit per step with the divisor's own bits as the dividend's low part
    reg        [15:0] divisor;
    reg        [15:0] remainder;
    reg        [16:0] dividend_bits;
    wire       [16:0] partial = {remainder, dividend_bits[16]};
    wire       [17:0] trial = {1'b0, partial} - {1'b0, divisor, 1'b0};
    wire       [7:0]  divide_offset = step - STEP_DIVIDE;

    always @(posedge clk) begin
        if (running && step == STEP_DIVISOR) begin
            divisor       <= shift_re[15:0];
            dividend_bits <= {1'b0, shift_re[15:0]};
            remainder     <= 16'd16384;
        end else if (divide_offset < 8'd17) begin
            remainder     <= trial[17] ? partial[15:0] : trial[15:0];
            dividend_bits <= {dividend_bits[15:0], 1'b0};
            reciprocal    <= {reciprocal[15:0], !trial[17]};
        end
    end

    // Energy of column 1 from its rounded rows: real part, then imaginary part, squared in two halves
    reg               square_second;
    reg               operand_valid;
    reg               square_valid_a;
    reg               square_valid_b;
    reg signed [14:0] square_operand;
    reg signed [22:0] square_low;
    reg signed [20:0] square_high;
    reg        [27:0] square;

    always @(posedge clk) begin
        if (rst) begin
            square_second  <= 1'b0;
            operand_valid  <= 1'b0;
            square_valid_a <= 1'b0;
            square_valid_b <= 1'b0;
        end else begin
            square_second  <= write_col1;
            operand_valid  <= write_col1 || square_second;
            square_valid_a <= operand_valid;
            square_valid_b <= square_valid_a;
        end
        square_operand <= write_col1 ? write_re[14:0] : write_im[14:0];
        square_low     <= square_operand * $signed({1'b0, square_operand[6:0]});
        square_high    <= square_operand * $signed(square_operand[14:7]);
        square         <= {square_high, 7'd0} + {{5{square_low[22]}}, square_low};
        // Start from half an LSB of energy[30:14], so the MAC operand is rounded
        if (running && step == STEP_PASS2_COL1) begin
            energy <= 31'd8192;
        end else if (square_valid_b) begin
            energy <= energy + {3'b000, square};
        end
    end

endmodule
