// Register map, register formats and settings types shared by the units of sumbawa_rect.
package sumbawa_pkg;

  // IMAGE GEOMETRY
  localparam int LINE_PIXELS = 1024;
  localparam int WORD_PIXELS = 8;
  localparam int LINE_WORDS = LINE_PIXELS / WORD_PIXELS;
  localparam int WINDOW_ROWS = 16;
  localparam int OUTPUT_ROW_DELAY = 8;       // output row r starts with input line r + 8
  localparam int LOAD_LINE = 6;              // load point, two lines before output row 0
  localparam int MAX_RECORDS = 256;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_LINE_PERIOD = 12'h010;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h014;
  localparam logic [11:0] ADDR_HL0 = 12'h020;
  localparam logic [11:0] ADDR_KL1 = 12'h044;
  localparam logic [11:0] ADDR_KL2 = 12'h048;
  localparam logic [11:0] ADDR_CXL = 12'h04C;
  localparam logic [11:0] ADDR_CYL = 12'h050;
  localparam logic [11:0] ADDR_HR0 = 12'h060;
  localparam logic [11:0] ADDR_KR1 = 12'h084;
  localparam logic [11:0] ADDR_KR2 = 12'h088;
  localparam logic [11:0] ADDR_CXR = 12'h08C;
  localparam logic [11:0] ADDR_CYR = 12'h090;
  localparam logic [11:0] ADDR_FOCAL = 12'h0A0;
  localparam logic [11:0] ADDR_FOCAL_INV = 12'h0A4;
  localparam logic [11:0] ADDR_RCX = 12'h0A8;
  localparam logic [11:0] ADDR_RCY = 12'h0AC;
  localparam logic [11:0] ADDR_MEAS_NOISE = 12'h0B0;
  localparam logic [11:0] ADDR_PROC_NOISE = 12'h0B4;
  localparam logic [11:0] ADDR_INIT_COV = 12'h0B8;
  localparam logic [11:0] ADDR_SETTINGS_FIRST = 12'h010;
  localparam logic [11:0] ADDR_SETTINGS_LAST = 12'h0BC;
  localparam logic [11:0] ADDR_OOW_L = 12'h100;
  localparam logic [11:0] ADDR_OOW_R = 12'h104;
  localparam logic [11:0] ADDR_RECORD_DROPS = 12'h108;
  localparam logic [11:0] ADDR_EKF_ABORTS = 12'h10C;
  localparam logic [11:0] ADDR_EKF_MAX_CYCLES = 12'h110;
  localparam logic [11:0] ADDR_THETA0 = 12'h114;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h120;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h124;

  localparam logic [31:0] ID_VALUE = 32'h5245_4354;

  // STATUS BITS
  localparam int ST_COMMIT_PENDING = 0;
  localparam int ST_SETTINGS_VALID = 1;
  localparam int ST_SETTINGS_LOST = 2;
  localparam int ST_DEADLINE_MISS = 3;
  localparam int ST_EKF_ABORT = 4;
  localparam int ST_RECORD_DROP = 5;
  localparam int ST_LINE_ERR_L = 6;
  localparam int ST_LINE_ERR_R = 7;
  localparam int ST_FRAME_ERR_L = 8;
  localparam int ST_FRAME_ERR_R = 9;
  localparam int ST_EKF_DONE = 10;

  // REGISTER FORMATS (value = register * 2^-N)
  localparam int H_LINEAR_FRAC = 28;         // h00 h01 h10 h11 h22
  localparam int H_OFFSET_FRAC = 18;         // h02 h12
  localparam int H_PROJECTIVE_FRAC = 40;     // h20 h21
  localparam int K1_FRAC = 50;
  localparam int K2_FRAC = 70;
  localparam int CENTER_FRAC = 16;
  localparam int FOCAL_FRAC = 16;
  localparam int FOCAL_INV_FRAC = 40;
  localparam int VARIANCE_FRAC = 44;
  localparam int THETA_FRAC = 31;
  localparam int RECORD_FRAC = 4;

  // SETTINGS
  typedef struct packed {
    logic [8:0][31:0] h;                     // h00 h01 h02 h10 h11 h12 h20 h21 h22, h[0] = h00
    logic [31:0] k1;
    logic [31:0] k2;
    logic [31:0] cx;
    logic [31:0] cy;
  } camera_settings_t;

  typedef struct packed {
    logic [11:0] line_period;
    logic [9:0] frame_lines;
    logic [9:0] active_rows;
  } frame_settings_t;

  typedef struct packed {
    logic [31:0] focal;
    logic [31:0] focal_inv;
    logic [31:0] rcx;
    logic [31:0] rcy;
    logic [31:0] meas_noise;
    logic [31:0] proc_noise;
    logic [31:0] init_cov;
  } ekf_settings_t;

  typedef struct packed {
    frame_settings_t frame;
    camera_settings_t left;
    camera_settings_t right;
    ekf_settings_t ekf;
  } settings_t;

  // COORDINATE PATH TAG
  typedef struct packed {
    logic valid;
    logic cam;                               // 0 left, 1 right
    logic first;                             // row 0, column 0
    logic last;                              // column 1023
    logic [9:0] row;                         // output row
  } tag_t;

  // RESET VALUES OF THE SETTINGS REGISTERS
  localparam logic [31:0] H_ONE = 32'h1000_0000;
  localparam logic [11:0] LINE_PERIOD_RESET = 12'd2400;
  localparam logic [9:0] FRAME_LINES_RESET = 10'd800;
  localparam logic [9:0] ACTIVE_ROWS_RESET = 10'd768;
  localparam logic [31:0] FOCAL_RESET = 32'd800 << FOCAL_FRAC;
  localparam logic [31:0] FOCAL_INV_RESET = 32'd1374389535;   // 2^40 / 800
  localparam logic [31:0] RCX_RESET = 32'd512 << CENTER_FRAC;
  localparam logic [31:0] RCY_RESET = 32'd384 << CENTER_FRAC;

endpackage
