// CELLS THE LIBERTY READER LEAVES OUT
// The clock gate is described by a state table, which Yosys does not read.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// SRAM black boxes
// Read data stays low, because no scan flop captures it while scan_en is high.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input  [63:0] A_BM,
  input         A_DLY,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM,
  output [63:0] A_DOUT
);

  assign A_DOUT = 64'h0;

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input  [63:0] A_BM,
  input         A_DLY,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM,
  output [63:0] A_DOUT
);

  assign A_DOUT = 64'h0;

endmodule
