// Reciprocal of the projective term W by seed table and two Newton-Raphson steps.
module reciprocal
  import sumbawa_pkg::*;
#(
  parameter int FRAC_BITS = 12,
  parameter int GUARD_BITS = 3,
  localparam int XF = FRAC_BITS + GUARD_BITS,         // x', y' fraction
  localparam int QF = XF + 1,                         // scaled X, Y fraction
  localparam int RF = XF + 11,                        // 1/W mantissa fraction
  localparam int Q_WIDTH = QF + 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  tag_t                      coord_tag,
  input  logic signed [43:0]        coord_x,
  input  logic signed [43:0]        coord_y,
  input  logic signed [44:0]        coord_w,
  output tag_t                      recip_tag,
  output logic                      recip_valid,      // W was at least 2^-4
  output logic [RF:0]               recip_value,      // mantissa of 1/W, 2^-RF
  output logic signed [Q_WIDTH-1:0] recip_x,          // X * 2^(4-k), 2^-QF px
  output logic signed [Q_WIDTH-1:0] recip_y
);

  localparam int LATENCY = 7;
  localparam int MF = XF + 12;                        // W mantissa fraction
  localparam int DF = XF + 12;                        // correction fraction
  localparam int W_BASE = 36;                         // bit weight of 2^-4 at 2^-40
  localparam int Q_SHIFT = 24 - QF;                   // 2^-28 to 2^-QF with the 2^4 scale
  localparam logic signed [Q_WIDTH-1:0] Q_LIMIT = Q_WIDTH'((64'sd1 <<< (Q_WIDTH - 1)) - 1);
  localparam logic signed [Q_WIDTH-1:0] Q_FLOOR = -Q_LIMIT;

  // TAG PIPELINE
  tag_t tag_pipe [LATENCY];
  logic valid_pipe [LATENCY];

  // STAGE 1: NORMALIZE AND SEED
  logic w_valid;
  logic [2:0] exponent;
  logic signed [44:0] w_shifted;
  logic [MF:0] mantissa;
  logic [6:0] seed_index;
  logic [9:0] seed_rom [128];
  logic [2:0] exponent_pipe [LATENCY-1];

  assign w_valid = !coord_w[44] && (coord_w[43:W_BASE] != '0);

  always_comb begin
    exponent = 3'd4;
    for (int i = 0; i < 8; i++) begin
      if (coord_w[W_BASE + i]) begin
        exponent = 3'(i);
      end
    end
    if (!w_valid) begin
      exponent = 3'd4;
    end
  end

  assign w_shifted = coord_w >>> exponent;
  assign mantissa = w_valid ? w_shifted[W_BASE -: MF + 1] : (MF + 1)'(1) << MF;
  assign seed_index = mantissa[MF - 1 -: 7];

  genvar s;
  generate
    for (s = 0; s < 128; s++) begin : g_seed
      assign seed_rom[s] = 10'((((1 << 19) / (257 + 2 * s)) + 1) >> 1);
    end
  endgenerate

  // The leading one of the mantissa and bit 9 of the seed are always set, so they are not registered.
  logic [MF-1:0] fraction_1;
  logic [8:0] seed_low_1;
  logic [MF:0] mantissa_1;
  logic [9:0] seed_1;

  always_ff @(posedge clk) begin
    fraction_1 <= mantissa[MF-1:0];
    seed_low_1 <= seed_rom[seed_index][8:0];
    exponent_pipe[0] <= exponent;
  end

  // STAGE 2: SEED TIMES W
  logic signed [32:0] seed_product;
  logic [MF-1:0] fraction_2;
  logic [MF-1:0] fraction_3;
  logic [8:0] seed_low_2;
  logic [MF:0] mantissa_3;
  logic [9:0] seed_2;

  multiplier #(.A_WIDTH(22), .B_WIDTH(11), .STAGES(1), .P_LSB(8)) u_seed_product (
    .clk (clk),
    .a   ({1'b0, mantissa_1[MF -: 21]}),
    .b   ({1'b0, seed_1}),
    .p   (seed_product)
  );

  always_ff @(posedge clk) begin
    fraction_2 <= fraction_1;
    fraction_3 <= fraction_2;
    seed_low_2 <= seed_low_1;
  end

  assign mantissa_1 = {1'b1, fraction_1};
  assign mantissa_3 = {1'b1, fraction_3};
  assign seed_1 = {1'b1, seed_low_1};
  assign seed_2 = {1'b1, seed_low_2};

  // STAGE 3: FIRST STEP
  // 2 - p is taken as the ones' complement of p, one unit of 2^-30 low, so no adder is needed.
  logic signed [34:0] first_product;
  logic [22:0] first_factor;
  logic [19:0] first_estimate;

  assign first_factor = ~seed_product[30:8];

  multiplier #(.A_WIDTH(11), .B_WIDTH(24), .STAGES(1), .P_LSB(12)) u_first_step (
    .clk (clk),
    .a   ({1'b0, seed_2}),
    .b   ({1'b0, first_factor}),
    .p   (first_product)
  );

  assign first_estimate = first_product[31:12];

  // STAGES 4-5: ESTIMATE TIMES W
  logic signed [MF+22:0] check_product;
  logic [19:0] estimate_pipe [3];

  multiplier #(.A_WIDTH(MF + 2), .B_WIDTH(21), .STAGES(2), .LOW_DROP(7), .P_LSB(20)) u_check_product (
    .clk (clk),
    .a   ({1'b0, mantissa_3}),
    .b   ({1'b0, first_estimate}),
    .p   (check_product)
  );

  always_ff @(posedge clk) begin
    estimate_pipe[0] <= first_estimate;
    for (int i = 1; i < 3; i++) begin
      estimate_pipe[i] <= estimate_pipe[i-1];
    end
  end

  // STAGE 6: SECOND STEP
  // 1 - m y1 is small, so its low bits alone give the correction (ones' complement again).
  logic signed [XF-1:0] correction;
  logic signed [XF+20:0] correction_product;
  logic [MF+19:0] check_inverted;

  assign check_inverted = ~check_product[MF+19:0];
  assign correction = check_inverted[XF+19:20];

  multiplier #(.A_WIDTH(21), .B_WIDTH(XF), .STAGES(1), .P_LSB(21)) u_second_step (
    .clk (clk),
    .a   ({1'b0, estimate_pipe[1]}),
    .b   (correction),
    .p   (correction_product)
  );

  // STAGE 7: SUM
  logic signed [DF+21:0] refined;

  assign refined = (signed'((DF + 22)'({estimate_pipe[2], DF'(0)}))) + (DF + 22)'(correction_product);

  always_ff @(posedge clk) begin
    recip_value <= refined[RF + 21:21];
  end

  // STAGE 7: X AND Y SCALED BY 2^(4-k)
  // X and Y arrive from coord_gen LATENCY - 1 cycles after W, when the exponent of their pixel leaves the pipeline.
  logic signed [43:0] x_shifted;
  logic signed [43:0] y_shifted;
  logic signed [Q_WIDTH-1:0] x_scaled;
  logic signed [Q_WIDTH-1:0] y_scaled;
  logic [2:0] late_exponent;

  always_ff @(posedge clk) begin
    for (int i = 1; i < LATENCY - 1; i++) begin
      exponent_pipe[i] <= exponent_pipe[i-1];
    end
  end

  assign late_exponent = exponent_pipe[LATENCY-2];
  assign x_shifted = (coord_x >>> late_exponent) >>> Q_SHIFT;
  assign y_shifted = (coord_y >>> late_exponent) >>> Q_SHIFT;

  always_comb begin
    x_scaled = x_shifted[Q_WIDTH-1:0];
    if (x_shifted > 44'(Q_LIMIT)) begin
      x_scaled = Q_LIMIT;
    end
    if (x_shifted < 44'(Q_FLOOR)) begin
      x_scaled = Q_FLOOR;
    end
    y_scaled = y_shifted[Q_WIDTH-1:0];
    if (y_shifted > 44'(Q_LIMIT)) begin
      y_scaled = Q_LIMIT;
    end
    if (y_shifted < 44'(Q_FLOOR)) begin
      y_scaled = Q_FLOOR;
    end
  end

  always_ff @(posedge clk) begin
    recip_x <= x_scaled;
    recip_y <= y_scaled;
  end

  // TAG AND W VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        tag_pipe[i] <= '0;
        valid_pipe[i] <= 1'b0;
      end
    end else begin
      tag_pipe[0] <= coord_tag;
      valid_pipe[0] <= w_valid;
      for (int i = 1; i < LATENCY; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
        valid_pipe[i] <= valid_pipe[i-1];
      end
    end
  end

  assign recip_tag = tag_pipe[LATENCY-1];
  assign recip_valid = valid_pipe[LATENCY-1];

endmodule
