// Homography stepping for both cameras, one output pixel per camera every second cycle.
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
  output logic signed [44:0]      coord_w         // 2^-40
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

  genvar c;
  generate
    for (c = 0; c < 2; c++) begin : g_camera

      // PER-CAMERA STATE
      // The row-start registers hold the first pixel of the next row, so a row start only copies them.
      logic busy;
      logic [9:0] column;
      logic [9:0] row;
      logic signed [XY_WIDTH-1:0] pixel_x;
      logic signed [XY_WIDTH-1:0] pixel_y;
      logic signed [W_WIDTH-1:0] pixel_w;
      logic signed [XY_WIDTH-1:0] next_x;
      logic signed [XY_WIDTH-1:0] next_y;
      logic signed [W_WIDTH-1:0] next_w;

      logic signed [XY_WIDTH-1:0] step_x;
      logic signed [XY_WIDTH-1:0] step_y;
      logic signed [W_WIDTH-1:0] step_w;
      logic signed [XY_WIDTH-1:0] row_step_x;
      logic signed [XY_WIDTH-1:0] row_step_y;
      logic signed [W_WIDTH-1:0] row_step_w;
      logic signed [XY_WIDTH-1:0] origin_x;
      logic signed [XY_WIDTH-1:0] origin_y;
      logic signed [W_WIDTH-1:0] origin_w;
      logic signed [XY_WIDTH-1:0] start_x;
      logic signed [XY_WIDTH-1:0] start_y;
      logic signed [W_WIDTH-1:0] start_w;
      logic issue;

      // COEFFICIENTS
      assign step_x = XY_WIDTH'($signed(settings[c].h[0]));
      assign row_step_x = XY_WIDTH'($signed(settings[c].h[1]));
      assign origin_x = XY_WIDTH'($signed(settings[c].h[2])) <<< OFFSET_SHIFT;
      assign step_y = XY_WIDTH'($signed(settings[c].h[3]));
      assign row_step_y = XY_WIDTH'($signed(settings[c].h[4]));
      assign origin_y = XY_WIDTH'($signed(settings[c].h[5])) <<< OFFSET_SHIFT;
      assign step_w = W_WIDTH'($signed(settings[c].h[6]));
      assign row_step_w = W_WIDTH'($signed(settings[c].h[7]));
      assign origin_w = W_WIDTH'($signed(settings[c].h[8])) <<< W_OFFSET_SHIFT;

      // ROW START
      assign start_x = (row_index[c] == 10'd0) ? origin_x : next_x;
      assign start_y = (row_index[c] == 10'd0) ? origin_y : next_y;
      assign start_w = (row_index[c] == 10'd0) ? origin_w : next_w;

      assign issue = busy && (phase == 1'(c));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy <= 1'b0;
          column <= '0;
          row <= '0;
        end else if (row_start[c]) begin
          busy <= 1'b1;
          column <= '0;
          row <= row_index[c];
        end else if (issue) begin
          busy <= (column != 10'd1023);
          column <= column + 10'd1;
        end
      end

      // ACCUMULATORS
      always_ff @(posedge clk) begin
        if (row_start[c]) begin
          pixel_x <= start_x;
          pixel_y <= start_y;
          pixel_w <= start_w;
          next_x <= start_x + row_step_x;
          next_y <= start_y + row_step_y;
          next_w <= start_w + row_step_w;
        end else if (issue) begin
          pixel_x <= pixel_x + step_x;
          pixel_y <= pixel_y + step_y;
          pixel_w <= pixel_w + step_w;
        end
      end

    end
  endgenerate

  // ISSUE
  logic camera;
  logic issue_now;
  logic [9:0] issue_row;
  logic [9:0] issue_column;

  assign camera = phase;
  assign issue_now = camera ? (g_camera[1].busy && !row_start[1]) : (g_camera[0].busy && !row_start[0]);
  assign issue_row = camera ? g_camera[1].row : g_camera[0].row;
  assign issue_column = camera ? g_camera[1].column : g_camera[0].column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_tag <= '0;
    end else begin
      coord_tag.valid <= issue_now;
      coord_tag.cam <= camera;
      coord_tag.first <= (issue_row == 10'd0) && (issue_column == 10'd0);
      coord_tag.last <= (issue_column == 10'd1023);
      coord_tag.row <= issue_row;
    end
  end

  always_ff @(posedge clk) begin
    coord_x <= camera ? g_camera[1].pixel_x : g_camera[0].pixel_x;
    coord_y <= camera ? g_camera[1].pixel_y : g_camera[0].pixel_y;
    coord_w <= camera ? g_camera[1].pixel_w : g_camera[0].pixel_w;
  end

endmodule
