module rect_monitor #(parameter int CAMERA = 0) (
  input logic       clk,
  input logic       core_reset_n,           // rst_n port as driven by the bench
  input int         input_frame,            // newest frame id sent by the camera's ISP source
  input longint     input_start,            // cycle of that frame's tuser beat
  input logic [7:0] tdata,
  input logic       tvalid,
  input logic       tuser,
  input logic       tlast
);
  import sumbawa_tb_pkg::*;

  // EXPECTED ROWS
  // A frame may have several candidate settings sets. Each row narrows them to
  // the sets whose checksum it matches, and the frame fails when none is left.
  logic [31:0] expected [logic [39:0]];
  bit any_frame [int];
  bit may_cut [int];                        // frame may end early at rst_n
  bit optional [int];                       // frame may be missing
  int cut_short [int];                      // rows of a frame that a tuser cuts short
  bit [15:0] frame_sets [int];
  int dump_frame = -1;
  int dump_row = -1;

  // RESULTS
  int frames_done [int];                    // frame id -> set that matched (255 for unchecked)
  bit frames_started [int];
  longint frame_last_beat [int];            // cycle of the last beat of a complete frame
  bit cut_frames [int];
  int frames_seen = 0;
  int rows_seen = 0;
  int row_cycles_max = 0;                   // longest first-to-last pixel span of a row
  int errors = 0;
  int active_rows = 16;
  int line_period = 2100;
  int frame_offset = 0;                     // cycles from input line r + 8 to the first beat of row r
  int offset_low = -1;
  int offset_high = -1;
  longint frame_input_start = 0;

  // FRAME STATE
  bit in_frame = 0;
  int frame = -1;
  int row = 0;
  int column = 0;
  longint row_first = 0;
  longint last_beat = 0;
  logic [31:0] hash = FNV_BASIS;
  bit [15:0] candidates = 0;
  bit checked = 0;

  string name = CAMERA == 0 ? string'("left") : string'("right");

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s stream, cycle %0d: %s", name, cycle, text);
  endfunction

  function automatic void add_expected(int set, int frame_id, int row_index, logic [31:0] checksum);
    if (row_index == ROW_ANY_FRAME) begin
      any_frame[frame_id] = 1;
      return;
    end
    if (row_index == ROW_MAY_CUT) begin
      may_cut[frame_id] = 1;
      return;
    end
    if (row_index == ROW_OPTIONAL) begin
      optional[frame_id] = 1;
      return;
    end
    if (row_index == ROW_CUT_SHORT) begin
      cut_short[frame_id] = int'(checksum);
      return;
    end
    expected[{8'(set), 16'(frame_id), 16'(row_index)}] = checksum;
    if (!frame_sets.exists(frame_id))
      frame_sets[frame_id] = 16'd0;
    frame_sets[frame_id][set] = 1'b1;
  endfunction

  // ROW START
  // The first beat of row r leaves under 64 cycles after the start of input
  // line r + 8, at one offset for every row of a frame. Because each camera's
  // pixels leave in its own cycle parity, the offset may differ by one cycle
  // between frames whose tuser beats fall in different parities.
  function automatic void check_row_start();
    longint offset;
    offset = cycle - frame_input_start - longint'(row + 8) * line_period;
    if (offset < 0 || offset >= 64) begin
      fail($sformatf("row %0d of frame %0d starts %0d cycles after input line %0d", row, frame, offset, row + 8));
      return;
    end
    if (row == 0)
      frame_offset = int'(offset);
    else if (offset != longint'(frame_offset))
      fail($sformatf("row %0d of frame %0d starts %0d cycles after its input line, row 0 %0d",
                     row, frame, offset, frame_offset));
    if (offset_low < 0 || int'(offset) < offset_low)
      offset_low = int'(offset);
    if (int'(offset) > offset_high)
      offset_high = int'(offset);
    if (offset_high - offset_low > 1)
      fail($sformatf("row start offsets from %0d to %0d cycles", offset_low, offset_high));
  endfunction

  // ROW END
  function automatic void finish_row();
    bit [15:0] still;
    string list;
    still = 16'd0;
    list = "";
    if (checked) begin
      for (int set = 0; set < 16; set++) begin
        if (candidates[set]) begin
          if (expected.exists({8'(set), 16'(frame), 16'(row)})) begin
            list = {list, $sformatf(" set %0d %08h", set, expected[{8'(set), 16'(frame), 16'(row)}])};
            if (expected[{8'(set), 16'(frame), 16'(row)}] == hash)
              still[set] = 1'b1;
          end
        end
      end
      if (still == 16'd0 && candidates != 16'd0)
        fail($sformatf("frame %0d row %0d checksum %08h, expected%s", frame, row, hash, list));
      candidates = still;
    end
    if (int'(last_beat - row_first) > row_cycles_max)
      row_cycles_max = int'(last_beat - row_first);
    rows_seen++;
  endfunction

  function automatic void finish_frame();
    int set;
    set = 255;
    if (checked) begin
      for (int index = 15; index >= 0; index--)
        if (candidates[index])
          set = index;
    end
    frames_done[frame] = set;
    frame_last_beat[frame] = last_beat;
    frames_seen++;
  endfunction

  // STREAM RULES
  always @(posedge clk) begin
    if (cycle > 0 && !core_reset_n && tvalid)
      fail("tvalid while rst_n is low");
    if (!core_reset_n && in_frame) begin
      if (!may_cut.exists(frame))
        fail($sformatf("frame %0d cut by rst_n", frame));
      cut_frames[frame] = 1;
      in_frame = 0;
      column = 0;
    end
    if (tvalid) begin
      if (tuser) begin
        // A frame that its input cut short ends at a row boundary after exactly the
        // rows that had started, the row in flight included.
        if (in_frame && cut_short.exists(frame) && column == 0 && row == cut_short[frame])
          finish_frame();
        else if (in_frame)
          fail($sformatf("tuser in row %0d pixel %0d of frame %0d", row, column, frame));
        in_frame = 1;
        frame = input_frame;
        frame_input_start = input_start;
        row = 0;
        column = 0;
        frames_started[frame] = 1;
        checked = frame_sets.exists(frame);
        candidates = checked ? frame_sets[frame] : 16'd0;
        if (frames_done.exists(frame))
          fail($sformatf("second output frame for input frame %0d", frame));
        else if (!checked && !any_frame.exists(frame))
          fail($sformatf("output frame for input frame %0d, which must not give one", frame));
      end else if (!in_frame) begin
        fail("pixel outside a frame (no tuser)");
      end
      if (in_frame) begin
        if (column == 0) begin
          row_first = cycle;
          hash = FNV_BASIS;
          check_row_start();
        end else if (cycle - last_beat != 2) begin
          fail($sformatf("row %0d pixel %0d came %0d cycles after the previous one", row, column, cycle - last_beat));
        end
        if (tlast != (column == PIXELS - 1))
          fail($sformatf("tlast %0d on row %0d pixel %0d", tlast, row, column));
        if (frame == dump_frame && (row == dump_row || dump_row == 999))
          $display("DUMP %s frame %0d row %0d x %0d pixel %02h", name, frame, row, column, tdata);
        hash = fnv_step(hash, tdata);
        last_beat = cycle;
        column++;
        if (column == PIXELS) begin
          finish_row();
          column = 0;
          row++;
          if (cut_short.exists(frame) && row > cut_short[frame])
            fail($sformatf("frame %0d sent row %0d after its input was cut short", frame, row - 1));
          if (row == active_rows) begin
            finish_frame();
            in_frame = 0;
          end
        end
      end
    end else if (in_frame && column != 0 && cycle - last_beat > 2) begin
      fail($sformatf("row %0d stopped after %0d pixels", row, column));
      column = 0;
      in_frame = 0;
    end
  end

  // IDLE OUTPUTS
  // The outputs are registers cleared when rst_n falls, so an edge sampled with
  // rst_n high shows either a beat or what the last beat since rst_n left.
  logic [7:0] held_pixel = 8'd0;            // pixel of the last beat, 0 after rst_n

  always @(posedge clk) begin
    if (!core_reset_n) begin
      held_pixel = 8'd0;
      if (cycle > 0 && (tdata != 8'd0 || tuser || tlast))
        fail($sformatf("tdata %02h, tuser %0d and tlast %0d while rst_n is low", tdata, tuser, tlast));
    end else if (tvalid) begin
      held_pixel = tdata;
    end else begin
      if (tuser || tlast)
        fail($sformatf("tuser %0d and tlast %0d while tvalid is low", tuser, tlast));
      if (tdata != held_pixel)
        fail($sformatf("tdata %02h while tvalid is low, last beat %02h", tdata, held_pixel));
    end
  end

  // END OF RUN
  function automatic void final_check();
    if (in_frame && cut_short.exists(frame) && column == 0 && row == cut_short[frame]) begin
      finish_frame();
      in_frame = 0;
    end
    foreach (frame_sets[id])
      if (!frames_done.exists(id) && !cut_frames.exists(id) && !optional.exists(id))
        fail($sformatf("no complete output frame for input frame %0d", id));
    if (in_frame)
      fail($sformatf("frame %0d ended after %0d rows", frame, row));
  endfunction

endmodule
