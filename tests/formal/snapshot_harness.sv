module snapshot_harness
  import sumbawa_pkg::*;
(
  // APB side
  input  logic                   pclk,
  input  logic                   preset_n,
  input  settings_t              settings,
  input  logic                   commit_write,
  input  logic                   clear_stats_write,

  // core side
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             load_point,
  input  logic [8:0][31:0]       shadow_h,
  input  logic                   shadow_valid,
  input  logic [1:0]             frame_sent,
  input  logic [1:0]             oow,
  input  logic [1:0]             line_err,
  input  logic [1:0]             frame_err,
  input  logic                   deadline_miss,
  input  logic                   ekf_abort,
  input  logic                   record_drop,
  input  logic                   ekf_done,
  input  logic [31:0]            record_drops,
  input  logic [31:0]            ekf_aborts,
  input  logic [31:0]            ekf_max_cycles,
  input  logic [2:0][31:0]       theta,
  input  logic [8:0]             record_count,
  input  logic                   scan_en          // derivative only
);

  // OUTPUTS
  logic                   commit_pending;
  logic                   core_settings_valid;
  logic                   settings_lost;
  logic [10:3]            core_events;
  logic [9:0][31:0]       core_registers;
  settings_t              staged;
  camera_settings_t [1:0] camera_settings;
  frame_settings_t [1:0]  frame_settings;
  logic [1:0]             settings_valid;
  logic                   right_load;
  logic                   right_commit_load;
  logic                   shadow_taken;
  logic                   clear_stats;

  // Every port is connected by name, so one harness serves the base and the
  // derivative.
  settings_sync dut (.*);

  // PREVIOUS STEP
  // The APB side copies snapshot into core_registers and snapshot_events into
  // core_events, so their widths give the width of the words under check.
  localparam int WIDTH = $bits(core_events) + $bits(core_registers);

  logic [WIDTH-1:0] snapshot;
  logic [WIDTH-1:0] snapshot_before;
  logic             started;
  logic             clk_before;
  logic             capture_before;

  assign snapshot = {dut.snapshot_events, dut.snapshot};

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_snapshot_before
    step_delay u_step (.d(snapshot[bit_index]), .q(snapshot_before[bit_index]));
  end

  step_delay u_started (.d(1'b1), .q(started));
  step_delay u_clk_before (.d(clk), .q(clk_before));
  step_delay u_capture_before (.d(dut.snapshot_capture), .q(capture_before));

  // ASSUMPTION
  // Functional mode only. A scan shift clocks the derivative's snapshot through
  // its gated clock at every clk edge, which the property does not describe.
  always_comb assume (!scan_en);

  // ASSERTIONS
  // The snapshot may change only at a rising clk edge that follows a capture,
  // never at an edge of pclk, rst_n or preset_n, and rst_n never lets a
  // capture start.
  logic capture_edge;

  assign capture_edge = clk && !clk_before && capture_before;

  always_comb begin
    if (started && !capture_edge)
      snapshot_stable: assert (snapshot == snapshot_before);
    capture_in_reset: assert (rst_n || !dut.snapshot_capture);
  end

  // COVER
  // A capture must still be able to write the snapshot, or the proof holds
  // for a snapshot that never changes.
  always_comb
    if (started && capture_edge)
      snapshot_written: cover (snapshot != snapshot_before);

endmodule
