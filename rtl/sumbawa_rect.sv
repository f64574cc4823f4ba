// Stereo rectifier and extrinsic tracker, top level.
module sumbawa_rect
  import sumbawa_pkg::*;
#(
  parameter int FRAC_BITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [7:0]  isp_l_tdata,
  input  logic        isp_l_tvalid,
  input  logic        isp_l_tuser,
  input  logic        isp_l_tlast,
  input  logic [7:0]  isp_r_tdata,
  input  logic        isp_r_tvalid,
  input  logic        isp_r_tuser,
  input  logic        isp_r_tlast,

  output logic [7:0]  rect_l_tdata,
  output logic        rect_l_tvalid,
  output logic        rect_l_tuser,
  output logic        rect_l_tlast,
  output logic [7:0]  rect_r_tdata,
  output logic        rect_r_tvalid,
  output logic        rect_r_tuser,
  output logic        rect_r_tlast,

  input  logic [95:0] pt_in,
  output logic [95:0] pt_out,

  input  logic [63:0] feat_data,
  input  logic        feat_valid,
  input  logic        feat_last,
  output logic        feat_ready,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SRC_WIDTH = FRAC_BITS + 14;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_reset_core (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  reset_sync u_reset_apb (
    .clk(pclk),
    .async_rst_n(presetn),
    .test_mode(test_mode),
    .sync_rst_n(apb_rst_n)
  );

  // CYCLE PARITY
  logic phase;                               // 0 left cycle, 1 right cycle

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // SCAN
  // Chains are stitched in layout, so the RTL leaves the scan inputs open.
  assign scan_out = '0;

  // PASS-THROUGH
  pass_through u_pass_through (
    .clk(clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // REGISTERS AND SETTINGS
  settings_t settings;
  settings_t staged;
  camera_settings_t [1:0] camera_settings;
  frame_settings_t [1:0] frame_settings;
  logic [1:0] settings_valid;
  logic commit_write;
  logic clear_stats_write;
  logic commit_pending;
  logic core_settings_valid;
  logic settings_lost;
  logic [10:3] core_events;
  logic [9:0][31:0] core_registers;
  logic right_load;
  logic right_commit_load;
  logic shadow_taken;
  logic clear_stats;

  logic [1:0] load_point;
  logic [1:0] row_start;
  logic [1:0][9:0] row_index;
  logic [1:0] frame_active;
  logic [1:0] frame_done;
  logic [1:0] frame_sent;
  logic [1:0] oow;
  logic [1:0] line_err;
  logic [1:0] frame_err;

  logic [8:0][31:0] shadow_h;
  logic shadow_valid;
  logic deadline_miss;
  logic ekf_abort;
  logic record_drop;
  logic ekf_done;
  logic [31:0] record_drops;
  logic [31:0] ekf_aborts;
  logic [31:0] ekf_max_cycles;
  logic [2:0][31:0] theta;
  logic [8:0] record_count;

  apb_regs u_apb_regs (
    .pclk(pclk),
    .preset_n(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .settings(settings),
    .commit_write(commit_write),
    .clear_stats_write(clear_stats_write),
    .commit_pending(commit_pending),
    .core_settings_valid(core_settings_valid),
    .settings_lost(settings_lost),
    .core_events(core_events),
    .core_registers(core_registers)
  );

  settings_sync u_settings_sync (
    .pclk(pclk),
    .preset_n(apb_rst_n),
    .settings(settings),
    .commit_write(commit_write),
    .clear_stats_write(clear_stats_write),
    .commit_pending(commit_pending),
    .core_settings_valid(core_settings_valid),
    .settings_lost(settings_lost),
    .core_events(core_events),
    .core_registers(core_registers),
    .clk(clk),
    .rst_n(core_rst_n),
    .staged(staged),
    .camera_settings(camera_settings),
    .frame_settings(frame_settings),
    .settings_valid(settings_valid),
    .load_point(load_point),
    .right_load(right_load),
    .right_commit_load(right_commit_load),
    .shadow_taken(shadow_taken),
    .shadow_h(shadow_h),
    .shadow_valid(shadow_valid),
    .clear_stats(clear_stats),
    .frame_sent(frame_sent),
    .oow(oow),
    .line_err(line_err),
    .frame_err(frame_err),
    .deadline_miss(deadline_miss),
    .ekf_abort(ekf_abort),
    .record_drop(record_drop),
    .ekf_done(ekf_done),
    .record_drops(record_drops),
    .ekf_aborts(ekf_aborts),
    .ekf_max_cycles(ekf_max_cycles),
    .theta(theta),
    .record_count(record_count)
  );

  // CLOCK GATES
  logic rect_clk;
  logic store_clk;
  logic filter_clk;
  logic store_clock_enable;
  logic filter_clock_enable;

  clock_gate u_gate_rect (
    .CLK(clk),
    .EN(|frame_active),
    .TE(scan_en),
    .GCLK(rect_clk)
  );

  clock_gate u_gate_store (
    .CLK(clk),
    .EN(store_clock_enable),
    .TE(scan_en),
    .GCLK(store_clk)
  );

  clock_gate u_gate_filter (
    .CLK(clk),
    .EN(filter_clock_enable),
    .TE(scan_en),
    .GCLK(filter_clk)
  );

  // FRAME TIMING AND LINE BUFFERS
  logic [1:0] wr_en;
  logic [1:0][1:0] wr_bank;
  logic [1:0][8:0] wr_addr;
  logic [1:0][63:0] wr_data;
  logic [1:0] rd_en;
  logic [1:0][3:0][8:0] rd_addr;
  logic [1:0][2:0] rd_select;
  logic [1:0][3:0][1:0][7:0] candidates;

  frame_timer u_frame_timer_l (
    .clk(clk),
    .rst_n(core_rst_n),
    .isp_tvalid(isp_l_tvalid),
    .isp_tuser(isp_l_tuser),
    .settings(frame_settings[0]),
    .settings_valid(settings_valid[0]),
    .load_point(load_point[0]),
    .row_start(row_start[0]),
    .row_index(row_index[0]),
    .frame_active(frame_active[0]),
    .frame_done(frame_done[0])
  );

  frame_timer u_frame_timer_r (
    .clk(clk),
    .rst_n(core_rst_n),
    .isp_tvalid(isp_r_tvalid),
    .isp_tuser(isp_r_tuser),
    .settings(frame_settings[1]),
    .settings_valid(settings_valid[1]),
    .load_point(load_point[1]),
    .row_start(row_start[1]),
    .row_index(row_index[1]),
    .frame_active(frame_active[1]),
    .frame_done(frame_done[1])
  );

  line_writer #(.CAMERA(1'b0)) u_line_writer_l (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .isp_tdata(isp_l_tdata),
    .isp_tvalid(isp_l_tvalid),
    .isp_tuser(isp_l_tuser),
    .isp_tlast(isp_l_tlast),
    .wr_en(wr_en[0]),
    .wr_bank(wr_bank[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .line_err(line_err[0]),
    .frame_err(frame_err[0])
  );

  line_writer #(.CAMERA(1'b1)) u_line_writer_r (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .isp_tdata(isp_r_tdata),
    .isp_tvalid(isp_r_tvalid),
    .isp_tuser(isp_r_tuser),
    .isp_tlast(isp_r_tlast),
    .wr_en(wr_en[1]),
    .wr_bank(wr_bank[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .line_err(line_err[1]),
    .frame_err(frame_err[1])
  );

  line_buffer u_line_buffer_l (
    .clk(clk),
    .wr_en(wr_en[0]),
    .wr_bank(wr_bank[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr[0]),
    .rd_select(rd_select[0]),
    .candidates(candidates[0])
  );

  line_buffer u_line_buffer_r (
    .clk(clk),
    .wr_en(wr_en[1]),
    .wr_bank(wr_bank[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr[1]),
    .rd_select(rd_select[1]),
    .candidates(candidates[1])
  );

  // COORDINATE PATH
  tag_t coord_tag;
  logic signed [43:0] coord_x;
  logic signed [43:0] coord_y;
  logic signed [44:0] coord_w;
  tag_t recip_tag;
  logic recip_valid;
  logic [FRAC_BITS+14:0] recip_value;
  logic signed [FRAC_BITS+15:0] recip_x;
  logic signed [FRAC_BITS+15:0] recip_y;
  tag_t src_tag;
  logic signed [SRC_WIDTH-1:0] src_x;
  logic signed [SRC_WIDTH-1:0] src_y;

  coord_gen u_coord_gen (
    .clk(rect_clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .row_start(row_start),
    .row_index_left(row_index[0]),
    .row_index_right(row_index[1]),
    .active_left(camera_settings[0]),
    .active_right(camera_settings[1]),
    .coord_tag(coord_tag),
    .coord_x(coord_x),
    .coord_y(coord_y),
    .coord_w(coord_w)
  );

  reciprocal #(.FRAC_BITS(FRAC_BITS)) u_reciprocal (
    .clk(rect_clk),
    .rst_n(core_rst_n),
    .coord_tag(coord_tag),
    .coord_x(coord_x),
    .coord_y(coord_y),
    .coord_w(coord_w),
    .recip_tag(recip_tag),
    .recip_valid(recip_valid),
    .recip_value(recip_value),
    .recip_x(recip_x),
    .recip_y(recip_y)
  );

  distortion #(.FRAC_BITS(FRAC_BITS)) u_distortion (
    .clk(rect_clk),
    .rst_n(core_rst_n),
    .active_left(camera_settings[0]),
    .active_right(camera_settings[1]),
    .recip_tag(recip_tag),
    .recip_valid(recip_valid),
    .recip_value(recip_value),
    .recip_x(recip_x),
    .recip_y(recip_y),
    .src_tag(src_tag),
    .src_x(src_x),
    .src_y(src_y)
  );

  // PIXEL PATH
  tag_t fetch_tag;
  logic [FRAC_BITS-1:0] fetch_fx;
  logic [FRAC_BITS-1:0] fetch_fy;
  logic [2:0] fetch_order;
  logic [1:0] fetch_outside;
  logic fetch_oow;
  tag_t out_tag;
  logic [7:0] out_pixel;

  bank_fetch #(.FRAC_BITS(FRAC_BITS)) u_bank_fetch (
    .clk(rect_clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .active_rows({frame_settings[1].active_rows, frame_settings[0].active_rows}),
    .src_tag(src_tag),
    .src_x(src_x),
    .src_y(src_y),
    .rd_en_l(rd_en[0]),
    .rd_addr_l(rd_addr[0]),
    .rd_select_l(rd_select[0]),
    .rd_en_r(rd_en[1]),
    .rd_addr_r(rd_addr[1]),
    .rd_select_r(rd_select[1]),
    .fetch_tag(fetch_tag),
    .fetch_fx(fetch_fx),
    .fetch_fy(fetch_fy),
    .fetch_order(fetch_order),
    .fetch_outside(fetch_outside),
    .fetch_oow(fetch_oow),
    .oow(oow)
  );

  bilinear #(.FRAC_BITS(FRAC_BITS)) u_bilinear (
    .clk(rect_clk),
    .rst_n(core_rst_n),
    .candidates_l(candidates[0]),
    .candidates_r(candidates[1]),
    .fetch_tag(fetch_tag),
    .fetch_fx(fetch_fx),
    .fetch_fy(fetch_fy),
    .fetch_order(fetch_order),
    .fetch_outside(fetch_outside),
    .fetch_oow(fetch_oow),
    .out_tag(out_tag),
    .out_pixel(out_pixel)
  );

  rect_out #(.CAMERA(1'b0)) u_rect_out_l (
    .clk(clk),
    .rst_n(core_rst_n),
    .pixel_tag(out_tag),
    .pixel(out_pixel),
    .active_rows(frame_settings[0].active_rows),
    .rect_tdata(rect_l_tdata),
    .rect_tvalid(rect_l_tvalid),
    .rect_tuser(rect_l_tuser),
    .rect_tlast(rect_l_tlast),
    .frame_sent(frame_sent[0])
  );

  rect_out #(.CAMERA(1'b1)) u_rect_out_r (
    .clk(clk),
    .rst_n(core_rst_n),
    .pixel_tag(out_tag),
    .pixel(out_pixel),
    .active_rows(frame_settings[1].active_rows),
    .rect_tdata(rect_r_tdata),
    .rect_tvalid(rect_r_tvalid),
    .rect_tuser(rect_r_tuser),
    .rect_tlast(rect_r_tlast),
    .frame_sent(frame_sent[1])
  );

  // FEATURE RECORDS AND FILTER
  logic filter_active;
  logic frame_end;
  logic read_enable;
  logic [7:0] read_address;
  logic [63:0] read_data;
  logic build_start;
  logic build_cancel;
  logic build_done;
  logic signed [39:0] build_a;               // rebuild operands on filter multiplier 0
  logic signed [23:0] build_b;
  logic signed [63:0] build_product;

  feature_store u_feature_store (
    .clk(clk),
    .gclk(store_clk),
    .rst_n(core_rst_n),
    .feat_data(feat_data),
    .feat_valid(feat_valid),
    .feat_last(feat_last),
    .feat_ready(feat_ready),
    .filter_active(filter_active),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .clear_stats(clear_stats),
    .clock_enable(store_clock_enable),
    .frame_end(frame_end),
    .record_count(record_count),
    .record_drop(record_drop),
    .record_drops(record_drops)
  );

  ekf u_ekf (
    .clk(clk),
    .gclk(filter_clk),
    .rst_n(core_rst_n),
    .settings(staged.ekf),
    .frame_end(frame_end),
    .frame_records(record_count),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .right_load(right_load),
    .right_commit_load(right_commit_load),
    .shadow_taken(shadow_taken),
    .right_frame_done(frame_done[1]),
    .clear_stats(clear_stats),
    .build_start(build_start),
    .build_cancel(build_cancel),
    .build_done(build_done),
    .build_a(build_a),
    .build_b(build_b),
    .build_product(build_product),
    .active(filter_active),
    .clock_enable(filter_clock_enable),
    .theta(theta),
    .shadow_valid(shadow_valid),
    .deadline_miss(deadline_miss),
    .ekf_abort(ekf_abort),
    .ekf_done(ekf_done),
    .ekf_aborts(ekf_aborts),
    .ekf_max_cycles(ekf_max_cycles)
  );

  homography_build u_homography_build (
    .clk(filter_clk),
    .rst_n(core_rst_n),
    .start(build_start),
    .cancel(build_cancel),
    .theta(theta),
    .h_cal(staged.right.h),
    .focal(staged.ekf.focal),
    .focal_inv(staged.ekf.focal_inv),
    .mul_a(build_a),
    .mul_b(build_b),
    .mul_p(build_product),
    .done(build_done),
    .shadow_h(shadow_h)
  );

endmodule
