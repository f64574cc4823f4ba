// Homography stepping for both cameras, one output pixel per camera every second cycle, row-start registers behind clock gates.
module coord_gen
  import sumbawa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    phase,
  input  logic [1:0]              row_start,
  input  logic [9:0]              row_index_left,
  input  logic [9:0]              row_index_right,
  input  camera_settings_t        active_left,
  input  camera_settings_t        active_right,
  output tag_t                    coord_tag,
  output logic signed [43:0]      coord_x,        // 2^-28 px
  output logic signed [43:0]      coord_y,        // 2^-28 px
  output logic signed [44:0]      coord_w,        // 2^-40

  input  logic                    scan_en
);

  localparam int XY_WIDTH = 44;
  localparam int W_WIDTH = 45;
  localparam int OFFSET_SHIFT = H_LINEAR_FRAC - H_OFFSET_FRAC;
  localparam int W_OFFSET_SHIFT = H_PROJECTIVE_FRAC - H_LINEAR_FRAC;

  camera_settings_t settings [2];
  logic [9:0] row_index [2];

  assign settings[0] = active_left;
  assign settings[1] = active_right;
  assign row_index[0] = row_index_left;
  assign row_index[1] = row_index_right;

  // SHARED STEP REGISTERS
  // X and Y follow W by XY_LAG cycles, so the reciprocal of W is ready when they reach the projection.
  localparam int XY_LAG = 6;

  logic step_camera;
  logic step_load;
  logic step_issue;
  logic lag_load [XY_LAG];
  logic lag_issue [XY_LAG];
  logic xy_step_load;
  logic xy_step_issue;
  logic signed [XY_WIDTH-1:0] step_x;
  logic signed [XY_WIDTH-1:0] step_y;
  logic signed [W_WIDTH-1:0] step_w;
  logic signed [XY_WIDTH-1:0] step_increment_x;
  logic signed [XY_WIDTH-1:0] step_increment_y;
  logic signed [W_WIDTH-1:0] step_increment_w;
  logic signed [XY_WIDTH-1:0] sum_x;
  logic signed [XY_WIDTH-1:0] sum_y;
  logic signed [W_WIDTH-1:0] sum_w;

  genvar c;
  generate
    for (c = 0; c < 2; c++) begin : g_camera

      // PER-CAMERA STATE
      // The row-start registers hold the first pixel of the next row, so a row start only copies them.
      logic pending;
      logic busy;
      logic zero;
      logic [9:0] column;
      logic [9:0] row;
      logic signed [XY_WIDTH-1:0] pixel_x;
      logic signed [XY_WIDTH-1:0] pixel_y;
      logic signed [W_WIDTH-1:0] pixel_w;
      logic signed [XY_WIDTH-1:0] next_x;
      logic signed [XY_WIDTH-1:0] next_y;
      logic signed [W_WIDTH-1:0] next_w;
      logic own;
      logic load;
      logic issue;

      // ROW CONTROL
      // A row start waits for the camera's own cycle, which loads the row; issuing starts in the next one.
      // Through reciprocal and distortion, a row_start in cycle t gives the first src_tag.valid in cycle
      // t + 25 (t in the other camera's phase) or t + 26 (t in the camera's own phase).
      assign own = (phase == 1'(c));
      assign load = own && pending;
      assign issue = own && !pending && busy;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending <= 1'b0;
          busy <= 1'b0;
          zero <= 1'b0;
          column <= '0;
          row <= '0;
        end else if (row_start[c]) begin
          pending <= 1'b1;
          busy <= 1'b0;
          zero <= (row_index[c] == 10'd0);
          row <= row_index[c];
        end else if (load) begin
          pending <= 1'b0;
          busy <= 1'b1;
          column <= '0;
        end else if (issue) begin
          busy <= (column != 10'd1023);
          column <= column + 10'd1;
        end
      end

      // ADDER OPERANDS
      logic signed [XY_WIDTH-1:0] base_x;
      logic signed [XY_WIDTH-1:0] base_y;
      logic signed [W_WIDTH-1:0] base_w;
      logic signed [XY_WIDTH-1:0] operand_x;
      logic signed [XY_WIDTH-1:0] operand_y;
      logic signed [W_WIDTH-1:0] operand_w;
      logic signed [XY_WIDTH-1:0] increment_x;
      logic signed [XY_WIDTH-1:0] increment_y;
      logic signed [W_WIDTH-1:0] increment_w;

      assign base_x = zero ? XY_WIDTH'($signed(settings[c].h[2])) <<< OFFSET_SHIFT : next_x;
      assign base_y = zero ? XY_WIDTH'($signed(settings[c].h[5])) <<< OFFSET_SHIFT : next_y;
      assign base_w = zero ? W_WIDTH'($signed(settings[c].h[8])) <<< W_OFFSET_SHIFT : next_w;
      assign operand_x = lag_load[XY_LAG-1] ? base_x : pixel_x;
      assign operand_y = lag_load[XY_LAG-1] ? base_y : pixel_y;
      assign operand_w = pending ? base_w : pixel_w;
      assign increment_x = XY_WIDTH'($signed(lag_load[XY_LAG-1] ? settings[c].h[1] : settings[c].h[0]));
      assign increment_y = XY_WIDTH'($signed(lag_load[XY_LAG-1] ? settings[c].h[4] : settings[c].h[3]));
      assign increment_w = W_WIDTH'($signed(pending ? settings[c].h[7] : settings[c].h[6]));

      // ACCUMULATORS
      // Written one cycle after their camera's own cycle, in time for its next one.
      always_ff @(posedge clk) begin
        if (step_camera == 1'(c) && step_load) begin
          pixel_w <= step_w;
        end else if (step_camera == 1'(c) && step_issue) begin
          pixel_w <= sum_w;
        end
        if (step_camera == 1'(c) && xy_step_load) begin
          pixel_x <= step_x;
          pixel_y <= step_y;
        end else if (step_camera == 1'(c) && xy_step_issue) begin
          pixel_x <= sum_x;
          pixel_y <= sum_y;
        end
      end

      // ROW-START REGISTERS
      // Loaded once a row, so they are clocked only in that cycle.
      logic row_w_clk;
      logic row_xy_clk;

      clock_gate u_clock_gate_row_w (
        .CLK(clk),
        .EN(step_camera == 1'(c) && step_load),
        .TE(scan_en),
        .GCLK(row_w_clk)
      );

      clock_gate u_clock_gate_row_xy (
        .CLK(clk),
        .EN(step_camera == 1'(c) && xy_step_load),
        .TE(scan_en),
        .GCLK(row_xy_clk)
      );

      always_ff @(posedge row_w_clk) begin
        next_w <= sum_w;
      end

      always_ff @(posedge row_xy_clk) begin
        next_x <= sum_x;
        next_y <= sum_y;
      end

    end
  endgenerate

  // SHARED STEP
  // Only the camera of the current phase can load or issue, so both share one adder per coordinate.
  logic [9:0] issue_row;
  logic [9:0] issue_column;

  assign issue_row = phase ? g_camera[1].row : g_camera[0].row;
  assign issue_column = phase ? g_camera[1].column : g_camera[0].column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_camera <= 1'b0;
      step_load <= 1'b0;
      step_issue <= 1'b0;
      xy_step_load <= 1'b0;
      xy_step_issue <= 1'b0;
      for (int i = 0; i < XY_LAG; i++) begin
        lag_load[i] <= 1'b0;
        lag_issue[i] <= 1'b0;
      end
      coord_tag <= '0;
    end else begin
      step_camera <= phase;
      step_load <= phase ? g_camera[1].load : g_camera[0].load;
      step_issue <= phase ? g_camera[1].issue : g_camera[0].issue;
      lag_load[0] <= phase ? g_camera[1].load : g_camera[0].load;
      lag_issue[0] <= phase ? g_camera[1].issue : g_camera[0].issue;
      for (int i = 1; i < XY_LAG; i++) begin
        lag_load[i] <= lag_load[i-1];
        lag_issue[i] <= lag_issue[i-1];
      end
      xy_step_load <= lag_load[XY_LAG-1];
      xy_step_issue <= lag_issue[XY_LAG-1];
      coord_tag.valid <= phase ? g_camera[1].issue : g_camera[0].issue;
      coord_tag.cam <= phase;
      coord_tag.first <= (issue_row == 10'd0) && (issue_column == 10'd0);
      coord_tag.last <= (issue_column == 10'd1023);
      coord_tag.row <= issue_row;
    end
  end

  always_ff @(posedge clk) begin
    step_x <= phase ? g_camera[1].operand_x : g_camera[0].operand_x;
    step_y <= phase ? g_camera[1].operand_y : g_camera[0].operand_y;
    step_w <= phase ? g_camera[1].operand_w : g_camera[0].operand_w;
    step_increment_x <= phase ? g_camera[1].increment_x : g_camera[0].increment_x;
    step_increment_y <= phase ? g_camera[1].increment_y : g_camera[0].increment_y;
    step_increment_w <= phase ? g_camera[1].increment_w : g_camera[0].increment_w;
  end

  assign sum_x = step_x + step_increment_x;
  assign sum_y = step_y + step_increment_y;
  assign sum_w = step_w + step_increment_w;

  // OUTPUT
  // The step register holds the pixel before its column step, which is the issued value. coord_x and
  // coord_y of a pixel come XY_LAG cycles after its coord_tag and coord_w.
  assign coord_x = step_x;
  assign coord_y = step_y;
  assign coord_w = step_w;

endmodule
