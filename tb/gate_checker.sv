module gate_checker (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] isp_tvalid,             // left, right
  input logic [1:0] isp_tuser,
  input logic       feat_valid,
  input logic       feat_ready,
  input logic       feat_last
);
  import sumbawa_tb_pkg::*;
  import clock_gate_count_pkg::*;

  typedef struct {
    longint first;
    longint last;
  } span_t;

  typedef struct {
    int gate;
    longint first;
    longint last;
    longint expected;
    longint seen;
  } count_t;

  // GEOMETRY
  int line_period = 2100;
  int active_rows = 16;

  localparam longint TAIL_CYCLES = 4095;
  localparam longint SLOT_CYCLES = 24;
  localparam longint PASS_EXTRA = 64;
  localparam int MAX_RECORDS = 256;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  // OPEN SPANS
  // Every span holds the cycles in which the specification lets a gate be open. A
  // span is added even when the unit may not start (no commit loaded, records
  // dropped), because only an edge outside all spans is an error here.
  span_t windows [2][$];                    // row windows, per camera
  span_t tails [2] = '{'{first: 1, last: 0}, '{first: 1, last: 0}};
  span_t passes [$];                        // s to the last cycle of a pass
  longint load_points [$];                  // right load points

  function automatic bit inside_span(span_t span, longint at);
    return at >= span.first && at <= span.last;
  endfunction

  function automatic bit in_window(int camera, longint at);
    foreach (windows[camera][index])
      if (inside_span(windows[camera][index], at))
        return 1;
    return 0;
  endfunction

  function automatic bit in_pass(longint at, longint offset);
    foreach (passes[index])
      if (at >= passes[index].first + offset && at <= passes[index].last)
        return 1;
    return 0;
  endfunction

  function automatic void drop_old(longint at);
    for (int camera = 0; camera < 2; camera++)
      while (windows[camera].size() > 0 && windows[camera][0].last < at)
        void'(windows[camera].pop_front());
    while (passes.size() > 0 && passes[0].last < at)
      void'(passes.pop_front());
    while (load_points.size() > 0 && load_points[0] < at)
      void'(load_points.pop_front());
  endfunction

  // CYCLE INPUTS
  int records = 0;
  bit transfer_before = 0;
  bit [GATES-1:0] may_open = '0;

  always @(posedge clk) begin
    longint at;
    bit transfer;
    bit in_tail;
    span_t span;
    at = cycle;
    drop_old(at);

    for (int camera = 0; camera < 2; camera++) begin
      if (isp_tvalid[camera] && isp_tuser[camera]) begin
        in_tail = inside_span(tails[camera], at);
        if (in_window(camera, at)) begin
          span.first = in_tail ? tails[camera].first : at + 1;
          span.last = at + TAIL_CYCLES;
          if (in_tail && tails[camera].last + 1 > span.last)
            span.last = tails[camera].last + 1;
          tails[camera] = span;
        end else if (in_tail) begin
          tails[camera].last++;
        end
        span.first = at + 7 * longint'(line_period) + 1;
        span.last = at + longint'(active_rows + 8) * line_period + 64;
        windows[camera].push_back(span);
        if (camera == 1)
          load_points.push_back(at + 6 * longint'(line_period) + 1);
      end
    end

    transfer = feat_valid && feat_ready;
    if (!rst_n)
      records = 0;
    else if (transfer)
      records++;
    if (transfer && feat_last) begin
      span.first = at + 2;
      span.last = span.first + SLOT_CYCLES * ((records > MAX_RECORDS ? MAX_RECORDS : records) + 1) + PASS_EXTRA;
      passes.push_back(span);
      records = 0;
    end

    may_open[GATE_RECT] = in_window(0, at) || in_window(1, at)
                          || inside_span(tails[0], at) || inside_span(tails[1], at);
    may_open[GATE_STORE] = feat_valid || transfer_before || in_pass(at, 1);
    may_open[GATE_FILTER] = in_pass(at, 0) || (load_points.size() > 0 && load_points[0] == at);
    transfer_before = transfer;
  end

  // EDGES
  // The gated edges of E(c) are counted by the falling edge that follows, when
  // cycle is already c + 1, so the order of processes at E(c) does not matter.
  longint edges_before [GATES] = '{default: 0};
  count_t counts [$];
  longint idle_edges [GATES] = '{default: 0};

  always @(negedge clk) begin
    longint at;
    longint added;
    at = cycle - 1;
    for (int gate = 0; gate < GATES; gate++) begin
      added = gate_edges[gate] - edges_before[gate];
      if (added != 0) begin
        edges_before[gate] = gate_edges[gate];
        if (!may_open[gate]) begin
          idle_edges[gate] += added;
          if (idle_edges[gate] == added)
            fail($sformatf("%s passed an edge in cycle %0d while its unit was idle", GATE_NAMES[gate], at));
        end
        foreach (counts[index])
          if (counts[index].gate == gate && at >= counts[index].first && at <= counts[index].last)
            counts[index].seen += added;
      end
    end
  end

  function automatic void expect_edges(int gate, longint first, longint last, longint expected);
    counts.push_back('{gate: gate, first: first, last: last, expected: expected, seen: 0});
  endfunction

  // END OF RUN
  function automatic void final_check();
    for (int gate = 0; gate < GATES; gate++)
      if (idle_edges[gate] != 0)
        fail($sformatf("%s passed %0d edges in all while its unit was idle", GATE_NAMES[gate], idle_edges[gate]));
    foreach (counts[index]) begin
      if (counts[index].last >= cycle - 1)
        fail($sformatf("%s edge count for cycles %0d to %0d did not finish", GATE_NAMES[counts[index].gate],
                       counts[index].first, counts[index].last));
      else if (counts[index].seen != counts[index].expected)
        fail($sformatf("%s passed %0d edges in cycles %0d to %0d, expected %0d", GATE_NAMES[counts[index].gate],
                       counts[index].seen, counts[index].first, counts[index].last, counts[index].expected));
    end
  endfunction

endmodule
