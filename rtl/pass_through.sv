// Event recorder bus across the die with exactly two register stages.
module pass_through (
  input  logic        clk,
  input  logic [95:0] pt_in,
  output logic [95:0] pt_out
);

  logic [95:0] west_stage;   // placed at the west edge
  logic [95:0] east_stage;   // placed at the east edge

  always_ff @(posedge clk) begin
    west_stage <= pt_in;
    east_stage <= west_stage;
  end

  assign pt_out = east_stage;

endmodule
