// Signed multiplier with a fixed number of pipeline register stages.
module multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter int STAGES = 2,
  parameter int LOW_DROP = 0,                         // low bits of a left out of the low-half product (two or more stages)
  parameter int P_LSB = 0                             // product bits below this are not registered and read as zero
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] p
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH;
  localparam int KEPT = P_WIDTH - P_LSB;
  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int TAIL = (STAGES > 2) ? STAGES - 2 : 1;

  logic signed [P_WIDTH-1:0] sum;
  logic signed [KEPT-1:0] product;
  logic signed [KEPT-1:0] result;

  generate
    if (STAGES == 1) begin : g_single

      // ONE STAGE
      assign sum = a * b;

    end else begin : g_split

      // PARTIAL PRODUCTS ON THE TWO HALVES OF B
      // The low half is taken as unsigned, so its product gets a zero sign bit. With LOW_DROP set,
      // that product uses a >>> LOW_DROP only, which leaves p short of a * b by less than 2^(LOW_DROP + B_WIDTH/2).
      logic signed [A_WIDTH-LOW_DROP+LOW_WIDTH:0] low_product;
      logic signed [A_WIDTH-LOW_DROP-1:0] a_low;
      logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;
      logic signed [LOW_WIDTH:0] b_low;
      logic signed [HIGH_WIDTH-1:0] b_high;

      assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
      assign a_low = a[A_WIDTH-1:LOW_DROP];
      assign b_high = b[B_WIDTH-1:LOW_WIDTH];

      always_ff @(posedge clk) begin
        low_product <= a_low * b_low;
        high_product <= a * b_high;
      end

      // SUM
      logic signed [P_WIDTH-1:0] low_extended;
      logic signed [P_WIDTH-1:0] high_shifted;

      assign low_extended = P_WIDTH'(low_product) <<< LOW_DROP;
      assign high_shifted = P_WIDTH'(high_product) <<< LOW_WIDTH;
      assign sum = high_shifted + low_extended;

    end
  endgenerate

  always_ff @(posedge clk) begin
    product <= sum[P_WIDTH-1:P_LSB];
  end

  // OUTPUT DELAY
  generate
    if (STAGES <= 2) begin : g_direct
      assign result = product;
    end else begin : g_tail
      logic signed [KEPT-1:0] delay [TAIL];

      always_ff @(posedge clk) begin
        delay[0] <= product;
        for (int i = 1; i < TAIL; i++) begin
          delay[i] <= delay[i-1];
        end
      end

      assign result = delay[TAIL-1];
    end

    if (P_LSB == 0) begin : g_full
      assign p = result;
    end else begin : g_zero_low
      assign p = {result, {P_LSB{1'b0}}};
    end
  endgenerate

endmodule
