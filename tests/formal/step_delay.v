module step_delay (
  input      d,
  output reg q
);

  // One step of the solver's global clock, which the SystemVerilog reader
  // does not offer.
  initial q = 1'b0;

  always @($global_clock)
    q <= d;

endmodule
