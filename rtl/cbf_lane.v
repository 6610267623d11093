// Tone lane

module cbf_lane (
    input          clk,
    input          rst,
    input          scan_en,

    // Tone load from the channel buffer
    input          wake,
    output         load_ready,
    input          load_valid,
    input  [1:0]   load_beat,
    input  [127:0] load_data,

    // Output record to the packer
    output         out_valid,
    input          out_ready,
    output [207:0] out_angles,
    output [7:0]   out_angle_bits,
    output [31:0]  out_lambda1,
    output [31:0]  out_lambda2,
    output [31:0]  out_meta
);

    localparam RECORD = 208 + 8 + 32 + 32 + 32;

    // Clock gate, on while a tone is loading or held anywhere in the lane

    reg [2:0] tones_held;
    reg       gate_enable;
    wire      gated_clk;

    wire tone_enters = load_valid & (load_beat == 2'd0);
    wire tone_leaves = out_valid & out_ready;

    always @(posedge clk) begin
        if (rst) begin
            tones_held <= 3'd0;
        end else begin
            tones_held <= tones_held + {2'd0, tone_enters} - {2'd0, tone_leaves};
        end
    end

    always @(posedge clk) begin
        gate_enable <= rst | wake | tone_enters | (tones_held != 3'd0);
    end

    // Force the gate on during reset, so the synchronous reset reaches
    // every flop behind it.
    cbf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Math and angle stages

    wire         v_valid;
    wire         v_ready;
    wire [575:0] v_data;
    wire [31:0]  v_lambda1;
    wire [31:0]  v_lambda2;
    wire [31:0]  v_meta;

    cbf_lane_math u_math (
        .clk        (gated_clk),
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

    wire         angle_valid;
    wire         angle_ready;
    wire [207:0] angle_angles;
    wire [7:0]   angle_bits;
    wire [31:0]  angle_lambda1;
    wire [31:0]  angle_lambda2;
    wire [31:0]  angle_meta;

    cbf_angle_engine u_angle (
        .clk            (gated_clk),
        .rst            (rst),
        .v_valid        (v_valid),
        .v_ready        (v_ready),
        .v_data         (v_data),
        .v_lambda1      (v_lambda1),
        .v_lambda2      (v_lambda2),
        .v_meta         (v_meta),
        .out_valid      (angle_valid),
        .out_ready      (angle_ready),
        .out_angles     (angle_angles),
        .out_angle_bits (angle_bits),
        .out_lambda1    (angle_lambda1),
        .out_lambda2    (angle_lambda2),
        .out_meta       (angle_meta)
    );

    // Output queue, two records

    reg [RECORD-1:0] queue_record [0:1];
    reg              queue_write_ptr;
    reg              queue_read_ptr;
    reg [1:0]        queue_used;

    wire queue_push = angle_valid & angle_ready;
    wire queue_pop = tone_leaves;

    assign angle_ready = queue_used != 2'd2;

    always @(posedge gated_clk) begin
        if (rst) begin
            queue_write_ptr <= 1'b0;
            queue_read_ptr <= 1'b0;
            queue_used <= 2'd0;
        end else begin
            queue_write_ptr <= queue_write_ptr ^ queue_push;
            queue_read_ptr <= queue_read_ptr ^ queue_pop;
            queue_used <= queue_used + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    always @(posedge gated_clk) begin
        if (queue_push) begin
            queue_record[queue_write_ptr] <= {angle_meta, angle_lambda2, angle_lambda1, angle_bits, angle_angles};
        end
    end

    assign out_valid = queue_used != 2'd0;
    assign {out_meta, out_lambda2, out_lambda1, out_angle_bits, out_angles} = queue_record[queue_read_ptr];

endmodule
