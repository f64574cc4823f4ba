// Commit handshake, staged and active settings, statistics and status snapshots between pclk and clk, with clock gates on the settings.
module settings_sync
  import sumbawa_pkg::*;
(
  // APB side
  input  logic                    pclk,
  input  logic                    preset_n,            // synchronized presetn
  input  settings_t               settings,            // register image
  input  logic                    commit_write,
  input  logic                    clear_stats_write,
  output logic                    commit_pending,
  output logic                    core_settings_valid,
  output logic                    settings_lost,       // pulse
  output logic [10:3]             core_events,         // pulses, STATUS bit positions
  output logic [9:0][31:0]        core_registers,      // 0x100 to 0x124

  // core side
  input  logic                    clk,
  input  logic                    rst_n,               // synchronized rst_n
  output settings_t               staged,
  output camera_settings_t [1:0]  camera_settings,     // active, index 0 left
  output frame_settings_t [1:0]   frame_settings,
  output logic [1:0]              settings_valid,
  input  logic [1:0]              load_point,
  output logic                    right_load,
  output logic                    right_commit_load,
  output logic                    shadow_taken,
  input  logic [8:0][31:0]        shadow_h,
  input  logic                    shadow_valid,
  output logic                    clear_stats,         // pulse

  input  logic [1:0]              frame_done,
  input  logic [1:0]              oow,
  input  logic [1:0]              line_err,
  input  logic [1:0]              frame_err,
  input  logic                    deadline_miss,
  input  logic                    ekf_abort,
  input  logic                    record_drop,
  input  logic                    ekf_done,
  input  logic [31:0]             record_drops,
  input  logic [31:0]             ekf_aborts,
  input  logic [31:0]             ekf_max_cycles,
  input  logic [2:0][31:0]        theta,
  input  logic [8:0]              record_count,

  input  logic                    scan_en
);

  localparam frame_settings_t FRAME_RESET = '{
    line_period: LINE_PERIOD_RESET,
    frame_lines: FRAME_LINES_RESET,
    active_rows: ACTIVE_ROWS_RESET
  };

  // CROSSINGS
  logic commit_request;
  logic snapshot_request;
  logic clear_toggle;
  logic commit_request_core;
  logic snapshot_request_core;
  logic clear_toggle_core;

  logic commit_ack;
  logic snapshot_ack;
  logic core_active;
  logic valid_flag;
  logic held_flag;
  logic commit_ack_apb;
  logic snapshot_ack_apb;
  logic core_active_apb;
  logic held_apb;

  sync_2ff #(.WIDTH(3)) u_to_core (
    .clk(clk),
    .rst_n(rst_n),
    .d({clear_toggle, snapshot_request, commit_request}),
    .q({clear_toggle_core, snapshot_request_core, commit_request_core})
  );

  sync_2ff #(.WIDTH(5)) u_to_apb (
    .clk(pclk),
    .rst_n(preset_n),
    .d({held_flag, valid_flag, core_active, snapshot_ack, commit_ack}),
    .q({held_apb, core_settings_valid, core_active_apb, snapshot_ack_apb, commit_ack_apb})
  );

  // COMMIT REQUEST
  // presetn clears the request at once through the asynchronous reset, which cancels a
  // commit that the core has not copied yet.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      commit_request <= 1'b0;
    end else if (commit_write && !commit_pending) begin
      commit_request <= 1'b1;
    end else if (commit_ack_apb) begin
      commit_request <= 1'b0;
    end
  end

  assign commit_pending = commit_request || commit_ack_apb;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      clear_toggle <= 1'b0;
    end else if (clear_stats_write) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // COMMIT ACCEPT AND STAGING
  // A new set is taken only after both cameras have loaded the previous one, so the staging
  // registers never change under a camera that still has to load them.
  logic staged_new;          // staged set not yet loaded by any camera
  logic [1:0] owed;          // camera still has to load the staged set of its frame pair
  logic accept;

  assign accept = commit_request_core && !commit_ack && !staged_new && owed == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (accept) begin
      commit_ack <= 1'b1;
    end else if (!commit_request_core) begin
      commit_ack <= 1'b0;
    end
  end

  // The staged set is clocked only in the cycle that accepts a commit.
  logic staged_clk;

  clock_gate u_clock_gate_staged (
    .CLK(clk),
    .EN(accept),
    .TE(scan_en),
    .GCLK(staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
      staged.frame <= FRAME_RESET;
    end else begin
      staged <= settings;
    end
  end

  // FRAME PAIRS
  // The load point that opens a pair decides for both cameras whether the staged set applies.
  // Only the other camera's load point within half a frame of the staged geometry closes the
  // pair. Pairing by order alone stayed one frame off for good when rst_n ended between the
  // two tusers of a pair.
  logic pair_open;
  logic pair_first;          // camera whose load point opened the pair
  logic [11:0] pair_cycle;   // cycles into the current line of the pair
  logic [9:0] pair_lines;    // whole lines since the pair opened
  logic pair_line_end;
  logic pair_expired;
  logic [1:0] pair_close;
  logic [1:0] pair_start;
  logic [1:0] load;

  assign pair_line_end = {1'b0, pair_cycle} + 13'd1 >= {1'b0, staged.frame.line_period};
  assign pair_expired = pair_lines >= {1'b0, staged.frame.frame_lines[9:1]};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pair_close[c] = load_point[c] && pair_open && pair_first != c[0];
      pair_start[c] = load_point[c] && !pair_close[c];
      load[c] = (load_point[c] && owed[c]) || (pair_start[c] && staged_new);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_new <= 1'b0;
      owed <= 2'b00;
      pair_open <= 1'b0;
      pair_first <= 1'b0;
      pair_cycle <= '0;
      pair_lines <= '0;
    end else begin
      if (accept) begin
        staged_new <= 1'b1;
      end else if (|pair_start) begin
        staged_new <= 1'b0;
      end

      for (int c = 0; c < 2; c++) begin
        if (pair_start[1 - c] && staged_new && !pair_start[c]) begin
          owed[c] <= 1'b1;
        end else if (load_point[c]) begin
          owed[c] <= 1'b0;
        end
      end

      if (&pair_start) begin
        pair_open <= 1'b0;
      end else if (pair_start[0]) begin
        pair_open <= 1'b1;
        pair_first <= 1'b0;
      end else if (pair_start[1]) begin
        pair_open <= 1'b1;
        pair_first <= 1'b1;
      end else if (|pair_close || pair_expired) begin
        pair_open <= 1'b0;
      end

      if (|pair_start) begin
        pair_cycle <= 12'd1;
        pair_lines <= '0;
      end else if (pair_open && pair_line_end) begin
        pair_cycle <= '0;
        pair_lines <= pair_lines + 10'd1;
      end else if (pair_open) begin
        pair_cycle <= pair_cycle + 12'd1;
      end
    end
  end

  // ACTIVE SETTINGS
  // The EKF result is skipped while a newer set is staged, because the rebuild may already
  // have used the new calibrated homography with angles from the old one.
  camera_settings_t [1:0] camera_staged;
  frame_settings_t [1:0] frame_active;

  assign camera_staged[0] = staged.left;
  assign camera_staged[1] = staged.right;

  assign right_load = load_point[1];
  assign right_commit_load = load[1];
  assign shadow_taken = load_point[1] && !load[1] && shadow_valid && settings_valid[1] && !staged_new;

  // Each camera's active set is clocked only at its loads, the right one also when it
  // takes the shadow homography.
  logic left_clk;
  logic right_clk;
  camera_settings_t left_settings;
  camera_settings_t right_settings;
  frame_settings_t left_frame;
  frame_settings_t right_frame;
  logic left_valid;
  logic right_valid;

  clock_gate u_clock_gate_camera_l (
    .CLK(clk),
    .EN(load[0]),
    .TE(scan_en),
    .GCLK(left_clk)
  );

  clock_gate u_clock_gate_camera_r (
    .CLK(clk),
    .EN(load[1] || shadow_taken),
    .TE(scan_en),
    .GCLK(right_clk)
  );

  always_ff @(posedge left_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_settings <= '0;
      left_frame <= FRAME_RESET;
      left_valid <= 1'b0;
    end else begin
      left_settings <= camera_staged[0];
      left_frame <= staged.frame;
      left_valid <= 1'b1;
    end
  end

  always_ff @(posedge right_clk or negedge rst_n) begin
    if (!rst_n) begin
      right_settings <= '0;
      right_frame <= FRAME_RESET;
      right_valid <= 1'b0;
    end else if (load[1]) begin
      right_settings <= camera_staged[1];
      right_frame <= staged.frame;
      right_valid <= 1'b1;
    end else begin
      right_settings.h <= shadow_h;
    end
  end

  assign camera_settings[0] = left_settings;
  assign camera_settings[1] = right_settings;
  assign frame_active[0] = left_frame;
  assign frame_active[1] = right_frame;
  assign settings_valid = {right_valid, left_valid};

  // Until its first load a camera's frame timer runs on the staged geometry, so that the
  // first load point after a commit already falls at the committed line period.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      frame_settings[c] = settings_valid[c] ? frame_active[c] : staged.frame;
    end
  end

  // STATISTICS
  logic clear_toggle_seen;
  logic [1:0][31:0] oow_count;
  logic [1:0][15:0] frame_count;

  logic statistics_clk;

  clock_gate u_clock_gate_statistics (
    .CLK(clk),
    .EN(clear_stats || |oow || |frame_done),
    .TE(scan_en),
    .GCLK(statistics_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_toggle_seen <= 1'b0;
    end else begin
      clear_toggle_seen <= clear_toggle_core;
    end
  end

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      oow_count <= '0;
      frame_count <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (clear_stats) begin
          oow_count[c] <= '0;
          frame_count[c] <= '0;
        end else begin
          if (oow[c] && oow_count[c] != '1) oow_count[c] <= oow_count[c] + 32'd1;
          if (frame_done[c]) frame_count[c] <= frame_count[c] + 16'd1;
        end
      end
    end
  end

  assign clear_stats = clear_toggle_core != clear_toggle_seen;

  // STATUS SNAPSHOT, CORE SIDE
  // Events are collected until the next snapshot takes them, so none is lost between two
  // snapshots.
  logic [10:3] events_now;
  logic [10:3] events_held;
  logic [10:3] snapshot_events;
  logic [9:0][31:0] snapshot;
  logic snapshot_capture;

  assign events_now = {ekf_done, frame_err, line_err, record_drop, ekf_abort, deadline_miss};
  assign snapshot_capture = snapshot_request_core && !snapshot_ack;

  logic snapshot_clk;

  clock_gate u_clock_gate_snapshot (
    .CLK(clk),
    .EN(snapshot_capture),
    .TE(scan_en),
    .GCLK(snapshot_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
      events_held <= '0;
    end else if (snapshot_capture) begin
      snapshot_ack <= 1'b1;
      events_held <= '0;
    end else begin
      events_held <= events_held | events_now;
      if (!snapshot_request_core) snapshot_ack <= 1'b0;
    end
  end

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_events <= '0;
      snapshot <= '0;
    end else begin
      snapshot_events <= events_held | events_now;
      snapshot[0] <= oow_count[0];
      snapshot[1] <= oow_count[1];
      snapshot[2] <= record_drops;
      snapshot[3] <= ekf_aborts;
      snapshot[4] <= ekf_max_cycles;
      snapshot[5] <= theta[0];
      snapshot[6] <= theta[1];
      snapshot[7] <= theta[2];
      snapshot[8] <= {frame_count[1], frame_count[0]};
      snapshot[9] <= {23'b0, record_count};
    end
  end

  // CORE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      valid_flag <= 1'b0;
      held_flag <= 1'b0;
    end else begin
      core_active <= 1'b1;
      valid_flag <= &settings_valid;
      held_flag <= staged_new || |settings_valid;
    end
  end

  // STATUS SNAPSHOT, APB SIDE
  // The snapshot is stable from the core's capture until the request falls, and is taken
  // here only once the acknowledge has passed the synchronizer.
  logic snapshot_take;
  logic held_seen;

  assign snapshot_take = snapshot_request && snapshot_ack_apb;

  logic core_registers_clk;

  clock_gate u_clock_gate_core_registers (
    .CLK(pclk),
    .EN(!core_active_apb || snapshot_take),
    .TE(scan_en),
    .GCLK(core_registers_clk)
  );

  always_ff @(posedge core_registers_clk or negedge preset_n) begin
    if (!preset_n) begin
      core_registers <= '0;
    end else if (!core_active_apb) begin
      core_registers <= '0;
    end else begin
      core_registers <= snapshot;
    end
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      snapshot_request <= 1'b0;
      core_events <= '0;
      held_seen <= 1'b0;
    end else begin
      if (!snapshot_request && !snapshot_ack_apb) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_take) begin
        snapshot_request <= 1'b0;
      end

      core_events <= (snapshot_take && core_active_apb) ? snapshot_events : '0;
      held_seen <= held_apb;
    end
  end

  assign settings_lost = held_seen && !held_apb;

endmodule
