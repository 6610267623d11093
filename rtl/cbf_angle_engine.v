// Angle engine of a tone lane

module cbf_angle_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         v_valid,
  output wire         v_ready,
  input  wire [575:0] v_data,
  input  wire [31:0]  v_lambda1,
  input  wire [31:0]  v_lambda2,
  input  wire [31:0]  v_meta,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [207:0] out_angles,
  output wire [7:0]   out_angle_bits,
  output wire [31:0]  out_lambda1,
  output wire [31:0]  out_lambda2,
  output wire [31:0]  out_meta
);

  // Schedule control
  reg       busy;
  reg [3:0] slot;
  reg [3:0] cycle;
  reg [3:0] iteration;
  reg       iterating;

  wire packer_free;
  wire final_cycle = busy & (slot == 4'd14) & (cycle == 4'd14);
  wire handoff = final_cycle & packer_free;
  wire stall = final_cycle & ~packer_free;

  assign v_ready = ~busy | handoff;
  wire accept = v_valid & v_ready;

  wire load_cycle = busy & (cycle == 4'd0);
  wire quantize_cycle = busy & (cycle == 4'd13);
  wire write_cycle = busy & (cycle == 4'd14);

  // The slot of the next cycle, from which the operand selects are decoded
  // a cycle ahead
  wire       next_slot_step = ~accept & ~handoff & busy & ~stall & (cycle == 4'd14);
  wire [3:0] slot_next = (rst | accept) ? 4'd0 : next_slot_step ? slot + 4'd1 : slot;

  always @(posedge clk) begin
    slot <= slot_next;
    if (rst) begin
      busy <= 1'b0;
      cycle <= 4'd0;
      iteration <= 4'd0;
      iterating <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        cycle <= 4'd0;
      end else if (handoff) begin
        busy <= 1'b0;
      end else if (busy & ~stall) begin
        if (cycle == 4'd14) begin
          cycle <= 4'd0;
        end else begin
          cycle <= cycle + 4'd1;
        end
      end

      if (load_cycle) begin
        iteration <= 4'd0;
        iterating <= 1'b1;
      end else if (iterating) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd11)
          iterating <= 1'b0;
      end
    end
  end

  // Tone held for the schedule
  reg signed [17:0] v_re [0:15];
  reg signed [17:0] v_im [0:15];
  reg [31:0] lambda1_reg;
  reg [31:0] lambda2_reg;
  reg [31:0] meta_reg;
  reg [3:0]  rows;
  reg        two_columns;
  reg [1:0]  codebook;

  wire [3:0] nt_field = v_meta[11:8];

  always @(posedge clk) begin
    if (accept) begin
      lambda1_reg <= v_lambda1;
      lambda2_reg <= v_lambda2;
      meta_reg <= v_meta;
      if (nt_field < 4'd2)
        rows <= 4'd2;
      else if (nt_field > 4'd8)
        rows <= 4'd8;
      else
        rows <= nt_field;
      two_columns <= (v_meta[13:12] == 2'd2);
      codebook <= v_meta[15:14];
    end
  end

  // Decode the slot's operations
  wire       phi_exists = (slot <= 4'd12);
  wire       phi_column = (slot >= 4'd7);
  wire [2:0] phi_row = phi_column ? slot[2:0] - 3'd6 : slot[2:0];
  wire       psi_exists = (slot >= 4'd2);
  wire       psi_column = (slot >= 4'd9);
  wire [2:0] psi_row = psi_column ? slot[2:0] - 3'd7 : slot[2:0] - 3'd1;

  // The same entries for the next cycle's slot, as one-hot operand selects
  // registered a cycle ahead, so the operand read starts from a register
  wire       next_phi_column = (slot_next >= 4'd7);
  wire [2:0] next_phi_row = next_phi_column ? slot_next[2:0] - 3'd6 : slot_next[2:0];
  wire       next_psi_column = (slot_next >= 4'd9);
  wire [2:0] next_psi_row = next_psi_column ? slot_next[2:0] - 3'd7 : slot_next[2:0] - 3'd1;

  // The followers are column 2 entries, so their selects are by row, and
  // the psi top entry is V(1,1) or V(2,2)
  reg [15:0] phi_pick;
  reg [7:0]  phi_follower_pick;
  reg        psi_top_second;
  reg [15:0] psi_pick;
  reg [7:0]  psi_follower_pick;

  always @(posedge clk) begin
    phi_pick <= 16'd1 << {next_phi_row, next_phi_column};
    phi_follower_pick <= 8'd1 << next_phi_row;
    psi_top_second <= next_psi_column;
    psi_pick <= 16'd1 << {next_psi_row, next_psi_column};
    psi_follower_pick <= 8'd1 << next_psi_row;
  end

  // Read the entries that the selects pick
  reg signed [17:0] phi_re;
  reg signed [17:0] phi_im;
  reg signed [17:0] phi_follower_re;
  reg signed [17:0] phi_follower_im;
  reg signed [17:0] psi_top_re;
  reg signed [17:0] psi_row_re;
  reg signed [17:0] psi_follower_re;
  reg signed [17:0] psi_follower_im;
  integer pick;

  always @(*) begin
    phi_re = 18'sd0;
    phi_im = 18'sd0;
    phi_follower_re = 18'sd0;
    phi_follower_im = 18'sd0;
    psi_top_re = psi_top_second ? v_re[3] : v_re[0];
    psi_row_re = 18'sd0;
    psi_follower_re = 18'sd0;
    psi_follower_im = 18'sd0;
    for (pick = 0; pick < 16; pick = pick + 1) begin
      phi_re = phi_re | (v_re[pick] & {18{phi_pick[pick]}});
      phi_im = phi_im | (v_im[pick] & {18{phi_pick[pick]}});
      psi_row_re = psi_row_re | (v_re[pick] & {18{psi_pick[pick]}});
    end
    for (pick = 0; pick < 8; pick = pick + 1) begin
      phi_follower_re = phi_follower_re | (v_re[2 * pick + 1] & {18{phi_follower_pick[pick]}});
      phi_follower_im = phi_follower_im | (v_im[2 * pick + 1] & {18{phi_follower_pick[pick]}});
      psi_follower_re = psi_follower_re | (v_re[2 * pick + 1] & {18{psi_follower_pick[pick]}});
      psi_follower_im = psi_follower_im | (v_im[2 * pick + 1] & {18{psi_follower_pick[pick]}});
    end
  end

  wire phi_active = phi_exists & (~phi_column | two_columns) & ({1'b0, phi_row} <= rows - 4'd2);
  wire psi_active = psi_exists & (~psi_column | two_columns) & ({1'b0, psi_row} <= rows - 4'd1);

  wire [3:0] phi_entry = {phi_row, phi_column};
  wire [3:0] phi_follower_entry = {phi_row, 1'b1};
  wire [3:0] psi_top_entry = psi_column ? 4'd3 : 4'd0;
  wire [3:0] psi_entry = {psi_row, psi_column};
  wire [3:0] psi_follower_entry = {psi_row, 1'b1};

  // Read the phi operands and pre-rotate them
  wire [1:0]         phi_quadrant_next;
  wire               phi_on_axis;
  wire signed [17:0] phi_load_x;
  wire signed [17:0] phi_load_y;
  wire signed [17:0] phi_load_a;
  wire signed [17:0] phi_load_b;

  cbf_quadrant_select u_phi_quadrant (
    .x(phi_re),
    .y(phi_im),
    .quadrant(phi_quadrant_next),
    .on_axis(phi_on_axis)
  );

  cbf_quadrant_rotate u_phi_operand (
    .quadrant(phi_quadrant_next),
    .x(phi_re),
    .y(phi_im),
    .x_rotated(phi_load_x),
    .y_rotated(phi_load_y)
  );

  // Scale the operand to full range, which leaves its angle as it is
  wire [3:0]         phi_shift_next;
  wire signed [17:0] phi_scaled_x;
  wire signed [17:0] phi_scaled_y;

  cbf_operand_scale u_phi_scale (
    .x_read(phi_re),
    .y_read(phi_im),
    .x(phi_load_x),
    .y(phi_load_y),
    .shift(phi_shift_next),
    .x_scaled(phi_scaled_x),
    .y_scaled(phi_scaled_y)
  );

  cbf_quadrant_rotate u_phi_follower_operand (
    .quadrant(phi_quadrant_next),
    .x(phi_follower_re),
    .y(phi_follower_im),
    .x_rotated(phi_load_a),
    .y_rotated(phi_load_b)
  );

  // Read the psi operands and pre-rotate them
  wire [1:0]         psi_quadrant_next;
  wire               psi_on_axis;
  wire signed [17:0] psi_load_x;
  wire signed [17:0] psi_load_y;
  wire signed [17:0] psi_load_re_top;
  wire signed [17:0] psi_load_re_row;
  wire signed [17:0] psi_load_im_top;
  wire signed [17:0] psi_load_im_row;

  cbf_quadrant_select u_psi_quadrant (
    .x(psi_top_re),
    .y(psi_row_re),
    .quadrant(psi_quadrant_next),
    .on_axis(psi_on_axis)
  );

  cbf_quadrant_rotate u_psi_operand (
    .quadrant(psi_quadrant_next),
    .x(psi_top_re),
    .y(psi_row_re),
    .x_rotated(psi_load_x),
    .y_rotated(psi_load_y)
  );

  wire [3:0]         psi_shift_next;
  wire signed [17:0] psi_scaled_x;
  wire signed [17:0] psi_scaled_y;

  cbf_operand_scale u_psi_scale (
    .x_read(psi_top_re),
    .y_read(psi_row_re),
    .x(psi_load_x),
    .y(psi_load_y),
    .shift(psi_shift_next),
    .x_scaled(psi_scaled_x),
    .y_scaled(psi_scaled_y)
  );

  cbf_quadrant_rotate u_psi_re_operand (
    .quadrant(psi_quadrant_next),
    .x(v_re[1]),
    .y(psi_follower_re),
    .x_rotated(psi_load_re_top),
    .y_rotated(psi_load_re_row)
  );

  cbf_quadrant_rotate u_psi_im_operand (
    .quadrant(psi_quadrant_next),
    .x(v_im[1]),
    .y(psi_follower_im),
    .x_rotated(psi_load_im_top),
    .y_rotated(psi_load_im_row)
  );

  // Note the quadrant, the operand shift and whether the loop holds
  reg [1:0] phi_quadrant;
  reg [1:0] psi_quadrant;
  reg [3:0] phi_shift;
  reg [3:0] psi_shift;
  reg       phi_hold;
  reg       psi_hold;

  always @(posedge clk) begin
    if (load_cycle) begin
      phi_quadrant <= phi_quadrant_next;
      psi_quadrant <= psi_quadrant_next;
      phi_shift <= phi_shift_next;
      psi_shift <= psi_shift_next;
      phi_hold <= phi_on_axis | ~phi_active;
      psi_hold <= psi_on_axis | ~psi_active;
    end
  end

  wire phi_run = iterating & ~phi_hold;
  wire psi_run = iterating & ~psi_hold;

  // Phi loop and its follower
  wire signed [17:0] phi_x;
  wire [8:0]         phi_angle;
  wire               phi_clockwise;
  wire signed [17:0] phi_a;
  wire signed [17:0] phi_b;

  cbf_vectoring_loop u_phi_loop (
    .clk(clk),
    .load(load_cycle),
    .run(phi_run),
    .load_x(phi_scaled_x),
    .load_y(phi_scaled_y),
    .x(phi_x),
    .angle(phi_angle),
    .clockwise(phi_clockwise)
  );

  cbf_rotation_follower u_phi_follower (
    .clk(clk),
    .load(load_cycle),
    .run(phi_run),
    .clockwise(phi_clockwise),
    .load_a(phi_load_a),
    .load_b(phi_load_b),
    .a(phi_a),
    .b(phi_b)
  );

  // Psi loop and its followers
  wire signed [17:0] psi_x;
  wire [8:0]         psi_angle;
  wire               psi_clockwise;
  wire signed [17:0] psi_re_top;
  wire signed [17:0] psi_re_row;
  wire signed [17:0] psi_im_top;
  wire signed [17:0] psi_im_row;

  cbf_vectoring_loop u_psi_loop (
    .clk(clk),
    .load(load_cycle),
    .run(psi_run),
    .load_x(psi_scaled_x),
    .load_y(psi_scaled_y),
    .x(psi_x),
    .angle(psi_angle),
    .clockwise(psi_clockwise)
  );

  cbf_rotation_follower u_psi_re_follower (
    .clk(clk),
    .load(load_cycle),
    .run(psi_run),
    .clockwise(psi_clockwise),
    .load_a(psi_load_re_top),
    .load_b(psi_load_re_row),
    .a(psi_re_top),
    .b(psi_re_row)
  );

  cbf_rotation_follower u_psi_im_follower (
    .clk(clk),
    .load(load_cycle),
    .run(psi_run),
    .clockwise(psi_clockwise),
    .load_a(psi_load_im_top),
    .load_b(psi_load_im_row),
    .a(psi_im_top),
    .b(psi_im_row)
  );

  // Correct the CORDIC gain
  wire signed [17:0] phi_x_gain;
  wire signed [17:0] phi_a_gain;
  wire signed [17:0] phi_b_gain;
  wire signed [17:0] psi_x_gain;
  wire signed [17:0] psi_re_top_gain;
  wire signed [17:0] psi_re_row_gain;
  wire signed [17:0] psi_im_top_gain;
  wire signed [17:0] psi_im_row_gain;

  cbf_gain_correct u_phi_x_gain (.clk(clk), .value(phi_x), .corrected(phi_x_gain));
  cbf_gain_correct u_phi_a_gain (.clk(clk), .value(phi_a), .corrected(phi_a_gain));
  cbf_gain_correct u_phi_b_gain (.clk(clk), .value(phi_b), .corrected(phi_b_gain));
  cbf_gain_correct u_psi_x_gain (.clk(clk), .value(psi_x), .corrected(psi_x_gain));
  cbf_gain_correct u_psi_re_top_gain (.clk(clk), .value(psi_re_top), .corrected(psi_re_top_gain));
  cbf_gain_correct u_psi_re_row_gain (.clk(clk), .value(psi_re_row), .corrected(psi_re_row_gain));
  cbf_gain_correct u_psi_im_top_gain (.clk(clk), .value(psi_im_top), .corrected(psi_im_top_gain));
  cbf_gain_correct u_psi_im_row_gain (.clk(clk), .value(psi_im_row), .corrected(psi_im_row_gain));

  // Skip the correction for a held loop, which has no gain
  wire signed [17:0] phi_x_unscaled = phi_hold ? phi_x : phi_x_gain;
  wire signed [17:0] phi_a_result = phi_hold ? phi_a : phi_a_gain;
  wire signed [17:0] phi_b_result = phi_hold ? phi_b : phi_b_gain;
  wire signed [17:0] psi_x_unscaled = psi_hold ? psi_x : psi_x_gain;
  wire signed [17:0] psi_re_top_result = psi_hold ? psi_re_top : psi_re_top_gain;
  wire signed [17:0] psi_re_row_result = psi_hold ? psi_re_row : psi_re_row_gain;
  wire signed [17:0] psi_im_top_result = psi_hold ? psi_im_top : psi_im_top_gain;
  wire signed [17:0] psi_im_row_result = psi_hold ? psi_im_row : psi_im_row_gain;

  // Scale the magnitudes back by their operand shifts; a held loop's value
  // was shifted left exactly, so it comes back unchanged
  wire signed [17:0] phi_x_result;
  wire signed [17:0] psi_x_result;

  cbf_scale_back u_phi_scale_back (.value(phi_x_unscaled), .shift(phi_shift), .result(phi_x_result));
  cbf_scale_back u_psi_scale_back (.value(psi_x_unscaled), .shift(psi_shift), .result(psi_x_result));

  // Load the tone, then write back each slot's results
  integer entry;
  always @(posedge clk) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (accept) begin
        v_re[entry] <= {v_data[36*entry +: 17], 1'b0};
        v_im[entry] <= {v_data[36*entry + 18 +: 17], 1'b0};
      end else if (write_cycle) begin
        if (phi_active & (entry == {28'd0, phi_entry}))
          v_re[entry] <= phi_x_result;
        else if (phi_active & ~phi_column & (entry == {28'd0, phi_follower_entry}))
          v_re[entry] <= phi_a_result;
        else if (psi_active & (entry == {28'd0, psi_top_entry}))
          v_re[entry] <= psi_x_result;
        else if (psi_active & ~psi_column & (entry == 1))
          v_re[entry] <= psi_re_top_result;
        else if (psi_active & ~psi_column & (entry == {28'd0, psi_follower_entry}))
          v_re[entry] <= psi_re_row_result;

        if (phi_active & ~phi_column & (entry == {28'd0, phi_follower_entry}))
          v_im[entry] <= phi_b_result;
        else if (psi_active & ~psi_column & (entry == 1))
          v_im[entry] <= psi_im_top_result;
        else if (psi_active & ~psi_column & (entry == {28'd0, psi_follower_entry}))
          v_im[entry] <= psi_im_row_result;
      end
    end
  end

  // Quantize both angles
  wire [8:0] phi_index;
  wire [6:0] psi_index;

  cbf_phi_quantize u_phi_quantize (
    .codebook(codebook),
    .quadrant(phi_quadrant),
    .angle(phi_angle),
    .index(phi_index)
  );

  cbf_psi_quantize u_psi_quantize (
    .codebook(codebook),
    .quadrant(psi_quadrant),
    .angle(psi_angle),
    .index(psi_index)
  );

  // Store the indices by slot
  reg [116:0] phi_indices;
  reg [90:0]  psi_indices;
  integer position;
  always @(posedge clk) begin
    if (quantize_cycle) begin
      for (position = 0; position < 13; position = position + 1) begin
        if (phi_active & ({28'd0, slot} == position))
          phi_indices[9*position +: 9] <= phi_index;
        if (psi_active & ({28'd0, slot} == position + 2))
          psi_indices[7*position +: 7] <= psi_index;
      end
    end
  end

  // Hand the tone to the packer
  cbf_angle_packer u_packer (
    .clk(clk),
    .rst(rst),
    .load(handoff),
    .free(packer_free),
    .phi_indices(phi_indices),
    .psi_indices(psi_indices),
    .rows(rows),
    .two_columns(two_columns),
    .codebook(codebook),
    .lambda1(lambda1_reg),
    .lambda2(lambda2_reg),
    .meta(meta_reg),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_angles(out_angles),
    .out_angle_bits(out_angle_bits),
    .out_lambda1(out_lambda1),
    .out_lambda2(out_lambda2),
    .out_meta(out_meta)
  );

endmodule
