// Projection X/W, Y/W and radial distortion to absolute source pixel coordinates.
module distortion
  import sumbawa_pkg::*;
#(
  parameter int FRAC_BITS = 12,
  parameter int GUARD_BITS = 3,
  localparam int XF = FRAC_BITS + GUARD_BITS,
  localparam int QF = XF + 1,
  localparam int RF = XF + 11,
  localparam int Q_WIDTH = QF + 12,
  localparam int SRC_WIDTH = FRAC_BITS + 14
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  camera_settings_t            active_left,
  input  camera_settings_t            active_right,
  input  tag_t                        recip_tag,
  input  logic                        recip_valid,
  input  logic [RF:0]                 recip_value,
  input  logic signed [Q_WIDTH-1:0]   recip_x,
  input  logic signed [Q_WIDTH-1:0]   recip_y,
  output tag_t                        src_tag,
  output logic signed [SRC_WIDTH-1:0] src_x,
  output logic signed [SRC_WIDTH-1:0] src_y
);

  localparam int LATENCY = 14;
  localparam int P_WIDTH = XF + 12;                   // x', y' within +-2048 px
  localparam int R2F = XF - 11;                       // r^2 fraction
  localparam int R2_WIDTH = XF + 12;                  // r^2 below 2^23 px^2, unsigned
  localparam int AF = XF + 32;                        // k1 + k2 r^2 fraction
  localparam int A_WIDTH = XF + 15;                   // within +-2^-18
  localparam int A_SUM_WIDTH = XF + 18;
  localparam int CF = XF + 11;                        // k1 r^2 + k2 r^4 fraction
  localparam int C_WIDTH = CF + 2;                    // within +-2
  localparam int SUM_WIDTH = XF + 19;
  // Low bits of a left out of each low-half product, a shortfall below 1/8 of the LSB that is kept
  localparam int PROJECT_DROP = (QF + RF - XF) - 3 - (RF + 2) / 2;
  localparam int K2_DROP = (K2_FRAC + R2F - AF) - 3 - (R2_WIDTH + 1) / 2;
  localparam int TERM_DROP = (AF + R2F - CF) - 3 - (R2_WIDTH + 1) / 2;
  localparam int OFFSET_DROP = CF - 3 - C_WIDTH / 2;
  localparam logic signed [P_WIDTH-1:0] P_LIMIT = P_WIDTH'((64'sd1 <<< (P_WIDTH - 1)) - 1);
  localparam logic signed [A_WIDTH-1:0] A_HIGH = A_WIDTH'((64'sd1 <<< (A_WIDTH - 1)) - 1);
  localparam logic signed [A_WIDTH-1:0] A_LOW = -A_HIGH - 1;
  localparam logic signed [C_WIDTH-1:0] C_HIGH = C_WIDTH'((64'sd1 <<< (C_WIDTH - 1)) - 1);
  localparam logic signed [C_WIDTH-1:0] C_LOW = -C_HIGH - 1;
  localparam logic signed [SRC_WIDTH-1:0] SRC_LIMIT = SRC_WIDTH'(64'sd8191 <<< FRAC_BITS);

  // TAG PIPELINE
  tag_t tag_pipe [LATENCY];
  logic valid_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        tag_pipe[i] <= '0;
        valid_pipe[i] <= 1'b0;
      end
    end else begin
      tag_pipe[0] <= recip_tag;
      valid_pipe[0] <= recip_valid;
      for (int i = 1; i < LATENCY; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
        valid_pipe[i] <= valid_pipe[i-1];
      end
    end
  end

  // STAGES 1-2: PROJECTION
  logic signed [Q_WIDTH+RF+1:0] x_product;
  logic signed [Q_WIDTH+RF+1:0] y_product;

  multiplier #(.A_WIDTH(Q_WIDTH), .B_WIDTH(RF + 2), .STAGES(2), .LOW_DROP(PROJECT_DROP), .P_LSB(QF + RF - XF)) u_project_x (
    .clk (clk),
    .a   (recip_x),
    .b   ({1'b0, recip_value}),
    .p   (x_product)
  );

  multiplier #(.A_WIDTH(Q_WIDTH), .B_WIDTH(RF + 2), .STAGES(2), .LOW_DROP(PROJECT_DROP), .P_LSB(QF + RF - XF)) u_project_y (
    .clk (clk),
    .a   (recip_y),
    .b   ({1'b0, recip_value}),
    .p   (y_product)
  );

  // STAGE 3: LIMIT TO +-2048 PX
  logic signed [Q_WIDTH+RF+1:0] x_shifted;
  logic signed [Q_WIDTH+RF+1:0] y_shifted;
  logic signed [P_WIDTH-1:0] x_offset;
  logic signed [P_WIDTH-1:0] y_offset;

  assign x_shifted = x_product >>> (QF + RF - XF);
  assign y_shifted = y_product >>> (QF + RF - XF);

  always_ff @(posedge clk) begin
    if (x_shifted > (Q_WIDTH + RF + 2)'(P_LIMIT)) begin
      x_offset <= P_LIMIT;
    end else if (x_shifted < -(Q_WIDTH + RF + 2)'(P_LIMIT)) begin
      x_offset <= -P_LIMIT;
    end else begin
      x_offset <= x_shifted[P_WIDTH-1:0];
    end
    if (y_shifted > (Q_WIDTH + RF + 2)'(P_LIMIT)) begin
      y_offset <= P_LIMIT;
    end else if (y_shifted < -(Q_WIDTH + RF + 2)'(P_LIMIT)) begin
      y_offset <= -P_LIMIT;
    end else begin
      y_offset <= y_shifted[P_WIDTH-1:0];
    end
  end

  // OFFSET DELAY TO THE FINAL PRODUCT
  logic signed [P_WIDTH-1:0] x_pipe [10];
  logic signed [P_WIDTH-1:0] y_pipe [10];

  always_ff @(posedge clk) begin
    x_pipe[0] <= x_offset;
    y_pipe[0] <= y_offset;
    for (int i = 1; i < 10; i++) begin
      x_pipe[i] <= x_pipe[i-1];
      y_pipe[i] <= y_pipe[i-1];
    end
  end

  // STAGE 4: HALF SQUARES
  // Each square is formed from its high and low halves, so that synthesis sees the two half squares as squares.
  localparam int SQUARE_LOW = P_WIDTH / 2;
  localparam int SQUARE_HIGH = P_WIDTH - SQUARE_LOW;

  logic signed [SQUARE_HIGH-1:0] x_high;
  logic signed [SQUARE_HIGH-1:0] y_high;
  logic signed [SQUARE_LOW:0] x_low;
  logic signed [SQUARE_LOW:0] y_low;
  logic signed [2*SQUARE_HIGH-1:0] x_high_full;
  logic signed [2*SQUARE_HIGH-1:0] y_high_full;
  logic signed [2*SQUARE_LOW+1:0] x_low_full;
  logic signed [2*SQUARE_LOW+1:0] y_low_full;
  logic signed [P_WIDTH:0] x_cross_full;
  logic signed [P_WIDTH:0] y_cross_full;
  logic [2*SQUARE_HIGH-3:0] x_high_square;
  logic [2*SQUARE_HIGH-3:0] y_high_square;
  logic [2*SQUARE_LOW-2:0] x_low_square;
  logic [2*SQUARE_LOW-2:0] y_low_square;
  logic signed [P_WIDTH-1:0] x_cross;
  logic signed [P_WIDTH-1:0] y_cross;
  logic signed [2*P_WIDTH-1:0] x_square;
  logic signed [2*P_WIDTH-1:0] y_square;

  assign x_high = x_offset[P_WIDTH-1:SQUARE_LOW];
  assign y_high = y_offset[P_WIDTH-1:SQUARE_LOW];
  assign x_low = {1'b0, x_offset[SQUARE_LOW-1:0]};
  assign y_low = {1'b0, y_offset[SQUARE_LOW-1:0]};
  assign x_high_full = x_high * x_high;
  assign y_high_full = y_high * y_high;
  assign x_low_full = x_low * x_low;
  assign y_low_full = y_low * y_low;
  assign x_cross_full = x_high * x_low;
  assign y_cross_full = y_high * y_low;

  // Bit 1 of a square is always zero, and its sign bit too, so neither is registered.
  always_ff @(posedge clk) begin
    x_high_square <= {x_high_full[2*SQUARE_HIGH-2:2], x_high_full[0]};
    y_high_square <= {y_high_full[2*SQUARE_HIGH-2:2], y_high_full[0]};
    x_low_square <= {x_low_full[2*SQUARE_LOW-1:2], x_low_full[0]};
    y_low_square <= {y_low_full[2*SQUARE_LOW-1:2], y_low_full[0]};
    x_cross <= x_cross_full[P_WIDTH-1:0];
    y_cross <= y_cross_full[P_WIDTH-1:0];
  end

  // STAGE 5: RADIUS SQUARED, K2 COPY
  assign x_square = ((2 * P_WIDTH)'({x_high_square[2*SQUARE_HIGH-3:1], 1'b0, x_high_square[0]}) <<< (2 * SQUARE_LOW))
    + ((2 * P_WIDTH)'(x_cross) <<< (SQUARE_LOW + 1)) + (2 * P_WIDTH)'({x_low_square[2*SQUARE_LOW-2:1], 1'b0, x_low_square[0]});
  assign y_square = ((2 * P_WIDTH)'({y_high_square[2*SQUARE_HIGH-3:1], 1'b0, y_high_square[0]}) <<< (2 * SQUARE_LOW))
    + ((2 * P_WIDTH)'(y_cross) <<< (SQUARE_LOW + 1)) + (2 * P_WIDTH)'({y_low_square[2*SQUARE_LOW-2:1], 1'b0, y_low_square[0]});

  logic [R2_WIDTH-1:0] radius;
  logic signed [31:0] k2_copy;

  always_ff @(posedge clk) begin
    radius <= R2_WIDTH'(x_square >>> (XF + 11)) + R2_WIDTH'(y_square >>> (XF + 11));
    k2_copy <= tag_pipe[3].cam ? active_right.k2 : active_left.k2;
  end

  // STAGES 6-7: K2 R^2, K1 COPY
  logic signed [R2_WIDTH+32:0] k2_product;
  logic signed [31:0] k1_copy;
  logic [R2_WIDTH-1:0] radius_pipe [3];

  multiplier #(.A_WIDTH(32), .B_WIDTH(R2_WIDTH + 1), .STAGES(2), .LOW_DROP(K2_DROP), .P_LSB(K2_FRAC + R2F - AF)) u_k2_product (
    .clk (clk),
    .a   (k2_copy),
    .b   ({1'b0, radius}),
    .p   (k2_product)
  );

  always_ff @(posedge clk) begin
    k1_copy <= tag_pipe[5].cam ? active_right.k1 : active_left.k1;
    radius_pipe[0] <= radius;
    for (int i = 1; i < 3; i++) begin
      radius_pipe[i] <= radius_pipe[i-1];
    end
  end

  // STAGE 8: K1 + K2 R^2, LIMIT TO +-2^-18
  // The limit is never reached below r = 1024 px, where k1 and k2 r^2 are each below 2^-19.
  logic signed [A_SUM_WIDTH-1:0] coefficient_sum;
  logic signed [A_WIDTH-1:0] coefficient;

  assign coefficient_sum = A_SUM_WIDTH'(k1_copy >>> (K1_FRAC - AF)) + A_SUM_WIDTH'(k2_product >>> (K2_FRAC + R2F - AF));

  always_ff @(posedge clk) begin
    if (coefficient_sum > A_SUM_WIDTH'(A_HIGH)) begin
      coefficient <= A_HIGH;
    end else if (coefficient_sum < A_SUM_WIDTH'(A_LOW)) begin
      coefficient <= A_LOW;
    end else begin
      coefficient <= coefficient_sum[A_WIDTH-1:0];
    end
  end

  // STAGES 9-10: TIMES R^2
  logic signed [A_WIDTH+R2_WIDTH:0] term_product;

  multiplier #(.A_WIDTH(A_WIDTH), .B_WIDTH(R2_WIDTH + 1), .STAGES(2), .LOW_DROP(TERM_DROP), .P_LSB(AF + R2F - CF)) u_term_product (
    .clk (clk),
    .a   (coefficient),
    .b   ({1'b0, radius_pipe[2]}),
    .p   (term_product)
  );

  // STAGE 11: LIMIT TO +-2
  logic signed [A_WIDTH+R2_WIDTH:0] term_shifted;
  logic signed [C_WIDTH-1:0] term;

  assign term_shifted = term_product >>> (AF + R2F - CF);

  always_ff @(posedge clk) begin
    if (term_shifted > (A_WIDTH + R2_WIDTH + 1)'(C_HIGH)) begin
      term <= C_HIGH;
    end else if (term_shifted < (A_WIDTH + R2_WIDTH + 1)'(C_LOW)) begin
      term <= C_LOW;
    end else begin
      term <= term_shifted[C_WIDTH-1:0];
    end
  end

  // STAGES 12-13: OFFSET TIMES TERM, CENTER COPY
  logic signed [P_WIDTH+C_WIDTH-1:0] x_term;
  logic signed [P_WIDTH+C_WIDTH-1:0] y_term;
  logic [31:0] cx_copy;
  logic [31:0] cy_copy;

  multiplier #(.A_WIDTH(P_WIDTH), .B_WIDTH(C_WIDTH), .STAGES(2), .LOW_DROP(OFFSET_DROP), .P_LSB(CF)) u_term_x (
    .clk (clk),
    .a   (x_pipe[7]),
    .b   (term),
    .p   (x_term)
  );

  multiplier #(.A_WIDTH(P_WIDTH), .B_WIDTH(C_WIDTH), .STAGES(2), .LOW_DROP(OFFSET_DROP), .P_LSB(CF)) u_term_y (
    .clk (clk),
    .a   (y_pipe[7]),
    .b   (term),
    .p   (y_term)
  );

  always_ff @(posedge clk) begin
    cx_copy <= tag_pipe[11].cam ? active_right.cx : active_left.cx;
    cy_copy <= tag_pipe[11].cam ? active_right.cy : active_left.cy;
  end

  // STAGE 14: SUM, ROUND AND SATURATE
  logic signed [SUM_WIDTH-1:0] x_center;
  logic signed [SUM_WIDTH-1:0] y_center;
  logic signed [SUM_WIDTH-1:0] x_sum;
  logic signed [SUM_WIDTH-1:0] y_sum;
  logic signed [SUM_WIDTH-GUARD_BITS-1:0] x_round;
  logic signed [SUM_WIDTH-GUARD_BITS-1:0] y_round;

  generate
    if (XF >= CENTER_FRAC) begin : g_center_up
      assign x_center = SUM_WIDTH'({1'b0, cx_copy}) <<< (XF - CENTER_FRAC);
      assign y_center = SUM_WIDTH'({1'b0, cy_copy}) <<< (XF - CENTER_FRAC);
    end else begin : g_center_down
      assign x_center = SUM_WIDTH'({1'b0, cx_copy[31:CENTER_FRAC-XF]});
      assign y_center = SUM_WIDTH'({1'b0, cy_copy[31:CENTER_FRAC-XF]});
    end
  endgenerate

  assign x_sum = SUM_WIDTH'(x_pipe[9]) + SUM_WIDTH'(x_term >>> CF) + x_center + SUM_WIDTH'(1 << (GUARD_BITS - 1));
  assign y_sum = SUM_WIDTH'(y_pipe[9]) + SUM_WIDTH'(y_term >>> CF) + y_center + SUM_WIDTH'(1 << (GUARD_BITS - 1));
  assign x_round = x_sum[SUM_WIDTH-1:GUARD_BITS];
  assign y_round = y_sum[SUM_WIDTH-1:GUARD_BITS];

  always_ff @(posedge clk) begin
    if (!valid_pipe[12] || x_round < -(SUM_WIDTH - GUARD_BITS)'(SRC_LIMIT)) begin
      src_x <= -SRC_LIMIT;
    end else if (x_round > (SUM_WIDTH - GUARD_BITS)'(SRC_LIMIT)) begin
      src_x <= SRC_LIMIT;
    end else begin
      src_x <= x_round[SRC_WIDTH-1:0];
    end
    if (!valid_pipe[12] || y_round < -(SUM_WIDTH - GUARD_BITS)'(SRC_LIMIT)) begin
      src_y <= -SRC_LIMIT;
    end else if (y_round > (SUM_WIDTH - GUARD_BITS)'(SRC_LIMIT)) begin
      src_y <= SRC_LIMIT;
    end else begin
      src_y <= y_round[SRC_WIDTH-1:0];
    end
  end

  assign src_tag = tag_pipe[LATENCY-1];

endmodule
