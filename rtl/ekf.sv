// Kalman pass over one frame of feature records: three rotation angles and their covariance.
module ekf
  import sumbawa_pkg::*;
(
  input  logic               clk,                // free-running core clock
  input  logic               gclk,               // filter clock, gated by clock_enable
  input  logic               rst_n,

  input  ekf_settings_t      settings,           // staged set
  input  logic               frame_end,          // feature store swapped
  input  logic [8:0]         frame_records,

  output logic               read_enable,
  output logic [7:0]         read_address,
  input  logic [63:0]        read_data,

  input  logic               right_load,
  input  logic               right_commit_load,
  input  logic               shadow_taken,
  input  logic               right_frame_done,
  input  logic               clear_stats,

  output logic               build_start,
  output logic               build_cancel,
  output logic               build_hold,
  input  logic               build_done,

  output logic               active,
  output logic               clock_enable,
  output logic [2:0][31:0]   theta,
  output logic               shadow_valid,
  output logic               deadline_miss,
  output logic               ekf_abort,
  output logic               ekf_done,
  output logic [31:0]        ekf_aborts,
  output logic [31:0]        ekf_max_cycles
);

  localparam logic [4:0] LAST_CYCLE = 5'd19;
  localparam logic signed [39:0] P_MAX = 40'sh7F_FFFF_FFFF;

  typedef enum logic [2:0] {
    IDLE,
    UPDATE,
    FINISH,
    LAUNCH,
    BUILD
  } phase_t;

  // SATURATION AND NORMALIZATION
  function automatic logic signed [23:0] sat24(input logic signed [111:0] value);
    if (value > 112'sd8388607) begin
      sat24 = 24'sh7F_FFFF;
    end else if (value < -112'sd8388608) begin
      sat24 = 24'sh80_0000;
    end else begin
      sat24 = value[23:0];
    end
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [111:0] value);
    if (value > 112'sd2147483647) begin
      sat32 = 32'sh7FFF_FFFF;
    end else if (value < -112'sd2147483648) begin
      sat32 = 32'sh8000_0000;
    end else begin
      sat32 = value[31:0];
    end
  endfunction

  function automatic logic signed [39:0] sat40(input logic signed [111:0] value);
    if (value > 112'sd549755813887) begin
      sat40 = 40'sh7F_FFFF_FFFF;
    end else if (value < -112'sd549755813888) begin
      sat40 = 40'sh80_0000_0000;
    end else begin
      sat40 = value[39:0];
    end
  endfunction

  // shift that moves the leading one of a positive value to bit 56
  function automatic logic [5:0] leading_shift(input logic [56:0] value);
    leading_shift = 6'd56;
    for (int i = 0; i < 57; i++) begin
      if (value[i]) begin
        leading_shift = 6'(56 - i);
      end
    end
  endfunction

  // shift that moves the leading magnitude bit to bit 52
  function automatic logic [5:0] vector_shift(input logic [52:0] magnitude);
    vector_shift = 6'd53;
    for (int i = 0; i < 53; i++) begin
      if (magnitude[i]) begin
        vector_shift = 6'(52 - i);
      end
    end
  endfunction

  // CONTROL, FREE CLOCK
  logic       start_pass;
  logic       finished;
  logic       discard;
  logic       load_delayed;
  logic       update_written;
  logic [4:0] interval;

  assign start_pass = frame_end && (frame_records != 9'd0) && !discard && !right_commit_load;
  assign clock_enable = active || start_pass || right_commit_load || shadow_taken;
  assign build_cancel = start_pass || right_commit_load;
  assign build_hold = right_load || load_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      discard <= 1'b0;
      shadow_valid <= 1'b0;
      load_delayed <= 1'b0;
      deadline_miss <= 1'b0;
      ekf_abort <= 1'b0;
      ekf_done <= 1'b0;
      ekf_aborts <= 32'd0;
      ekf_max_cycles <= 32'd0;
    end else begin
      load_delayed <= right_load;
      deadline_miss <= right_load && active && !right_commit_load;
      ekf_abort <= start_pass && active;
      ekf_done <= finished;

      if (right_commit_load) begin
        active <= 1'b0;
      end else if (start_pass) begin
        active <= 1'b1;
      end else if (finished) begin
        active <= 1'b0;
      end

      if (right_commit_load) begin
        discard <= 1'b1;
      end else if (right_frame_done) begin
        discard <= 1'b0;
      end

      if (right_commit_load) begin
        shadow_valid <= 1'b0;
      end else if (finished) begin
        shadow_valid <= 1'b1;
      end else if (shadow_taken) begin
        shadow_valid <= 1'b0;
      end

      if (clear_stats) begin
        ekf_aborts <= 32'd0;
      end else if (start_pass && active && ekf_aborts != 32'hFFFF_FFFF) begin
        ekf_aborts <= ekf_aborts + 32'd1;
      end

      if (clear_stats) begin
        ekf_max_cycles <= 32'd0;
      end else if (update_written && {27'd0, interval} > ekf_max_cycles) begin
        ekf_max_cycles <= {27'd0, interval};
      end
    end
  end

  // SEQUENCE, FILTER CLOCK
  phase_t     phase;
  logic [8:0] slot;                               // 0 fetches only, n updates with record n-1
  logic [8:0] total;
  logic [4:0] cycle;
  logic       chain;
  logic       fetch;

  assign chain = (phase == UPDATE) && (slot != 9'd0);
  assign fetch = (phase == UPDATE) && (slot < total);
  assign finished = active && (phase == BUILD) && build_done;
  assign build_start = (phase == LAUNCH);
  assign update_written = active && chain && (cycle == LAST_CYCLE);
  assign read_enable = active && fetch && (cycle == 5'd0);
  assign read_address = slot[7:0];

  // STATE
  logic signed [39:0] p_term [6];                 // p00 p01 p02 p11 p12 p22, 2^-51
  logic signed [39:0] p_saved [6];
  logic signed [39:0] e_term [3];                 // theta - theta_used, 2^-40
  logic signed [31:0] theta_used [3];
  logic signed [31:0] pass_used [3];              // theta_used when the pass started
  logic signed [31:0] theta_state [3];
  logic signed [31:0] shadow_theta [3];

  // RECORD PREFETCH
  logic [63:0]        record;
  logic signed [23:0] du;
  logic signed [23:0] dv;
  logic signed [23:0] dz;
  logic signed [23:0] un;
  logic signed [23:0] vn;
  logic signed [47:0] z_next;
  logic signed [23:0] j_next [3];
  logic signed [23:0] jj_next [6];
  logic signed [47:0] z_value;
  logic signed [23:0] j_term [3];
  logic signed [23:0] jj_term [6];

  // UPDATE CHAIN
  logic signed [57:0] s_low;
  logic signed [57:0] s_high;
  logic signed [57:0] s_value;
  logic [56:0]        s_positive;
  logic [5:0]         s_shift;
  logic [38:0]        s_mantissa;
  logic [21:0]        x0;
  logic signed [53:0] pj [3];
  logic signed [39:0] pj_scaled [3];
  logic [5:0]         vector_exp;
  logic signed [23:0] pj_mantissa [3];
  logic signed [47:0] y_wide;
  logic signed [23:0] y_value;
  logic signed [39:0] gain [3];
  logic signed [54:0] delta_diag [3];
  logic signed [54:0] delta_off [3];

  // MULTIPLIERS
  logic signed [39:0] mul_a [6];
  logic signed [23:0] mul_b [6];
  logic signed [63:0] mul_p [6];

  for (genvar m = 0; m < 6; m++) begin : g_mul
    multiplier #(
      .A_WIDTH(40),
      .B_WIDTH(24),
      .STAGES(2)
    ) u_mul (
      .clk(gclk),
      .a(mul_a[m]),
      .b(mul_b[m]),
      .p(mul_p[m])
    );
  end

  // products that feed the next multiply directly
  logic [22:0]        recip_t0;
  logic [22:0]        recip_x1;
  logic [22:0]        recip_t1;
  logic [21:0]        seed;
  logic [56:0]        s_normal;
  logic signed [53:0] pj_magnitude_or;

  assign recip_t0 = ~mul_p[0][60:38];
  assign recip_x1 = mul_p[0][44:22];
  assign recip_t1 = ~mul_p[3][60:38];
  assign s_normal = s_positive << s_shift;
  assign pj_magnitude_or = (pj[0] ^ {54{pj[0][53]}}) | (pj[1] ^ {54{pj[1][53]}}) | (pj[2] ^ {54{pj[2][53]}});

  ekf_seed_table u_seed (
    .index(s_normal[55:50]),
    .seed(seed)
  );

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      mul_a[m] = 40'sd0;
      mul_b[m] = 24'sd0;
    end
    case (cycle)
      5'd0: begin
        if (chain) begin
          for (int m = 0; m < 6; m++) begin
            mul_a[m] = p_term[m];
            mul_b[m] = jj_term[m];
          end
        end
      end
      5'd1: begin
        if (chain) begin
          mul_a[0] = p_term[0];
          mul_b[0] = j_term[0];
          mul_a[1] = p_term[1];
          mul_b[1] = j_term[1];
          mul_a[2] = p_term[2];
          mul_b[2] = j_term[2];
          mul_a[3] = p_term[1];
          mul_b[3] = j_term[0];
          mul_a[4] = p_term[3];
          mul_b[4] = j_term[1];
          mul_a[5] = p_term[4];
          mul_b[5] = j_term[2];
        end
      end
      5'd2: begin
        if (chain) begin
          mul_a[0] = p_term[2];
          mul_b[0] = j_term[0];
          mul_a[1] = p_term[4];
          mul_b[1] = j_term[1];
          mul_a[2] = p_term[5];
          mul_b[2] = j_term[2];
          for (int i = 0; i < 3; i++) begin
            mul_a[3 + i] = e_term[i];
            mul_b[3 + i] = j_term[i];
          end
        end
      end
      5'd3: begin
        if (fetch) begin
          mul_a[0] = {8'd0, settings.focal_inv};
          mul_b[0] = du;
          mul_a[1] = {8'd0, settings.focal_inv};
          mul_b[1] = dv;
          mul_a[2] = {8'd0, settings.focal_inv};
          mul_b[2] = dz;
        end
      end
      5'd6: begin
        if (chain) begin
          mul_a[0] = {1'b0, s_mantissa};
          mul_b[0] = {2'd0, x0};
        end
        if (fetch) begin
          mul_a[1] = 40'(vn);
          mul_b[1] = vn;
          mul_a[2] = 40'(un);
          mul_b[2] = vn;
        end
      end
      5'd8: begin
        if (chain) begin
          mul_a[0] = {18'd0, x0};
          mul_b[0] = {1'b0, recip_t0};
        end
      end
      5'd9: begin
        if (fetch) begin
          mul_a[0] = 40'(j_next[0]);
          mul_b[0] = j_next[0];
          mul_a[1] = 40'(j_next[0]);
          mul_b[1] = j_next[1];
          mul_a[2] = 40'(j_next[0]);
          mul_b[2] = j_next[2];
          mul_a[3] = 40'(j_next[1]);
          mul_b[3] = j_next[1];
          mul_a[4] = 40'(j_next[1]);
          mul_b[4] = j_next[2];
          mul_a[5] = 40'(j_next[2]);
          mul_b[5] = j_next[2];
        end
      end
      5'd10: begin
        if (chain) begin
          for (int i = 0; i < 3; i++) begin
            mul_a[i] = pj_scaled[i];
            mul_b[i] = {1'b0, recip_x1};
          end
          mul_a[3] = {1'b0, s_mantissa};
          mul_b[3] = {1'b0, recip_x1};
        end
      end
      5'd12: begin
        if (chain) begin
          for (int i = 0; i < 3; i++) begin
            mul_a[i] = mul_p[i][61:22];
            mul_b[i] = {1'b0, recip_t1};
          end
        end
      end
      5'd15: begin
        if (chain) begin
          for (int i = 0; i < 3; i++) begin
            mul_a[i] = gain[i];
            mul_b[i] = y_value;
            mul_a[3 + i] = gain[i];
            mul_b[3 + i] = pj_mantissa[i];
          end
        end
      end
      5'd16: begin
        if (chain) begin
          mul_a[0] = gain[0];
          mul_b[0] = pj_mantissa[1];
          mul_a[1] = gain[0];
          mul_b[1] = pj_mantissa[2];
          mul_a[2] = gain[1];
          mul_b[2] = pj_mantissa[2];
        end
      end
      default: begin
      end
    endcase
  end

  // COVARIANCE WRITE-BACK VALUES
  localparam int DIAG_INDEX [3] = '{0, 3, 5};
  localparam int OFF_INDEX [3] = '{1, 2, 4};

  logic signed [39:0] p_noise [3];
  logic signed [39:0] p_diag_next [3];
  logic signed [39:0] p_off_next [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic signed [40:0] noisy;
      logic signed [55:0] reduced;
      noisy = 41'(p_term[DIAG_INDEX[i]]) + {2'd0, settings.proc_noise, 7'd0};
      p_noise[i] = (noisy > 41'(P_MAX)) ? P_MAX : noisy[39:0];
      reduced = 56'(p_term[DIAG_INDEX[i]]) - 56'(delta_diag[i]);
      if (reduced < 56'sd0) begin
        p_diag_next[i] = 40'sd0;
      end else if (reduced > 56'(P_MAX)) begin
        p_diag_next[i] = P_MAX;
      end else begin
        p_diag_next[i] = reduced[39:0];
      end
      p_off_next[i] = sat40(56'(p_term[OFF_INDEX[i]]) - 56'(delta_off[i]));
    end
  end

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      slot <= 9'd0;
      total <= 9'd0;
      cycle <= 5'd0;
      interval <= 5'd0;
    end else if (right_commit_load) begin
      phase <= IDLE;
      cycle <= 5'd0;
    end else if (start_pass) begin
      phase <= UPDATE;
      slot <= 9'd0;
      cycle <= 5'd0;
      total <= frame_records;
    end else if (active) begin
      case (phase)
        UPDATE: begin
          cycle <= (cycle == LAST_CYCLE) ? 5'd0 : cycle + 5'd1;
          interval <= (cycle == 5'd0) ? 5'd2 : interval + 5'd1;
          if (cycle == LAST_CYCLE) begin
            slot <= slot + 9'd1;
            if (slot == total) begin
              phase <= FINISH;
            end
          end
        end
        FINISH: begin
          phase <= LAUNCH;
        end
        LAUNCH: begin
          phase <= BUILD;
        end
        BUILD: begin
          if (build_done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // FILTER STATE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        p_term[k] <= 40'sd0;
        p_saved[k] <= 40'sd0;
      end
      for (int i = 0; i < 3; i++) begin
        e_term[i] <= 40'sd0;
        theta_used[i] <= 32'sd0;
        pass_used[i] <= 32'sd0;
        theta_state[i] <= 32'sd0;
        shadow_theta[i] <= 32'sd0;
      end
    end else if (right_commit_load) begin
      for (int k = 0; k < 6; k++) begin
        p_term[k] <= 40'sd0;
      end
      for (int i = 0; i < 3; i++) begin
        p_term[DIAG_INDEX[i]] <= {1'b0, settings.init_cov, 7'd0};
        theta_used[i] <= 32'sd0;
        theta_state[i] <= 32'sd0;
      end
    end else begin
      if (shadow_taken) begin
        theta_used <= shadow_theta;
      end

      if (start_pass) begin
        pass_used <= theta_used;
        for (int i = 0; i < 3; i++) begin
          e_term[i] <= sat40((112'(theta_state[i]) - 112'(theta_used[i])) <<< 9);
        end
        // an aborted pass leaves the covariance as it found it
        if (active) begin
          p_term <= p_saved;
        end else begin
          p_saved <= p_term;
        end
      end else if (active) begin
        if (phase == UPDATE && slot == 9'd0 && cycle == 5'd0) begin
          for (int i = 0; i < 3; i++) begin
            p_term[DIAG_INDEX[i]] <= p_noise[i];
          end
        end
        if (chain && cycle == 5'd17) begin
          for (int i = 0; i < 3; i++) begin
            e_term[i] <= sat40(112'(e_term[i]) + 112'(mul_p[i] >>> 19));
          end
        end
        if (chain && cycle == 5'd18) begin
          for (int i = 0; i < 3; i++) begin
            p_term[DIAG_INDEX[i]] <= p_diag_next[i];
          end
        end
        if (chain && cycle == LAST_CYCLE) begin
          for (int i = 0; i < 3; i++) begin
            p_term[OFF_INDEX[i]] <= p_off_next[i];
          end
        end
        if (phase == FINISH) begin
          for (int i = 0; i < 3; i++) begin
            theta_state[i] <= sat32(((112'(pass_used[i]) <<< 9) + 112'(e_term[i]) + 112'sd256) >>> 9);
          end
        end
        if (phase == BUILD && build_done) begin
          shadow_theta <= theta_state;
        end
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_theta
    assign theta[i] = theta_state[i];
  end

  // DATAPATH PIPELINE
  logic signed [33:0] du_wide;                    // right u from the principal point, 2^-16 px
  logic signed [33:0] dv_wide;
  logic signed [17:0] dz_wide;                    // right v - left v, 2^-4 px

  assign du_wide = $signed({6'd0, record[47:32], 12'd0}) - $signed({2'd0, settings.rcx});
  assign dv_wide = $signed({6'd0, record[63:48], 12'd0}) - $signed({2'd0, settings.rcy});
  assign dz_wide = $signed({2'd0, record[63:48]}) - $signed({2'd0, record[31:16]});

  always_ff @(posedge gclk) begin
    // record fetch and normalization
    if (fetch && cycle == 5'd1) begin
      record <= read_data;
    end
    if (fetch && cycle == 5'd2) begin
      du <= sat24(du_wide >>> 8);
      dv <= sat24(dv_wide >>> 8);
      dz <= 24'(dz_wide <<< 4);
    end
    if (fetch && cycle == 5'd5) begin
      un <= sat24(mul_p[0] >>> 26);
      vn <= sat24(mul_p[1] >>> 26);
      z_next <= 48'(mul_p[2] >>> 8);
    end
    if (fetch && cycle == 5'd8) begin
      j_next[0] <= 24'sd1048576 + 24'(mul_p[1] >>> 24);
      j_next[1] <= -24'(mul_p[2] >>> 24);
      j_next[2] <= -(un >>> 2);
    end
    if (fetch && cycle == 5'd11) begin
      jj_next[0] <= 24'(mul_p[0] >>> 23);
      jj_next[1] <= 24'(mul_p[1] >>> 22);
      jj_next[2] <= 24'(mul_p[2] >>> 22);
      jj_next[3] <= 24'(mul_p[3] >>> 23);
      jj_next[4] <= 24'(mul_p[4] >>> 22);
      jj_next[5] <= 24'(mul_p[5] >>> 23);
    end
    if (phase == UPDATE && cycle == LAST_CYCLE) begin
      z_value <= z_next;
      j_term <= j_next;
      jj_term <= jj_next;
    end

    // innovation variance and P J^T
    if (chain && cycle == 5'd2) begin
      s_low <= 58'(mul_p[0] >>> 8) + 58'(mul_p[1] >>> 8) + 58'(mul_p[2] >>> 8);
      s_high <= 58'(mul_p[3] >>> 8) + 58'(mul_p[4] >>> 8) + 58'(mul_p[5] >>> 8) + {10'd0, settings.meas_noise, 16'd0};
    end
    if (chain && cycle == 5'd3) begin
      s_value <= s_low + s_high;
      pj[0] <= 54'(mul_p[0] >>> 11) + 54'(mul_p[1] >>> 11) + 54'(mul_p[2] >>> 11);
      pj[1] <= 54'(mul_p[3] >>> 11) + 54'(mul_p[4] >>> 11) + 54'(mul_p[5] >>> 11);
    end
    if (chain && cycle == 5'd4) begin
      pj[2] <= 54'(mul_p[0] >>> 11) + 54'(mul_p[1] >>> 11) + 54'(mul_p[2] >>> 11);
      y_wide <= z_value - 48'(mul_p[3] >>> 20) - 48'(mul_p[4] >>> 20) - 48'(mul_p[5] >>> 20);
      s_positive <= (s_value <= 58'sd0) ? 57'd1 : s_value[56:0];
      s_shift <= leading_shift((s_value <= 58'sd0) ? 57'd1 : s_value[56:0]);
    end

    // reciprocal seed and scaled P J^T
    if (chain && cycle == 5'd5) begin
      y_value <= sat24(y_wide >>> 11);
      s_mantissa <= s_normal[56:18];
      x0 <= seed;
      for (int i = 0; i < 3; i++) begin
        pj_scaled[i] <= sat40((112'(pj[i]) <<< s_shift) >>> 27);
      end
      vector_exp <= vector_shift(pj_magnitude_or[52:0]);
    end
    if (chain && cycle == 5'd6) begin
      for (int i = 0; i < 3; i++) begin
        pj_mantissa[i] <= 24'((112'(pj[i]) <<< vector_exp) >>> 30);
      end
    end

    // gain and covariance products
    if (chain && cycle == 5'd14) begin
      for (int i = 0; i < 3; i++) begin
        gain[i] <= sat40(mul_p[i] >>> 21);
      end
    end
    if (chain && cycle == 5'd17) begin
      for (int i = 0; i < 3; i++) begin
        delta_diag[i] <= 55'(mul_p[3 + i] >>> (6'd9 + vector_exp));
      end
    end
    if (chain && cycle == 5'd18) begin
      for (int i = 0; i < 3; i++) begin
        delta_off[i] <= 55'(mul_p[i] >>> (6'd9 + vector_exp));
      end
    end
  end

endmodule
