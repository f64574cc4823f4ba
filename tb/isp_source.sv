module isp_source #(parameter int CAMERA = 0) (
  input  logic       clk,
  output logic [7:0] tdata,
  output logic       tvalid,
  output logic       tuser,
  output logic       tlast
);
  import sumbawa_tb_pkg::*;

  int frame_id = -1;                        // id of the newest frame start sent
  longint frame_start = 0;                  // cycle of its tuser beat
  int line_period = 2100;
  int active_rows = 16;

  initial begin
    tdata = 8'd0;
    tvalid = 1'b0;
    tuser = 1'b0;
    tlast = 1'b0;
  end

  // IDLE CYCLES
  // The block ignores tdata, tuser and tlast while tvalid is low, so they carry
  // noise. A beat that starts at the same falling edge overwrites it.
  function automatic void drive_idle();
    logic [63:0] noise;
    noise = idle_noise(CAMERA, cycle);
    tdata = noise[7:0];
    tuser = noise[8];
    tlast = noise[9];
  endfunction

  always @(negedge clk)
    if (!tvalid)
      drive_idle();

  // ONE BEAT AT A GIVEN CYCLE
  // Inputs change at the falling clk edge, so the block samples them at the
  // rising edge that ends the cycle.
  task automatic beat(longint at, logic [7:0] data, logic first, logic last);
    sleep_until(at);
    while (cycle < at)
      @(negedge clk);
    tdata = data;
    tvalid = 1'b1;
    tuser = first;
    tlast = last;
    @(negedge clk);
    tvalid = 1'b0;
    drive_idle();
  endtask

  // ONE FRAME FROM THE CURRENT CYCLE
  // Row n starts line_period * n cycles after the first beat. Rows are sent
  // only for the active rows, the rest of the frame is blanking.
  task automatic send_frame(int id, int scene_id, int mode, int error_row, int error_beat);
    longint start;
    longint at;
    int beats;
    logic last;
    start = cycle;
    for (int row = 0; row < active_rows; row++) begin
      at = start + longint'(row) * line_period;
      beats = (mode == ISP_LONG_LINE && row == error_row) ? PIXELS + 2 : PIXELS;
      for (int x = 0; x < beats; x++) begin
        if (mode == ISP_CUT && row == error_row && x == error_beat)
          return;
        last = (x == beats - 1);
        if (mode == ISP_SHORT_LINE && row == error_row)
          last = (x == error_beat) || (x == beats - 1);
        if (row == 0 && x == 0) begin
          frame_id = id;
          frame_start = at;
        end
        beat(at, source_pixel(CAMERA, scene_id, row, x), row == 0 && x == 0, last);
        at = at + 2;
        if (mode == ISP_GAPS)
          at = at + longint'(beat_gap(scene_id, row, x));
      end
    end
  endtask

endmodule
