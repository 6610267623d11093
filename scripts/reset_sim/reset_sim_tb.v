// Four-state reset testbench

`timescale 1ns/10ps

module reset_sim_tb;

    localparam PERIOD = 10.0;
    localparam RESET_EDGES = 5;
    localparam RELEASE = RESET_EDGES;
    localparam CHECK_FROM = RELEASE + 4;
    localparam LAST_EDGE = RELEASE + 800;
    localparam BEATS = 64;

    reg          clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          ch_valid = 1'b0;
    reg          ch_type = 1'b0;
    reg  [191:0] ch_data = 192'd0;
    wire         ch_ready;
    wire         rpt_valid;
    wire         rpt_last;
    wire [255:0] rpt_data;
    wire [15:0]  scan_out;

    chebec_cbf dut (
        .core_clk   (clk),
        .core_rst_n (core_rst_n),
        .ch_valid   (ch_valid),
        .ch_ready   (ch_ready),
        .ch_type    (ch_type),
        .ch_data    (ch_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (1'b1),
        .rpt_last   (rpt_last),
        .rpt_data   (rpt_data),
        .scan_en    (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    function known;
        input [18:0] value;
        known = ^value !== 1'bx;
    endfunction

    integer edge_count, sent, unknown_cycles, checked, report_beats, last_beats, entry;
    reg ready_seen;
    reg [31:0] lfsr;

    initial begin
        edge_count = 0;
        sent = 0;
        unknown_cycles = 0;
        checked = 0;
        report_beats = 0;
        last_beats = 0;
        ready_seen = 1'b0;
        lfsr = 32'h1234ABCD;
        $display("reset low at edges 0 to %0d, released at edge %0d", RESET_EDGES - 1, RELEASE);

        while (edge_count <= LAST_EDGE) begin
            @(negedge clk);

            // Check the control outputs after this edge
            // The port flops take the first reset stage, so ch_ready and
            // rpt_valid must be known from edge 1 on.
            if (edge_count >= 1 && !known({17'd0, ch_ready, rpt_valid})) begin
                $display("FAIL: edge %0d: ch_ready %b rpt_valid %b", edge_count, ch_ready, rpt_valid);
                unknown_cycles = unknown_cycles + 1;
            end else if (edge_count >= CHECK_FROM && !known({rpt_last, scan_out, ch_ready, rpt_valid})) begin
                $display("FAIL: edge %0d: ch_ready %b rpt_valid %b rpt_last %b scan_out %b",
                         edge_count, ch_ready, rpt_valid, rpt_last, scan_out);
                unknown_cycles = unknown_cycles + 1;
            end
            if (edge_count >= CHECK_FROM) checked = checked + 1;
            if (rpt_valid === 1'b1) begin
                $display("report beat at edge %0d, rpt_last %b", edge_count, rpt_last);
                report_beats = report_beats + 1;
            end
            if (rpt_valid === 1'b1 && rpt_last === 1'b1) last_beats = last_beats + 1;

            // Release the reset after its low edges
            if (edge_count == RELEASE - 1) core_rst_n = 1'b1;

            // Offer one configuration beat, then channel beats
            if (ch_valid && ready_seen) begin
                if (sent == 0) $display("configuration taken at edge %0d", edge_count);
                sent = sent + 1;
                if (sent == BEATS + 1) $display("%0d channel beats taken by edge %0d", BEATS, edge_count);
            end
            // A second configuration closes the sounding early, so that its
            // two grouped tones are reported.
            if (edge_count >= CHECK_FROM && sent <= BEATS + 1 && (!ch_valid || ready_seen)) begin
                ch_valid = 1'b1;
                ch_type = sent == 0 || sent == BEATS + 1;
                if (ch_type) begin
                    ch_data = {164'd0, 12'h140, 2'd0, 2'd0, 1'b0, 3'd0, 1'b0, 1'b1, 2'd1, 4'd2};
                end else begin
                    for (entry = 0; entry < 8; entry = entry + 1) begin
                        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                        ch_data[24 * entry +: 24] = lfsr[23:0];
                    end
                end
            end else if (sent > BEATS + 1) begin
                ch_valid = 1'b0;
            end
            ready_seen = ch_ready === 1'b1;
            edge_count = edge_count + 1;
        end

        $display("%0d edges checked from edge %0d, %0d unknown, %0d report beats seen, %0d with rpt_last",
                 checked, CHECK_FROM, unknown_cycles, report_beats, last_beats);
        if (sent <= BEATS + 1) begin
            $display("FAIL: only %0d of %0d beats taken", sent, BEATS + 2);
            unknown_cycles = unknown_cycles + 1;
        end
        if (last_beats == 0) begin
            $display("FAIL: no report beat with rpt_last, so the report path went unchecked");
            unknown_cycles = unknown_cycles + 1;
        end
        if (unknown_cycles == 0) begin
            $display("RESET SIM PASS");
        end else begin
            $display("RESET SIM FAIL");
            $error("control output unknown after reset");
        end
        $finish;
    end

endmodule
