// Right homography S R(theta)^T S^-1 H_cal from the filter angles, written to the shadow registers.
module homography_build (
  input  logic             clk,                  // filter clock
  input  logic             rst_n,
  input  logic             start,
  input  logic             cancel,
  input  logic [2:0][31:0] theta,                // rotation vector, 2^-31 rad
  input  logic [8:0][31:0] h_cal,
  input  logic [31:0]      focal,
  input  logic [31:0]      focal_inv,
  output logic signed [39:0] mul_a,              // operands for the filter's multiplier 0
  output logic signed [23:0] mul_b,
  input  logic signed [63:0] mul_p,
  output logic             done,
  output logic [8:0][31:0] shadow_h
);

  localparam logic [5:0] LAST_STEP = 6'd61;
  localparam logic [5:0] MAC_FIRST = 6'd31;
  localparam logic [5:0] MAC_LAST = 6'd57;
  localparam logic signed [23:0] SIXTH = 24'sd1398101;   // 1/6, 2^-23

  function automatic logic signed [23:0] sat24(input logic signed [39:0] value);
    if (value > 40'sd8388607) begin
      sat24 = 24'sh7F_FFFF;
    end else if (value < -40'sd8388608) begin
      sat24 = 24'sh80_0000;
    end else begin
      sat24 = value[23:0];
    end
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [39:0] value);
    if (value > 40'sd2147483647) begin
      sat32 = 32'sh7FFF_FFFF;
    end else if (value < -40'sd2147483648) begin
      sat32 = 32'sh8000_0000;
    end else begin
      sat32 = value[31:0];
    end
  endfunction

  // operand alignment so that the three products of one entry share a scale
  function automatic logic [2:0] operand_shift(input logic [1:0] row, input logic [1:0] col, input logic [1:0] k);
    if (row != 2'd2) begin
      operand_shift = (col == 2'd2 && k == 2'd2) ? 3'd2 : 3'd0;
    end else if (k == 2'd2) begin
      operand_shift = 3'd0;
    end else begin
      operand_shift = (col != 2'd2) ? 3'd4 : 3'd2;
    end
  endfunction

  // entry (row, col) of a 3 x 3 array; index 3 never occurs
  function automatic logic signed [31:0] pick32(input logic signed [31:0] matrix [3][3], input logic [1:0] row, input logic [1:0] col);
    logic signed [31:0] line [3];
    line = (row == 2'd0) ? matrix[0] : (row == 2'd1) ? matrix[1] : matrix[2];
    pick32 = (col == 2'd0) ? line[0] : (col == 2'd1) ? line[1] : line[2];
  endfunction

  function automatic logic signed [23:0] pick24(input logic signed [23:0] matrix [3][3], input logic [1:0] row, input logic [1:0] col);
    logic signed [23:0] line [3];
    line = (row == 2'd0) ? matrix[0] : (row == 2'd1) ? matrix[1] : matrix[2];
    pick24 = (col == 2'd0) ? line[0] : (col == 2'd1) ? line[1] : line[2];
  endfunction

  // SEQUENCE
  logic       running;
  logic [5:0] step;

  assign done = running && (step == LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 6'd0;
    end else if (cancel) begin
      running <= 1'b0;
      step <= 6'd0;
    end else if (start) begin
      running <= 1'b1;
      step <= 6'd0;
    end else if (running) begin
      if (step != LAST_STEP) begin
        step <= step + 6'd1;
      end else begin
        running <= 1'b0;
      end
    end
  end

  // OPERANDS
  logic signed [31:0] angle [3];
  logic signed [23:0] angle_short [3];            // 2^-23 rad
  logic signed [31:0] h_term [3][3];

  for (genvar i = 0; i < 3; i++) begin : g_angle
    assign angle[i] = theta[i];
    assign angle_short[i] = theta[i][31:8];
    for (genvar j = 0; j < 3; j++) begin : g_h
      assign h_term[i][j] = h_cal[3 * i + j];
    end
  end

  logic signed [31:0] square [6];                 // q00 q11 q22 q01 q02 q12, then c times each, 2^-30
  logic signed [32:0] angle_norm;                 // |theta|^2, 2^-30
  logic signed [31:0] sine_coef;                  // 1 - |theta|^2/6
  logic signed [31:0] cosine_coef;                // 1/2 - |theta|^2/24
  logic signed [31:0] sine_term [3];
  logic signed [23:0] delta [3][3];               // S (R^T - I) S^-1, 2^-26; d02 d12 2^-14 px, d20 d21 2^-34 /px
  logic signed [23:0] scaled [4];                 // f r02, f r12, r20 / f, r21 / f
  logic signed [23:0] r02_short;
  logic signed [23:0] r12_short;
  logic signed [23:0] r20_short;
  logic signed [23:0] r21_short;
  logic signed [63:0] accumulator;

  logic [1:0] mac_row;
  logic [1:0] mac_col;
  logic [1:0] mac_k;
  logic [1:0] tag_row [3];
  logic [1:0] tag_col [3];
  logic [1:0] tag_k [3];
  logic       tag_valid [3];

  // The operands are registered, so a product appears three cycles after its step.
  logic signed [39:0] operand_a;
  logic signed [23:0] operand_b;

  always_comb begin
    operand_a = 40'sd0;
    operand_b = 24'sd0;
    if (running) begin
      case (step)
        6'd0: begin
          operand_a = 40'(angle[0]);
          operand_b = angle_short[0];
        end
        6'd1: begin
          operand_a = 40'(angle[1]);
          operand_b = angle_short[1];
        end
        6'd2: begin
          operand_a = 40'(angle[2]);
          operand_b = angle_short[2];
        end
        6'd3: begin
          operand_a = 40'(angle[0]);
          operand_b = angle_short[1];
        end
        6'd4: begin
          operand_a = 40'(angle[0]);
          operand_b = angle_short[2];
        end
        6'd5: begin
          operand_a = 40'(angle[1]);
          operand_b = angle_short[2];
        end
        6'd7: begin
          operand_a = 40'(angle_norm);
          operand_b = SIXTH;
        end
        6'd11: begin
          operand_a = 40'(sine_coef);
          operand_b = angle_short[0];
        end
        6'd12: begin
          operand_a = 40'(sine_coef);
          operand_b = angle_short[1];
        end
        6'd13: begin
          operand_a = 40'(sine_coef);
          operand_b = angle_short[2];
        end
        6'd14: begin
          operand_a = 40'(square[0]);
          operand_b = 24'(cosine_coef >>> 7);
        end
        6'd15: begin
          operand_a = 40'(square[1]);
          operand_b = 24'(cosine_coef >>> 7);
        end
        6'd16: begin
          operand_a = 40'(square[2]);
          operand_b = 24'(cosine_coef >>> 7);
        end
        6'd17: begin
          operand_a = 40'(square[3]);
          operand_b = 24'(cosine_coef >>> 7);
        end
        6'd18: begin
          operand_a = 40'(square[4]);
          operand_b = 24'(cosine_coef >>> 7);
        end
        6'd19: begin
          operand_a = 40'(square[5]);
          operand_b = 24'(cosine_coef >>> 7);
        end
        6'd24: begin
          operand_a = {8'd0, focal};
          operand_b = r02_short;
        end
        6'd25: begin
          operand_a = {8'd0, focal};
          operand_b = r12_short;
        end
        6'd26: begin
          operand_a = {8'd0, focal_inv};
          operand_b = r20_short;
        end
        6'd27: begin
          operand_a = {8'd0, focal_inv};
          operand_b = r21_short;
        end
        default: begin
          if (step >= MAC_FIRST && step <= MAC_LAST) begin
            operand_a = 40'(pick32(h_term, mac_k, mac_col)) <<< operand_shift(mac_row, mac_col, mac_k);
            operand_b = pick24(delta, mac_row, mac_k);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    mul_a <= operand_a;
    mul_b <= operand_b;
  end

  // ROTATION TERMS
  logic signed [33:0] r01;
  logic signed [33:0] r10;
  logic signed [33:0] r02;
  logic signed [33:0] r20;
  logic signed [33:0] r12;
  logic signed [33:0] r21;
  logic signed [33:0] d00;
  logic signed [33:0] d11;
  logic signed [33:0] d22;
  logic signed [39:0] sixth_of_norm;

  assign r01 = 34'(sine_term[2]) + 34'(square[3]);
  assign r10 = -34'(sine_term[2]) + 34'(square[3]);
  assign r02 = -34'(sine_term[1]) + 34'(square[4]);
  assign r20 = 34'(sine_term[1]) + 34'(square[4]);
  assign r12 = 34'(sine_term[0]) + 34'(square[5]);
  assign r21 = -34'(sine_term[0]) + 34'(square[5]);
  assign d00 = -(34'(square[1]) + 34'(square[2]));
  assign d11 = -(34'(square[0]) + 34'(square[2]));
  assign d22 = -(34'(square[0]) + 34'(square[1]));
  assign sixth_of_norm = 40'(mul_p >>> 23);

  // The rotation terms hold still from step 23 on, so the correction entries that
  // need no product are formed where they are used.
  assign r02_short = sat24(40'(r02 >>> 7));
  assign r12_short = sat24(40'(r12 >>> 7));
  assign r20_short = sat24(40'(r20 >>> 7));
  assign r21_short = sat24(40'(r21 >>> 7));
  assign delta[0][0] = sat24(40'(d00 >>> 4));
  assign delta[0][1] = sat24(40'(r01 >>> 4));
  assign delta[0][2] = scaled[0];
  assign delta[1][0] = sat24(40'(r10 >>> 4));
  assign delta[1][1] = sat24(40'(d11 >>> 4));
  assign delta[1][2] = scaled[1];
  assign delta[2][0] = scaled[2];
  assign delta[2][1] = scaled[3];
  assign delta[2][2] = sat24(40'(d22 >>> 4));

  always_ff @(posedge clk) begin
    if (running) begin
      // angle products
      for (int k = 0; k < 6; k++) begin
        if (step == 6'(3 + k)) begin
          square[k] <= 32'(mul_p >>> 24);
        end
        if (step == 6'(17 + k)) begin
          square[k] <= 32'(mul_p >>> 23);
        end
      end
      if (step == 6'd6) begin
        angle_norm <= 33'(square[0]) + 33'(square[1]) + 33'(square[2]);
      end
      if (step == 6'd10) begin
        sine_coef <= 32'(41'sd1073741824 - 41'(sixth_of_norm));
        cosine_coef <= 32'(41'sd536870912 - 41'(sixth_of_norm >>> 2));
      end
      for (int i = 0; i < 3; i++) begin
        if (step == 6'(14 + i)) begin
          sine_term[i] <= 32'(mul_p >>> 23);
        end
      end

      // correction entries that need a product
      if (step == 6'd27) begin
        scaled[0] <= sat24(40'(mul_p >>> 25));
      end
      if (step == 6'd28) begin
        scaled[1] <= sat24(40'(mul_p >>> 25));
      end
      if (step == 6'd29) begin
        scaled[2] <= sat24(40'(mul_p >>> 29));
      end
      if (step == 6'd30) begin
        scaled[3] <= sat24(40'(mul_p >>> 29));
      end

      // products of the correction with H_cal
      if (tag_valid[2]) begin
        if (tag_k[2] == 2'd0) begin
          accumulator <= 64'sd33554432 + mul_p;
        end else begin
          accumulator <= accumulator + mul_p;
        end
        if (tag_k[2] == 2'd2) begin
          shadow_h[3 * tag_row[2] + tag_col[2]] <= sat32(40'(pick32(h_term, tag_row[2], tag_col[2])) + 40'((accumulator + mul_p) >>> 26));
        end
      end
    end
  end

  // MAC INDEX
  logic mac_issue;

  assign mac_issue = running && step >= MAC_FIRST && step <= MAC_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_row <= 2'd0;
      mac_col <= 2'd0;
      mac_k <= 2'd0;
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
    end else begin
      tag_valid[0] <= mac_issue && !cancel;
      tag_valid[1] <= tag_valid[0] && !cancel;
      tag_valid[2] <= tag_valid[1] && !cancel;
      if (!mac_issue || cancel) begin
        mac_row <= 2'd0;
        mac_col <= 2'd0;
        mac_k <= 2'd0;
      end else if (mac_k != 2'd2) begin
        mac_k <= mac_k + 2'd1;
      end else begin
        mac_k <= 2'd0;
        if (mac_col != 2'd2) begin
          mac_col <= mac_col + 2'd1;
        end else begin
          mac_col <= 2'd0;
          mac_row <= mac_row + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_row[0] <= mac_row;
    tag_col[0] <= mac_col;
    tag_k[0] <= mac_k;
    tag_row[1] <= tag_row[0];
    tag_col[1] <= tag_col[0];
    tag_k[1] <= tag_k[0];
    tag_row[2] <= tag_row[1];
    tag_col[2] <= tag_col[1];
    tag_k[2] <= tag_k[1];
  end

endmodule
