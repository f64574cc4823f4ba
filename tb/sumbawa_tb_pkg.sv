package sumbawa_tb_pkg;

  // SHARED BENCH STATE
  longint cycle = 0;                        // rising clk edges since time 0
  int noise_seed = 0;                       // +seed of the run
  real clk_half_ns = 4.34;                  // +period_ns sets it before the first edge

  // LONG WAITS
  // A process that waits many cycles sleeps until a few edges before cycle at and
  // polls the falling edges from there, which saves a wake-up in every cycle. A
  // sleep that passes cycle at would move the event, so it stops the run.
  task automatic sleep_until(longint at);
    if (at - cycle > 8) begin
      #(real'(at - cycle - 4) * 2.0 * clk_half_ns);
      if (cycle >= at)
        $fatal(1, "BENCH FAIL: cycle %0d: a sleep passed cycle %0d", cycle, at);
    end
  endtask

  // EVENT KINDS
  localparam int EV_APB_WRITE = 'h01;
  localparam int EV_APB_READ = 'h02;
  localparam int EV_WRITE_SET = 'h03;
  localparam int EV_RECORDS = 'h05;
  localparam int EV_RESET_CORE = 'h06;
  localparam int EV_RESET_APB = 'h07;
  localparam int EV_ISP_FRAME = 'h08;
  localparam int EV_EXPECT_IRQ = 'h09;
  localparam int EV_FIGURES = 'h0A;
  localparam int EV_GEOMETRY = 'h0B;            // a = active rows, b = line period
  localparam int EV_RESET_BOTH = 'h0C;
  localparam int EV_POWER_WINDOW = 'h0D;            // a = 0 start, 1 end
  localparam int EV_GATE_EDGES = 'h0E;      // at = first cycle, a = gate, b = last cycle, c = edges
  localparam int EV_SAME_SET = 'h10;
  localparam int EV_END = 'hFF;

  // ISP FRAME MODES
  localparam int ISP_NORMAL = 0;
  localparam int ISP_SHORT_LINE = 1;        // tlast on the given beat of the given row
  localparam int ISP_LONG_LINE = 2;         // 1,026 beats in the given row, tlast on the last
  localparam int ISP_CUT = 3;               // stop before the given beat of the given row
  localparam int ISP_GAPS = 4;              // extra idle cycles between some beats

  // EXPECTATION MARKERS
  localparam int ROW_ANY_FRAME = 'hFFFF;    // frame may appear, content not checked
  localparam int ROW_MAY_CUT = 'hFFFE;      // frame may end early at rst_n
  localparam int ROW_OPTIONAL = 'hFFFD;     // frame may be missing, content checked if it comes
  localparam int ROW_CUT_SHORT = 'hFFFC;    // frame ends after the given number of rows

  localparam int PIXELS = 1024;

  // INPUT IMAGE
  // The generator computes the same function to build its expected rows.
  function automatic logic [7:0] source_pixel(int camera, int scene, int y, int x);
    int unsigned hash;
    int unsigned value;
    hash = (x * 73 + y * 151 + scene * 211 + camera * 17) & 32'hFFFF;
    hash = (hash * 40503) & 32'hFFFF;
    value = x / 4 + 3 * y + 29 * scene + 101 * camera + (hash >> 10);
    return 8'(value & 255);
  endfunction

  // ROW CHECKSUM (FNV-1a)
  localparam logic [31:0] FNV_BASIS = 32'h811C_9DC5;

  function automatic logic [31:0] fnv_step(logic [31:0] hash, logic [7:0] pixel);
    logic [31:0] mixed;
    mixed = hash ^ {24'd0, pixel};
    return mixed * 32'd16777619;
  endfunction

  // GAP PATTERN FOR ISP_GAPS
  // At most 24 extra cycles a row, so a row still ends inside a 2,100-cycle line.
  function automatic int beat_gap(int scene, int row, int beat);
    if (beat % 128 == 64)
      return 1 + (row + beat / 128 + scene) % 3;
    return 0;
  endfunction

  // IDLE NOISE
  // Data that a low valid leaves unqualified carries this value. It is a hash of the
  // seed, the stream and the cycle (SplitMix64 finalizer), so it does not depend on
  // the order in which processes wake at an edge.
  function automatic logic [63:0] idle_noise(int stream, longint at);
    logic [63:0] value;
    value = {32'(noise_seed), 32'(stream)} + 64'(at) * 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

endpackage
