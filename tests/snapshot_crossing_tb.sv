`timescale 1ns/1ps

module snapshot_crossing_tb;

  sumbawa_rect_tb bench ();

  // SNAPSHOT CROSSING
  // The APB side may sample snapshot and snapshot_events from the core's capture
  // (snapshot_ack rises) until its own request falls, so the words may change only
  // at a capture and must hold from there until the request falls, through rst_n
  // as well. Each check runs 1 ps after the change, when every process of that
  // time step has run, because a capture and the fall of the request share time
  // steps with the changes they frame. While presetn is low the APB side samples
  // nothing.
  localparam int REPORTED = 5;

  wire request = bench.dut.u_settings_sync.snapshot_request;
  wire acknowledge = bench.dut.u_settings_sync.snapshot_ack;
  wire [9:0][31:0] data = bench.dut.u_settings_sync.snapshot;
  wire [10:3] events = bench.dut.u_settings_sync.snapshot_events;

  bit held = 0;                             // captured, request not fallen yet
  realtime captured_at = -1.0;
  realtime released_at = -1.0;
  logic [9:0][31:0] held_data;
  logic [10:3] held_events;
  int captures = 0;
  int changes = 0;

  always @(posedge acknowledge) begin
    held = 1;
    captured_at = $realtime;
  end

  always @(negedge request) begin
    held = 0;
    released_at = $realtime;
  end

  always @(data or events) begin
    realtime changed_at;
    logic [9:0][31:0] old_data;
    logic [10:3] old_events;
    changed_at = $realtime;
    old_data = held_data;
    old_events = held_events;
    #0.001;
    if (captured_at == changed_at) begin
      captures++;
    end else if (bench.presetn && (held || released_at == changed_at)) begin
      changes++;
      if (changes <= REPORTED)
        $display("SNAPSHOT FAIL: at %0.3f ns (rst_n %0d), between the capture at %0.3f ns and the fall of the request: %s",
                 changed_at, bench.rst_n, captured_at, difference(old_data, old_events, data, events));
    end
    held_data = data;
    held_events = events;
  end

  function automatic string difference(logic [9:0][31:0] old_data, logic [10:3] old_events,
                                       logic [9:0][31:0] new_data, logic [10:3] new_events);
    string text;
    text = "";
    for (int word = 0; word < 10; word++)
      if (old_data[word] !== new_data[word])
        text = {text, $sformatf("word %0d (%03h) %08h to %08h, ", word, 12'h100 + 12'(4 * word), old_data[word], new_data[word])};
    if (old_events !== new_events)
      text = {text, $sformatf("events %02h to %02h, ", old_events, new_events)};
    return {text, "expected no change until the request falls"};
  endfunction

  // RST_N AT A TAKE
  // A take is a rising pclk edge at which the request falls while presetn is
  // high. The run must drop rst_n at one, or it has not shown the case.
  int resets = 0;
  int reset_takes = 0;

  always @(negedge bench.rst_n) begin
    realtime fell_at;
    fell_at = $realtime;
    resets++;
    #0.001;
    if (released_at == fell_at && bench.presetn && bench.pclk) begin
      reset_takes++;
      $display("snapshot crossing: rst_n fell at the take at %0.3f ns", fell_at);
    end
  end

  final begin
    if (captures == 0 || resets == 0)
      $display("SNAPSHOT FAIL: %0d captures and %0d rst_n falls, nothing to judge", captures, resets);
    else if (reset_takes == 0)
      $display("SNAPSHOT FAIL: rst_n never fell at a take, expected at least one (+snapshot_reset)");
    else if (changes != 0)
      $display("SNAPSHOT FAIL: %0d changes of the snapshot while the APB side could take it", changes);
    else
      $display("SNAPSHOT PASS: %0d captures, %0d rst_n falls, %0d at a take", captures, resets, reset_takes);
  end

endmodule
