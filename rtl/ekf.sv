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
  input  logic               build_done,
  input  logic signed [39:0] build_a,          // rebuild operands for multiplier 0
  input  logic signed [23:0] build_b,
  output logic signed [63:0] build_product,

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

  localparam logic [4:0] LAST_CYCLE = 5'd23;
  localparam logic [4:0] WRITE_CYCLE = 5'd21;          // last write-back of an update
  localparam logic signed [39:0] P_MAX = 40'sh7F_FFFF_FFFF;

  typedef enum logic [2:0] {
    IDLE,
    UPDATE,
    FINISH,
    LAUNCH,
    BUILD
  } phase_t;

  // SATURATION AND NORMALIZATION
  function automatic logic signed [23:0] sat24(input logic signed [63:0] value);
    if (value > 64'sd8388607) begin
      sat24 = 24'sh7F_FFFF;
    end else if (value < -64'sd8388608) begin
      sat24 = 24'sh80_0000;
    end else begin
      sat24 = value[23:0];
    end
  endfunction

  function automatic logic signed [39:0] sat40(input logic signed [63:0] value);
    if (value > 64'sd549755813887) begin
      sat40 = 40'sh7F_FFFF_FFFF;
    end else if (value < -64'sd549755813888) begin
      sat40 = 40'sh80_0000_0000;
    end else begin
      sat40 = value[39:0];
    end
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [63:0] value);
    if (value > 64'sd2147483647) begin
      sat32 = 32'sh7FFF_FFFF;
    end else if (value < -64'sd2147483648) begin
      sat32 = 32'sh8000_0000;
    end else begin
      sat32 = value[31:0];
    end
  endfunction

  // P J^T / S is held below 256 in magnitude, which keeps the gain inside 40 bits
  function automatic logic signed [39:0] sat38(input logic signed [95:0] value);
    if (value > 96'sd137438953471) begin
      sat38 = 40'sd137438953471;
    end else if (value < -96'sd137438953472) begin
      sat38 = -40'sd137438953472;
    end else begin
      sat38 = value[39:0];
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
  logic       pass_aborted;
  logic       discard;
  logic       update_written;
  logic [4:0] interval;
  phase_t     phase;

  assign start_pass = frame_end && (frame_records != 9'd0) && !discard && !right_commit_load;
  assign clock_enable = active || start_pass || right_commit_load || shadow_taken;
  assign build_cancel = start_pass || right_commit_load;

  // A feat_last in the cycle that finishes a pass comes after the rebuild has written
  // the shadow, so that pass counts as finished and not as aborted.
  assign pass_aborted = start_pass && active && !finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      discard <= 1'b0;
      shadow_valid <= 1'b0;
      deadline_miss <= 1'b0;
      ekf_abort <= 1'b0;
      ekf_done <= 1'b0;
      ekf_aborts <= 32'd0;
      ekf_max_cycles <= 32'd0;
    end else begin
      deadline_miss <= right_load && active && !right_commit_load;
      ekf_abort <= pass_aborted;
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

      // The rebuild writes the shadow registers in place, so an older result that
      // no load point has taken yet is withdrawn when the new angles are written.
      if (right_commit_load) begin
        shadow_valid <= 1'b0;
      end else if (finished) begin
        shadow_valid <= 1'b1;
      end else if (shadow_taken || (active && phase == FINISH)) begin
        shadow_valid <= 1'b0;
      end

      if (clear_stats) begin
        ekf_aborts <= 32'd0;
      end else if (pass_aborted && ekf_aborts != 32'hFFFF_FFFF) begin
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
  logic [8:0] slot;                               // 0 fetches only, n updates with record n-1
  logic [8:0] total;
  logic [4:0] cycle;
  logic       chain;                              // update slot with a record
  logic       fetch;                              // slot that reads the next record
  logic [23:0] cycle_hot;                         // one-hot copy of cycle for the operand selects
  logic       fetch_tail;                         // the previous slot read a record

  assign finished = active && (phase == BUILD) && build_done;
  assign build_start = active && (phase == LAUNCH);
  assign update_written = active && chain && (cycle == WRITE_CYCLE);
  assign read_enable = active && fetch && (cycle == 5'd0);
  assign read_address = slot[7:0];

  // STATE
  logic signed [39:0] p_term [6];                 // p00 p01 p02 p11 p12 p22, 2^-51
  logic signed [39:0] p_saved [6];
  logic signed [39:0] e_term [3];                 // theta - theta_used, 2^-40
  logic signed [31:0] theta_used [3];
  logic signed [31:0] pass_used [3];              // theta_used when the pass started
  logic signed [31:0] theta_state [3];

  // RECORD PREFETCH
  logic [63:16]       record;                     // left u is not used
  logic signed [23:0] du;
  logic signed [23:0] dv;
  logic signed [23:0] dz;
  logic signed [23:0] un;
  logic signed [23:0] vn;
  logic signed [47:0] z_value;
  logic signed [23:0] j_term [3];
  logic signed [23:0] jj_term [6];

  // UPDATE CHAIN
  logic signed [57:0] s_value;
  logic [5:0]         s_shift;
  logic [38:0]        s_mantissa;
  logic [21:0]        x0;
  logic [22:0]        x1;
  logic [22:0]        t1;
  logic signed [53:0] pj [3];
  logic signed [39:0] pj_scaled [3];
  logic [5:0]         vector_exp;
  logic signed [23:0] pj_mantissa [3];
  logic signed [47:0] y_wide;
  logic signed [23:0] y_value;
  logic signed [39:0] gain [3];
  logic signed [54:0] delta [2];

  // MULTIPLIERS
  // Multipliers 0 and 1 carry the update chain and, in the cycles that the chain
  // leaves free, prepare the next record. Multiplier 0 also serves the rebuild.
  logic signed [39:0] mul_a [2];
  logic signed [23:0] mul_b [2];
  logic signed [63:0] mul_p [2];

  for (genvar m = 0; m < 2; m++) begin : g_mul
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

  assign build_product = mul_p[0];

  // products that feed the next multiply directly
  logic [22:0]        recip_t;                    // 2 - Sm x0, later 2 - Sm x1
  logic [22:0]        recip_x1;
  logic signed [39:0] gain_now [2];
  logic signed [39:0] u_now [2];
  logic [56:0]        s_positive;
  logic [21:0]        seed;
  logic [56:0]        s_normal;

  assign recip_t = ~mul_p[0][60:38];
  assign recip_x1 = mul_p[0][44:22];
  assign u_now[0] = mul_p[0][61:22];
  assign u_now[1] = mul_p[1][61:22];
  assign s_positive = (s_value <= 58'sd0) ? 57'd1 : s_value[56:0];
  assign gain_now[0] = mul_p[0][60:21];
  assign gain_now[1] = mul_p[1][60:21];
  assign s_normal = s_positive << s_shift;

  ekf_seed_table u_seed (
    .index(s_normal[55:50]),
    .seed(seed)
  );

  // OPERANDS
  // The operands of cycle c are selected in cycle c - 1 into registers, so only a
  // short select is left in front of the first multiplier stage. Operands that a
  // product of cycle c - 1 gives are taken from that product (JJ1, JJ3, JJ5, Sm,
  // x0, x1, t1), and the products that feed the next multiply in the same cycle
  // (2 - Sm x, x1, u and K) pass by the registers.
  logic [23:0]        next_hot;
  logic               next_valid;
  logic               next_chain;
  logic               next_fetch;
  logic signed [39:0] next_a [2];
  logic signed [23:0] next_b [2];
  logic [2:0]         next_direct_a0;             // u1, u0, K from multiplier 0
  logic [1:0]         next_direct_b0;             // 2 - Sm x, x1
  logic [1:0]         next_direct_a1;             // u1, K from multiplier 1
  logic               next_direct_b1;             // x1
  logic signed [39:0] operand_a [2];
  logic signed [23:0] operand_b [2];
  logic [2:0]         direct_a0;
  logic [1:0]         direct_b0;
  logic [1:0]         direct_a1;
  logic               direct_b1;

  assign next_hot = {cycle_hot[22:0], cycle_hot[23]};
  assign next_valid = active && (phase == UPDATE) && !start_pass && !right_commit_load;
  assign next_chain = next_valid && ((cycle == LAST_CYCLE) ? (slot != total) : chain);
  assign next_fetch = next_valid && ((cycle == LAST_CYCLE) ? (slot + 9'd1 < total) : fetch);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      next_a[m] = 40'sd0;
      next_b[m] = 24'sd0;
    end
    next_direct_a0 = 3'd0;
    next_direct_b0 = 2'd0;
    next_direct_a1 = 2'd0;
    next_direct_b1 = 1'b0;

    if (next_chain) begin
      unique case (1'b1)
        next_hot[0]: begin
          next_a[0] = p_term[0];
          next_b[0] = jj_term[0];
          next_a[1] = p_term[1];
          next_b[1] = 24'(mul_p[0] >>> 22);
        end
        next_hot[1]: begin
          next_a[0] = p_term[2];
          next_b[0] = jj_term[2];
          next_a[1] = p_term[3];
          next_b[1] = 24'(mul_p[0] >>> 23);
        end
        next_hot[2]: begin
          next_a[0] = p_term[4];
          next_b[0] = jj_term[4];
          next_a[1] = p_term[5];
          next_b[1] = 24'(mul_p[0] >>> 23);
        end
        next_hot[3]: begin
          next_a[0] = p_term[0];
          next_b[0] = j_term[0];
          next_a[1] = p_term[1];
          next_b[1] = j_term[1];
        end
        next_hot[4]: begin
          next_a[0] = p_term[2];
          next_b[0] = j_term[2];
          next_a[1] = p_term[1];
          next_b[1] = j_term[0];
        end
        next_hot[5]: begin
          next_a[0] = p_term[3];
          next_b[0] = j_term[1];
          next_a[1] = p_term[4];
          next_b[1] = j_term[2];
        end
        next_hot[6]: begin
          next_a[0] = p_term[2];
          next_b[0] = j_term[0];
          next_a[1] = p_term[4];
          next_b[1] = j_term[1];
        end
        next_hot[7]: begin
          next_a[0] = {1'b0, s_normal[56:18]};
          next_b[0] = {2'd0, seed};
          next_a[1] = p_term[5];
          next_b[1] = j_term[2];
        end
        next_hot[8]: begin
          next_a[1] = e_term[0];
          next_b[1] = j_term[0];
        end
        next_hot[9]: begin
          next_a[0] = {18'd0, x0};
          next_direct_b0 = 2'b01;
        end
        next_hot[10]: begin
          next_a[0] = e_term[1];
          next_b[0] = j_term[1];
          next_a[1] = e_term[2];
          next_b[1] = j_term[2];
        end
        next_hot[11]: begin
          next_a[0] = {1'b0, s_mantissa};
          next_direct_b0 = 2'b10;
          next_a[1] = pj_scaled[0];
          next_direct_b1 = 1'b1;
        end
        next_hot[12]: begin
          next_a[0] = pj_scaled[1];
          next_b[0] = {1'b0, recip_x1};
          next_a[1] = pj_scaled[2];
          next_b[1] = {1'b0, recip_x1};
        end
        next_hot[13]: begin
          next_direct_a0 = 3'b001;
          next_direct_b0 = 2'b01;
        end
        next_hot[14]: begin
          next_direct_a0 = 3'b010;
          next_b[0] = {1'b0, recip_t};
          next_direct_a1 = 2'b01;
          next_b[1] = {1'b0, recip_t};
        end
        next_hot[15]: begin
          next_direct_a0 = 3'b100;
          next_b[0] = pj_mantissa[0];
        end
        next_hot[16]: begin
          next_direct_a0 = 3'b100;
          next_b[0] = pj_mantissa[1];
          next_direct_a1 = 2'b10;
          next_b[1] = pj_mantissa[2];
        end
        next_hot[17]: begin
          next_a[0] = gain[0];
          next_b[0] = pj_mantissa[1];
          next_a[1] = gain[0];
          next_b[1] = pj_mantissa[2];
        end
        next_hot[18]: begin
          next_a[0] = gain[1];
          next_b[0] = pj_mantissa[2];
          next_a[1] = gain[0];
          next_b[1] = y_value;
        end
        next_hot[19]: begin
          next_a[0] = gain[1];
          next_b[0] = y_value;
          next_a[1] = gain[2];
          next_b[1] = y_value;
        end
        default: begin
        end
      endcase
    end

    // The next record's terms overwrite the current ones after their last use in
    // the chain: JJ after cycle 2, J and z after cycle 10. The last JJ products
    // arrive in cycles 0 and 1 of the next slot.
    if (next_fetch) begin
      unique case (1'b1)
        next_hot[8]: begin
          next_a[0] = {8'd0, settings.focal_inv};
          next_b[0] = du;
        end
        next_hot[9]: begin
          next_a[1] = {8'd0, settings.focal_inv};
          next_b[1] = dv;
        end
        next_hot[13]: begin
          next_a[1] = 40'(vn);
          next_b[1] = vn;
        end
        next_hot[15]: begin
          next_a[1] = 40'(un);
          next_b[1] = vn;
        end
        next_hot[20]: begin
          next_a[0] = {8'd0, settings.focal_inv};
          next_b[0] = dz;
          next_a[1] = 40'(j_term[0]);
          next_b[1] = j_term[0];
        end
        next_hot[21]: begin
          next_a[0] = 40'(j_term[0]);
          next_b[0] = j_term[1];
          next_a[1] = 40'(j_term[0]);
          next_b[1] = j_term[2];
        end
        next_hot[22]: begin
          next_a[0] = 40'(j_term[1]);
          next_b[0] = j_term[1];
          next_a[1] = 40'(j_term[1]);
          next_b[1] = j_term[2];
        end
        next_hot[23]: begin
          next_a[0] = 40'(j_term[2]);
          next_b[0] = j_term[2];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    operand_a <= next_a;
    operand_b <= next_b;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      direct_a0 <= 3'd0;
      direct_b0 <= 2'd0;
      direct_a1 <= 2'd0;
      direct_b1 <= 1'b0;
    end else begin
      direct_a0 <= next_direct_a0;
      direct_b0 <= next_direct_b0;
      direct_a1 <= next_direct_a1;
      direct_b1 <= next_direct_b1;
    end
  end

  always_comb begin
    if (phase == BUILD) begin
      mul_a[0] = build_a;
      mul_b[0] = build_b;
    end else begin
      mul_a[0] = direct_a0[0] ? u_now[1] : direct_a0[1] ? u_now[0] : direct_a0[2] ? gain_now[0] : operand_a[0];
      mul_b[0] = direct_b0[0] ? {1'b0, recip_t} : direct_b0[1] ? {1'b0, recip_x1} : operand_b[0];
    end
    mul_a[1] = direct_a1[0] ? u_now[1] : direct_a1[1] ? gain_now[1] : operand_a[1];
    mul_b[1] = direct_b1 ? {1'b0, recip_x1} : operand_b[1];
  end

  // COVARIANCE WRITE-BACK VALUES
  // The corrections leave the multipliers in cycles 17 to 20 and are written one
  // cycle later: p00, then p11 and p22, then p01 and p02, then p12.
  logic [2:0]         first_index;
  logic [2:0]         second_index;
  logic               second_write;
  logic signed [39:0] p_noise [3];
  logic signed [39:0] p_next [2];

  always_comb begin
    second_write = 1'b0;
    case (cycle)
      5'd18: begin
        first_index = 3'd0;
        second_index = 3'd0;
      end
      5'd19: begin
        first_index = 3'd3;
        second_index = 3'd5;
        second_write = 1'b1;
      end
      5'd20: begin
        first_index = 3'd1;
        second_index = 3'd2;
        second_write = 1'b1;
      end
      default: begin
        first_index = 3'd4;
        second_index = 3'd4;
      end
    endcase
  end

  always_comb begin
    logic signed [40:0] noisy;
    logic signed [55:0] reduced;
    logic [2:0]         index;
    for (int i = 0; i < 3; i++) begin
      index = (i == 0) ? 3'd0 : (i == 1) ? 3'd3 : 3'd5;
      noisy = 41'(p_term[index]) + $signed({2'd0, settings.proc_noise, 7'd0});
      p_noise[i] = (noisy > 41'(P_MAX)) ? P_MAX : noisy[39:0];
    end
    for (int n = 0; n < 2; n++) begin
      index = (n == 0) ? first_index : second_index;
      reduced = 56'(p_term[index]) - 56'(delta[n]);
      if (index == 3'd0 || index == 3'd3 || index == 3'd5) begin
        if (reduced < 56'sd0) begin
          p_next[n] = 40'sd0;
        end else if (reduced > 56'(P_MAX)) begin
          p_next[n] = P_MAX;
        end else begin
          p_next[n] = reduced[39:0];
        end
      end else begin
        p_next[n] = sat40(64'(reduced));
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      slot <= 9'd0;
      total <= 9'd0;
      cycle <= 5'd0;
      cycle_hot <= 24'd1;
      chain <= 1'b0;
      fetch <= 1'b0;
      fetch_tail <= 1'b0;
      interval <= 5'd0;
    end else if (right_commit_load) begin
      phase <= IDLE;
      cycle <= 5'd0;
      cycle_hot <= 24'd1;
      chain <= 1'b0;
      fetch <= 1'b0;
      fetch_tail <= 1'b0;
    end else if (start_pass) begin
      phase <= UPDATE;
      slot <= 9'd0;
      cycle <= 5'd0;
      cycle_hot <= 24'd1;
      total <= frame_records;
      chain <= 1'b0;
      fetch <= 1'b1;
      fetch_tail <= 1'b0;
    end else if (active) begin
      case (phase)
        UPDATE: begin
          cycle <= (cycle == LAST_CYCLE) ? 5'd0 : cycle + 5'd1;
          cycle_hot <= {cycle_hot[22:0], cycle_hot[23]};
          interval <= (cycle == 5'd0) ? 5'd2 : interval + 5'd1;
          if (cycle == LAST_CYCLE) begin
            fetch_tail <= fetch;
            slot <= slot + 9'd1;
            chain <= (slot != total);
            fetch <= (slot + 9'd1 < total);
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
      end
    end else if (right_commit_load) begin
      for (int k = 0; k < 6; k++) begin
        p_term[k] <= (k == 0 || k == 3 || k == 5) ? $signed({1'b0, settings.init_cov, 7'd0}) : 40'sd0;
      end
      for (int i = 0; i < 3; i++) begin
        theta_used[i] <= 32'sd0;
        theta_state[i] <= 32'sd0;
      end
    end else begin
      // while a shadow is valid, theta_state holds its angles
      if (shadow_taken) begin
        theta_used <= theta_state;
      end

      if (start_pass) begin
        pass_used <= theta_used;
        for (int i = 0; i < 3; i++) begin
          e_term[i] <= sat40((64'(theta_state[i]) - 64'(theta_used[i])) <<< 9);
        end
        // A pass aborted before its angles are written leaves the covariance as
        // it found it. One aborted during the rebuild keeps its update.
        if (active && (phase == UPDATE || phase == FINISH)) begin
          p_term <= p_saved;
        end else begin
          p_saved <= p_term;
        end
      end else if (active) begin
        if (phase == UPDATE && slot == 9'd0 && cycle == 5'd0) begin
          p_term[0] <= p_noise[0];
          p_term[3] <= p_noise[1];
          p_term[5] <= p_noise[2];
        end
        if (chain && cycle >= 5'd18 && cycle <= 5'd21) begin
          p_term[first_index] <= p_next[0];
          if (second_write) begin
            p_term[second_index] <= p_next[1];
          end
        end
        if (chain && cycle == 5'd20) begin
          e_term[0] <= sat40(64'(e_term[0]) + (mul_p[1] >>> 19));
        end
        if (chain && cycle == 5'd21) begin
          e_term[1] <= sat40(64'(e_term[1]) + (mul_p[0] >>> 19));
          e_term[2] <= sat40(64'(e_term[2]) + (mul_p[1] >>> 19));
        end
        if (phase == FINISH) begin
          for (int i = 0; i < 3; i++) begin
            theta_state[i] <= sat32(((64'(pass_used[i]) <<< 9) + 64'(e_term[i]) + 64'sd256) >>> 9);
          end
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
  logic signed [53:0] shift_source;
  logic signed [95:0] scaled_wide;
  logic signed [63:0] mantissa_wide;
  logic [1:0]         scale_select;
  logic [1:0]         mantissa_select;

  assign du_wide = $signed({6'd0, record[47:32], 12'd0}) - $signed({2'd0, settings.rcx});
  assign dv_wide = $signed({6'd0, record[63:48], 12'd0}) - $signed({2'd0, settings.rcy});
  assign dz_wide = $signed({2'd0, record[63:48]}) - $signed({2'd0, record[31:16]});

  // one shifter scales P J^T by 2^(k-27) in cycles 7, 8 and 10, another takes
  // the 24-bit mantissas in cycles 11 to 13
  assign scale_select = (cycle == 5'd7) ? 2'd0 : (cycle == 5'd8) ? 2'd1 : 2'd2;
  assign mantissa_select = (cycle == 5'd11) ? 2'd0 : (cycle == 5'd12) ? 2'd1 : 2'd2;
  assign shift_source = (scale_select == 2'd0) ? pj[0] : (scale_select == 2'd1) ? pj[1] : pj[2];
  assign scaled_wide = (96'(shift_source) <<< 29) >>> (6'd56 - s_shift);
  assign mantissa_wide = 64'((mantissa_select == 2'd0) ? pj[0] : (mantissa_select == 2'd1) ? pj[1] : pj[2]) <<< vector_exp;

  always_ff @(posedge gclk) begin
    // record fetch and normalization
    if (fetch) begin
      case (cycle)
        5'd1: begin
          record <= read_data[63:16];
        end
        5'd2: begin
          du <= sat24(64'(du_wide >>> 8));
          dv <= sat24(64'(dv_wide >>> 8));
          dz <= 24'(dz_wide <<< 4);
        end
        5'd10: begin
          un <= sat24(mul_p[0] >>> 26);
        end
        5'd11: begin
          vn <= sat24(mul_p[1] >>> 26);
          j_term[2] <= -(un >>> 2);
        end
        5'd15: begin
          j_term[0] <= 24'sd1048576 + 24'(mul_p[1] >>> 24);
        end
        5'd17: begin
          j_term[1] <= -24'(mul_p[1] >>> 24);
        end
        5'd22: begin
          z_value <= 48'(mul_p[0] >>> 8);
          jj_term[0] <= 24'(mul_p[1] >>> 23);
        end
        5'd23: begin
          jj_term[1] <= 24'(mul_p[0] >>> 22);
          jj_term[2] <= 24'(mul_p[1] >>> 22);
        end
        default: begin
        end
      endcase
    end

    if (fetch_tail && phase == UPDATE && cycle == 5'd0) begin
      jj_term[3] <= 24'(mul_p[0] >>> 23);
      jj_term[4] <= 24'(mul_p[1] >>> 22);
    end
    if (fetch_tail && phase == UPDATE && cycle == 5'd1) begin
      jj_term[5] <= 24'(mul_p[0] >>> 23);
    end

    if (chain) begin
      case (cycle)
        // innovation variance S
        5'd2: begin
          s_value <= 58'(mul_p[0] >>> 8) + 58'(mul_p[1] >>> 8) + $signed({10'd0, settings.meas_noise, 16'd0});
        end
        5'd3: begin
          s_value <= s_value + 58'(mul_p[0] >>> 8) + 58'(mul_p[1] >>> 8);
        end
        5'd4: begin
          s_value <= s_value + 58'(mul_p[0] >>> 8) + 58'(mul_p[1] >>> 8);
        end
        5'd5: begin
          s_shift <= leading_shift(s_positive);
          pj[0] <= 54'(mul_p[0] >>> 11) + 54'(mul_p[1] >>> 11);
        end
        5'd6: begin
          s_mantissa <= s_normal[56:18];
          x0 <= seed;
          pj[0] <= pj[0] + 54'(mul_p[0] >>> 11);
          pj[1] <= 54'(mul_p[1] >>> 11);
        end
        5'd7: begin
          pj[1] <= pj[1] + 54'(mul_p[0] >>> 11) + 54'(mul_p[1] >>> 11);
          pj_scaled[0] <= sat38(scaled_wide);
        end
        5'd8: begin
          pj[2] <= 54'(mul_p[0] >>> 11) + 54'(mul_p[1] >>> 11);
          pj_scaled[1] <= sat38(scaled_wide);
        end
        5'd9: begin
          pj[2] <= pj[2] + 54'(mul_p[1] >>> 11);
        end
        // innovation, P J^T scaling
        5'd10: begin
          y_wide <= z_value - 48'(mul_p[1] >>> 20);
          pj_scaled[2] <= sat38(scaled_wide);
          vector_exp <= vector_shift(53'((pj[0] ^ {54{pj[0][53]}}) | (pj[1] ^ {54{pj[1][53]}}) | (pj[2] ^ {54{pj[2][53]}})));
        end
        5'd11: begin
          x1 <= recip_x1;
          pj_mantissa[0] <= mantissa_wide[53:30];
        end
        5'd12: begin
          y_wide <= y_wide - 48'(mul_p[0] >>> 20) - 48'(mul_p[1] >>> 20);
          pj_mantissa[1] <= mantissa_wide[53:30];
        end
        5'd13: begin
          y_value <= sat24(64'(y_wide >>> 11));
          t1 <= recip_t;
          pj_mantissa[2] <= mantissa_wide[53:30];
        end
        // gain
        5'd15: begin
          gain[0] <= gain_now[0];
        end
        5'd16: begin
          gain[1] <= gain_now[0];
          gain[2] <= gain_now[1];
        end
        default: begin
        end
      endcase

      // covariance corrections
      if (cycle >= 5'd17 && cycle <= 5'd20) begin
        delta[0] <= 55'(mul_p[0] >>> (6'd9 + vector_exp));
        delta[1] <= 55'(mul_p[1] >>> (6'd9 + vector_exp));
      end
    end
  end

endmodule
