package clock_gate_count_pkg;

  // GATED CLOCK EDGES
  // The cell model below counts the rising edges of its GCLK here, under the gate
  // that its instance name holds, so the bench needs no path into the design.
  localparam int GATES = 3;
  localparam int GATE_RECT = 0;
  localparam int GATE_STORE = 1;
  localparam int GATE_FILTER = 2;
  localparam string GATE_NAMES [GATES] = '{"u_gate_rect", "u_gate_store", "u_gate_filter"};

  longint gate_edges [GATES] = '{default: 0};
  int gate_cells [GATES] = '{default: 0};

  function automatic int gate_index(string path);
    for (int gate = 0; gate < GATES; gate++)
      for (int start = 0; start + GATE_NAMES[gate].len() <= path.len(); start++)
        if (path.substr(start, start + GATE_NAMES[gate].len() - 1) == GATE_NAMES[gate])
          return gate;
    return -1;
  endfunction

endpackage

// Same function as the kit's Liberty: the latch is open while CLK is low. The sign-off
// configuration lists this file as a simulation model, so it stands in for the kit cell
// in the RTL, the mutants and both netlists, and the bench never reaches into the design.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
  import clock_gate_count_pkg::*;

  logic enable;
  int gate = -1;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

  initial begin
    gate = gate_index($sformatf("%m"));
    if (gate >= 0)
      gate_cells[gate]++;
  end

  always @(posedge GCLK)
    if (gate >= 0)
      gate_edges[gate]++;

endmodule
