// Commit handshake, staged and active settings, statistics and status snapshots between pclk and clk.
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

  input  logic [1:0]              frame_sent,          // last beat of a frame's last row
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
  input  logic [8:0]              record_count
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

  sync_2ff #(.WIDTH(2)) u_to_core (
    .clk(clk),
    .rst_n(rst_n),
    .d({snapshot_request, commit_request}),
    .q({snapshot_request_core, commit_request_core})
  );

  // The clear toggle and the core flags are synchronized without reset, so that
  // the reset of one domain never shows the other a change that did not happen.
  sync_2ff #(.WIDTH(1)) u_clear_to_core (
    .clk(clk),
    .rst_n(1'b1),
    .d(clear_toggle),
    .q(clear_toggle_core)
  );

  sync_2ff #(.WIDTH(5)) u_to_apb (
    .clk(pclk),
    .rst_n(1'b1),
    .d({held_flag, valid_flag, core_active, snapshot_ack, commit_ack}),
    .q({held_apb, core_settings_valid, core_active_apb, snapshot_ack_apb, commit_ack_apb})
  );

  // COMMIT REQUEST
  // presetn clears the request at once through the asynchronous reset, which cancels a
  // commit that the core has not copied yet. The request is retired only at an edge that
  // sees the held flag together with the acknowledge. An rst_n that clears both before
  // the flag has crossed then leaves the request pending, to be copied after the release.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      commit_request <= 1'b0;
    end else if (commit_write && !commit_pending) begin
      commit_request <= 1'b1;
    end else if (commit_ack_apb && held_apb) begin
      commit_request <= 1'b0;
    end
  end

  assign commit_pending = commit_request || commit_ack_apb;

  // STATISTICS CLEAR
  // Every change of the toggle is a clear in the core, so neither reset alone may flip
  // it. It is set to 0 only while presetn is low and the core is in reset, which gives
  // it a value at power-up, and it ignores writes while presetn is low.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      if (!core_active_apb) clear_toggle <= 1'b0;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
      staged.frame <= FRAME_RESET;
    end else if (accept) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      camera_settings <= '0;
      frame_active <= {FRAME_RESET, FRAME_RESET};
      settings_valid <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load[c]) begin
          camera_settings[c] <= camera_staged[c];
          frame_active[c] <= staged.frame;
          settings_valid[c] <= 1'b1;
        end
      end
      if (shadow_taken) begin
        camera_settings[1].h <= shadow_h;
      end
    end
  end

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

  always_ff @(posedge clk) begin
    clear_toggle_seen <= clear_toggle_core;
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
          if (frame_sent[c]) frame_count[c] <= frame_count[c] + 16'd1;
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

  // The snapshot has no reset, because the APB side may be taking it when rst_n falls.
  // Only a capture writes it, and the first one after rst_n comes later than the last
  // pclk edge at which the APB side can still take it on the old acknowledge.
  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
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
  // The held flag rises with the commit acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      valid_flag <= 1'b0;
      held_flag <= 1'b0;
    end else begin
      core_active <= 1'b1;
      valid_flag <= &settings_valid;
      held_flag <= accept || staged_new || |settings_valid;
    end
  end

  // STATUS SNAPSHOT, APB SIDE
  // The snapshot is stable from the core's capture until the request falls, and is taken
  // here only once the acknowledge has passed the synchronizer.
  logic snapshot_take;
  logic held_seen;

  assign snapshot_take = snapshot_request && snapshot_ack_apb;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      snapshot_request <= 1'b0;
      core_registers <= '0;
      core_events <= '0;
      held_seen <= 1'b0;
    end else begin
      if (!snapshot_request && !snapshot_ack_apb) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_take) begin
        snapshot_request <= 1'b0;
      end

      if (!core_active_apb) begin
        core_registers <= '0;
      end else if (snapshot_take) begin
        core_registers <= snapshot;
      end

      core_events <= (snapshot_take && core_active_apb) ? snapshot_events : '0;
      held_seen <= held_apb;
    end
  end

  assign settings_lost = held_seen && !held_apb;

endmodule
