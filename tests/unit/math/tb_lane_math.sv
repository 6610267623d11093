// Unit testbench of the lane math stage

`timescale 1ns / 1ps

module tb_lane_math;

    localparam MAX_TONES = 2048;
    localparam FIELDS = 7;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    wire         load_ready;
    reg          load_valid = 1'b0;
    reg  [1:0]   load_beat = 2'd0;
    reg  [127:0] load_data = 128'd0;
    wire         v_valid;
    reg          v_ready = 1'b0;
    wire [575:0] v_data;
    wire [31:0]  v_lambda1;
    wire [31:0]  v_lambda2;
    wire [31:0]  v_meta;

    cbf_lane_math dut (
        .clk        (clk),
        .rst        (rst),
        .load_ready (load_ready),
        .load_valid (load_valid),
        .load_beat  (load_beat),
        .load_data  (load_data),
        .v_valid    (v_valid),
        .v_ready    (v_ready),
        .v_data     (v_data),
        .v_lambda1  (v_lambda1),
        .v_lambda2  (v_lambda2),
        .v_meta     (v_meta)
    );

    always #0.45 clk = ~clk;

    reg [575:0] cases [0:MAX_TONES * FIELDS - 1];
    string      path;
    integer     tones;
    integer     gaps;
    integer     seed;
    integer     sent;
    integer     taken;
    integer     checked;
    integer     errors;
    longint     cycle;
    longint     start_cycle [0:MAX_TONES - 1];
    longint     meta_cycle [0:MAX_TONES - 1];
    longint     result_cycle [0:MAX_TONES - 1];
    integer     overlapped;
    longint     latency_max;
    longint     latency_min;
    longint     interval_max;
    longint     interval_min;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Count the tones in the case file; every meta word has a nonzero nt
    function automatic integer count_tones();
        integer n;
        n = 0;
        while (n < MAX_TONES && cases[n * FIELDS + 3][11:8] != 4'd0) begin
            n = n + 1;
        end
        return n;
    endfunction

    // Send every tone as soon as the stage is ready, driving on the falling edge.
    // A nonblocking assignment in an initial block runs as a blocking one in Verilator
    // 5.046, so a beat driven at the rising edge reached the stage a cycle early there.
    initial begin : feeder
        integer t;
        integer beat;
        integer wait_cycles;
        wait (rst == 1'b0);
        for (t = 0; t < tones; t = t + 1) begin
            @(negedge clk);
            while (!load_ready) begin
                @(negedge clk);
            end
            for (beat = 0; beat < 4; beat = beat + 1) begin
                if (gaps != 0) begin
                    wait_cycles = $urandom % 3;
                    while (wait_cycles > 0) begin
                        load_valid = 1'b0;
                        @(negedge clk);
                        wait_cycles = wait_cycles - 1;
                    end
                end
                load_valid = 1'b1;
                load_beat  = beat[1:0];
                load_data  = cases[t * FIELDS + beat][127:0];
                @(negedge clk);
            end
            load_valid = 1'b0;
            sent = sent + 1;
        end
    end

    // Record the edges at which the stage takes beat 0 and the meta beat
    always @(posedge clk) begin
        if (!rst && load_valid) begin
            if (load_beat == 2'd0) begin
                start_cycle[taken] = cycle;
                if (taken > 0 && gaps == 0) begin
                    if (cycle - start_cycle[taken - 1] > interval_max) interval_max = cycle - start_cycle[taken - 1];
                    if (cycle - start_cycle[taken - 1] < interval_min) interval_min = cycle - start_cycle[taken - 1];
                end
            end
            if (load_beat == 2'd3) begin
                meta_cycle[taken] = cycle;
                taken = taken + 1;
            end
        end
    end

    // Take results, with random back-pressure when gaps are on
    always @(posedge clk) begin
        if (!rst) begin
            v_ready <= (gaps == 0) ? 1'b1 : ($urandom % 4 != 0);
        end
    end

    always @(posedge clk) begin
        if (!rst && v_valid && v_ready) begin
            if (v_data !== cases[checked * FIELDS + 4]
                || v_lambda1 !== cases[checked * FIELDS + 5][31:0]
                || v_lambda2 !== cases[checked * FIELDS + 6][31:0]
                || v_meta !== cases[checked * FIELDS + 3][31:0]) begin
                errors = errors + 1;
                if (errors <= 5) begin
                    $display("MISMATCH tone %0d", checked);
                    $display("  v_data   got %h", v_data);
                    $display("           exp %h", cases[checked * FIELDS + 4]);
                    $display("  lambda   got %h %h exp %h %h", v_lambda1, v_lambda2,
                             cases[checked * FIELDS + 5][31:0], cases[checked * FIELDS + 6][31:0]);
                    $display("  meta     got %h exp %h", v_meta, cases[checked * FIELDS + 3][31:0]);
                end
            end
            result_cycle[checked] = cycle;
            if (cycle - start_cycle[checked] > latency_max) latency_max = cycle - start_cycle[checked];
            if (cycle - start_cycle[checked] < latency_min) latency_min = cycle - start_cycle[checked];
            checked = checked + 1;
            if (checked % 100 == 0) begin
                $display("checked %0d tones", checked);
            end
        end
    end

    initial begin
        integer limit;
        cycle = 0;
        sent = 0;
        taken = 0;
        checked = 0;
        errors = 0;
        latency_max = 0;
        latency_min = 1000000;
        interval_max = 0;
        interval_min = 1000000;
        if (!$value$plusargs("cases=%s", path)) begin
            $display("FAIL no +cases= file");
            $finish;
        end
        if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (limit = 0; limit < MAX_TONES * FIELDS; limit = limit + 1) begin
            cases[limit] = 576'd0;
        end
        $readmemh(path, cases);
        tones = count_tones();
        $display("%0d tones from %s, gaps %0d", tones, path, gaps);
        if (tones == 0) begin
            $display("FAIL no tones read");
            $finish;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        limit = tones * 600 + 1000;
        while (checked < tones && limit > 0) begin
            @(posedge clk);
            limit = limit - 1;
        end
        repeat (10) @(posedge clk);
        if (checked < tones) begin
            $display("FAIL time-out after %0d of %0d tones", checked, tones);
        end else begin
            $display("RESULT latency_beat0_to_v_valid min %0d max %0d", latency_min, latency_max);

            // Count the tones whose meta beat came before the previous tone's result
            overlapped = 0;
            for (limit = 1; limit < tones; limit = limit + 1) begin
                if (meta_cycle[limit] < result_cycle[limit - 1]) overlapped = overlapped + 1;
            end
            $display("RESULT loaded_before_previous_result %0d of %0d", overlapped, tones - 1);
            if (gaps == 0) begin
                $display("RESULT tone_start_interval min %0d max %0d", interval_min, interval_max);
                if (tones > 1) begin
                    $display("RESULT tone_start_interval_mean %0d.%02d over %0d tones",
                             (start_cycle[tones - 1] - start_cycle[0]) / (tones - 1),
                             ((start_cycle[tones - 1] - start_cycle[0]) * 100 / (tones - 1)) % 100,
                             tones);
                end
            end
            if (errors == 0) begin
                $display("PASS %0d tones checked", checked);
            end else begin
                $display("FAIL %0d of %0d tones mismatched", errors, checked);
            end
        end
        $finish;
    end

endmodule
