// Two-flop synchronizer for bench runs, in which chosen bits may resolve one clk edge late.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] held;                  // kept the old value at the last edge
  logic [WIDTH-1:0] late_bits = '0;
  bit random_choice = 0;
  int unsigned state = 1;
  realtime start = 0;
  int late_count = 0;
  string path;

  // SELECTION
  // +late_sync=NAME picks the instances whose path ends in NAME (all picks every
  // one), +late_bits=HEX their bits. A change of a picked bit is held for one edge
  // in the first stage, every time, or with +late_seed=N at edges drawn from a
  // fixed sequence. +late_after_ns=T holds none before T.
  initial begin
    string name;
    logic [31:0] bits;
    int unsigned seed;
    int after_ns;
    path = $sformatf("%m");
    if ($value$plusargs("late_sync=%s", name) && (name == "all" || ends_with(path, name))) begin
      if (!$value$plusargs("late_bits=%h", bits))
        bits = '1;
      late_bits = bits[WIDTH-1:0];
      if ($value$plusargs("late_after_ns=%d", after_ns))
        start = after_ns * 1ns;
      if ($value$plusargs("late_seed=%d", seed)) begin
        random_choice = 1;
        state = seed ^ path_hash(path);
        if (state == 0)
          state = 1;
      end
      $display("LATE SYNC: %s bits %h from %0.0f ns, %s", path, late_bits, start / 1ns,
               random_choice ? $sformatf("drawn with seed %0d", seed) : "every change");
    end
  end

  function automatic bit ends_with(string text, string tail);
    if (tail.len() == 0 || tail.len() > text.len())
      return 0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic int unsigned path_hash(string text);
    int unsigned hash = 0;
    for (int index = 0; index < text.len(); index++)
      hash = hash * 31 + text[index];
    return hash;
  endfunction

  // xorshift32, so that a seed gives the same edges in every simulator
  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // SYNCHRONIZER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      held <= '0;
      q <= '0;
    end else begin
      for (int index = 0; index < WIDTH; index++) begin
        if (late_bits[index] && d[index] !== meta[index] && !held[index] && $realtime >= start
            && (!random_choice || draw())) begin
          held[index] <= 1'b1;
          late_count++;
        end else begin
          meta[index] <= d[index];
          held[index] <= 1'b0;
        end
      end
      q <= meta;
    end
  end

  final begin
    if (late_bits != '0)
      $display("LATE SYNC: %s, %0d changes resolved one edge late", path, late_count);
  end

endmodule
