// APB register file with the settings image, status and interrupt in the pclk domain, the settings behind a clock gate.
module apb_regs
  import sumbawa_pkg::*;
(
  input  logic             pclk,
  input  logic             preset_n,          // synchronized presetn
  input  logic             apb_sel,
  input  logic             apb_enable,
  input  logic             apb_write,
  input  logic [11:0]      apb_addr,
  input  logic [31:0]      apb_wdata,
  output logic [31:0]      apb_rdata,
  output logic             apb_ready,
  output logic             apb_slverr,
  output logic             irq,

  output settings_t        settings,
  output logic             commit_write,
  output logic             clear_stats_write,
  input  logic             commit_pending,
  input  logic             core_settings_valid,
  input  logic             settings_lost,     // pulse
  input  logic [10:3]      core_events,       // pulses, STATUS bit positions
  input  logic [9:0][31:0] core_registers,    // 0x100 to 0x124

  input  logic             scan_en
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID = ADDR_ID[11:2];
  localparam logic [9:0] WORD_CTRL = ADDR_CTRL[11:2];
  localparam logic [9:0] WORD_STATUS = ADDR_STATUS[11:2];
  localparam logic [9:0] WORD_IRQ_ENABLE = ADDR_IRQ_ENABLE[11:2];
  localparam logic [9:0] WORD_LINE_PERIOD = ADDR_LINE_PERIOD[11:2];
  localparam logic [9:0] WORD_FRAME_SIZE = ADDR_FRAME_SIZE[11:2];
  localparam logic [9:0] WORD_HL0 = ADDR_HL0[11:2];
  localparam logic [9:0] WORD_KL1 = ADDR_KL1[11:2];
  localparam logic [9:0] WORD_KL2 = ADDR_KL2[11:2];
  localparam logic [9:0] WORD_CXL = ADDR_CXL[11:2];
  localparam logic [9:0] WORD_CYL = ADDR_CYL[11:2];
  localparam logic [9:0] WORD_HR0 = ADDR_HR0[11:2];
  localparam logic [9:0] WORD_KR1 = ADDR_KR1[11:2];
  localparam logic [9:0] WORD_KR2 = ADDR_KR2[11:2];
  localparam logic [9:0] WORD_CXR = ADDR_CXR[11:2];
  localparam logic [9:0] WORD_CYR = ADDR_CYR[11:2];
  localparam logic [9:0] WORD_FOCAL = ADDR_FOCAL[11:2];
  localparam logic [9:0] WORD_FOCAL_INV = ADDR_FOCAL_INV[11:2];
  localparam logic [9:0] WORD_RCX = ADDR_RCX[11:2];
  localparam logic [9:0] WORD_RCY = ADDR_RCY[11:2];
  localparam logic [9:0] WORD_MEAS_NOISE = ADDR_MEAS_NOISE[11:2];
  localparam logic [9:0] WORD_PROC_NOISE = ADDR_PROC_NOISE[11:2];
  localparam logic [9:0] WORD_INIT_COV = ADDR_INIT_COV[11:2];
  localparam logic [9:0] WORD_CORE_FIRST = ADDR_OOW_L[11:2];

  function automatic settings_t settings_reset();
    settings_t value;
    value = '0;
    value.frame.line_period = LINE_PERIOD_RESET;
    value.frame.frame_lines = FRAME_LINES_RESET;
    value.frame.active_rows = ACTIVE_ROWS_RESET;
    value.left.h[0] = H_ONE;
    value.left.h[4] = H_ONE;
    value.left.h[8] = H_ONE;
    value.right.h[0] = H_ONE;
    value.right.h[4] = H_ONE;
    value.right.h[8] = H_ONE;
    value.ekf.focal = FOCAL_RESET;
    value.ekf.focal_inv = FOCAL_INV_RESET;
    value.ekf.rcx = RCX_RESET;
    value.ekf.rcy = RCY_RESET;
    return value;
  endfunction

  localparam settings_t SETTINGS_RESET = settings_reset();

  function automatic logic is_settings_word(logic [9:0] word);
    logic found;
    found = 1'b0;
    if (word == WORD_LINE_PERIOD || word == WORD_FRAME_SIZE) found = 1'b1;
    if (word >= WORD_HL0 && word <= WORD_CYL) found = 1'b1;
    if (word >= WORD_HR0 && word <= WORD_CYR) found = 1'b1;
    if (word >= WORD_FOCAL && word <= WORD_INIT_COV) found = 1'b1;
    return found;
  endfunction

  // ACCESS DECODE
  logic [9:0] word;
  logic access;
  logic write_access;
  logic settings_word;

  assign word = apb_addr[11:2];
  assign access = apb_sel && apb_enable && !apb_ready;
  assign write_access = access && apb_write;
  assign settings_word = is_settings_word(word);

  assign commit_write = write_access && word == WORD_CTRL && apb_wdata[0];
  assign clear_stats_write = write_access && word == WORD_CTRL && apb_wdata[1];

  // HANDSHAKE AND ERROR
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready <= access;
      apb_slverr <= write_access && settings_word && commit_pending;
    end
  end

  // SETTINGS REGISTERS
  // The settings clear is held back two pclk edges behind presetn, so that a commit copy
  // that the core had already started when presetn arrived still reads the old values.
  logic [1:0] preset_delay;
  logic settings_clear;
  logic settings_write;

  always_ff @(posedge pclk) begin
    preset_delay <= {preset_delay[0], preset_n};
  end

  assign settings_clear = !preset_delay[1] && !preset_n;
  assign settings_write = write_access && settings_word && !commit_pending;

  // The settings image is clocked only by its clear and its writes.
  logic settings_clk;

  clock_gate u_clock_gate_settings (
    .CLK(pclk),
    .EN(settings_clear || settings_write),
    .TE(scan_en),
    .GCLK(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (settings_clear) begin
      settings <= SETTINGS_RESET;
    end else begin
      if (word == WORD_LINE_PERIOD) settings.frame.line_period <= apb_wdata[11:0];
      if (word == WORD_FRAME_SIZE) settings.frame.frame_lines <= apb_wdata[9:0];
      if (word == WORD_FRAME_SIZE) settings.frame.active_rows <= apb_wdata[25:16];
      for (int i = 0; i < 9; i++) begin
        if (word == WORD_HL0 + 10'(i)) settings.left.h[i] <= apb_wdata;
        if (word == WORD_HR0 + 10'(i)) settings.right.h[i] <= apb_wdata;
      end
      if (word == WORD_KL1) settings.left.k1 <= apb_wdata;
      if (word == WORD_KL2) settings.left.k2 <= apb_wdata;
      if (word == WORD_CXL) settings.left.cx <= apb_wdata;
      if (word == WORD_CYL) settings.left.cy <= apb_wdata;
      if (word == WORD_KR1) settings.right.k1 <= apb_wdata;
      if (word == WORD_KR2) settings.right.k2 <= apb_wdata;
      if (word == WORD_CXR) settings.right.cx <= apb_wdata;
      if (word == WORD_CYR) settings.right.cy <= apb_wdata;
      if (word == WORD_FOCAL) settings.ekf.focal <= apb_wdata;
      if (word == WORD_FOCAL_INV) settings.ekf.focal_inv <= apb_wdata;
      if (word == WORD_RCX) settings.ekf.rcx <= apb_wdata;
      if (word == WORD_RCY) settings.ekf.rcy <= apb_wdata;
      if (word == WORD_MEAS_NOISE) settings.ekf.meas_noise <= apb_wdata;
      if (word == WORD_PROC_NOISE) settings.ekf.proc_noise <= apb_wdata;
      if (word == WORD_INIT_COV) settings.ekf.init_cov <= apb_wdata;
    end
  end

  // STATUS AND INTERRUPT
  logic [10:2] status_sticky;
  logic [10:2] irq_enable;
  logic [10:2] status_clear;
  logic [31:0] status_word;

  assign status_clear = (write_access && word == WORD_STATUS) ? apb_wdata[10:2] : '0;
  assign status_word = {21'b0, status_sticky, core_settings_valid, commit_pending};

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      status_sticky <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | {core_events, settings_lost};
      if (write_access && word == WORD_IRQ_ENABLE) irq_enable <= apb_wdata[10:2];
      irq <= |(status_sticky & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {31'b0, commit_pending};
      WORD_STATUS: read_value = status_word;
      WORD_IRQ_ENABLE: read_value = {21'b0, irq_enable, 2'b0};
      WORD_LINE_PERIOD: read_value = {20'b0, settings.frame.line_period};
      WORD_FRAME_SIZE: read_value = {6'b0, settings.frame.active_rows, 6'b0, settings.frame.frame_lines};
      WORD_KL1: read_value = settings.left.k1;
      WORD_KL2: read_value = settings.left.k2;
      WORD_CXL: read_value = settings.left.cx;
      WORD_CYL: read_value = settings.left.cy;
      WORD_KR1: read_value = settings.right.k1;
      WORD_KR2: read_value = settings.right.k2;
      WORD_CXR: read_value = settings.right.cx;
      WORD_CYR: read_value = settings.right.cy;
      WORD_FOCAL: read_value = settings.ekf.focal;
      WORD_FOCAL_INV: read_value = settings.ekf.focal_inv;
      WORD_RCX: read_value = settings.ekf.rcx;
      WORD_RCY: read_value = settings.ekf.rcy;
      WORD_MEAS_NOISE: read_value = settings.ekf.meas_noise;
      WORD_PROC_NOISE: read_value = settings.ekf.proc_noise;
      WORD_INIT_COV: read_value = settings.ekf.init_cov;
      default: read_value = '0;
    endcase
    for (int i = 0; i < 9; i++) begin
      if (word == WORD_HL0 + 10'(i)) read_value = settings.left.h[i];
      if (word == WORD_HR0 + 10'(i)) read_value = settings.right.h[i];
    end
    for (int i = 0; i < 10; i++) begin
      if (word == WORD_CORE_FIRST + 10'(i)) read_value = core_registers[i];
    end
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_rdata <= '0;
    end else if (access && !apb_write) begin
      apb_rdata <= read_value;
    end
  end

endmodule
