module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);

  // Latch open while CLK is low, as in the cell's Liberty function.
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
