// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam SHIFTS = 2500;
    localparam LENGTH_LIMIT = 1500;
    localparam PERIOD = 10.0;

    reg         clk = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    chebec_cbf dut (
        .core_clk   (clk),
        .core_rst_n (1'b1),
        .ch_valid   (1'b0),
        .ch_ready   (),
        .ch_type    (1'b0),
        .ch_data    (192'd0),
        .rpt_valid  (),
        .rpt_ready  (1'b0),
        .rpt_last   (),
        .rpt_data   (),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    reg [SHIFTS-1:0] sent [0:CHAINS-1];
    reg [SHIFTS:1]   seen [0:CHAINS-1];
    reg [SHIFTS:1]   known [0:CHAINS-1];
    integer traced_length [0:CHAINS-1];
    integer traced_inversions [0:CHAINS-1];
    reg [31:0] lfsr;
    integer chain, shift, length, parity, errors, failures, file, fields;
    reg [1023:0] chains_file;

    initial begin
        failures = 0;

        // Read the chains traced in the database
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("FAIL: no +chains= file given");
            $fatal(1);
        end
        file = $fopen(chains_file, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s", chains_file);
            $fatal(1);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            traced_length[chain] = -1;
        end
        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %d %d\n", chain, length, parity);
            if (fields == 3 && chain >= 0 && chain < CHAINS) begin
                traced_length[chain] = length;
                traced_inversions[chain] = parity;
            end
        end
        $fclose(file);

        // Draw a pattern for every chain
        lfsr = 32'hC0FFEE01;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[chain][shift] = lfsr[0];
            end
        end

        // Shift the pattern in and record every output bit
        $display("shifting %0d bits through %0d chains", SHIFTS, CHAINS);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            scan_in[chain] = sent[chain][0];
        end
        for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][shift] = scan_out[chain];
                known[chain][shift] = (scan_out[chain] === 1'b0) || (scan_out[chain] === 1'b1);
                if (shift < SHIFTS) scan_in[chain] = sent[chain][shift];
            end
        end

        // Compare each chain with the pattern
        // The flops start unknown, so the first known output bit gives the
        // chain length. Every flop and every inverter on the chain inverts.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = 0;
            for (shift = SHIFTS; shift >= 1; shift = shift - 1) begin
                if (known[chain][shift]) length = shift;
            end
            errors = 0;
            parity = 0;
            if (length > 0) begin
                parity = (length + traced_inversions[chain]) % 2;
                for (shift = length; shift <= SHIFTS; shift = shift + 1) begin
                    if (!known[chain][shift] || seen[chain][shift] !== (sent[chain][shift - length] ^ parity[0])) begin
                        errors = errors + 1;
                    end
                end
            end
            if (length == 0) begin
                $display("FAIL: chain %0d: no known bit at scan_out after %0d shifts (%0d flops traced)",
                         chain, SHIFTS, traced_length[chain]);
                failures = failures + 1;
            end else if (errors == 0 && length == traced_length[chain] && length <= LENGTH_LIMIT) begin
                $display("chain %0d: %0d flops, %0d bits out as sent%0s", chain, length,
                         SHIFTS - length + 1, parity ? " and inverted" : "");
            end else begin
                $display("FAIL: chain %0d: %0d flops shifted (%0d traced, limit %0d), %0d bits wrong",
                         chain, length, traced_length[chain], LENGTH_LIMIT, errors);
                failures = failures + 1;
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d chains", failures);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
