// Line and output row timing of one camera, counted from its own start of frame.
module frame_timer
  import sumbawa_pkg::*;
#(
  parameter int DRAIN_CYCLES = 64,           // frame_done this far into line ACTIVE_ROWS + 8
  parameter int TAIL_CYCLES = 4095           // gate hold after a start of frame cuts a frame short
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            isp_tvalid,
  input  logic            isp_tuser,
  input  frame_settings_t settings,
  input  logic            settings_valid,

  output logic            load_point,
  output logic            row_start,
  output logic [9:0]      row_index,
  output logic            frame_active,
  output logic            frame_done
);

  logic        running;
  logic [10:0] line_count;
  logic [11:0] cycle_count;
  logic        last_row_issued;
  logic        rows_active;
  logic [11:0] tail_count;

  // FRAME GEOMETRY
  // Before the first load after rst_n the settings input carries the staged
  // geometry, so the first load point already falls at the committed line period.
  logic [11:0] period;
  logic [10:0] idle_line;
  logic [10:0] last_row_line;
  logic [10:0] done_line;

  assign period = settings.line_period;
  assign idle_line = {1'b0, settings.frame_lines} + 11'd8;
  assign last_row_line = {1'b0, settings.active_rows} + 11'd7;
  assign done_line = {1'b0, settings.active_rows} + 11'd8;

  // EVENTS
  logic frame_start;
  logic line_begin;
  logic load_event;
  logic row_event;
  logic active_event;
  logic done_event;

  assign frame_start = isp_tvalid && isp_tuser;
  assign line_begin = running && !frame_start && cycle_count == 12'd0;
  assign load_event = line_begin && line_count == 11'(LOAD_LINE);
  assign row_event = line_begin && settings_valid
                     && line_count >= 11'(OUTPUT_ROW_DELAY) && line_count <= last_row_line;
  assign active_event = line_begin && settings_valid && line_count == 11'(OUTPUT_ROW_DELAY - 1);
  assign done_event = running && !frame_start && last_row_issued
                      && line_count == done_line && cycle_count == 12'(DRAIN_CYCLES);

  // POSITION IN THE FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      line_count <= 11'd0;
      cycle_count <= 12'd0;
    end else begin
      if (frame_start) begin
        running <= 1'b1;
        line_count <= 11'd0;
        cycle_count <= 12'd1;
      end else if (running) begin
        if (cycle_count >= period - 12'd1) begin
          cycle_count <= 12'd0;
          line_count <= line_count + 11'd1;
          if (line_count + 11'd1 == idle_line) begin
            running <= 1'b0;
          end
        end else begin
          cycle_count <= cycle_count + 12'd1;
        end
      end
    end
  end

  // OUTPUT ROWS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_point <= 1'b0;
      row_start <= 1'b0;
      row_index <= 10'd0;
      frame_done <= 1'b0;
      last_row_issued <= 1'b0;
      rows_active <= 1'b0;
      tail_count <= 12'd0;
    end else begin
      load_point <= load_event;
      row_start <= row_event;
      frame_done <= done_event;

      if (row_event) begin
        row_index <= 10'(line_count - 11'(OUTPUT_ROW_DELAY));
      end

      if (frame_start) begin
        last_row_issued <= 1'b0;
      end else if (row_event && line_count == last_row_line) begin
        last_row_issued <= 1'b1;
      end

      // A start of frame in the middle of the output rows still lets the row
      // in flight drain before the gate may close.
      if (frame_start) begin
        rows_active <= 1'b0;
        if (rows_active) begin
          tail_count <= 12'(TAIL_CYCLES);
        end
      end else begin
        if (active_event) begin
          rows_active <= 1'b1;
        end else if (done_event) begin
          rows_active <= 1'b0;
        end
        if (tail_count != 12'd0) begin
          tail_count <= tail_count - 12'd1;
        end
      end
    end
  end

  assign frame_active = rows_active || tail_count != 12'd0;

endmodule
