// Integrated clock gate on the kit's scan-enabled latch cell.
module clock_gate (
  input  logic CLK,
  input  logic EN,    // functional enable
  input  logic TE,    // test enable (scan_en)
  output logic GCLK
);

  sg13g2_slgcp_1 u_cell (
    .GATE(EN),
    .SCE(TE),
    .CLK(CLK),
    .GCLK(GCLK)
  );

endmodule
