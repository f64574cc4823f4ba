// Picks the 2x2 neighbourhood from the bank candidates and interpolates it.
module bilinear
  import sumbawa_pkg::*;
#(
  parameter int FRAC_BITS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0][1:0][7:0]    candidates_l,
  input  logic [3:0][1:0][7:0]    candidates_r,
  input  tag_t                    fetch_tag,
  input  logic [FRAC_BITS-1:0]    fetch_fx,
  input  logic [FRAC_BITS-1:0]    fetch_fy,
  input  logic [2:0]              fetch_order,       // {yi[0], word[0], word wrap}
  input  logic [1:0]              fetch_outside,     // {row yi+1 reads 0, column xi+1 reads 0}
  input  logic                    fetch_oow,

  output tag_t                    out_tag,
  output logic [7:0]              out_pixel
);

  localparam int F = FRAC_BITS;
  localparam int LOW = FRAC_BITS / 2;                 // fy split for the vertical product
  localparam int HIGH = FRAC_BITS - LOW;

  // NEIGHBOURHOOD
  logic [3:0][1:0][7:0] candidates;
  logic                 row_parity;
  logic                 word_parity;
  logic                 wrap;
  logic [1:0]           bank_top_left;
  logic [1:0]           bank_top_right;
  logic [1:0]           bank_bottom_left;
  logic [1:0]           bank_bottom_right;
  logic [7:0]           p00;
  logic [7:0]           p01;
  logic [7:0]           p10;
  logic [7:0]           p11;

  assign candidates = fetch_tag.cam ? candidates_r : candidates_l;
  assign {row_parity, word_parity, wrap} = fetch_order;
  assign bank_top_left = {row_parity, word_parity};
  assign bank_top_right = {row_parity, word_parity ^ wrap};
  assign bank_bottom_left = {!row_parity, word_parity};
  assign bank_bottom_right = {!row_parity, word_parity ^ wrap};

  assign p00 = fetch_oow ? 8'd0 : candidates[bank_top_left][0];
  assign p01 = (fetch_oow || fetch_outside[0]) ? 8'd0 : candidates[bank_top_right][1];
  assign p10 = (fetch_oow || fetch_outside[1]) ? 8'd0 : candidates[bank_bottom_left][0];
  assign p11 = (fetch_oow || fetch_outside[0] || fetch_outside[1]) ? 8'd0 : candidates[bank_bottom_right][1];

  // DIFFERENCES
  tag_t               diff_tag;
  logic [7:0]         diff_p00;
  logic signed [8:0]  diff_top;                       // p01 - p00
  logic signed [8:0]  diff_bottom;                    // p11 - p10
  logic signed [8:0]  diff_left;                      // p10 - p00
  logic [F-1:0]       diff_fx;
  logic [F-1:0]       diff_fy;

  always_ff @(posedge clk) begin
    diff_p00 <= p00;
    diff_top <= $signed({1'b0, p01}) - $signed({1'b0, p00});
    diff_bottom <= $signed({1'b0, p11}) - $signed({1'b0, p10});
    diff_left <= $signed({1'b0, p10}) - $signed({1'b0, p00});
    diff_fx <= fetch_fx;
    diff_fy <= fetch_fy;
  end

  // HORIZONTAL PRODUCTS
  tag_t                  horizontal_tag;
  logic [7:0]            horizontal_p00;
  logic signed [8:0]     horizontal_left;
  logic signed [F+9:0]   product_top;                 // (p01 - p00) * fx
  logic signed [F+9:0]   product_bottom;              // (p11 - p10) * fx
  logic [F-1:0]          horizontal_fy;

  multiplier #(.A_WIDTH(9), .B_WIDTH(F + 1), .STAGES(1)) multiply_top (
    .clk(clk),
    .a(diff_top),
    .b({1'b0, diff_fx}),
    .p(product_top)
  );

  multiplier #(.A_WIDTH(9), .B_WIDTH(F + 1), .STAGES(1)) multiply_bottom (
    .clk(clk),
    .a(diff_bottom),
    .b({1'b0, diff_fx}),
    .p(product_bottom)
  );

  always_ff @(posedge clk) begin
    horizontal_p00 <= diff_p00;
    horizontal_left <= diff_left;
    horizontal_fy <= diff_fy;
  end

  // ROW VALUES
  // top = p00 * 2^F + (p01 - p00) * fx, vertical = bottom - top
  tag_t                  row_tag;
  logic signed [F+9:0]   row_top;
  logic signed [F+9:0]   row_vertical;
  logic [F-1:0]          row_fy;

  always_ff @(posedge clk) begin
    row_top <= $signed({2'b00, horizontal_p00, {F{1'b0}}}) + product_top;
    row_vertical <= $signed({horizontal_left[8], horizontal_left, {F{1'b0}}}) + product_bottom - product_top;
    row_fy <= horizontal_fy;
  end

  // VERTICAL PRODUCTS
  // fy is split in two halves so that each product has at most 8 partial
  // products, and the two halves are added in the rounding sum below.
  tag_t                       vertical_tag;
  logic signed [F+9:0]        vertical_top;
  logic signed [F+HIGH+10:0]  product_high;           // vertical * fy[F-1:LOW]
  logic signed [F+LOW+10:0]   product_low;            // vertical * fy[LOW-1:0]

  multiplier #(.A_WIDTH(F + 10), .B_WIDTH(HIGH + 1), .STAGES(1)) multiply_high (
    .clk(clk),
    .a(row_vertical),
    .b({1'b0, row_fy[F-1:LOW]}),
    .p(product_high)
  );

  multiplier #(.A_WIDTH(F + 10), .B_WIDTH(LOW + 1), .STAGES(1)) multiply_low (
    .clk(clk),
    .a(row_vertical),
    .b({1'b0, row_fy[LOW-1:0]}),
    .p(product_low)
  );

  always_ff @(posedge clk) begin
    vertical_top <= row_top;
  end

  // SUM AND ROUND
  // out = (top * 2^F + vertical * fy + 2^(2F-1)) >> 2F, never above 255
  localparam int SUM_WIDTH = 2 * F + 11;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (2 * F - 1);

  logic signed [SUM_WIDTH-1:0] sum;

  assign sum = SUM_WIDTH'($signed({vertical_top, {F{1'b0}}}))
               + SUM_WIDTH'($signed({product_high, {LOW{1'b0}}}))
               + SUM_WIDTH'(product_low)
               + HALF;

  always_ff @(posedge clk) begin
    out_pixel <= sum[2*F+7:2*F];
  end

  // TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_tag <= '0;
      horizontal_tag <= '0;
      row_tag <= '0;
      vertical_tag <= '0;
      out_tag <= '0;
    end else begin
      diff_tag <= fetch_tag;
      horizontal_tag <= diff_tag;
      row_tag <= horizontal_tag;
      vertical_tag <= row_tag;
      out_tag <= vertical_tag;
    end
  end

endmodule
