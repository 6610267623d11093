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
    localparam [7:0] STEP_NORM_CAPTURE  = 8'd12;
    localparam [7:0] STEP_PIVOT         = 8'd13;
    localparam [7:0] STEP_N_RECIPROCAL  = 8'd15;
    localparam [7:0] STEP_PRODUCT_NM    = 8'd16;
    localparam [7:0] STEP_GAMMA_CAPTURE = 8'd20;
    localparam [7:0] STEP_PRODUCT_GAMMA = 8'd21;
    localparam [7:0] STEP_GAMMA_SHIFT   = 8'd22;
    localparam [7:0] STEP_VECTOR_GAMMA  = 8'd23;
    localparam [7:0] STEP_PASS1_C       = 8'd24;
    localparam [7:0] STEP_DET_CAPTURE   = 8'd28;
    localparam [7:0] STEP_DET_SHIFT     = 8'd30;
    localparam [7:0] STEP_ROOT_DET      = 8'd31;
    localparam [7:0] STEP_M_GAIN        = 8'd56;
    localparam [7:0] STEP_C_SHIFT       = 8'd62;
    localparam [7:0] STEP_JOINT_LENGTH  = 8'd63;
    localparam [7:0] STEP_JOINT_SHIFT   = 8'd64;
    localparam [7:0] STEP_JACOBI_ISSUE  = 8'd65;
    localparam [7:0] STEP_PASS2_C       = 8'd67;
    localparam [7:0] STEP_VECTOR_SHIFT  = 8'd72;
    localparam [7:0] STEP_VECTOR_JACOBI = 8'd74;
    localparam [7:0] STEP_THETA         = 8'd93;
    localparam [7:0] STEP_ROTATE        = 8'd94;
    localparam [7:0] STEP_DELTA_GAIN    = 8'd99;
    localparam [7:0] STEP_DELTA_ISSUE   = 8'd106;
    localparam [7:0] STEP_WEIGHT_ISSUE  = 8'd112;
    localparam [7:0] STEP_LAMBDA1       = 8'd113;
    localparam [7:0] STEP_L_RECIPROCAL  = 8'd115;
    localparam [7:0] STEP_ROOT_WEIGHT   = 8'd122;
    localparam [7:0] STEP_P0_ISSUE      = 8'd130;
    localparam [7:0] STEP_P1_ISSUE      = 8'd132;
    localparam [7:0] STEP_LAMBDA2_ISSUE = 8'd136;
    localparam [7:0] STEP_TURN0_ISSUE   = 8'd139;
    localparam [7:0] STEP_TURN1_ISSUE   = 8'd142;
    localparam [7:0] STEP_PASS1_COL0    = 8'd148;
    localparam [7:0] STEP_PASS2_COL0    = 8'd164;
    localparam [7:0] STEP_DEGENERATE    = 8'd171;
    localparam [7:0] STEP_PASS1_COL1    = 8'd180;
    localparam [7:0] STEP_PAIR_ISSUE    = 8'd196;
    localparam [7:0] STEP_PASS2_COL1    = 8'd198;
    localparam [7:0] STEP_RELEASE       = 8'd213;
    localparam [7:0] STEP_LAST          = 8'd220;

    localparam MODE_MUL  = 2'd0;
    localparam MODE_MULC = 2'd1;
    localparam MODE_POW  = 2'd2;

    localparam signed [18:0] KINV = 19'sd39797;
    localparam signed [18:0] UNIT = 19'sd16384;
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
            step_ahead <= 8'd0;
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
                step       <= 8'd0;
                step_ahead <= 8'd1;
            end else if (running) begin
                step       <= step + 8'd1;
                step_ahead <= step_ahead + 8'd1;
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

    // Units
    wire signed [63:0] acc_re;
    wire signed [63:0] acc_im;
    wire signed [17:0] cordic_x;
    wire signed [17:0] cordic_y;
    wire signed [19:0] cordic_z;
    wire signed [36:0] shift_re;
    wire signed [18:0] shift_im;
    wire signed [18:0] shift_d;
    wire        [17:0] reciprocal;
    wire        [18:0] root;

    // Scalars of the reflection
    reg        [26:0] norm0;
    reg        [26:0] norm1;
    reg        [27:0] trace_t;
    reg               swap;
    reg        [26:0] n;
    reg        [26:0] m;
    reg signed [6:0]  n_exponent;
    reg signed [27:0] gamma_re;
    reg signed [27:0] gamma_im;
    reg               g_zero;
    reg signed [6:0]  g_shift;
    reg signed [18:0] gh_re;
    reg signed [18:0] gh_im;
    reg        [52:0] det;
    reg               rank_one;
    reg        [3:0]  det_half_shift;
    reg signed [6:0]  det_exponent;
    reg signed [18:0] det_hat;
    reg        [18:0] s_root;
    reg        [3:0]  s_shift;
    reg signed [18:0] m_hat;
    reg        [6:0]  c_length;
    reg        [4:0]  c_exponent;

    // Scalars of the Jacobi step and the singular values
    reg signed [6:0]  joint;
    reg signed [18:0] r_a;
    reg signed [18:0] r_b;
    reg signed [18:0] r_d;
    reg signed [6:0]  vector_shift;
    reg signed [17:0] x_n;
    reg signed [17:0] y_n;
    reg signed [17:0] k_delta;
    reg signed [19:0] theta;
    reg signed [6:0]  delta_amount;
    reg signed [6:0]  lambda2_amount;
    reg signed [18:0] delta_j;
    reg        [36:0] delta;
    reg        [36:0] lambda2_raw;

    // Weights and coefficients
    reg signed [18:0] cos_m;
    reg signed [18:0] sin_m;
    reg signed [18:0] cos_g_re;
    reg signed [18:0] cos_g_im;
    reg signed [18:0] sin_g_re;
    reg signed [18:0] sin_g_im;
    reg signed [18:0] ka0;
    reg signed [18:0] ka1;
    reg signed [7:0]  ka0_exponent;
    reg signed [7:0]  ka1_exponent;
    reg signed [16:0] ph0_re;
    reg signed [16:0] ph0_im;
    reg signed [16:0] ph1_last_re;
    reg signed [16:0] ph1_last_im;
    reg signed [16:0] ph1_first_re;
    reg signed [16:0] ph1_first_im;
    reg               ph1_first_unit;
    reg signed [18:0] ka0t_re;
    reg signed [18:0] ka0t_im;
    reg signed [7:0]  ka0t_exponent;
    reg signed [18:0] kc0t_re;
    reg signed [18:0] kc0t_im;
    reg signed [7:0]  kc0t_exponent;
    reg signed [18:0] ka1r_re;
    reg signed [18:0] ka1r_im;
    reg signed [7:0]  ka1r_exponent;
    reg signed [18:0] kc1r_re;
    reg signed [18:0] kc1r_im;
    reg signed [7:0]  kc1r_exponent;
    reg signed [18:0] ka1z_re;
    reg signed [18:0] ka1z_im;
    reg signed [7:0]  ka1z_exponent;
    reg signed [18:0] kc1z_re;
    reg signed [18:0] kc1z_im;
    reg signed [7:0]  kc1z_exponent;

    // Term shifts of an output row, a term first and c term second
    reg [5:0] p0_shift_a;
    reg [5:0] p0_shift_c;
    reg [5:0] p1_shift_a;
    reg [5:0] p1_shift_c;
    reg [5:0] col0_shift_a;
    reg [5:0] col0_shift_c;
    reg [5:0] col1_shift_a;
    reg [5:0] col1_shift_c;

    // Output passes
    reg        [6:0]  big_length;
    reg        [6:0]  upper_length;
    reg        [2:0]  upper_top;
    reg        [2:0]  upper_below;
    reg               degenerate;
    reg        [2:0]  best_row;
    reg        [13:0] best_size;
    reg signed [17:0] best_re;
    reg signed [17:0] best_im;
    reg signed [17:0] last_re;
    reg signed [6:0]  pair_shift;
    reg signed [18:0] pair_row_re;
    reg signed [18:0] pair_row_im;
    reg signed [18:0] pair_last_re;

    wire [2:0] phase_row = degenerate ? 3'd0 : last_row;

    // Coefficients of column 1 for the chosen phase row
    wire signed [18:0] ka1t_re = degenerate ? ka1z_re : ka1r_re;
    wire signed [18:0] ka1t_im = degenerate ? ka1z_im : ka1r_im;
    wire signed [7:0]  ka1t_exponent = degenerate ? ka1z_exponent : ka1r_exponent;
    wire signed [18:0] kc1t_re = degenerate ? kc1z_re : kc1r_re;
    wire signed [18:0] kc1t_im = degenerate ? kc1z_im : kc1r_im;
    wire signed [7:0]  kc1t_exponent = degenerate ? kc1z_exponent : kc1r_exponent;

    // Weights after the gamma = 0 substitute
    wire signed [18:0] m_use = g_zero ? UNIT : m_hat;
    wire signed [18:0] g_use_re = g_zero ? UNIT : gh_re;
    wire signed [18:0] g_use_im = g_zero ? 19'sd0 : gh_im;
    wire signed [19:0] s_root_use = rank_one ? 20'sd131072 : $signed({1'b0, s_root});

    // Shifts of the two terms of a row. A term that is exactly zero drops out of the common
    // exponent, because the rows are only ever used after a normalization of their own.
    function [11:0] term_shifts;
        input              a_zero;
        input signed [7:0] a_exponent;
        input              c_zero;
        input signed [7:0] c_exponent_in;
        reg   signed [7:0] base;
        reg   signed [7:0] shift_a;
        reg   signed [7:0] shift_c;
        begin
            if (a_zero) begin
                base = c_exponent_in;
            end else if (c_zero) begin
                base = a_exponent;
            end else begin
                base = (a_exponent < c_exponent_in) ? a_exponent : c_exponent_in;
            end
            shift_a = a_zero ? 8'sd0 : a_exponent - base;
            shift_c = c_zero ? 8'sd0 : c_exponent_in - base;
            term_shifts = {shift_a[5:0], shift_c[5:0]};
        end
    endfunction

    // MAC operand sources
    localparam [4:0] X_ZERO        = 5'd0;
    localparam [4:0] X_TONE        = 5'd1;
    localparam [4:0] X_C_HAT       = 5'd2;
    localparam [4:0] X_M_LOW       = 5'd3;
    localparam [4:0] X_M_HIGH      = 5'd4;
    localparam [4:0] X_GAMMA_LOW   = 5'd5;
    localparam [4:0] X_GAMMA_HIGH  = 5'd6;
    localparam [4:0] X_CORDIC      = 5'd7;
    localparam [4:0] X_R_A         = 5'd8;
    localparam [4:0] X_R_BD        = 5'd9;
    localparam [4:0] X_K_DELTA     = 5'd10;
    localparam [4:0] X_DELTA_J     = 5'd11;
    localparam [4:0] X_COS_SIN     = 5'd12;
    localparam [4:0] X_COS         = 5'd13;
    localparam [4:0] X_SIN         = 5'd14;
    localparam [4:0] X_ROOT        = 5'd15;
    localparam [4:0] X_DET         = 5'd16;
    localparam [4:0] X_KA0         = 5'd17;
    localparam [4:0] X_KC0         = 5'd18;
    localparam [4:0] X_KA1         = 5'd19;
    localparam [4:0] X_KC1         = 5'd20;
    localparam [4:0] X_BEST        = 5'd21;

    localparam [4:0] Y_ZERO        = 5'd0;
    localparam [4:0] Y_TONE        = 5'd1;
    localparam [4:0] Y_N_LOW       = 5'd2;
    localparam [4:0] Y_N_HIGH      = 5'd3;
    localparam [4:0] Y_GAMMA_LOW   = 5'd4;
    localparam [4:0] Y_GAMMA_HIGH  = 5'd5;
    localparam [4:0] Y_KINV        = 5'd6;
    localparam [4:0] Y_R_A         = 5'd7;
    localparam [4:0] Y_R_BD        = 5'd8;
    localparam [4:0] Y_RECIPROCAL  = 5'd9;
    localparam [4:0] Y_M_USE       = 5'd10;
    localparam [4:0] Y_G_USE       = 5'd11;
    localparam [4:0] Y_COS_SIN_M   = 5'd12;
    localparam [4:0] Y_KA0         = 5'd13;
    localparam [4:0] Y_KC0         = 5'd14;
    localparam [4:0] Y_KA1         = 5'd15;
    localparam [4:0] Y_KC1         = 5'd16;
    localparam [4:0] Y_PH0         = 5'd17;
    localparam [4:0] Y_PH1_LAST    = 5'd18;
    localparam [4:0] Y_PH1_FIRST   = 5'd19;
    localparam [4:0] Y_KA0T        = 5'd20;
    localparam [4:0] Y_KC0T        = 5'd21;
    localparam [4:0] Y_KA1T        = 5'd22;
    localparam [4:0] Y_KC1T        = 5'd23;
    localparam [4:0] Y_BEST        = 5'd24;
    localparam [4:0] Y_LAST        = 5'd25;

    // Product shift sources
    localparam [3:0] SHIFT_0       = 4'd0;
    localparam [3:0] SHIFT_17      = 4'd1;
    localparam [3:0] SHIFT_18      = 4'd2;
    localparam [3:0] SHIFT_34      = 4'd3;
    localparam [3:0] SHIFT_P0_A    = 4'd4;
    localparam [3:0] SHIFT_P0_C    = 4'd5;
    localparam [3:0] SHIFT_P1_A    = 4'd6;
    localparam [3:0] SHIFT_P1_C    = 4'd7;
    localparam [3:0] SHIFT_COL0_A  = 4'd8;
    localparam [3:0] SHIFT_COL0_C  = 4'd9;
    localparam [3:0] SHIFT_COL1_A  = 4'd10;
    localparam [3:0] SHIFT_COL1_C  = 4'd11;

    // MAC control, decoded a step ahead and registered
    wire [7:0] ahead = start ? 8'd0 : step_ahead;
    wire [7:0] c1_offset = ahead - STEP_PASS1_C;
    wire [7:0] c2_offset = ahead - STEP_PASS2_C;
    wire [7:0] col0_offset = ahead - STEP_PASS1_COL0;
    wire [7:0] col1_offset = ahead - STEP_PASS1_COL1;
    wire [7:0] col1_late_offset = ahead - STEP_PASS2_COL1;
    wire       ahead_c = (c1_offset < 8'd32) || (c2_offset < 8'd32);
    wire [4:0] c_offset = (c1_offset < 8'd32) ? c1_offset[4:0] : c2_offset[4:0];
    wire       ahead_col0 = (col0_offset < 8'd32);
    wire       ahead_col1 = (col1_offset < 8'd16) || (col1_late_offset < 8'd16);
    wire [3:0] col_offset = ahead_col0 ? col0_offset[3:0] : ((col1_offset < 8'd16) ? col1_offset[3:0] : col1_late_offset[3:0]);

    reg         next_issue;
    reg [1:0]   next_mode;
    reg         next_clear;
    reg [3:0]   next_shift;
    reg [4:0]   next_x;
    reg [4:0]   next_y;
    reg [3:0]   next_entry;
    reg         next_conj;
    reg [2:0]   next_row;

    always @(*) begin
        next_issue = 1'b1;
        next_mode  = MODE_MUL;
        next_clear = 1'b1;
        next_shift = SHIFT_0;
        next_x     = X_ZERO;
        next_y     = Y_ZERO;
        next_entry = 4'd0;
        next_conj  = 1'b0;
        next_row   = 3'd0;
        if (ahead < 8'd16) begin
            // Norms of both chains, then their inner product
            next_mode  = ahead[3] ? MODE_MULC : MODE_POW;
            next_clear = (ahead[2:0] == 3'd0);
            next_x     = X_TONE;
            next_y     = Y_TONE;
            next_entry = {1'b0, ahead[2:0]};
            next_row   = ahead[2:0];
        end else if (ahead_c) begin
            // Rows of c = n b - gamma a, four issues a row
            next_x     = X_TONE;
            next_conj  = 1'b1;
            next_clear = (c_offset[1:0] == 2'd0);
            next_entry = {swap ^ !c_offset[1], c_offset[4:2]};
            case (c_offset[1:0])
                2'd0: next_y = Y_N_LOW;
                2'd1: next_y = Y_N_HIGH;
                2'd2: next_y = Y_GAMMA_LOW;
                default: next_y = Y_GAMMA_HIGH;
            endcase
            next_shift = c_offset[0] ? SHIFT_17 : SHIFT_0;
        end else if (ahead_col0 || ahead_col1) begin
            // Output rows, a term then c term
            next_clear = !col_offset[0];
            next_row   = col_offset[3:1];
            next_entry = {swap, col_offset[3:1]};
            next_conj  = 1'b1;
            next_x     = col_offset[0] ? X_C_HAT : X_TONE;
            if (ahead_col0) begin
                next_y     = col_offset[0] ? Y_KC0T : Y_KA0T;
                next_shift = col_offset[0] ? SHIFT_COL0_C : SHIFT_COL0_A;
            end else begin
                next_y     = col_offset[0] ? Y_KC1T : Y_KA1T;
                next_shift = col_offset[0] ? SHIFT_COL1_C : SHIFT_COL1_A;
            end
        end else begin
            case (ahead)
                // n m in four partial products
                STEP_PRODUCT_NM: begin
                    next_x = X_M_LOW;
                    next_y = Y_N_LOW;
                end
                STEP_PRODUCT_NM + 8'd1: begin
                    next_clear = 1'b0;
                    next_x     = X_M_HIGH;
                    next_y     = Y_N_LOW;
                    next_shift = SHIFT_17;
                end
                STEP_PRODUCT_NM + 8'd2: begin
                    next_clear = 1'b0;
                    next_x     = X_M_LOW;
                    next_y     = Y_N_HIGH;
                    next_shift = SHIFT_17;
                end
                STEP_PRODUCT_NM + 8'd3: begin
                    next_clear = 1'b0;
                    next_x     = X_M_HIGH;
                    next_y     = Y_N_HIGH;
                    next_shift = SHIFT_34;
                end
                // Minus |gamma|^2 in three partial products
                STEP_PRODUCT_GAMMA: begin
                    next_mode  = MODE_MULC;
                    next_clear = 1'b0;
                    next_x     = X_GAMMA_HIGH;
                    next_y     = Y_GAMMA_HIGH;
                    next_shift = SHIFT_34;
                end
                STEP_PRODUCT_GAMMA + 8'd1: begin
                    next_mode  = MODE_MULC;
                    next_clear = 1'b0;
                    next_x     = X_GAMMA_HIGH;
                    next_y     = Y_GAMMA_LOW;
                    next_shift = SHIFT_18;
                end
                STEP_PRODUCT_GAMMA + 8'd2: begin
                    next_mode  = MODE_MULC;
                    next_clear = 1'b0;
                    next_x     = X_GAMMA_LOW;
                    next_y     = Y_GAMMA_LOW;
                end
                STEP_M_GAIN: begin
                    next_x = X_CORDIC;
                    next_y = Y_KINV;
                end
                STEP_JACOBI_ISSUE: begin
                    next_x = X_R_A;
                    next_y = Y_R_A;
                end
                STEP_JACOBI_ISSUE + 8'd1: begin
                    next_clear = 1'b0;
                    next_x     = X_R_BD;
                    next_y     = Y_R_BD;
                end
                STEP_DELTA_GAIN: begin
                    next_x = X_K_DELTA;
                    next_y = Y_KINV;
                end
                STEP_DELTA_ISSUE: begin
                    next_x = X_DELTA_J;
                    next_y = Y_RECIPROCAL;
                end
                STEP_WEIGHT_ISSUE: begin
                    next_x = X_COS_SIN;
                    next_y = Y_M_USE;
                end
                STEP_WEIGHT_ISSUE + 8'd1: begin
                    next_mode = MODE_MULC;
                    next_x    = X_COS;
                    next_y    = Y_G_USE;
                end
                STEP_WEIGHT_ISSUE + 8'd2: begin
                    next_mode = MODE_MULC;
                    next_x    = X_SIN;
                    next_y    = Y_G_USE;
                end
                STEP_ROOT_WEIGHT: begin
                    next_x = X_ROOT;
                    next_y = Y_COS_SIN_M;
                end
                // Phase rows with the coefficients before the turn
                STEP_P0_ISSUE, STEP_P1_ISSUE, STEP_P1_ISSUE + 8'd2: begin
                    next_x     = X_TONE;
                    next_conj  = 1'b1;
                    next_entry = {swap, (ahead == STEP_P1_ISSUE + 8'd2) ? 3'd0 : last_row};
                    next_y     = (ahead == STEP_P0_ISSUE) ? Y_KA0 : Y_KA1;
                    next_shift = (ahead == STEP_P0_ISSUE) ? SHIFT_P0_A : SHIFT_P1_A;
                end
                STEP_P0_ISSUE + 8'd1, STEP_P1_ISSUE + 8'd1, STEP_P1_ISSUE + 8'd3: begin
                    next_clear = 1'b0;
                    next_x     = X_C_HAT;
                    next_row   = (ahead == STEP_P1_ISSUE + 8'd3) ? 3'd0 : last_row;
                    next_y     = (ahead == STEP_P0_ISSUE + 8'd1) ? Y_KC0 : Y_KC1;
                    next_shift = (ahead == STEP_P0_ISSUE + 8'd1) ? SHIFT_P0_C : SHIFT_P1_C;
                end
                STEP_LAMBDA2_ISSUE: begin
                    next_x = X_DET;
                    next_y = Y_RECIPROCAL;
                end
                // Coefficients times the conjugate phase references
                STEP_TURN0_ISSUE: begin
                    next_mode = MODE_MULC;
                    next_x    = X_KA0;
                    next_y    = Y_PH0;
                end
                STEP_TURN0_ISSUE + 8'd1: begin
                    next_mode = MODE_MULC;
                    next_x    = X_KC0;
                    next_y    = Y_PH0;
                end
                STEP_TURN1_ISSUE, STEP_TURN1_ISSUE + 8'd2: begin
                    next_mode = MODE_MULC;
                    next_x    = X_KA1;
                    next_y    = (ahead == STEP_TURN1_ISSUE) ? Y_PH1_LAST : Y_PH1_FIRST;
                end
                STEP_TURN1_ISSUE + 8'd1, STEP_TURN1_ISSUE + 8'd3: begin
                    next_mode = MODE_MULC;
                    next_x    = X_KC1;
                    next_y    = (ahead == STEP_TURN1_ISSUE + 8'd1) ? Y_PH1_LAST : Y_PH1_FIRST;
                end
                // Row pair of a rank-one column 1: |v|^2, then -a v
                STEP_PAIR_ISSUE: begin
                    next_mode = MODE_MULC;
                    next_x    = X_BEST;
                    next_y    = Y_BEST;
                end
                STEP_PAIR_ISSUE + 8'd1: begin
                    next_x = X_BEST;
                    next_y = Y_LAST;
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
    reg [3:0]   shift_select;
    reg [4:0]   x_select;
    reg [4:0]   y_select;
    reg [3:0]   x_entry;
    reg         x_conj;
    reg [2:0]   read_row;

    always @(posedge clk) begin
        if (rst) begin
            mac_issue <= 1'b0;
        end else begin
            mac_issue <= start || (running && !finish && next_issue);
        end
        mac_mode     <= next_mode;
        mac_clear    <= next_clear;
        shift_select <= next_shift;
        x_select     <= next_x;
        y_select     <= next_y;
        x_entry      <= next_entry;
        x_conj       <= next_conj;
        read_row     <= next_row;
    end

    // Tone entries H(c, k), with the zero-tone substitute on the diagonal
    reg [23:0] x_raw;
    reg [23:0] y_raw;
    reg [35:0] c_hat_raw;

    always @(*) begin
        case (x_entry)
            4'd0: x_raw = tone[23:0];
            4'd1: x_raw = tone[47:24];
            4'd2: x_raw = tone[71:48];
            4'd3: x_raw = tone[95:72];
            4'd4: x_raw = tone[119:96];
            4'd5: x_raw = tone[143:120];
            4'd6: x_raw = tone[167:144];
            4'd7: x_raw = tone[191:168];
            4'd8: x_raw = tone[215:192];
            4'd9: x_raw = tone[239:216];
            4'd10: x_raw = tone[263:240];
            4'd11: x_raw = tone[287:264];
            4'd12: x_raw = tone[311:288];
            4'd13: x_raw = tone[335:312];
            4'd14: x_raw = tone[359:336];
            default: x_raw = tone[383:360];
        endcase
        case (read_row)
            3'd0: y_raw = tone[215:192];
            3'd1: y_raw = tone[239:216];
            3'd2: y_raw = tone[263:240];
            3'd3: y_raw = tone[287:264];
            3'd4: y_raw = tone[311:288];
            3'd5: y_raw = tone[335:312];
            3'd6: y_raw = tone[359:336];
            default: y_raw = tone[383:360];
        endcase
        case (read_row)
            3'd0: c_hat_raw = v_data[71:36];
            3'd1: c_hat_raw = v_data[143:108];
            3'd2: c_hat_raw = v_data[215:180];
            3'd3: c_hat_raw = v_data[287:252];
            3'd4: c_hat_raw = v_data[359:324];
            3'd5: c_hat_raw = v_data[431:396];
            3'd6: c_hat_raw = v_data[503:468];
            default: c_hat_raw = v_data[575:540];
        endcase
    end

    wire               x_diagonal = !nonzero && (x_entry == 4'd0 || x_entry == 4'd9);
    wire signed [11:0] hx_re = x_diagonal ? ZERO_TONE_ENTRY : $signed(x_raw[11:0]);
    wire signed [11:0] hx_im = $signed(x_raw[23:12]);
    wire signed [12:0] hx_im_wide = {hx_im[11], hx_im};
    wire signed [12:0] ax_im = x_conj ? -hx_im_wide : hx_im_wide;
    wire               y_diagonal = !nonzero && (read_row == 3'd1);
    wire signed [11:0] hy_re = y_diagonal ? ZERO_TONE_ENTRY : $signed(y_raw[11:0]);
    wire signed [11:0] hy_im = $signed(y_raw[23:12]);
    wire signed [17:0] c_hat_re = $signed(c_hat_raw[17:0]);
    wire signed [17:0] c_hat_im = $signed(c_hat_raw[35:18]);

    // Halves of the wide scalars, the low half unsigned
    wire signed [18:0] n_low = {2'b00, n[16:0]};
    wire signed [18:0] n_high = {9'd0, n[26:17]};
    wire signed [19:0] m_low = {3'b000, m[16:0]};
    wire signed [19:0] m_high = {10'd0, m[26:17]};
    wire signed [19:0] gamma_low_re = {3'b000, gamma_re[16:0]};
    wire signed [19:0] gamma_low_im = {3'b000, gamma_im[16:0]};
    wire signed [19:0] gamma_high_re = {{9{gamma_re[27]}}, gamma_re[27:17]};
    wire signed [19:0] gamma_high_im = {{9{gamma_im[27]}}, gamma_im[27:17]};

    // MAC operands
    reg signed [19:0] mac_xr;
    reg signed [19:0] mac_xi;
    reg signed [18:0] mac_yr;
    reg signed [18:0] mac_yi;
    reg        [5:0]  mac_shift;

    always @(*) begin
        case (x_select)
            X_TONE: begin
                mac_xr = {{8{hx_re[11]}}, hx_re};
                mac_xi = {{7{ax_im[12]}}, ax_im};
            end
            X_C_HAT: begin
                mac_xr = {{2{c_hat_re[17]}}, c_hat_re};
                mac_xi = {{2{c_hat_im[17]}}, c_hat_im};
            end
            X_M_LOW: begin
                mac_xr = m_low;
                mac_xi = 20'sd0;
            end
            X_M_HIGH: begin
                mac_xr = m_high;
                mac_xi = 20'sd0;
            end
            X_GAMMA_LOW: begin
                mac_xr = gamma_low_re;
                mac_xi = gamma_low_im;
            end
            X_GAMMA_HIGH: begin
                mac_xr = gamma_high_re;
                mac_xi = gamma_high_im;
            end
            X_CORDIC: begin
                mac_xr = {{2{cordic_x[17]}}, cordic_x};
                mac_xi = 20'sd0;
            end
            X_R_A: begin
                mac_xr = {r_a[18], r_a};
                mac_xi = 20'sd0;
            end
            X_R_BD: begin
                mac_xr = {r_b[18], r_b};
                mac_xi = {r_d[18], r_d};
            end
            X_K_DELTA: begin
                mac_xr = {{2{k_delta[17]}}, k_delta};
                mac_xi = 20'sd0;
            end
            X_DELTA_J: begin
                mac_xr = {delta_j[18], delta_j};
                mac_xi = 20'sd0;
            end
            X_COS_SIN: begin
                mac_xr = {{2{cordic_x[17]}}, cordic_x};
                mac_xi = {{2{cordic_y[17]}}, cordic_y};
            end
            X_COS: begin
                mac_xr = {{2{cordic_x[17]}}, cordic_x};
                mac_xi = 20'sd0;
            end
            X_SIN: begin
                mac_xr = {{2{cordic_y[17]}}, cordic_y};
                mac_xi = 20'sd0;
            end
            X_ROOT: begin
                mac_xr = s_root_use;
                mac_xi = 20'sd0;
            end
            X_DET: begin
                mac_xr = {det_hat[18], det_hat};
                mac_xi = 20'sd0;
            end
            X_KA0: begin
                mac_xr = {ka0[18], ka0};
                mac_xi = 20'sd0;
            end
            X_KC0: begin
                mac_xr = {sin_g_re[18], sin_g_re};
                mac_xi = {sin_g_im[18], sin_g_im};
            end
            X_KA1: begin
                mac_xr = {ka1[18], ka1};
                mac_xi = 20'sd0;
            end
            X_KC1: begin
                mac_xr = {cos_g_re[18], cos_g_re};
                mac_xi = {cos_g_im[18], cos_g_im};
            end
            X_BEST: begin
                mac_xr = {{2{best_re[17]}}, best_re};
                mac_xi = {{2{best_im[17]}}, best_im};
            end
            default: begin
                mac_xr = 20'sd0;
                mac_xi = 20'sd0;
            end
        endcase
        case (y_select)
            Y_TONE: begin
                mac_yr = {{7{hy_re[11]}}, hy_re};
                mac_yi = {{7{hy_im[11]}}, hy_im};
            end
            Y_N_LOW: begin
                mac_yr = n_low;
                mac_yi = 19'sd0;
            end
            Y_N_HIGH: begin
                mac_yr = n_high;
                mac_yi = 19'sd0;
            end
            Y_GAMMA_LOW: begin
                mac_yr = -gamma_low_re[18:0];
                mac_yi = -gamma_low_im[18:0];
            end
            Y_GAMMA_HIGH: begin
                mac_yr = -gamma_high_re[18:0];
                mac_yi = -gamma_high_im[18:0];
            end
            Y_KINV: begin
                mac_yr = KINV;
                mac_yi = 19'sd0;
            end
            Y_R_A: begin
                mac_yr = r_a;
                mac_yi = 19'sd0;
            end
            Y_R_BD: begin
                mac_yr = r_b;
                mac_yi = r_d;
            end
            Y_RECIPROCAL: begin
                mac_yr = {1'b0, reciprocal};
                mac_yi = 19'sd0;
            end
            Y_M_USE: begin
                mac_yr = m_use;
                mac_yi = 19'sd0;
            end
            Y_G_USE: begin
                mac_yr = g_use_re;
                mac_yi = g_use_im;
            end
            Y_COS_SIN_M: begin
                mac_yr = cos_m;
                mac_yi = -sin_m;
            end
            Y_KA0: begin
                mac_yr = ka0;
                mac_yi = 19'sd0;
            end
            Y_KC0: begin
                mac_yr = sin_g_re;
                mac_yi = sin_g_im;
            end
            Y_KA1: begin
                mac_yr = ka1;
                mac_yi = 19'sd0;
            end
            Y_KC1: begin
                mac_yr = cos_g_re;
                mac_yi = cos_g_im;
            end
            Y_PH0: begin
                mac_yr = {{2{ph0_re[16]}}, ph0_re};
                mac_yi = {{2{ph0_im[16]}}, ph0_im};
            end
            Y_PH1_LAST: begin
                mac_yr = {{2{ph1_last_re[16]}}, ph1_last_re};
                mac_yi = {{2{ph1_last_im[16]}}, ph1_last_im};
            end
            Y_PH1_FIRST: begin
                mac_yr = {{2{ph1_first_re[16]}}, ph1_first_re};
                mac_yi = {{2{ph1_first_im[16]}}, ph1_first_im};
            end
            Y_KA0T: begin
                mac_yr = ka0t_re;
                mac_yi = ka0t_im;
            end
            Y_KC0T: begin
                mac_yr = kc0t_re;
                mac_yi = kc0t_im;
            end
            Y_KA1T: begin
                mac_yr = ka1t_re;
                mac_yi = ka1t_im;
            end
            Y_KC1T: begin
                mac_yr = kc1t_re;
                mac_yi = kc1t_im;
            end
            Y_BEST: begin
                mac_yr = {best_re[17], best_re};
                mac_yi = {best_im[17], best_im};
            end
            Y_LAST: begin
                mac_yr = -{last_re[17], last_re};
                mac_yi = 19'sd0;
            end
            default: begin
                mac_yr = 19'sd0;
                mac_yi = 19'sd0;
            end
        endcase
        case (shift_select)
            SHIFT_17: mac_shift = 6'd17;
            SHIFT_18: mac_shift = 6'd18;
            SHIFT_34: mac_shift = 6'd34;
            SHIFT_P0_A: mac_shift = p0_shift_a;
            SHIFT_P0_C: mac_shift = p0_shift_c;
            SHIFT_P1_A: mac_shift = p1_shift_a;
            SHIFT_P1_C: mac_shift = p1_shift_c;
            SHIFT_COL0_A: mac_shift = col0_shift_a;
            SHIFT_COL0_C: mac_shift = col0_shift_c;
            SHIFT_COL1_A: mac_shift = col1_shift_a;
            SHIFT_COL1_C: mac_shift = col1_shift_c;
            default: mac_shift = 6'd0;
        endcase
    end

    cbf_complex_mac u_mac (
        .clk    (clk),
        .rst    (rst),
        .issue  (mac_issue),
        .mode   (mac_mode),
        .clear  (mac_clear),
        .shift  (mac_shift),
        .x_re   (mac_xr),
        .x_im   (mac_xi),
        .y_re   (mac_yr),
        .y_im   (mac_yi),
        .acc_re (acc_re),
        .acc_im (acc_im)
    );

    // CORDIC operand selection
    wire               cordic_start = running && (step == STEP_VECTOR_GAMMA || step == STEP_VECTOR_JACOBI || step == STEP_ROTATE);
    wire               cordic_rotate = (step == STEP_ROTATE);
    reg signed [17:0]  cordic_x_in;
    reg signed [17:0]  cordic_y_in;
    reg signed [19:0]  cordic_z_in;

    always @(*) begin
        if (step == STEP_VECTOR_GAMMA) begin
            cordic_x_in = gh_re[17] ? -gh_re[17:0] : gh_re[17:0];
            cordic_y_in = gh_im[17:0];
            cordic_z_in = 20'sd0;
        end else if (step == STEP_VECTOR_JACOBI) begin
            cordic_x_in = x_n[17] ? -x_n : x_n;
            cordic_y_in = x_n[17] ? -y_n : y_n;
            cordic_z_in = x_n[17] ? ANGLE_PI : 20'sd0;
        end else begin
            cordic_x_in = KINV[17:0];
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

    // Bit lengths of the accumulator's ones' complement magnitudes.
    // The ones' complement keeps the negation adder out of this path.
    wire [63:0] acc_abs_re = acc_re[63] ? ~acc_re : acc_re;
    wire [63:0] acc_abs_im = acc_im[63] ? ~acc_im : acc_im;
    wire [6:0]  acc_length_re;
    wire [6:0]  acc_length_im;

    cbf_bit_length #(.WIDTH(64), .LENGTH(7)) u_length_re (
        .value  (acc_abs_re),
        .length (acc_length_re)
    );

    cbf_bit_length #(.WIDTH(64), .LENGTH(7)) u_length_im (
        .value  (acc_abs_im),
        .length (acc_length_im)
    );

    wire [6:0] acc_length = (acc_length_re > acc_length_im) ? acc_length_re : acc_length_im;
    wire       acc_zero = (acc_re == 64'sd0) && (acc_im == 64'sd0);

    // Shifter operand: the accumulator a step later, or a scalar. X and Y of the Jacobi step are held one more step.
    localparam [2:0] SOURCE_ACC     = 3'd0;
    localparam [2:0] SOURCE_N       = 3'd1;
    localparam [2:0] SOURCE_GAMMA   = 3'd2;
    localparam [2:0] SOURCE_DET     = 3'd3;
    localparam [2:0] SOURCE_LAMBDA1 = 3'd4;
    localparam [2:0] SOURCE_JOINT   = 3'd5;

    reg        [2:0]  hold_source;
    reg signed [63:0] hold_re;
    reg signed [63:0] hold_im;
    reg        [6:0]  hold_length_re;
    reg        [6:0]  hold_length_im;
    reg        [6:0]  hold_length;
    reg               hold_zero;

    always @(posedge clk) begin
        hold_source <= SOURCE_ACC;
        if (step == STEP_PIVOT) begin
            hold_source <= SOURCE_N;
        end
        if (step == STEP_GAMMA_SHIFT - 8'd2) begin
            hold_source <= SOURCE_GAMMA;
        end
        if (step == STEP_DET_SHIFT - 8'd2 || step == STEP_DET_SHIFT - 8'd1) begin
            hold_source <= SOURCE_DET;
        end
        if (step == STEP_JOINT_SHIFT - 8'd2) begin
            hold_source <= SOURCE_JOINT;
        end
        if (step == STEP_LAMBDA1) begin
            hold_source <= SOURCE_LAMBDA1;
        end
    end

    always @(posedge clk) begin
        case (hold_source)
            SOURCE_N: begin
                hold_re <= {37'd0, n};
                hold_im <= 64'sd0;
            end
            SOURCE_GAMMA: begin
                hold_re <= {{36{gamma_re[27]}}, gamma_re};
                hold_im <= {{36{gamma_im[27]}}, gamma_im};
            end
            SOURCE_DET: begin
                hold_re <= {11'd0, det};
                hold_im <= 64'sd0;
            end
            SOURCE_LAMBDA1: begin
                hold_re <= {32'd0, v_lambda1};
                hold_im <= 64'sd0;
            end
            SOURCE_JOINT: begin
                hold_re <= {37'd0, n};
                hold_im <= {{45{m_hat[18]}}, m_hat};
            end
            default: begin
                if (!(running && step == STEP_VECTOR_SHIFT)) begin
                    hold_re <= acc_re;
                    hold_im <= acc_im;
                end
            end
        endcase
        if (!(running && step == STEP_VECTOR_SHIFT)) begin
            hold_length_re <= acc_length_re;
            hold_length_im <= acc_length_im;
        end
        hold_length <= acc_length;
        hold_zero   <= acc_zero;
    end

    // Bit lengths of scalars
    wire [4:0] n_length;
    wire [4:0] gamma_length_re;
    wire [4:0] gamma_length_im;
    wire [5:0] det_length;
    wire [4:0] m_length;
    wire [4:0] root_length;
    wire [5:0] lambda1_length;

    cbf_bit_length #(.WIDTH(27), .LENGTH(5)) u_n_length (
        .value  (n),
        .length (n_length)
    );

    cbf_bit_length #(.WIDTH(27), .LENGTH(5)) u_gamma_length_re (
        .value  (gamma_re[27] ? ~gamma_re[26:0] : gamma_re[26:0]),
        .length (gamma_length_re)
    );

    cbf_bit_length #(.WIDTH(27), .LENGTH(5)) u_gamma_length_im (
        .value  (gamma_im[27] ? ~gamma_im[26:0] : gamma_im[26:0]),
        .length (gamma_length_im)
    );

    cbf_bit_length #(.WIDTH(53), .LENGTH(6)) u_det_length (
        .value  (det),
        .length (det_length)
    );

    cbf_bit_length #(.WIDTH(17), .LENGTH(5)) u_m_length (
        .value  (m_hat[16:0]),
        .length (m_length)
    );

    cbf_bit_length #(.WIDTH(19), .LENGTH(5)) u_root_length (
        .value  (s_root_use[18:0]),
        .length (root_length)
    );

    cbf_bit_length #(.WIDTH(32), .LENGTH(6)) u_lambda1_length (
        .value  (v_lambda1),
        .length (lambda1_length)
    );

    wire [4:0] gamma_length = (gamma_length_re > gamma_length_im) ? gamma_length_re : gamma_length_im;

    // Exact bit length of |X|: a negative X = -2^L has one bit more than its ones' complement
    wire [63:0] x_low_mask = ~(64'hFFFF_FFFF_FFFF_FFFF << hold_length_re);
    wire        x_power = hold_re[63] && ((hold_re & x_low_mask) == 64'd0);
    wire [6:0]  x_length = hold_length_re + {6'd0, x_power};
    wire [6:0]  xy_length = (x_length > hold_length_im) ? x_length : hold_length_im;

    // Joint scale of r_a, r_b and r_d
    wire signed [7:0] n_term = $signed({3'b000, n_length});
    wire signed [7:0] m_term = g_zero ? 8'sd0 : $signed({3'b000, m_length}) + g_shift;
    wire signed [7:0] root_term = rank_one ? 8'sd0 : $signed({3'b000, root_length}) + $signed({4'b0000, s_shift});
    wire signed [7:0] joint_top_nm = (m_term > n_term) ? m_term : n_term;
    wire signed [7:0] joint_top = (root_term > joint_top_nm) ? root_term : joint_top_nm;
    wire signed [6:0] joint_next = joint_top[6:0] - 7'sd17;

    // Amounts from the accumulator lengths
    wire signed [6:0] acc_mag_amount = $signed(acc_length) - 7'sd15;
    wire signed [6:0] acc_norm_amount = (acc_length > 7'd17) ? $signed(acc_length) - 7'sd17 : 7'sd0;
    wire signed [6:0] acc_norm_amount_re = (acc_length_re > 7'd17) ? $signed(acc_length_re) - 7'sd17 : 7'sd0;
    wire signed [6:0] acc_norm_amount_im = (acc_length_im > 7'd17) ? $signed(acc_length_im) - 7'sd17 : 7'sd0;
    wire signed [6:0] output_amount = $signed(big_length) - 7'sd13;

    // Rounding shifter, with its amounts registered a step ahead
    reg signed [6:0]  amount_re;
    reg signed [6:0]  amount_im;
    reg signed [6:0]  amount_d;

    // Windows of the row results, by the step of the accumulator
    wire [7:0] c2_result = step - (STEP_PASS2_C + 8'd8);
    wire [7:0] col0_result = step - (STEP_PASS2_COL0 + 8'd6);
    wire [7:0] col1_result = step - (STEP_PASS2_COL1 + 8'd6);
    wire       at_c2_result = running && (c2_result < 8'd29) && (c2_result[1:0] == 2'd0);

    always @(posedge clk) begin
        amount_d     <= 7'sd0;
        if (step == STEP_PIVOT + 8'd1) begin
            amount_re    <= $signed({2'b00, n_length}) - 7'sd17;
        end else if (step == STEP_GAMMA_SHIFT - 8'd1) begin
            amount_re    <= $signed({2'b00, gamma_length}) - 7'sd15;
            amount_im    <= $signed({2'b00, gamma_length}) - 7'sd15;
        end else if (step == STEP_DET_SHIFT - 8'd1) begin
            amount_re    <= (det_length > 6'd35) ? $signed({1'b0, det_length - 6'd35}) & 7'sb1111110 : 7'sd0;
        end else if (step == STEP_DET_SHIFT) begin
            amount_re    <= (det_length > 6'd17) ? $signed({1'b0, det_length - 6'd17}) : 7'sd0;
        end else if (step == STEP_JOINT_LENGTH) begin
            amount_re    <= joint_next;
            amount_im    <= joint_next - g_shift;
            amount_d     <= joint_next - $signed({3'b000, s_shift});
        end else if (step == STEP_VECTOR_SHIFT) begin
            amount_re    <= $signed(xy_length) - 7'sd15;
            amount_im    <= $signed(xy_length) - 7'sd15;
        end else if (step == STEP_LAMBDA1 + 8'd1) begin
            amount_re    <= $signed({1'b0, lambda1_length}) - 7'sd17;
        end else if (step == STEP_M_GAIN + 8'd5 || step == STEP_DELTA_GAIN + 8'd5) begin
            amount_re    <= 7'sd16;
        end else if (step == STEP_DELTA_ISSUE + 8'd5) begin
            amount_re    <= delta_amount;
        end else if (step == STEP_LAMBDA2_ISSUE + 8'd5) begin
            amount_re    <= lambda2_amount;
        end else if (step >= STEP_WEIGHT_ISSUE + 8'd5 && step <= STEP_WEIGHT_ISSUE + 8'd7) begin
            amount_re    <= 7'sd15;
            amount_im    <= 7'sd15;
        end else if (step == STEP_ROOT_WEIGHT + 8'd5) begin
            amount_re    <= acc_norm_amount_re;
            amount_im    <= acc_norm_amount_im;
        end else if (step == STEP_P0_ISSUE + 8'd6 || step == STEP_P1_ISSUE + 8'd6 || step == STEP_P1_ISSUE + 8'd8) begin
            amount_re    <= acc_mag_amount;
            amount_im    <= acc_mag_amount;
        end else if (step == STEP_TURN0_ISSUE + 8'd5 || step == STEP_TURN0_ISSUE + 8'd6 ||
                     (step >= STEP_TURN1_ISSUE + 8'd5 && step <= STEP_TURN1_ISSUE + 8'd8)) begin
            amount_re    <= acc_norm_amount;
            amount_im    <= acc_norm_amount;
        end else if (at_c2_result) begin
            amount_re    <= $signed({2'b00, c_exponent});
            amount_im    <= $signed({2'b00, c_exponent});
        end else if (step == STEP_PASS2_COL0 + 8'd6 || step == STEP_PASS2_COL1 + 8'd6) begin
            // Column maxima are reset for the next pass, so the amount is loaded once and held
            amount_re    <= output_amount;
            amount_im    <= output_amount;
        end else if (step == STEP_PAIR_ISSUE + 8'd5 || step == STEP_PAIR_ISSUE + 8'd6) begin
            amount_re    <= pair_shift;
            amount_im    <= pair_shift;
        end
    end

    cbf_round_shift #(.IN(64), .OUT(37)) u_shift_re (
        .value  (hold_re),
        .shift  (amount_re),
        .result (shift_re)
    );

    cbf_round_shift #(.IN(64), .OUT(19)) u_shift_im (
        .value  (hold_im),
        .shift  (amount_im),
        .result (shift_im)
    );

    cbf_round_shift #(.IN(20), .OUT(19)) u_shift_d (
        .value  (s_root_use),
        .shift  (amount_d),
        .result (shift_d)
    );

    // Divider and square root
    wire divide_load = running && (step == STEP_N_RECIPROCAL || step == STEP_L_RECIPROCAL);
    wire divide_run = running && ((step > STEP_N_RECIPROCAL && step <= STEP_N_RECIPROCAL + 8'd17) ||
                                  (step > STEP_L_RECIPROCAL && step <= STEP_L_RECIPROCAL + 8'd17));
    wire root_load = running && (step == STEP_DET_SHIFT);
    wire root_run = running && (step >= STEP_ROOT_DET) && (step < STEP_ROOT_DET + 8'd19);

    cbf_reciprocal u_reciprocal (
        .clk        (clk),
        .load       (divide_load),
        .run        (divide_run),
        .divisor    (shift_re[17:0]),
        .reciprocal (reciprocal)
    );

    cbf_square_root u_root (
        .clk      (clk),
        .load     (root_load),
        .run      (root_run),
        .radicand (shift_re[35:0]),
        .root     (root)
    );

    // Row windows of the pass 1 lengths, a step after the accumulator
    wire [7:0] c1_sample = step - (STEP_PASS1_C + 8'd9);
    wire [7:0] col0_sample = step - (STEP_PASS1_COL0 + 8'd7);
    wire [7:0] col1_sample = step - (STEP_PASS1_COL1 + 8'd7);
    wire       at_c1_sample = running && (c1_sample < 8'd29) && (c1_sample[1:0] == 2'd0);
    wire       at_col0_sample = running && (col0_sample < 8'd15) && !col0_sample[0];
    wire       at_col1_sample = running && (col1_sample < 8'd15) && !col1_sample[0];
    wire [2:0] sample_row = col0_sample[3:1];

    // Degenerate test: energy of the upper rows against (2^5)^2 at output scale, in powers of four
    wire signed [8:0] upper_margin = $signed({2'b00, big_length}) - $signed({2'b00, upper_length}) - 9'sd8;
    wire [5:0] upper_count = {1'b0, upper_top, 2'b00} + {3'b000, upper_below};
    wire degenerate_now = !upper_margin[8] &&
                          (upper_margin > 9'sd1 ||
                           upper_count <= ((upper_margin == 9'sd1) ? 6'd16 : 6'd4));

    // Lambda shift amounts
    wire signed [7:0] delta_amount_next = 8'sd33 + n_exponent - vector_shift - {joint, 1'b0};
    wire signed [7:0] lambda1_exponent = $signed({2'b00, lambda1_length}) - 8'sd17;
    wire signed [7:0] lambda2_amount_next = 8'sd33 + lambda1_exponent - det_exponent;

    // Pair shift of a rank-one column 1
    wire [17:0] last_abs = last_re[17] ? -last_re : last_re;
    wire [3:0]  best_length;
    wire [4:0]  last_length;

    cbf_bit_length #(.WIDTH(14), .LENGTH(4)) u_best_length (
        .value  (best_size),
        .length (best_length)
    );

    cbf_bit_length #(.WIDTH(18), .LENGTH(5)) u_last_length (
        .value  (last_abs),
        .length (last_length)
    );

    wire [5:0] pair_row_bits = {2'b00, best_length} + {1'b0, last_length};
    wire [5:0] pair_last_bits = {1'b0, best_length, 1'b0} + 6'd1;
    wire [5:0] pair_bits = (pair_row_bits > pair_last_bits) ? pair_row_bits : pair_last_bits;

    // Coefficient shifts
    wire [11:0] p0_shifts = term_shifts(ka0 == 19'sd0, ka0_exponent, rank_one || (sin_g_re == 19'sd0 && sin_g_im == 19'sd0), 8'sd0);
    wire [11:0] p1_shifts = term_shifts(ka1 == 19'sd0, ka1_exponent, rank_one || (cos_g_re == 19'sd0 && cos_g_im == 19'sd0), 8'sd0);
    wire [11:0] col0_shifts = term_shifts(ka0t_re == 19'sd0 && ka0t_im == 19'sd0, ka0t_exponent,
                                          rank_one || (kc0t_re == 19'sd0 && kc0t_im == 19'sd0), kc0t_exponent);
    wire [11:0] col1_shifts = term_shifts(ka1t_re == 19'sd0 && ka1t_im == 19'sd0, ka1t_exponent,
                                          rank_one || (kc1t_re == 19'sd0 && kc1t_im == 19'sd0), kc1t_exponent);

    wire [19:0] root_rounded = {1'b0, root} + 20'd1;

    wire signed [7:0] root_exponent = $signed({4'b0000, s_shift}) - $signed({3'b000, c_exponent});

    // Scalar datapath
    always @(posedge clk) begin
        if (running) begin
            // Norms, trace and pivot
            if (step == STEP_NORM_CAPTURE) begin
                norm0   <= acc_re[26:0];
                norm1   <= acc_im[26:0];
                trace_t <= acc_re[27:0] + acc_im[27:0];
            end
            if (step == STEP_PIVOT) begin
                swap <= (norm1 > norm0);
                n    <= (norm1 > norm0) ? norm1 : norm0;
                m    <= (norm1 > norm0) ? norm0 : norm1;
            end
            if (step == STEP_N_RECIPROCAL) begin
                n_exponent <= amount_re;
            end

            // gamma and its normalized copy
            if (step == STEP_GAMMA_CAPTURE) begin
                gamma_re <= acc_re[27:0];
                gamma_im <= swap ? -acc_im[27:0] : acc_im[27:0];
            end
            if (step == STEP_GAMMA_SHIFT) begin
                g_zero  <= (gamma_re == 28'sd0) && (gamma_im == 28'sd0);
                g_shift <= amount_re;
                gh_re   <= shift_re[18:0];
                gh_im   <= shift_im;
            end

            // det, its root and its normalized copy
            if (step == STEP_DET_CAPTURE) begin
                det <= acc_re[52:0];
            end
            if (step == STEP_DET_SHIFT) begin
                rank_one       <= (det == 53'd0);
                det_half_shift <= amount_re[4:1];
            end
            if (step == STEP_DET_SHIFT + 8'd1) begin
                det_hat      <= shift_re[18:0];
                det_exponent <= amount_re;
            end
            // Round the root of 4 y, which can reach 2^19 before the halving
            if (step == STEP_ROOT_DET + 8'd19) begin
                s_root  <= rank_one ? 19'd131072 : root_rounded[19:1];
                s_shift <= rank_one ? 4'd0 : det_half_shift;
            end

            // Largest part of c over pass 1
            if (at_c1_sample) begin
                if (step == STEP_PASS1_C + 8'd9 || hold_length > c_length) begin
                    c_length <= hold_length;
                end
            end
            if (step == STEP_C_SHIFT) begin
                c_exponent <= (c_length > 7'd16) ? c_length[4:0] - 5'd16 : 5'd0;
            end

            if (step == STEP_M_GAIN + 8'd6) begin
                m_hat <= shift_re[18:0];
            end

            // Jacobi step on one scale
            if (step == STEP_JOINT_LENGTH) begin
                joint <= joint_next;
            end
            if (step == STEP_JOINT_SHIFT) begin
                r_a <= shift_re[18:0];
                r_b <= g_zero ? 19'sd0 : shift_im;
                r_d <= rank_one ? 19'sd0 : shift_d;
            end
            if (step == STEP_VECTOR_SHIFT + 8'd1) begin
                vector_shift <= amount_re;
                x_n          <= shift_re[17:0];
                y_n          <= shift_im[17:0];
            end
            if (step == STEP_VECTOR_SHIFT + 8'd2) begin
                delta_amount <= delta_amount_next[6:0];
            end

            // Round theta = 2 theta / 2 half up, a step before the rotation reads it
            if (step == STEP_THETA) begin
                theta   <= (cordic_z + 20'sd1) >>> 1;
                k_delta <= cordic_x;
            end

            // lambda1 = (t + Delta + 1) / 2, with the rounded Delta registered first for timing
            if (step == STEP_DELTA_GAIN + 8'd6) begin
                delta_j <= shift_re[18:0];
            end
            if (step == STEP_DELTA_ISSUE + 8'd6) begin
                delta <= shift_re;
            end
            if (step == STEP_LAMBDA1) begin
                v_lambda1 <= nonzero ? ({4'd0, trace_t} + delta[31:0] + 32'd1) >> 1 : 32'd0;
            end
            if (step == STEP_LAMBDA1 + 8'd1) begin
                lambda2_amount <= lambda2_amount_next[6:0];
            end

            // lambda2 = det / lambda1, at most lambda1
            if (step == STEP_LAMBDA2_ISSUE + 8'd6) begin
                lambda2_raw <= shift_re;
            end
            if (step == STEP_LAMBDA2_ISSUE + 8'd7) begin
                if (rank_one || v_lambda1 == 32'd0) begin
                    v_lambda2 <= 32'd0;
                end else if (lambda2_raw > {5'd0, v_lambda1}) begin
                    v_lambda2 <= v_lambda1;
                end else begin
                    v_lambda2 <= lambda2_raw[31:0];
                end
            end

            // Weights of a and c
            if (step == STEP_WEIGHT_ISSUE + 8'd6) begin
                cos_m <= shift_re[18:0];
                sin_m <= shift_im;
            end
            if (step == STEP_WEIGHT_ISSUE + 8'd7) begin
                cos_g_re <= shift_re[18:0];
                cos_g_im <= shift_im;
            end
            if (step == STEP_WEIGHT_ISSUE + 8'd8) begin
                sin_g_re <= shift_re[18:0];
                sin_g_im <= shift_im;
            end
            if (step == STEP_ROOT_WEIGHT + 8'd6) begin
                ka0          <= shift_re[18:0];
                ka1          <= shift_im;
                ka0_exponent <= {amount_re[6], amount_re} + root_exponent;
                ka1_exponent <= {amount_im[6], amount_im} + root_exponent;
            end
            if (step == STEP_ROOT_WEIGHT + 8'd7) begin
                {p0_shift_a, p0_shift_c} <= p0_shifts;
                {p1_shift_a, p1_shift_c} <= p1_shifts;
            end

            // Phase references, the one of row 0 negated for a degenerate column 0
            if (step == STEP_P0_ISSUE + 8'd7) begin
                ph0_re <= hold_zero ? UNIT[16:0] : shift_re[16:0];
                ph0_im <= hold_zero ? 17'sd0 : shift_im[16:0];
            end
            if (step == STEP_P1_ISSUE + 8'd7) begin
                ph1_last_re <= hold_zero ? UNIT[16:0] : shift_re[16:0];
                ph1_last_im <= hold_zero ? 17'sd0 : shift_im[16:0];
            end
            // Negate the row 0 reference a step after its capture, off the shifter's path
            if (step == STEP_P1_ISSUE + 8'd9) begin
                ph1_first_re   <= hold_zero ? UNIT[16:0] : shift_re[16:0];
                ph1_first_im   <= hold_zero ? 17'sd0 : shift_im[16:0];
                ph1_first_unit <= hold_zero;
            end
            if (step == STEP_P1_ISSUE + 8'd10 && !ph1_first_unit) begin
                ph1_first_re <= -ph1_first_re;
                ph1_first_im <= -ph1_first_im;
            end

            // Turned coefficients, each with its own exponent
            if (step == STEP_TURN0_ISSUE + 8'd6) begin
                ka0t_re       <= shift_re[18:0];
                ka0t_im       <= shift_im;
                ka0t_exponent <= ka0_exponent + {amount_re[6], amount_re};
            end
            if (step == STEP_TURN0_ISSUE + 8'd7) begin
                kc0t_re       <= shift_re[18:0];
                kc0t_im       <= shift_im;
                kc0t_exponent <= {amount_re[6], amount_re};
            end
            if (step == STEP_TURN0_ISSUE + 8'd8) begin
                {col0_shift_a, col0_shift_c} <= col0_shifts;
            end
            if (step == STEP_TURN1_ISSUE + 8'd6) begin
                ka1r_re       <= shift_re[18:0];
                ka1r_im       <= shift_im;
                ka1r_exponent <= ka1_exponent + {amount_re[6], amount_re};
            end
            if (step == STEP_TURN1_ISSUE + 8'd7) begin
                kc1r_re       <= shift_re[18:0];
                kc1r_im       <= shift_im;
                kc1r_exponent <= {amount_re[6], amount_re};
            end
            if (step == STEP_TURN1_ISSUE + 8'd8) begin
                ka1z_re       <= shift_re[18:0];
                ka1z_im       <= shift_im;
                ka1z_exponent <= ka1_exponent + {amount_re[6], amount_re};
            end
            if (step == STEP_TURN1_ISSUE + 8'd9) begin
                kc1z_re       <= shift_re[18:0];
                kc1z_im       <= shift_im;
                kc1z_exponent <= {amount_re[6], amount_re};
            end

            // Row maxima of pass 1, kept as bit lengths
            if (step == STEP_PASS1_COL0 || step == STEP_PASS1_COL1) begin
                big_length   <= 7'd0;
                upper_length <= 7'd0;
                upper_top    <= 3'd0;
                upper_below  <= 3'd0;
            end
            if (at_col0_sample || at_col1_sample) begin
                if (hold_length > big_length) begin
                    big_length <= hold_length;
                end
            end
            // Count the upper rows of column 0 at the largest length and one below
            if (at_col0_sample && sample_row < last_row && hold_length != 7'd0) begin
                if (hold_length > upper_length) begin
                    upper_length <= hold_length;
                    upper_top    <= 3'd1;
                    upper_below  <= (hold_length == upper_length + 7'd1) ? upper_top : 3'd0;
                end else if (hold_length == upper_length) begin
                    upper_top <= upper_top + 3'd1;
                end else if (hold_length + 7'd1 == upper_length) begin
                    upper_below <= upper_below + 3'd1;
                end
            end
            if (step == STEP_DEGENERATE) begin
                degenerate <= degenerate_now;
            end
            if (step == STEP_DEGENERATE + 8'd2) begin
                {col1_shift_a, col1_shift_c} <= col1_shifts;
            end
            if (step == STEP_PAIR_ISSUE - 8'd1) begin
                pair_shift <= $signed({1'b0, pair_bits}) - 7'sd13;
            end
            if (step == STEP_PAIR_ISSUE + 8'd6) begin
                pair_last_re <= shift_re[18:0];
            end
            if (step == STEP_PAIR_ISSUE + 8'd7) begin
                pair_row_re <= shift_re[18:0];
                pair_row_im <= shift_im;
            end
        end
    end

    // Output entries, registered after the shifter
    reg               write_col0;
    reg               write_col1;
    reg        [2:0]  write_row;
    integer           row;
    reg signed [17:0] write_re;
    reg signed [17:0] write_im;
    wire              at_c2_write = running && (c2_result - 8'd1 < 8'd29) && (c2_result[1:0] == 2'd1);
    wire [2:0]        c2_row = c2_result[4:2];

    always @(posedge clk) begin
        if (rst) begin
            write_col0 <= 1'b0;
            write_col1 <= 1'b0;
        end else begin
            write_col0 <= running && (col0_result - 8'd1 < 8'd15) && col0_result[0];
            write_col1 <= running && (col1_result - 8'd1 < 8'd15) && col1_result[0];
        end
        write_row <= (col0_result - 8'd1 < 8'd15) ? col0_result[3:1] : col1_result[3:1];
        write_re  <= shift_re[17:0];
        write_im  <= shift_im[17:0];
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
                entry_re = pair_row_re[17:0];
                entry_im = pair_row_im[17:0];
            end else if (write_row == last_row) begin
                entry_re = pair_last_re[17:0];
            end
        end else if (write_row == phase_row) begin
            entry_im = 18'sd0;
        end
    end

    // Largest upper row of column 0, for a rank-one column 1
    wire [17:0] entry_abs_re = entry_re[17] ? -entry_re : entry_re;
    wire [17:0] entry_abs_im = entry_im[17] ? -entry_im : entry_im;
    wire [13:0] entry_size = (entry_abs_re > entry_abs_im) ? entry_abs_re[13:0] : entry_abs_im[13:0];

    always @(posedge clk) begin
        if (running && step == STEP_PASS2_COL0) begin
            best_row  <= 3'd0;
            best_size <= 14'd0;
            best_re   <= 18'sd0;
            best_im   <= 18'sd0;
        end else if (write_col0 && write_row < last_row && entry_size > best_size) begin
            best_row  <= write_row;
            best_size <= entry_size;
            best_re   <= entry_re;
            best_im   <= entry_im;
        end
        if (write_col0 && write_row == last_row) begin
            last_re <= entry_re;
        end
    end

    // Write V, and c_hat into the column 1 slots while they are free, each row by a constant index
    always @(posedge clk) begin
        for (row = 0; row < 8; row = row + 1) begin
            if (write_col0 && write_row == row) begin
                v_data[72 * row +: 36] <= {entry_im, entry_re};
            end
            if (write_col1 && write_row == row) begin
                v_data[72 * row + 36 +: 36] <= {entry_im, entry_re};
            end
            if (at_c2_write && c2_row == row) begin
                v_data[72 * row + 36 +: 36] <= {shift_im[17:0], shift_re[17:0]};
            end
        end
    end

endmodule
