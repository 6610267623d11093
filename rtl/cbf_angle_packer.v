// Angle packer of the angle engine

module cbf_angle_packer (
  input  wire         clk,
  input  wire         rst,
  input  wire         load,
  output wire         free,
  input  wire [116:0] phi_indices,
  input  wire [90:0]  psi_indices,
  input  wire [3:0]   rows,
  input  wire         two_columns,
  input  wire [1:0]   codebook,
  input  wire [31:0]  lambda1,
  input  wire [31:0]  lambda2,
  input  wire [31:0]  meta,
  output reg          out_valid,
  input  wire         out_ready,
  output wire [207:0] out_angles,
  output wire [7:0]   out_angle_bits,
  output wire [31:0]  out_lambda1,
  output wire [31:0]  out_lambda2,
  output wire [31:0]  out_meta
);

  // Control
  reg       full;
  reg       packing;
  reg [4:0] element;
  reg [3:0] bit_index;
  reg [7:0] shifted;

  // Tone held for packing and output
  reg [3:0]   rows_held;
  reg         two_columns_held;
  reg [1:0]   codebook_held;
  reg [31:0]  lambda1_held;
  reg [31:0]  lambda2_held;
  reg [31:0]  meta_held;
  reg [207:0] angles_reg;
  reg [7:0]   bits_reg;

  assign free = ~full;

  // Walk the standard order from phi(1,1), reading the engine's index
  // registers while its next tone runs. An index is read before the next
  // tone rewrites it: psi(2,1), the closest case, is read in cycles 35 to 38
  // of an 8x2 MU 9/7 tone and rewritten at the end of cycle 43.
  reg [8:0] index;
  reg       second_column;
  reg       phi_element;
  reg [3:0] row;
  always @(*) begin
    case (element)
      5'd0:    index = phi_indices[8:0];
      5'd1:    index = phi_indices[17:9];
      5'd2:    index = phi_indices[26:18];
      5'd3:    index = phi_indices[35:27];
      5'd4:    index = phi_indices[44:36];
      5'd5:    index = phi_indices[53:45];
      5'd6:    index = phi_indices[62:54];
      5'd7:    index = {2'd0, psi_indices[6:0]};
      5'd8:    index = {2'd0, psi_indices[13:7]};
      5'd9:    index = {2'd0, psi_indices[20:14]};
      5'd10:   index = {2'd0, psi_indices[27:21]};
      5'd11:   index = {2'd0, psi_indices[34:28]};
      5'd12:   index = {2'd0, psi_indices[41:35]};
      5'd13:   index = {2'd0, psi_indices[48:42]};
      5'd14:   index = phi_indices[71:63];
      5'd15:   index = phi_indices[80:72];
      5'd16:   index = phi_indices[89:81];
      5'd17:   index = phi_indices[98:90];
      5'd18:   index = phi_indices[107:99];
      5'd19:   index = phi_indices[116:108];
      5'd20:   index = {2'd0, psi_indices[55:49]};
      5'd21:   index = {2'd0, psi_indices[62:56]};
      5'd22:   index = {2'd0, psi_indices[69:63]};
      5'd23:   index = {2'd0, psi_indices[76:70]};
      5'd24:   index = {2'd0, psi_indices[83:77]};
      5'd25:   index = {2'd0, psi_indices[90:84]};
      default: index = 9'd0;
    endcase
  end

  always @(*) begin
    second_column = (element >= 5'd14);
    phi_element = (element <= 5'd6) | ((element >= 5'd14) & (element <= 5'd19));
    if (element <= 5'd6)
      row = element[3:0];
    else if (element <= 5'd13)
      row = element[3:0] - 4'd6;
    else if (element <= 5'd19)
      row = element[3:0] - 4'd13;
    else
      row = element[3:0] - 4'd2;
  end

  // Pick the next one or two bits of the index, least significant first
  reg [1:0] pair;
  always @(*) begin
    case (bit_index)
      4'd0:    pair = index[1:0];
      4'd2:    pair = index[3:2];
      4'd4:    pair = index[5:4];
      4'd6:    pair = index[7:6];
      default: pair = {1'b0, index[8]};
    endcase
  end

  // Index width of the element
  reg [3:0] width;
  always @(*) begin
    case ({codebook_held, phi_element})
      3'b000:  width = 4'd2;
      3'b001:  width = 4'd4;
      3'b010:  width = 4'd4;
      3'b011:  width = 4'd6;
      3'b100:  width = 4'd5;
      3'b101:  width = 4'd7;
      3'b110:  width = 4'd7;
      default: width = 4'd9;
    endcase
  end

  // Skip angles of rows beyond Nt and of a missing second column
  wire row_present = phi_element ? (row <= rows_held - 4'd2) : (row <= rows_held - 4'd1);
  wire present = row_present & (~second_column | two_columns_held);

  // Shift in at the top, two bits a cycle, then fill with zeros until 208
  // bits have entered, which brings phi(1,1) down to bit 0
  wire       filling = (element == 5'd26);
  wire [3:0] remaining = width - bit_index;
  wire       data_two = remaining >= 4'd2;
  wire       fill_two = (shifted <= 8'd206);
  wire       element_done = ~present | (remaining <= 4'd2);
  wire       done = filling & (shifted >= 8'd206);

  always @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      packing <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load & ~full) begin
        full <= 1'b1;
        packing <= 1'b1;
      end else if (packing) begin
        if (done) begin
          packing <= 1'b0;
          out_valid <= 1'b1;
        end
      end else if (out_valid & out_ready) begin
        out_valid <= 1'b0;
        full <= 1'b0;
      end
    end
  end

  // Capture the tone and build the bit string
  always @(posedge clk) begin
    if (load & ~full) begin
      rows_held <= rows;
      two_columns_held <= two_columns;
      codebook_held <= codebook;
      lambda1_held <= lambda1;
      lambda2_held <= lambda2;
      meta_held <= meta;
      bits_reg <= 8'd0;
      shifted <= 8'd0;
      element <= 5'd0;
      bit_index <= 4'd0;
    end else if (packing & filling) begin
      if (fill_two) begin
        angles_reg <= {2'd0, angles_reg[207:2]};
        shifted <= shifted + 8'd2;
      end else if (shifted == 8'd207) begin
        angles_reg <= {1'b0, angles_reg[207:1]};
        shifted <= shifted + 8'd1;
      end
    end else if (packing) begin
      if (present & data_two) begin
        angles_reg <= {pair, angles_reg[207:2]};
        bits_reg <= bits_reg + 8'd2;
        shifted <= shifted + 8'd2;
      end else if (present) begin
        angles_reg <= {pair[0], angles_reg[207:1]};
        bits_reg <= bits_reg + 8'd1;
        shifted <= shifted + 8'd1;
      end
      if (element_done) begin
        element <= element + 5'd1;
        bit_index <= 4'd0;
      end else begin
        bit_index <= bit_index + 4'd2;
      end
    end
  end

  assign out_angles = angles_reg;
  assign out_angle_bits = bits_reg;
  assign out_lambda1 = lambda1_held;
  assign out_lambda2 = lambda2_held;
  assign out_meta = meta_held;

endmodule
